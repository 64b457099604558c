# ============================================================================
# skew_paths.tcl  Worst paths at the edges of each skew group
# ============================================================================

# Run from the repository root, once for each corner and mode:
#   SKEW_ODB=<routed database> SKEW_CORNER=slow|fast SKEW_MODE=func|shift \
#     SKEW_SIGNOFF=<sign-off output folder> openroad -no_init -exit scripts/skew_paths.tcl
# Setup and hold are reported at the slow corner, hold alone at the fast
# one. Parasitics are taken as in clock_skew.tcl. A run that cannot report
# exits with 2.

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# The latency of a clock pin is midway between its early and late arrival,
# as in clock_skew.tcl.
proc clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

# The clock pin of the register at either end of a path. A macro path
# starts at a data output and ends at an input, whose clock is the pin of
# the same port (A_DOUT from A_CLK). Ports have none.
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set cell [get_cells -of_objects $pin]
  set port [string index [get_property $pin name] 0]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock] &&
        [get_property $candidate name] in [list CLK ${port}_CLK]} {
      return $candidate
    }
  }
  return ""
}

# Worst path of the given kind, as one report row. Paths into other
# domains are bounded crossings, which the offsets do not move, and paths
# to ports keep their own budgets.
# With `any` set, a path to an output port or into another domain counts
# as well, with no capture arrival ("-"): the launch side of a late capture
# register that launches no path to a register of its own domain (one of
# run 29's eight).
proc worst_path {clock group side check arguments {any 0}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]

  # Reading a path end after another timing query crashed OpenROAD here,
  # so the figures of every path end are copied out first.
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments] {
    lappend ends [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
  }
  set worst ""
  foreach end $ends {
    lassign $end slack start finish
    set launch  [register_clock_pin $start]
    set capture [register_clock_pin $finish]
    set other [expr {$capture eq "" || [get_name [lindex [get_property $capture clocks] 0]] ne $clock}]
    if {$any && $launch ne "" && $other} {
      set capture "-"
    } elseif {$launch eq "" || $other} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $launch $capture [get_full_name $start] [get_full_name $finish]]
    }
  }
  if {$worst eq ""} {
    error "no $check path of $clock $group on the $side side"
  }
  lassign $worst slack launch capture start end
  set capture_ns "-"
  if {$capture ne "-"} {
    set capture_ns [format %.3f [clock_arrival $capture]]
  }
  return [list $clock $group $side $check [format %.3f $slack] \
    [format %.3f [clock_arrival $launch]] $capture_ns $start $end]
}

