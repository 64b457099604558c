# ============================================================================
# eco_extract.tcl  Parasitics for the ECO stage, as sign-off takes them
# ============================================================================

# The flow's final report extracts with the platform's rules and no via
# resistance, and read clk_core setup 0.5 ns better than sign-off on run 07.
# Here the kit's own rules are used, with the cut resistances of the kit's
# technology LEF, and the capacitance is scaled by 1.12 for the slow corner
# and 0.88 for the fast one. The database is not written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Cut resistances
set cut_layer ""
set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set cut_layer $name
  } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT"} {
    set cut_layer ""
  } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $cut_layer]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
    set cut_layer ""
  } elseif {[regexp {^END\s} $line]} {
    set cut_layer ""
  }
}
close $channel

# Extraction at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_0_eco_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_0_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/6_0_eco_fast.spef
file delete [$block getName].totCap
