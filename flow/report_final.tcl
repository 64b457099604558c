# ============================================================================
# report_final.tcl  Stage summary on the extracted final layout
# ============================================================================

# The flow's report reads its one extraction at every corner. Sign-off
# scales the capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, so each corner reads its own copy here.
set results $::env(RESULTS_DIR)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/6_final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $results/6_final_fast.spef
foreach corner [sta::scenes] {
  if {$corner in {slow fast}} {
    read_spef -corner $corner $results/6_final_$corner.spef
  }
}

set ::report_stage 6_final
source $::env(FLOW_DIR)/report_stage.tcl
