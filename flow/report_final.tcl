# ============================================================================
# report_final.tcl  Stage summary on the extracted final layout
# ============================================================================

set ::report_stage 6_final
source $::env(FLOW_DIR)/report_stage.tcl
