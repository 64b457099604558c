# ============================================================================
# spare_grid.tcl  Places and contents of the spare-cell groups
# ============================================================================
# Sourced by floorplan.tcl, which budgets the groups' area into the starting
# utilization, by spares.tcl, which makes the groups after global placement,
# and by scripts/check_spares.tcl. All three derive the places from the same
# geometry (the core, the macros with their 40 um halos and the keep-out),
# so the floorplan's planned count is the count that placement makes.

namespace eval spare {
  # Reach limit: every standard cell lies within this Manhattan distance of
  # a group's centre.
  variable reach_limit 250.0
  # The grid's points are placed for a reach of 220 um, which leaves 30 um
  # for the groups' snap to free row positions and for cells that the
  # legalizer moves.
  variable reach_target 220.0
  # Staggered grid: rows of points every pitch um, points every two pitches
  # along a row, odd rows shifted by one pitch. On an open plane every point
  # then lies within one pitch (Manhattan) of a grid point.
  variable pitch 220.0
  variable halo 40.0
  variable raster 10.0

  # Contents of a group, as role, master and row (0 lower, 1 upper). Tied
  # inputs are listed in tied_inputs below.
  variable contents {
    flop  sg13g2_sdfrbpq_1     0
    mux   sg13g2_mux2_1        0
    nand0 sg13g2_nand2_1       0
    nand1 sg13g2_nand2_1       0
    nor0  sg13g2_nor2_1        0
    nor1  sg13g2_nor2_1        0
    hi0   sg13g2_tiehi         0
    lo0   sg13g2_tielo         0
    xor   sg13g2_xor2_1        1
    aoi   sg13g2_a21oi_1       1
    oai   sg13g2_o21ai_1       1
    inv0  sg13g2_inv_2         1
    inv1  sg13g2_inv_2         1
    buf   sg13g2_buf_4         1
    dly   sg13g2_dlygate4sd3_1 1
    ant0  sg13g2_antennanp     1
    ant1  sg13g2_antennanp     1
    ant2  sg13g2_antennanp     1
    ant3  sg13g2_antennanp     1
    lo1   sg13g2_tielo         1
    lo2   sg13g2_tielo         1
    lo3   sg13g2_tielo         1
  }

  # Every input of the group's gates and flip-flop, and the tie that holds
  # it. The flip-flop's reset is held inactive (high); every other input is
  # held low: data, scan input and scan enable of the flip-flop, and all
  # gate inputs. No tie has more than eight loads.
  variable tied_inputs {
    hi0 {flop RESET_B}
    lo0 {flop D flop SCD flop SCE mux A0 mux A1 mux S nand0 A nand0 B}
    lo1 {nand1 A nand1 B nor0 A nor0 B nor1 A nor1 B xor A xor B}
    lo2 {aoi A1 aoi A2 aoi B1 oai A1 oai A2 oai B1 inv0 A inv1 A}
    lo3 {buf A dly A}
  }

  variable tie_ports {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
}

# Area of one group in um2, from the masters in the database
proc spare::group_area {} {
  variable contents
  set db  [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach {role master_name row} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 860 "Spare groups: no master $master_name in the libraries."
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Macros by wrapper name, as in floorplan.tcl
proc spare::macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp {(?:^|[./])([A-Za-z0-9_]+)[./]sram$} [$inst getName] -> wrapper]} {
      dict set found $wrapper $inst
    }
  }
  return $found
}

