# ============================================================================
# spare_group_removed.tcl  Database copy with one spare group removed
# ============================================================================
# Removes the spare group whose loss leaves a standard cell farthest from the
# remaining groups, with its ties' nets, and writes the copy to BAD_ODB. The
# copy is a bad input only if that distance is over the reach limit, so the
# script stops with an error where no single group's loss breaks the reach.
#   SPARE_ODB=<database> BAD_ODB=<copy> openroad -no_init -exit tests/cases/spare_group_removed.tcl
read_db $::env(SPARE_ODB)
source flow/spare_grid.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set names  [lsort [dict keys $groups]]
set points {}
foreach group $names {
  set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend points [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# For each cell, its nearest and second-nearest group: removing a group moves
# the cells that it serves to their second-nearest one.
set loss [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] ||
      [string match sg13g2_fill* [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first 1e30; set second 1e30; set nearest -1; set i 0
  foreach point $points {
    lassign $point px py
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $first} {
      set second $first; set first $d; set nearest $i
    } elseif {$d < $second} {
      set second $d
    }
    incr i
  }
  if {![dict exists $loss $nearest] || [dict get $loss $nearest] < $second} {
    dict set loss $nearest $second
  }
}
set worst -1
dict for {i d} $loss {
  if {$d > $worst} {
    set worst $d
    set victim [lindex $names $i]
  }
}
if {$worst <= $spare::reach_limit} {
  error [format "no single spare group's loss breaks the reach (worst %.1f um)" $worst]
}
set nets {}
foreach inst [dict get $groups $victim] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $groups $victim] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts [format "spare_group_removed: %s removed, a cell is then %.1f um from a group" $victim $worst]
write_db $::env(BAD_ODB)
