# ============================================================================
# flow.sdc  Functional constraints with the scan enable free
# ============================================================================

source $::env(PROJECT_DIR)/constraints/func.sdc

# The flow times shift paths together with the functional ones, so that
# their hold is repaired. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# The SRAM data and address pins need about 0.95 ns of hold at the slow
# corner, and the macro clock branches came out 0.3 ns later against the
# register tree once extracted than estimated here. Repair gets that much
# more hold margin at the macro clock pins.
set_clock_uncertainty -hold 0.35 \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ ?_CLK"]
