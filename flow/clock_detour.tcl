# ============================================================================
# clock_detour.tcl  Repeaters where a clock branch rounds an SRAM
# ============================================================================

# The tree builder places its branch points without regard to the SRAMs, so
# a few branches drive loads on the far side of a macro. On run 07 one such
# net ran 1,500 um round ctx_ram_hi from a single buffer, and the leaf
# buffers behind it saw a 0.84 ns slew and arrived 0.5 ns late at the slow
# corner. Every load that its driver reaches more than detour_limit (ns) later
# over such a net gets a repeater outside the macro corner that gives the
# shortest way round, so that the route is split there.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set detour_limit 0.20
set clearance    [expr {round(15.0 * $dbu)}]
set repeater     [[ord::get_db] findMaster sg13g2_buf_16]

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc term_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A macro lies between two points when it overlaps the span of one axis and
# sits wholly inside the span of the other.
proc separating_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set best ""
  foreach macro $::macro_boxes {
    lassign $macro name left bottom right top
    set across_y [expr {min($y1, $y2) < $bottom && max($y1, $y2) > $top &&
                        $right > min($x1, $x2) - 200000 && $left < max($x1, $x2) + 200000}]
    set across_x [expr {min($x1, $x2) < $left && max($x1, $x2) > $right &&
                        $top > min($y1, $y2) - 200000 && $bottom < max($y1, $y2) + 200000}]
    if {$across_y || $across_x} {
      set best $macro
    }
  }
  return $best
}

set ::detour_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  set start [term_arrival $driver]
  if {$start eq ""} {
    continue
  }

  # Loads reached late, and the macro in their way
  set late  {}
  set worst 0.0
  foreach iterm $loads {
    set arrival [term_arrival $iterm]
    if {$arrival ne "" && $arrival - $start > $detour_limit} {
      lappend late $iterm
      set worst [expr {max($worst, $arrival - $start)}]
    }
  }
  if {![llength $late]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $late {
    lassign [term_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target [list [expr {$sum_x / [llength $late]}] [expr {$sum_y / [llength $late]}]]
  set source [term_centre $driver]
  set macro  [separating_macro $source $target]
  if {$macro eq ""} {
    utl::info FLW 985 "[$net getName]: [llength $late] loads late with no SRAM in the way, left as built."
    continue
  }

  # Corner with the shortest way round
  lassign $macro name left bottom right top
  set corner ""
  foreach candidate [list [list [expr {$left - $clearance}] [expr {$bottom - $clearance}]] \
                          [list [expr {$left - $clearance}] [expr {$top + $clearance}]] \
                          [list [expr {$right + $clearance}] [expr {$bottom - $clearance}]] \
                          [list [expr {$right + $clearance}] [expr {$top + $clearance}]]] {
    set length [expr {[distance $source $candidate] + [distance $candidate $target]}]
    if {$corner eq "" || $length < $best_length} {
      set corner      $candidate
      set best_length $length
    }
  }
  lassign $corner x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$repeater getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$repeater getHeight], $y))}]

  set inst   [odb::dbInst_create $block $repeater "clock_detour_$::detour_repeaters"]
  set output [odb::dbNet_create $block "clock_detour_${::detour_repeaters}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach iterm $late {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 986 [format "%s: %d loads up to %.3f ns after the driver, repeater at the %s corner (%.0f, %.0f)." \
    [$net getName] [llength $late] $worst $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr ::detour_repeaters
}

global_connect
utl::info FLW 987 "Clock detours: $::detour_repeaters repeaters."
