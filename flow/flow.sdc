# ============================================================================
# flow.sdc  Functional constraints with the scan enable free
# ============================================================================

source $::env(PROJECT_DIR)/constraints/func.sdc

# The flow times shift paths together with the functional ones, so that
# their hold is repaired. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
