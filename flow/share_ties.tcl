# ============================================================================
# share_ties.tcl  Tie cells shared by nearby loads
# ============================================================================

# The floorplan step gives every constant load its own tie cell (RSZ-0042),
# about 7,500 of them, mostly on the reset pins of registers without reset
# and on the SRAM test and mask pins, and repair_tie_fanout -max_fanout does
# not group them. On the legal placement each tie net is rebuilt as groups
# of at most eight loads within a 30 um square, one tie cell per group.
# Ties that drive a port keep their own cell for scan stitching.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tie_limit  8
set band       [expr {round(30.0 * $dbu)}]
set span       [expr {round(30.0 * $dbu)}]
set halo       [expr {round(41.0 * $dbu)}]

set core       [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Cells are kept out of the 40 um macro halo, so a tie for macro pins
# starts just outside it and the legalizer finds it a site nearby.
proc outside_halos {x y} {
  foreach box $::halo_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    set exits {}
    foreach {distance exit_x exit_y} [list [expr {$x - $x0}] $x0 $y  [expr {$x1 - $x}] $x1 $y \
                                           [expr {$y - $y0}] $x $y0  [expr {$y1 - $y}] $x $y1] {
      if {$exit_x > $core_x0 && $exit_x < $core_x1 && $exit_y > $core_y0 && $exit_y < $core_y1} {
        lappend exits [list $distance $exit_x $exit_y]
      }
    }
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

set made 0
set removed 0
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # Loads of every tie that drives no port
  set loads {}
  foreach inst [$block getInsts] {
    # The spare groups' own ties and the revision field's ties stay as they
    # are, with their loads (spares.tcl).
    if {[$inst getMaster] ne $master || [$inst isDoNotTouch] ||
        [string match spare_* [$inst getName]] || [string match *u_metal_revision* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list [expr {$y / $band}] $x $y $iterm]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  # Groups along each band of rows
  set groups {}
  set group  {}
  foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
    lassign $load row x
    if {[llength $group] == $tie_limit ||
        ([llength $group] && ($row != $group_row || $x - $group_x > $span))} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_row $row
      set group_x   $x
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # One tie at the centre of each group
  set kind [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}]
  foreach group $groups {
    set name  "tie_${kind}_$made"
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load row x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$inst findITerm $port] connect $net
    lassign [outside_halos [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr made
  }
}

global_connect
utl::info FLW 931 "Tie cells shared: $removed replaced by $made, at most $tie_limit loads each."
