# ============================================================================
# spares.tcl  Spare-cell groups and revision ties, after global placement
# ============================================================================
# Sourced by ORFS after global placement (POST_GLOBAL_PLACE_TCL).
#
# 1. The spare groups are made at the places of spare_grid.tcl, as many as
#    the floorplan planned. Each group takes two adjacent rows at the free
#    row position nearest its point, and is placed FIRM there, so that the
#    detailed placement legalizes the other cells around it and no later
#    repair moves it.
# 2. Each group's inputs are held by its own ties, eight loads at most, which
#    drive nothing else.
# 3. Each spare flip-flop's clock pin is joined to the clock port of the
#    domain whose nearest register it is, so the tree builder takes it as a
#    sink of that domain. It is in no scan chain (scan_stitch.tcl skips
#    spare_*), and its scan input and enable stay tied low.
# 4. The revision field's two ties of each bit are placed side by side
#    beside the bit's one load, FIRM.
# 5. Supplies are joined by global_connect, and only then are the spare
#    gates and ties made dont_touch, since global_connect skips dont_touch
#    cells. The flip-flops stay free, because the tree builder stops on a
#    dont_touch sink.

source [file join $::env(FLOW_DIR) spare_grid.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set ::row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_w [[[lindex [$block getRows] 0] getSite] getWidth]

set points [spare::points $block]
set planned [odb::dbIntProperty_find $block wtm_spare_groups]
if {$planned eq "NULL" || [$planned getValue] != [llength $points]} {
  utl::error FLW 862 "Spare groups: [llength $points] places found, the floorplan planned [expr {$planned eq {NULL} ? {none} : [$planned getValue]}]."
}

# ----------------------------------------------------------------------------
# Free row positions
# ----------------------------------------------------------------------------
# Rows by their lower edge, each with its extent and orientation. Spans that
# this script fills are kept per row, so no two blocks overlap.
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken [dict create]

# Orientation of the row segment at y that holds x
proc row_orient {y x} {
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1 orient
    if {$x >= $row_x0 && $x < $row_x1} {
      return $orient
    }
  }
  utl::error FLW 872 "Spare groups: no row at ($x, $y)."
}

