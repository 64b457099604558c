# ============================================================================
# eco_route.tcl  Legalising and routing the cells an ECO touched
# ============================================================================

# Unchanged cells are locked around legalisation, so that only new and
# resized cells move, and only the nets that they touch are routed again.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc route_changes {block snapshot report} {
  set after   [cell_state $block]
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [dict get $after $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  utl::info FLW 993 "Cells new or changed: [llength $changed]."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 994 "Nets routed again: [dict size $touched]."
  global_route -end_incremental

  set route_args [list -output_drc $report -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$route_args
  return $route_args
}

# The end of each ECO round: the changed cells legalised and their nets
# routed, antennas repaired and routed again up to three times (rerouted
# long nets can break the rule again after a repair; run 07 kept two nets
# over after one), fill, and the database and constraints written as
# `result`. Reports are named from `stem`.
proc finish_eco {block snapshot stem result} {
  set route_args [route_changes $block $snapshot $::env(REPORTS_DIR)/${stem}_drc.rpt]
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$result.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$result.sdc
}
