# ============================================================================
# fix_repair.tcl  Repairs on the copied cones only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fix.odb 6_0_fix.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl

set block [ord::get_db_block]

# Cell snapshot
set snapshot [cell_state $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction cannot be mixed with the estimates that repair
# makes for the nets it changes (EST-0104), so every net is estimated from
# global routing, on the wire model fitted to the extraction.
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair scope
# ----------------------------------------------------------------------------
# Every released cell but the changed registers is held, and so is every
# net that a released cell drives. Repair can then size the new cells and
# buffer the nets that they drive, and nothing else. A released net that
# now also feeds new cells stays as routed, because buffering it would
# move released loads. The changed registers must stay free, or no hold
# buffer could be put before their D pins, and the scan flops are kept
# out of repair's sizes so that those registers keep their released
# cells. The flags are cleared again before the database is written,
# except on the cells that held them already.
source $::env(RESULTS_DIR)/fix_cones.tcl
set changed [dict create]
foreach entry $::fix_registers {
  dict set changed [lindex $entry 0] 1
  dict set changed [string map {[ \\[ ] \\]} [lindex $entry 0]] 1
}
set_dont_use [get_lib_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}]

set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
  if {![string match fix_* [$inst getName]] && ![dict exists $changed [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match fix_* [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 970 "Held for repair: [llength $held_cells] cells, [llength $held_nets] nets."

# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ----------------------------------------------------------------------------
# Pin swaps and gate clones are left out, since both rewire the inputs
# of new cells on held nets.
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.03 -verbose

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalising and routing of the repairs
# ----------------------------------------------------------------------------
set route_args [route_changes $block $snapshot $::env(REPORTS_DIR)/6_repair_drc.rpt]

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas.log

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Cells against the released layout
# ----------------------------------------------------------------------------
# Fill is counted apart, since it is placed again around the new cells.
set release [odb::dbDatabase_create]
odb::read_db $release $::env(RESULTS_DIR)/6_0_release.odb
set before [cell_state [[$release getChip] getBlock]]
set after  [cell_state $block]
set counts [dict create]
set report [open $::env(REPORTS_DIR)/6_fix_changes.rpt w]
foreach {state other change} [list $before $after removed $after $before added] {
  dict for {name entry} $state {
    set kind [expr {[string match FILLER_* $name] ? "fill" : "cells"}]
    if {![dict exists $other $name]} {
      puts $report "$change $name [lindex $entry 0]"
      dict incr counts "$kind $change"
    } elseif {$change eq "removed" && [dict get $other $name] ne $entry} {
      set moved [expr {[lindex $entry 1] ne [lindex [dict get $other $name] 1]}]
      puts $report "[expr {$moved ? "moved" : "resized"}] $name $entry [dict get $other $name]"
      dict incr counts "$kind [expr {$moved ? "moved" : "resized"}]"
    }
  }
}
close $report
foreach key [lsort [dict keys $counts]] {
  utl::info FLW 971 "Against the released layout, $key: [dict get $counts $key]."
}
