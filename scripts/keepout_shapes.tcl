# ============================================================================
# keepout_shapes.tcl  Shapes inside the process monitor keep-out
# ============================================================================

# Run from the repository root:
#   KEEPOUT_ODB=<database> [KEEPOUT_ALLOWED_LAYERS="Metal5 TopMetal1 TopMetal2"] \
#   openroad -no_init -exit scripts/keepout_shapes.tcl
# A shape against the rule exits with 1, a run that cannot decide with 2.
# The database is only read.

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc clipped_area {box} {
  lassign $::region x0 y0 x1 y1
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx * double($dy) / ($::dbu * $::dbu)}]
}

proc tally {kind layer area} {
  set key [list $kind $layer]
  dict incr ::shape_count $key
  if {![dict exists $::shape_area $key]} {
    dict set ::shape_area $key 0.0
  }
  dict set ::shape_area $key [expr {[dict get $::shape_area $key] + $area}]
}

# A via is named by its cut layer and judged by the two metals it joins.
proc via_layers {via} {
  set cut ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut [$layer getName]
    }
  }
  if {$cut eq ""} {
    error "via [$via getName] has no cut layer"
  }
  return [list $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc judge_via {kind layers where} {
  lassign $layers cut bottom top
  if {$bottom ni $::allowed || $top ni $::allowed} {
    miss "$kind $cut ($bottom to $top) $where"
  }
}

proc judge_wire {kind layer where} {
  if {$layer ni $::allowed} {
    miss "$kind $layer $where"
  }
}

proc at {box} {
  return [format "at (%.2f, %.2f)-(%.2f, %.2f)" \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc run {} {
  global dbu region allowed shape_count shape_area

  if {![info exists ::env(KEEPOUT_ODB)] || ![file readable $::env(KEEPOUT_ODB)]} {
    error "KEEPOUT_ODB names no readable database"
  }
  # The specification's rule: no cell, and no routing below Metal5
  set allowed {Metal5 TopMetal1 TopMetal2}
  if {[info exists ::env(KEEPOUT_ALLOWED_LAYERS)]} {
    set allowed $::env(KEEPOUT_ALLOWED_LAYERS)
  }
  read_db $::env(KEEPOUT_ODB)

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(KEEPOUT_ODB) holds no block"
  }
  set tech [ord::get_db_tech]
  foreach layer $allowed {
    if {[$tech findLayer $layer] eq "NULL"} {
      error "KEEPOUT_ALLOWED_LAYERS names $layer, which the technology does not have"
    }
  }
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Keep-out from the database
  # --------------------------------------------------------------------------
  # The keep-out is the hard placement blockage at the north-east core
  # corner. Its routing obstructions carry on through the core margin to
  # the die edge, so the margin beside it is searched as well.
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "no hard placement blockage ends at the north-east core corner"
  }
  set region [list [$keepout xMin] [$keepout yMin] [$die xMax] [$die yMax]]
  lassign $region x0 y0 x1 y1
  puts [format "Keep-out: placement blockage (%.3f, %.3f)-(%.3f, %.3f) um, side %.3f x %.3f um, searched to the die corner (%.3f, %.3f)" \
    [expr {[$keepout xMin] / double($dbu)}] [expr {[$keepout yMin] / double($dbu)}] \
    [expr {[$keepout xMax] / double($dbu)}] [expr {[$keepout yMax] / double($dbu)}] \
    [expr {([$keepout xMax] - [$keepout xMin]) / double($dbu)}] \
    [expr {([$keepout yMax] - [$keepout yMin]) / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  puts "Allowed layers: $allowed"

  set shape_count [dict create]
  set shape_area  [dict create]

  # --------------------------------------------------------------------------
  # Blockages and obstructions
  # --------------------------------------------------------------------------
  # These make up the keep-out and are listed, not judged.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[overlaps $box {*}$region]} {
      tally "placement blockage" [expr {[$blockage isSoft] ? "soft" : "hard"}] [clipped_area $box]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps $box {*}$region]} {
      tally "routing obstruction" [[$box getTechLayer] getName] [clipped_area $box]
    }
  }

  # --------------------------------------------------------------------------
  # Instances
  # --------------------------------------------------------------------------
  set masters [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [overlaps $box {*}$region]} {
      set master [[$inst getMaster] getName]
      dict incr masters $master
      tally instance $master [clipped_area $box]
      miss "instance [$inst getName] ($master) [at $box]"
    }
  }

  # --------------------------------------------------------------------------
  # Special wires and vias
  # --------------------------------------------------------------------------
  set special_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr special_shapes
        if {![overlaps $box {*}$region]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [via_layers $via]
          tally "special via" [lindex $layers 0] [clipped_area $box]
          judge_via "special via of [$net getName]" $layers [at $box]
        } else {
          set layer [[$box getTechLayer] getName]
          tally "special wire" $layer [clipped_area $box]
          judge_wire "special wire of [$net getName]" $layer [at $box]
        }
      }
    }
  }

  # A layout in which nothing decodes would pass unseen, so it stops here.
  if {!$special_shapes} {
    error "the block has no special wire, so the power grid was not read"
  }

  # --------------------------------------------------------------------------
  # Signal wires and vias
  # --------------------------------------------------------------------------
  set signal_nets   0
  set routed_nets   0
  set signal_shapes 0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    set crossed 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        incr signal_shapes
        if {![overlaps $box {*}$region]} {
          continue
        }
        set crossed 1
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set layers [via_layers $via]
          tally "signal via" [lindex $layers 0] [clipped_area $box]
          judge_via "signal via of [$net getName]" $layers [at $box]
        } else {
          set layer [[$box getTechLayer] getName]
          tally "signal wire" $layer [clipped_area $box]
          judge_wire "signal wire of [$net getName]" $layer [at $box]
        }
      }
    }
    incr signal_nets $crossed
  }
  if {!$signal_shapes} {
    error "no signal wire shape was decoded from $routed_nets wires, so the layout is not routed"
  }

  # --------------------------------------------------------------------------
  # Block pins
  # --------------------------------------------------------------------------
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$region]} {
          set layer [[$box getTechLayer] getName]
          tally "pin" $layer [clipped_area $box]
          judge_wire "pin [$bterm getName]" $layer [at $box]
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Table
  # --------------------------------------------------------------------------
  puts ""
  puts [format "%-20s  %-24s  %8s  %14s" Kind Layer Shapes "Area (um2)"]
  puts [format "%-20s  %-24s  %8s  %14s" [string repeat - 20] [string repeat - 24] [string repeat - 8] [string repeat - 14]]
  foreach key [lsort -index 0 [lsort -dictionary -index 1 [dict keys $shape_count]]] {
    lassign $key kind layer
    puts [format "%-20s  %-24s  %8d  %14.1f" $kind $layer [dict get $shape_count $key] [dict get $shape_area $key]]
  }
  puts ""
  puts "Special shapes read: $special_shapes"
  puts "Signal shapes decoded: $signal_shapes on $routed_nets routed nets, of which $signal_nets reach the region"
  puts "Instances in the region: [tcl::mathop::+ 0 {*}[dict values $masters]]"
}

if {[catch {run} message]} {
  puts "keepout_shapes: cannot decide: $message"
  exit 2
}
if {[llength $misses]} {
  puts "keepout_shapes: [llength $misses] shape(s) in the keep-out against the rule"
  exit 1
}
puts "keepout_shapes: every shape in the keep-out is on an allowed layer"
exit 0
