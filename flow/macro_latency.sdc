# ============================================================================
# macro_latency.sdc  Planned SRAM clock offsets for placement only
# ============================================================================

# The skew schedule clocks the bank and context macros early, which moves
# time from their address side to their read side. Until the tree is built
# the offsets are modelled as ideal latency on the macro clock pins, so
# that timing-driven placement sees the paths it will have. The sign-off
# constraints carry no such latency, because there the offsets are built
# into the clock tree.
#
# The offsets are read from flow/skew_schedule.tsv, the table that the
# tree builder (skew_schedule.tcl) and the documents use, so that the
# placement and the tree cannot be given different targets. A macro that
# no group of the table names, or a table that cannot be read, stops the
# step.

set schedule_file [file join [file dirname [info script]] skew_schedule.tsv]
set schedule_rows {}
set schedule_head ""
set schedule_chan [open $schedule_file]
while {[gets $schedule_chan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$schedule_head eq ""} {
    set schedule_head $fields
    if {$schedule_head ne {group clock instances target_ns reason}} {
      error "$schedule_file has the header '$schedule_head'."
    }
    continue
  }
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
    error "$schedule_file has an unreadable row '$line'."
  }
  lappend schedule_rows $fields
}
close $schedule_chan

# ----------------------------------------------------------------------------
# Latency of each macro's clock pins
# ----------------------------------------------------------------------------
# The first row whose clock and instance pattern match a macro gives its
# target, as in skew_schedule.tcl. The nominal rows name every register
# and are not macro groups.
set placed_macros 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name  [[sta::sta_to_db_inst $macro] getName]
  set found ""
  foreach row $schedule_rows {
    lassign $row group clock patterns target
    if {$group eq "nominal"} {
      continue
    }
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found [list $group $clock $target]
      }
    }
  }
  if {$found eq ""} {
    error "$name is in no macro skew group of $schedule_file."
  }
  lassign $found group clock target
  if {![llength [get_clocks -quiet $clock]]} {
    error "$clock of skew group $group is not defined when the macro offsets are set."
  }
  set_clock_latency -clock $clock $target [get_pins -of_objects $macro -filter "name =~ ?_CLK"]
  incr placed_macros
}
if {$placed_macros == 0} {
  error "macro_latency.sdc found no SRAM macro to give its offset."
}
