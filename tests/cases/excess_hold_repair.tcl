# ============================================================================
# excess_hold_repair.tcl  Database copy repaired for hold with a wrong margin
# ============================================================================

# A second hold repair at the fast corner with a margin of 0.6 ns, as if
# the flow's margin had been mistyped, inserts far more hold buffers than
# the budget allows. Its log goes beside the flow's logs, so that the
# hold-buffer script counts these buffers as inserted.
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(HOLD_ODB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.6 -max_buffer_percent 100
write_db $::env(BAD_ODB)
