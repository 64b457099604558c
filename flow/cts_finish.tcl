# ============================================================================
# cts_finish.tcl  Skew schedule and timing repair after the tree
# ============================================================================

source $::env(FLOW_DIR)/clock_fanout.tcl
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
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(FLOW_DIR)/report_stage.tcl