# Obstacles in um: every macro grown by its halo, and every hard placement
# blockage (the keep-out).
proc spare::obstacles {block} {
  variable halo
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                          [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

proc spare::blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The three channels that must each hold a group: between the banks of each
# bank pair, and between the context macros. Each is given as the box
# between the facing macro edges, in um.
proc spare::channels {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set macros [macros $block]
  set result {}
  foreach {name lower upper} {bank_pair_upper buf_ram1 buf_ram0 bank_pair_lower buf_ram3 buf_ram2
                              context ctx_ram_hi ctx_ram_lo} {
    if {![dict exists $macros $lower] || ![dict exists $macros $upper]} {
      utl::error FLW 861 "Spare groups: the macros $lower and $upper of the $name channel are missing."
    }
    set low  [[dict get $macros $lower] getBBox]
    set high [[dict get $macros $upper] getBBox]
    lappend result $name [list [expr {max([$low xMin], [$high xMin]) / double($dbu)}] \
                               [expr {[$low yMax] / double($dbu)}] \
                               [expr {min([$low xMax], [$high xMax]) / double($dbu)}] \
                               [expr {[$high yMin] / double($dbu)}]]
  }
  return $result
}

# Free raster cells of the standard-cell area: centres in um
proc spare::free_cells {block boxes} {
  variable raster
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set cells {}
  for {set y [expr {$y0 + $raster / 2.0}]} {$y < $y1} {set y [expr {$y + $raster}]} {
    for {set x [expr {$x0 + $raster / 2.0}]} {$x < $x1} {set x [expr {$x + $raster}]} {
      if {![blocked $x $y $boxes]} {
        lappend cells $x $y
      }
    }
  }
  return $cells
}

# Group centres in um, in a fixed order:
#   1. the staggered grid, each point that falls on an obstacle moved to the
#      nearest free raster cell within half a pitch, or dropped;
#   2. one point in the middle of each required channel that holds none;
#   3. points added where the standard-cell area is farthest from every
#      point, until the farthest raster cell lies within reach_target.
proc spare::points {block} {
  variable pitch
  variable reach_target
  variable raster
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set boxes [obstacles $block]
  set free  [free_cells $block $boxes]

  set points {}
  set row 0
  for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2.0 + ($row % 2) * $pitch}]} {$x < $x1} {set x [expr {$x + 2.0 * $pitch}]} {
      if {![blocked $x $y $boxes]} {
        lappend points [list $x $y]
        continue
      }
      set best ""
      set best_d 1e30
      foreach {cx cy} $free {
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $best_d} {
          set best_d $d
          set best [list $cx $cy]
        }
      }
      if {$best ne "" && $best_d <= $pitch / 2.0} {
        lappend points $best
      }
    }
    incr row
  }

  dict for {name box} [channels $block] {
    lassign $box cx0 cy0 cx1 cy1
    set held 0
    foreach point $points {
      lassign $point px py
      if {$px > $cx0 && $px < $cx1 && $py > $cy0 && $py < $cy1} {
        set held 1
      }
    }
    if {!$held} {
      lappend points [list [expr {($cx0 + $cx1) / 2.0}] [expr {($cy0 + $cy1) / 2.0}]]
    }
  }

  # Distance of every free raster cell to its nearest point
  set distance {}
  foreach {cx cy} $free {
    set d 1e30
    foreach point $points {
      lassign $point px py
      set d [expr {min($d, abs($cx - $px) + abs($cy - $py))}]
    }
    lappend distance $d
  }
  while 1 {
    set worst -1
    set worst_i -1
    set i 0
    foreach d $distance {
      if {$d > $worst} {
        set worst $d
        set worst_i $i
      }
      incr i
    }
    if {$worst <= $reach_target} {
      break
    }
    set px [lindex $free [expr {2 * $worst_i}]]
    set py [lindex $free [expr {2 * $worst_i + 1}]]
    lappend points [list $px $py]
    set updated {}
    foreach {cx cy} $free d $distance {
      lappend updated [expr {min($d, abs($cx - $px) + abs($cy - $py))}]
    }
    set distance $updated
  }
  return $points
}

# Worst Manhattan distance in um from any of the given (x y) places to its
# nearest point, with the place that has it
proc spare::worst_reach {places points} {
  set worst -1
  set where {}
  foreach place $places {
    lassign $place x y
    set d 1e30
    foreach point $points {
      lassign $point px py
      set d [expr {min($d, abs($x - $px) + abs($y - $py))}]
    }
    if {$d > $worst} {
      set worst $d
      set where $place
    }
  }
  return [list $worst $where]
}