proc span_free {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span a b
      if {$x0 < $b && $a < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Lower-left corner in dbu of the free place nearest (x, y) for a block of
# the given row count and width in dbu. Rows are tried by distance from y,
# positions along each row outwards from x, up to 150 um away.
proc free_place {x y rows width} {
  global site_w
  set limit [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  set best_d 1e30
  foreach row_y [dict keys $::rows] {
    set dy [expr {abs($row_y + $rows * $::row_h / 2 - $y)}]
    if {$dy > $limit || $dy >= $best_d} {
      continue
    }
    set start [expr {(($x - $width / 2) / $site_w) * $site_w}]
    for {set step 0} {$step * $site_w <= $limit} {incr step} {
      if {$dy + $step * $site_w >= $best_d} {
        break
      }
      foreach x0 [list [expr {$start + $step * $site_w}] [expr {$start - $step * $site_w}]] {
        set fits 1
        for {set r 0} {$r < $rows} {incr r} {
          if {![span_free [expr {$row_y + $r * $::row_h}] $x0 [expr {$x0 + $width}]]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set d [expr {$dy + abs($x0 + $width / 2 - $x)}]
          if {$d < $best_d} {
            set best_d $d
            set best [list $x0 $row_y]
          }
        }
      }
    }
  }
  return $best
}

proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}

# ----------------------------------------------------------------------------
# Clock domains of the registers
# ----------------------------------------------------------------------------
# A register's clock pin is traced back through clock gates and buffers to
# its port, as in scan_stitch.tcl.
proc spare_clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port [spare_clock_port $net]
  if {$port eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
}
if {![llength $registers]} {
  utl::error FLW 863 "Spare groups: no register with a clock from a port was found."
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set width 0
foreach {role master_name row} $spare::contents {
  dict incr row_width $row [[$db findMaster $master_name] getWidth]
}
set width [expr {max([dict get $row_width 0], [dict get $row_width 1])}]

set made_cells 0
set domain_count [dict create]
set index 0
foreach point $points {
  lassign $point px py
  set group [format "spare_g%02d" $index]
  set place [free_place [expr {round($px * $dbu)}] [expr {round($py * $dbu)}] 2 $width]
  if {$place eq ""} {
    utl::error FLW 864 "Spare groups: no free two-row place within 150 um of ($px, $py) for $group."
  }
  lassign $place x0 y0
  take $y0 $x0 [expr {$x0 + $width}]
  take [expr {$y0 + $::row_h}] $x0 [expr {$x0 + $width}]

  set cursor [dict create 0 $x0 1 $x0]
  set cells [dict create]
  foreach {role master_name row} $spare::contents {
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master "${group}_$role"]
    set row_y  [expr {$y0 + $row * $::row_h}]
    $inst setOrient [row_orient $row_y [dict get $cursor $row]]
    $inst setLocation [dict get $cursor $row] $row_y
    $inst setPlacementStatus FIRM
    dict incr cursor $row [$master getWidth]
    dict set cells $role $inst
    incr made_cells
  }

  foreach {tie loads} $spare::tied_inputs {
    set inst   [dict get $cells $tie]
    set port   [dict get $spare::tie_ports [[$inst getMaster] getName]]
    set net    [odb::dbNet_create $block "${group}_${tie}_net"]
    [$inst findITerm $port] connect $net
    if {[llength $loads] > 16} {
      utl::error FLW 865 "Spare groups: tie $tie of $group holds more than eight loads."
    }
    foreach {role pin} $loads {
      [[dict get $cells $role] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }

  # Clock of the nearest register's domain
  set flop [dict get $cells flop]
  set box  [$flop getBBox]
  set fx   [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy   [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_d 1e30
  foreach register $registers {
    lassign $register rx ry port
    set d [expr {abs($rx - $fx) + abs($ry - $fy)}]
    if {$d < $best_d} {
      set best_d $d
      set domain $port
    }
  }
  [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
  dict incr domain_count $domain
  incr index
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# Both ties of each bit side by side in one row, at the free place nearest
# the bit's one load.
set tie_w [[$db findMaster sg13g2_tiehi] getWidth]
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  set load ""
  foreach kind {tie_hi tie_lo} {
    set inst [$block findInst "u_registers.u_metal_revision.rev_bit\\\[$bit\\\].$kind"]
    if {$inst eq "NULL"} {
      utl::error FLW 866 "Revision field: no $kind cell for bit $bit."
    }
    lappend pair $inst
    set net [[$inst findITerm [expr {$kind eq "tie_hi" ? "L_HI" : "L_LO"}]] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm getInst] ne $inst} {
        set load [$iterm getInst]
      }
    }
  }
  if {$load eq ""} {
    utl::error FLW 867 "Revision field: bit $bit has no load."
  }
  set box [$load getBBox]
  set place [free_place [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1 [expr {2 * $tie_w}]]
  if {$place eq ""} {
    utl::error FLW 868 "Revision field: no free place near the load of bit $bit."
  }
  lassign $place x0 y0
  take $y0 $x0 [expr {$x0 + 2 * $tie_w}]
  foreach inst $pair {
    $inst setOrient [row_orient $y0 $x0]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    incr x0 $tie_w
  }
}

# ----------------------------------------------------------------------------
# Supplies, then dont_touch
# ----------------------------------------------------------------------------
# The revision ties are dont_touch from synthesis on, so earlier
# global_connect calls skipped them: they are freed for this one call.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match *u_metal_revision* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend revision_ties $inst
  }
}
global_connect
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
set joined 0
set open_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![string match *u_metal_revision* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isSpecial]} {
      incr joined
    } else {
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 869 "Spare groups and revision ties: $open_pins supply pins left unjoined by global_connect."
}

set untouchable 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr untouchable
  }
}

set domains {}
dict for {domain count} $domain_count {
  lappend domains "$domain $count"
}
utl::info FLW 870 [format "Spare groups: %d groups of %d cells, %.0f um2; flip-flops on %s; %d supply pins of spares and revision ties joined; %d cells dont_touch." \
  [llength $points] [expr {$made_cells / [llength $points]}] \
  [expr {[llength $points] * [spare::group_area]}] [join $domains {, }] $joined $untouchable]
utl::info FLW 871 "Revision field: 16 ties placed in pairs beside their loads, supplies joined, dont_touch."
