# ============================================================================
# clock_power_stage_session.tcl  Tree-stage session for the clock power estimate
# ============================================================================

# Opens a tree-stage database as the flow does after its tree, but at the
# typical corner, and sources the estimate. STAGE_ODB and STAGE_SDC name the
# database and its constraints, and CLOCK_POWER_REPORT and CLOCK_POWER_DUTY
# pass on to the estimate.
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners typ
read_liberty -corner typ $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner typ $sram_dir/${macro}_typ_1p20V_25C.lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)

source flow/layer_rc.tcl
source flow/fastroute.tcl
source flow/global_route.tcl
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing

source scripts/clock_power_stage.tcl
