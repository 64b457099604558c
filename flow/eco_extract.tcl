# ============================================================================
# eco_extract.tcl  Parasitics for the ECO stage, as sign-off takes them
# ============================================================================

# Sign-off extracts once with the kit's rules and the kit's cut resistances
# and times every corner on that one extraction, so the ECO stage does the
# same. It runs in a session of its own, since extraction leaves wire shapes
# that the detailed router refuses, and the database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
source $::env(FLOW_DIR)/cut_resistance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
file delete [[ord::get_db_block] getName].totCap
