# ============================================================================
# arcs.tcl  Port timing behind each arc of a model
# ============================================================================

# Arcs of a model as write_timing_model writes it, one row for each timing
# group of a pin: pin, clock, timing type and the edges it has tables for.
proc model_arcs {text} {
  set arcs {}
  set pin  ""
  set open 0
  foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set open 0
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      if {$open} {
        lappend arcs [list $pin $clock $type $edges]
      }
      set open  1
      set clock ""
      set type  ""
      set edges {}
    } elseif {$open && [regexp {^        related_pin : "(\w+)";$} $line -> clock]} {
    } elseif {$open && [regexp {^        timing_type : (\w+);$} $line -> type]} {
    } elseif {$open && [regexp {^        (rise|fall)_constraint\(} $line -> edge]} {
      lappend edges $edge
    } elseif {$open && [regexp {^        cell_(rise|fall)\(} $line -> edge]} {
      lappend edges $edge
    } elseif {[regexp {^    \}$} $line]} {
      if {$open} {
        lappend arcs [list $pin $clock $type $edges]
      }
      set open 0
    }
  }

  # The clock pins carry only their insertion delays, which time nothing.
  set kept {}
  foreach arc $arcs {
    lassign $arc pin clock type edges
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    if {$type ni {setup_rising hold_rising rising_edge} || $clock eq "" || ![llength $edges]} {
      error "$pin has a $type arc to '$clock', which the fit does not handle"
    }
    lappend kept $arc
  }
  if {![llength $kept]} {
    error "the model has no arc"
  }
  return $kept
}

# One clock for each pin, since every port delay names one.
proc arc_clocks {arcs} {
  set clocks {}
  foreach arc $arcs {
    lassign $arc pin clock
    if {[dict exists $clocks $pin] && [dict get $clocks $pin] ne $clock} {
      error "$pin has arcs to [dict get $clocks $pin] and $clock"
    }
    dict set clocks $pin $clock
  }
  return $clocks
}

# Port delays of 0 against each arc's clock, without a reference pin
proc zero_port_delays {arcs} {
  dict for {pin clock} [arc_clocks $arcs] {
    if {[get_property [get_ports $pin] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $pin]
    }
  }
}

# Worst path end that starts and ends in one clock, or nothing
proc worst_end {clock args} {
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
      continue
    }
    if {![info exists worst] || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [expr {[info exists worst] ? $worst : ""}]
}

# Setup and hold arcs give the slack from a port delay of 0, clock-to-output
# arcs the arrival at the port. Both are in ns.
proc arc_rows {arcs} {
  set rows {}
  foreach arc $arcs {
    lassign $arc pin clock type edges
    set port [get_ports $pin]
    foreach edge $edges {
      foreach {kind side} [dict get {setup_rising {setup max} hold_rising {hold min} rising_edge {max max min min}} $type] {
        if {$type eq "rising_edge"} {
          set end [worst_end $clock -${edge}_to $port -path_delay $side]
        } else {
          set end [worst_end $clock -${edge}_from $port -path_delay $side]
        }
        if {$end eq ""} {
          error "$pin has a $type arc to $clock for $edge data, and no such path"
        }
        if {$type eq "rising_edge"} {
          set value [get_property [lindex [get_property $end points] end] arrival]
        } else {
          set value [get_property $end slack]
        }
        lappend rows [list $pin $clock $kind $edge [format %.6f $value]]
      }
    }
  }
  return $rows
}

proc write_rows {path header rows} {
  set channel [open $path w]
  foreach {key value} $header {
    puts $channel [join [list # $key $value] \t]
  }
  foreach row $rows {
    puts $channel [join [concat arc $row] \t]
  }
  close $channel
}

# Pins and clocks of a file that write_rows wrote, as model_arcs gives them
proc read_arcs {path} {
  set arcs {}
  foreach line [split [read_text $path] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "arc"} {
      continue
    }
    if {[llength $fields] != 6} {
      error "$path: cannot read '$line'"
    }
    lassign $fields - pin clock kind edge
    set type [dict get {setup setup_rising hold hold_rising max rising_edge min rising_edge} $kind]
    dict lappend found [list $pin $clock $type] $edge
  }
  if {![info exists found]} {
    error "$path lists no arc"
  }
  dict for {key edges} $found {
    lappend arcs [concat $key [list [lsort -unique $edges]]]
  }
  return $arcs
}
