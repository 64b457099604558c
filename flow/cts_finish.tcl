# ============================================================================
# cts_finish.tcl  Skew schedule and timing repair after the tree
# ============================================================================

source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/clock_estimate.tcl

# ----------------------------------------------------------------------------
# Tree on global-routing parasitics
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
clock_estimate
source $::env(FLOW_DIR)/clock_detour.tcl
clock_estimate
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/skew_schedule.tcl

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean register arrival, so the SDC is read
# again once the tree is built, with scan_en left free as before.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# The resizer stops with EST-0104 on global-routing parasitics here, and
# the legaliser crashes in an incremental route after it, so repair works on
# placement estimates and global routing repairs again on its own. The
# stage report reads a fresh global route.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing

set ::report_stage 4_cts
source $::env(FLOW_DIR)/report_stage.tcl