proc run {} {
  foreach name {SKEW_ODB SKEW_CORNER SKEW_MODE FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set odb      $::env(SKEW_ODB)
  set corner   $::env(SKEW_CORNER)
  set mode     $::env(SKEW_MODE)
  set schedule [setting SKEW_SCHEDULE flow/skew_schedule.tsv]
  set reports  [setting SKEW_REPORTS build/reports]
  set signoff  [setting SKEW_SIGNOFF ""]
  set spef     [setting SKEW_SPEF ""]
  if {$mode ni {func shift}} {
    error "SKEW_MODE is '$mode', not func or shift"
  }
  set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
  readable SKEW_SCHEDULE $schedule

  # --------------------------------------------------------------------------
  # Schedule
  # --------------------------------------------------------------------------
  set groups {}
  set header ""
  set channel [open $schedule]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {$fields ne {group clock instances target_ns reason}} {
        error "$schedule: header is '$fields'"
      }
      continue
    }
    if {[llength $fields] != 5} {
      error "$schedule: cannot read the row '$line'"
    }
    lappend groups $fields
  }
  close $channel

  # --------------------------------------------------------------------------
  # Design and parasitics
  # --------------------------------------------------------------------------
  set block      [read_corner $corner $odb constraints/$mode.sdc]
  set parasitics [read_parasitics $block $odb $corner $reports $signoff $spef]
  puts "skew_paths: [file tail $odb], $corner corner, mode $mode, parasitics $parasitics"

  # --------------------------------------------------------------------------
  # Groups
  # --------------------------------------------------------------------------
  # Macro groups are matched as in clock_skew.tcl, first row first. The
  # last row of a clock is its nominal group, every other register.
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set rows {}
  foreach clock [lsort -unique [lmap row $groups {lindex $row 1}]] {
    set clock_rows [lsearch -all -inline -index 1 $groups $clock]
    set taken {}
    foreach row [lrange $clock_rows 0 end-1] {
      lassign $row group - patterns
      set members {}
      foreach macro $macros {
        set name [get_full_name $macro]
        if {[lsearch $taken $name] >= 0} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            lappend members $macro
            lappend taken $name
            break
          }
        }
      }
      if {![llength $members]} {
        error "$schedule: group $group matches no macro"
      }
      set clock_pins [get_pins -of_objects $members -filter "name =~ ?_CLK"]
      set input_pins {}
      foreach pin [get_pins -of_objects $members -filter "direction == input"] {
        if {![regexp {^[AB]_(CLK|DLY|BIST_.*)$} [get_property $pin name]]} {
          lappend input_pins $pin
        }
      }
      foreach check $checks {
        lappend rows [worst_path $clock $group read $check [list -from $clock_pins]]
        lappend rows [worst_path $clock $group input $check [list -to $input_pins]]
      }
    }

    set registers {}
    foreach register [all_registers -clock $clock -cells] {
      if {![string match RM_IHPSG13_* [get_property $register ref_name]]} {
        lappend registers $register
      }
    }
    set nominal [lindex $clock_rows end 0]
    foreach check $checks {
      lappend rows [worst_path $clock $nominal internal $check [list -from $registers -to $registers]]
    }
  }

  # --------------------------------------------------------------------------
  # Late-capture registers
  # --------------------------------------------------------------------------
  # Each register whose clock pin the ECO stage put behind a buffer
  # (eco_late_* and, in the second round, eco_late2_*) is its own row, with group late_capture: the worst path
  # into its data pins, which the later edge relieves, and at the slow
  # corner also the worst path that it launches, which the edge costs: to
  # a register of its domain, or to a port or another domain where it
  # launches none to its own.
  foreach buffer [get_cells -quiet eco_late*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1 || ![get_property [lindex $loads 0] is_register_clock]} {
      error "[get_full_name $buffer] drives [llength $loads] pins, not one register clock pin"
    }
    set clock_pin [lindex $loads 0]
    set register  [get_cells -of_objects $clock_pin]
    set clock     [get_name [lindex [get_property $clock_pin clocks] 0]]
    set data_pins {}
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin name] ne [get_property $clock_pin name]} {
        lappend data_pins $pin
      }
    }
    set name [get_full_name $register]
    foreach check $checks {
      set row [worst_path $clock late_capture capture $check [list -to $data_pins]]
      lappend rows [lreplace $row 2 2 "capture:$name"]
      if {$check eq "setup"} {
        if {[catch {worst_path $clock late_capture launch $check [list -from $clock_pin]} row]} {
          if {![string match "no setup path*" $row]} {
            error $row
          }
          set row [worst_path $clock late_capture launch $check [list -from $clock_pin] 1]
        }
        lappend rows [lreplace $row 2 2 "launch:$name"]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------
  file mkdir $reports
  set path [file join $reports skew_paths_${corner}_$mode.tsv]
  set channel [open $path w]
  puts $channel "# database\t$odb"
  puts $channel "# corner\t$corner"
  puts $channel "# mode\t$mode"
  puts $channel "# parasitics\t$parasitics"
  puts $channel [join {clock group side check slack_ns launch_ns capture_ns startpoint endpoint} \t]
  foreach row $rows {
    puts $channel [join $row \t]
    puts [format "%-10s %-10s %-9s %-6s %8s  %s" {*}[lrange $row 0 4] [lindex $row end]]
  }
  close $channel
  puts "skew_paths: wrote $path"
}

if {[catch run message]} {
  puts "ERROR skew_paths: cannot report: $message"
  exit 2
}
exit 0
