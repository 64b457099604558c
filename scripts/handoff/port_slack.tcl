# ============================================================================
# port_slack.tcl  Port slacks of the flat layout at one corner
# ============================================================================

# Run from the repository root, once for each corner:
#   CHECK_CORNER=slow|typ|fast HANDOFF_ODB=<routed database> HANDOFF_RESULTS=<flow's ECO results> \
#   [CHECK_SPEF=<extraction of this corner>] CHECK_SLACKS=<output> \
#     openroad -no_init -exit scripts/handoff/port_slack.tcl
# The layout is timed as sign-off times it: one corner, its extraction and
# the committed constraints of mode func. CHECK_SPEF names sign-off's own
# extraction, and without it the flow's typical one is read with the
# corner's scale.

source [file join [file dirname [info script]] corners.tcl]

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

proc run {} {
  set corner  [require_env CHECK_CORNER]
  set odb     [require_file [require_env HANDOFF_ODB]]
  set results [require_env HANDOFF_RESULTS]
  set output  [require_env CHECK_SLACKS]

  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [require_file $::env(CHECK_SPEF)]
  } else {
    set spef [corner_spef $results $corner [file dirname $output]]
  }

  read_db $odb
  read_corner_liberty $corner [block_macros]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Reference registers
  # --------------------------------------------------------------------------
  # Port delays count from the clock pin that at_mean_arrival picks for
  # each domain. Its late arrival starts the setup paths and its early
  # arrival the hold paths.
  set rows [list [list # generator scripts/handoff/port_slack.tcl] [list # corner $corner] [list # layout [file tail $odb]] \
    [list # extraction [file tail $spef]]]
  foreach clock [all_clocks] {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "[get_name $clock] has no reference register"
    }
    set pin   [lindex $words 3]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend rows [list reference [get_name $clock] [get_full_name $pin] \
      [format %.4f $late] [format %.4f $early]]
  }

  # --------------------------------------------------------------------------
  # Ports
  # --------------------------------------------------------------------------
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    switch -- $direction {
      input   { set side -from }
      output  { set side -to }
      default { continue }
    }
    lappend rows [list port [get_full_name $port] $direction \
      [worst_slack $side $port -path_delay max] [worst_slack $side $port -path_delay min]]
  }

  set channel [open $output w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "port_slack: $output, [llength [get_ports *]] ports at the $corner corner"
}

if {[catch run message]} {
  puts "ERROR port_slack: cannot time the layout: $message"
  exit 2
}
exit 0
