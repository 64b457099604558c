# ============================================================================
# clock_skew.tcl  Insertion delay, skew offsets and port-register skew
# ============================================================================

# Run from the repository root, once for each corner:
#   SKEW_ODB=<database after the tree> SKEW_CORNER=slow|fast \
#     SKEW_SIGNOFF=<sign-off output folder> openroad -no_init -exit scripts/clock_skew.tcl
# SKEW_SPEF names a parasitics file, whose record must name SKEW_ODB
# (spef_match.py). Without it the corner's SPEF of the sign-off run is read
# when the run's report names SKEW_ODB, a routed database is otherwise
# extracted as sign-off extracts it, and a placed one is estimated from
# placement. A missed limit exits with 1, a run that cannot measure with 2.

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The offset error is judged at the slow corner only, where the offsets buy
# setup time. At the fast corner the offsets shrink with every other cell
# delay, and the unintended skew, which counts them against their targets,
# bounds them there.
set insertion_limit   2.7
set offset_limit      1.2
set target_tolerance  0.1
set skew_limit        0.6
set port_window       0.3

# Clocks, resets and scan ports are no interface ports.
set interface_exclude {clk_core clk_modem pclk rst_* scan_*}

set misses {}
set rows   {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc result {passed} {
  return [expr {$passed ? "pass" : "miss"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ns {value} {
  return [format %.3f $value]
}

proc require_file {variable path} {
  if {$path eq "" || ![file readable $path]} {
    error "$variable names no readable file ($path)"
  }
}

proc run {} {
  global insertion_limit offset_limit target_tolerance skew_limit port_window
  global interface_exclude rows

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------
  foreach name {SKEW_ODB SKEW_CORNER FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner   $::env(SKEW_CORNER)
  set odb      $::env(SKEW_ODB)
  set schedule [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "flow/skew_schedule.tsv"}]
  set reports  [expr {[info exists ::env(SKEW_REPORTS)] ? $::env(SKEW_REPORTS) : "build/reports"}]
  set spef     [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
  set signoff  [expr {[info exists ::env(SKEW_SIGNOFF)] ? $::env(SKEW_SIGNOFF) : ""}]
  require_file SKEW_ODB $odb
  require_file SKEW_SCHEDULE $schedule
  if {$spef ne ""} {
    require_file SKEW_SPEF $spef
  }

  # Rows are kept in file order. The first row whose pattern matches an
  # instance of the clock takes it, and the last row of each clock must
  # match every instance.
  set groups {}
  set channel [open $schedule]
  set header ""
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {[lrange $fields 0 4] ne {group clock instances target_ns reason}} {
        error "$schedule: header is '$fields'"
      }
      continue
    }
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      error "$schedule: cannot read the row '$line'"
    }
    lappend groups $fields
  }
  close $channel

  # --------------------------------------------------------------------------
  # Design and parasitics
  # --------------------------------------------------------------------------
  set block      [read_corner $corner $odb constraints/func.sdc]
  set parasitics [read_parasitics $block $odb $corner $reports $signoff $spef]
  puts "clock_skew: [file tail $odb], $corner corner, parasitics $parasitics"

  # --------------------------------------------------------------------------
  # Port registers
  # --------------------------------------------------------------------------
  # A flop whose data comes from an interface input, or whose output reaches
  # an interface output, through logic alone.
  set inputs  {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set excluded 0
    foreach pattern $interface_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } elseif {[get_property $port direction] eq "output"} {
      lappend outputs $port
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "no interface ports found"
  }
  set port_register [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_register [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_register [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # --------------------------------------------------------------------------
  # Arrivals by domain
  # --------------------------------------------------------------------------
  set clocks [lsort -unique [lmap row $groups {lindex $row 1}]]
  foreach clock [all_clocks] {
    if {[lsearch $clocks [get_name $clock]] < 0} {
      error "$schedule has no group for [get_name $clock]"
    }
  }

  foreach clock $clocks {
    set clock_rows [lsearch -all -inline -index 1 $groups $clock]
    set reference  [lindex $clock_rows end]
    if {[lindex $reference 2] ne "*"} {
      error "$schedule: the last group of $clock must match every instance (*)"
    }
    set period [get_property [get_clocks $clock] period]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set origin [get_property $source arrival_max_rise]

    # Clock nets from the port fan out to a tree, never straight to the sinks.
    set port_net [[sta::sta_to_db_port [get_ports $clock]] getNet]
    if {[llength [$port_net getITerms]] > 16} {
      error "$clock drives [llength [$port_net getITerms]] pins from its port, so the database has no clock tree"
    }

    # The latency of a sink is midway between its early and late arrival.
    # A rising arrival beyond half the period comes from the falling edge,
    # so the clock is inverted on the way.
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set instance [get_full_name [get_cells -of_objects $pin]]
      set late     [get_property $pin arrival_max_rise]
      set early    [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "[get_full_name $pin] has no clock arrival"
      }
      set arrival [expr {($late + $early) / 2.0 - $origin}]
      if {$arrival > $period / 2.0} {
        error "[get_full_name $pin] is reached by an inverted $clock"
      }
      set group ""
      foreach row $clock_rows {
        foreach pattern [lindex $row 2] {
          if {$group eq "" && [string match $pattern $instance]} {
            set group  [lindex $row 0]
            set target [lindex $row 3]
          }
        }
      }
      lappend sinks [list [get_full_name $pin] $instance $group $target $arrival]
    }
    if {![llength $sinks]} {
      error "$clock reaches no register"
    }

    # Insertion delay, before offsets
    set nominal [lsearch -all -inline -index 2 $sinks [lindex $reference 0]]
    if {![llength $nominal]} {
      error "$clock has no sink in its reference group"
    }
    set insertion [mean [lmap sink $nominal {lindex $sink 4}]]
    set passed [expr {$insertion <= $insertion_limit}]
    lappend rows [list $clock insertion [lindex $reference 0] [llength $nominal] [ns [lindex $reference 3]] \
      [ns $insertion] [ns $insertion_limit] [result $passed] "mean arrival at [llength $nominal] sinks"]
    if {!$passed} {
      miss "$clock insertion delay [ns $insertion] ns, limit [ns $insertion_limit] ns"
    }

    # Group offsets
    foreach row [lrange $clock_rows 0 end-1] {
      lassign $row group - patterns target
      set members [lsearch -all -inline -index 2 $sinks $group]
      if {![llength $members]} {
        error "$schedule: group $group ($patterns) matches no sink of $clock"
      }
      set times  [lsort -real [lmap sink $members {expr {[lindex $sink 4] - $insertion}}]]
      set offset [mean $times]
      set missed [expr {$offset - $target}]
      set passed [expr {abs($offset) <= $offset_limit}]
      lappend rows [list $clock offset $group [llength $members] [ns $target] [ns $offset] \
        [ns $offset_limit] [result $passed] "sinks from [ns [lindex $times 0]] to [ns [lindex $times end]] ns"]
      if {!$passed} {
        miss "$clock $group offset [ns $offset] ns, more than [ns $offset_limit] ns from nominal"
      }
      if {$corner eq "slow"} {
        set passed [expr {abs($missed) <= $target_tolerance}]
        lappend rows [list $clock offset_error $group [llength $members] [ns $target] [ns $missed] \
          [ns $target_tolerance] [result $passed] "achieved offset less the target"]
        if {!$passed} {
          miss "$clock $group offset [ns $offset] ns, target [ns $target] ns, off by more than [ns $target_tolerance] ns"
        }
      } else {
        lappend rows [list $clock offset_error $group [llength $members] [ns $target] [ns $missed] \
          - "not judged" "judged at the slow corner only"]
      }
    }

    # Unintended skew over every sink, each against its scheduled offset
    set ranked [lsort -real -index 0 [lmap sink $sinks {list [expr {[lindex $sink 4] - [lindex $sink 3]}] [lindex $sink 0]}]]
    lassign [lindex $ranked 0]   earliest_time earliest
    lassign [lindex $ranked end] latest_time latest
    set skew   [expr {$latest_time - $earliest_time}]
    set passed [expr {$skew <= $skew_limit}]
    lappend rows [list $clock unintended_skew all [llength $sinks] - [ns $skew] [ns $skew_limit] \
      [result $passed] "latest $latest, earliest $earliest"]
    if {!$passed} {
      miss "$clock unintended skew [ns $skew] ns, limit [ns $skew_limit] ns (latest $latest, earliest $earliest)"
    }

    # Registers behind a late-capture buffer of either ECO round (eco_late_*
    # of flow/eco.tcl, eco_late2_* of flow/eco_late.tcl). Their clock
    # is delayed on purpose, but no group of the schedule holds them, so
    # they are counted in the unintended skew above like any other sink of
    # their group. Each is listed with its lead on the nominal group.
    foreach sink $sinks {
      lassign $sink pin instance group target arrival
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match eco_late* [[$iterm getInst] getName]]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lappend rows [list $clock late_capture $instance 1 [ns $target] [ns [expr {$arrival - $target - $insertion}]] \
        - counted "clock pin behind $driver, in group $group, counted in the unintended skew"]
    }

    # Spare flip-flops (flow/spares.tcl): sinks of the domain's tree like any
    # register, in the schedule group that their name falls in, and counted
    # in the unintended skew above. One row gives their count, their group
    # and the worst deviation of their arrival from the domain mean.
    set spare_count 0
    set spare_worst 0.0
    set spare_groups {}
    foreach sink $sinks {
      lassign $sink pin instance group target arrival
      if {![string match spare_* $instance]} {
        continue
      }
      incr spare_count
      lappend spare_groups $group
      set deviation [expr {$arrival - $target - $insertion}]
      if {abs($deviation) > abs($spare_worst)} {
        set spare_worst $deviation
      }
    }
    lappend rows [list $clock spare_flops [join [lsort -unique $spare_groups] ,] $spare_count - \
      [ns $spare_worst] - counted "spare flip-flops, counted in the unintended skew; worst deviation from the domain mean"]

    # Port registers against the domain mean
    set worst     0.0
    set worst_pin -
    set counted   0
    foreach sink $sinks {
      lassign $sink pin instance group target arrival
      if {![dict exists $port_register $instance]} {
        continue
      }
      incr counted
      set deviation [expr {$arrival - $target - $insertion}]
      if {abs($deviation) > abs($worst)} {
        set worst     $deviation
        set worst_pin $pin
      }
      if {abs($deviation) > $port_window} {
        miss "$clock port register $pin at [ns $deviation] ns from the domain mean, limit [ns $port_window] ns"
      }
    }
    if {!$counted} {
      error "$clock has no register on a port path"
    }
    set passed [expr {abs($worst) <= $port_window}]
    lappend rows [list $clock port_registers [lindex $reference 0] $counted - [ns $worst] [ns $port_window] \
      [result $passed] "worst $worst_pin"]
  }

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------
  file mkdir $reports
  set path [file join $reports skew_$corner.tsv]
  set channel [open $path w]
  puts $channel "# database\t$odb"
  puts $channel "# corner\t$corner"
  puts $channel "# parasitics\t$parasitics"
  puts $channel [join {clock measure group sinks target_ns value_ns limit_ns result detail} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel

  puts [format "%-10s %-16s %-10s %6s %8s %8s %8s  %s" clock measure group sinks target value limit result]
  foreach row $rows {
    puts [format "%-10s %-16s %-10s %6s %8s %8s %8s  %s" {*}[lrange $row 0 7]]
  }
  puts "clock_skew: wrote $path"
}

if {[catch run message]} {
  puts "ERROR clock_skew: cannot measure: $message"
  exit 2
}
if {[llength $misses]} {
  puts "clock_skew: $::env(SKEW_CORNER) corner, [llength $misses] [expr {[llength $misses] == 1 ? "miss" : "misses"}]"
  exit 1
}
puts "clock_skew: $::env(SKEW_CORNER) corner, every limit met"
exit 0
