# ============================================================================
# eco_extract.tcl  Parasitics for the ECO stage, as sign-off takes them
# ============================================================================

# Extraction with the kit's rules and cut resistances. Sign-off times the
# slow corner with the capacitance scaled by 1.12 and the fast corner by
# 0.88, written here as one SPEF a corner. This runs in a session of its
# own, since extraction leaves wire shapes that the detailed router
# refuses, and the database is not written back. It runs once on the
# routed database and once more after the clock balance.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ECO_DATABASE)]} {
  utl::error FLW 975 "ECO_DATABASE names no database to extract."
}
load_design $::env(ECO_DATABASE).odb $::env(ECO_DATABASE).sdc
source $::env(FLOW_DIR)/cut_resistance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_0_eco_slow.spef

# adjust_rc scales the extracted values, not the last adjusted ones, so
# the fast copy takes 0.88 itself, as sign-off does.
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/6_0_eco_fast.spef
file delete [[ord::get_db_block] getName].totCap

# Extraction records
exec python3 $::env(PROJECT_DIR)/scripts/spef_match.py record \
  --database $::env(RESULTS_DIR)/$::env(ECO_DATABASE).odb $::env(RESULTS_DIR)/6_0_eco_typ.spef \
  $::env(RESULTS_DIR)/6_0_eco_slow.spef $::env(RESULTS_DIR)/6_0_eco_fast.spef
