{
 "top": "winkle_tm",
 "files": [
  "rtl/wtm_pkg.sv",
  "rtl/winkle_tm.sv",
  "rtl/wtm_accounting.sv",
  "rtl/wtm_admission.sv",
  "rtl/wtm_apb_bridge.sv",
  "rtl/wtm_buffer.sv",
  "rtl/wtm_buffer_channel.sv",
  "rtl/wtm_clock_gate.sv",
  "rtl/wtm_compressor.sv",
  "rtl/wtm_context.sv",
  "rtl/wtm_drain.sv",
  "rtl/wtm_egress.sv",
  "rtl/wtm_egress_fifo.sv",
  "rtl/wtm_framer.sv",
  "rtl/wtm_free_list.sv",
  "rtl/wtm_ingress.sv",
  "rtl/wtm_metal_revision.sv",
  "rtl/wtm_pair_select.sv",
  "rtl/wtm_parser.sv",
  "rtl/wtm_profile.sv",
  "rtl/wtm_queue_manager.sv",
  "rtl/wtm_readout.sv",
  "rtl/wtm_register_field.sv",
  "rtl/wtm_registers.sv",
  "rtl/wtm_reset_sync.sv",
  "rtl/wtm_scheduler.sv",
  "rtl/wtm_segmenter.sv",
  "rtl/wtm_sram_1p512x64.sv",
  "rtl/wtm_sram_2p256x16.sv",
  "rtl/wtm_sram_2p256x32.sv",
  "rtl/wtm_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_modem",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_modem_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "winkle_tm_tb",
  "files": [
   "tb/wtm_model_pkg.sv",
   "tb/wtm_axis_source.sv",
   "tb/wtm_framer_sink.sv",
   "tb/wtm_apb_master.sv",
   "tb/wtm_profile_source.sv",
   "tb/winkle_tm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=egress_stall",
   "+test=reset_core",
   "+test=reset_modem+reset_apb",
   "+test=queue_race",
   "+test=context",
   "+test=template_replace",
   "+test=registers",
   "+test=scheduling",
   "+test=drops+exhausted_buffer",
   "+test=random",
   "+test=full_buffer"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/wtm_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}