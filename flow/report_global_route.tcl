# ============================================================================
# report_global_route.tcl  Stage summary after global routing
# ============================================================================

set ::report_stage 5_grt
source $::env(FLOW_DIR)/report_stage.tcl
