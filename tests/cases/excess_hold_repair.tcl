# ============================================================================
# excess_hold_repair.tcl  Database copy with a hold buffer on every shift path
# ============================================================================

# A shift-mode hold repair with a mistyped margin puts a delay cell in
# front of every scan data pin, far more hold buffers than the budget
# allows. The cells are inserted directly, because repair_timing with a
# wrong margin had not finished after eight minutes on this block, even
# when held to 8% of the instance count in buffers. They take the
# repair's own names (hold<N>), so the hold-buffer script counts them.
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(HOLD_ODB)

# Fill comes out first, as in any repair on the routed database.
remove_fillers

set added 0
foreach pin [get_pins -hierarchical */SCD] {
  # The spare flip-flops are in no chain, and their tied scan input is
  # dont_touch (flow/spares.tcl).
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name hold -net_name hold_net
  incr added
}
if {!$added} {
  error "no scan data pin found in $::env(HOLD_ODB)"
}
puts "excess_hold_repair: $added hold buffers inserted"
write_db $::env(BAD_ODB)
