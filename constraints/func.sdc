# ============================================================================
# func.sdc  Functional-mode constraints for winkle_tm
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# clk_core's period comes from the speed grade: 8.695 ns at 115 MHz and
# 7.692 ns at 130 MHz. Each sign-off configuration sets CORE_PERIOD_NS in
# its modes, and the flow and the project's own checks take it from the
# Makefile. Every bound below that is one core period long follows it.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set, so clk_core has no period: 8.695 (115 MHz) or 7.692 (130 MHz)"
}
set core_period $::env(CORE_PERIOD_NS)
if {$core_period ni {8.695 7.692}} {
  error "CORE_PERIOD_NS is $core_period, which is neither speed grade: 8.695 (115 MHz) or 7.692 (130 MHz)"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Periods and uncertainties are the specification's, clk_core's that of
# the speed grade. The three clocks are mutually asynchronous.
create_clock -name clk_core  -period $core_period [get_ports clk_core]
create_clock -name clk_modem -period 10.000 [get_ports clk_modem]
create_clock -name pclk      -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_modem]
set_clock_uncertainty -setup 0.40 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_modem pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off and keeps the reset synchronizers
# in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Switch interface, clk_core
# ----------------------------------------------------------------------------
set core_edge [at_mean_arrival clk_core]
set switch_in [get_ports {sw_tdata[*] sw_tkeep[*] sw_tlast sw_tuser sw_tvalid}]

set_input_delay  {*}$core_edge -max 3.5 $switch_in
set_input_delay  {*}$core_edge -min 0.0 $switch_in
set_output_delay {*}$core_edge -max 3.9 [get_ports sw_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sw_tready]

# ----------------------------------------------------------------------------
# Framer and profile interfaces, clk_modem
# ----------------------------------------------------------------------------
set modem_edge [at_mean_arrival clk_modem]
set framer_out [get_ports {fr_data[*] fr_keep[*] fr_last fr_error fr_valid}]
set profile_in [get_ports {prof_valid prof_id[*] prof_cost[*]}]

set_output_delay {*}$modem_edge -max 4.5 $framer_out
set_output_delay {*}$modem_edge -min 0.0 $framer_out
set_input_delay  {*}$modem_edge -max 4.0 [get_ports fr_ready]
set_input_delay  {*}$modem_edge -min 0.0 [get_ports fr_ready]
set_input_delay  {*}$modem_edge -max 5.0 $profile_in
set_input_delay  {*}$modem_edge -min 0.0 $profile_in

# ----------------------------------------------------------------------------
# APB interface, pclk
# ----------------------------------------------------------------------------
set apb_edge [at_mean_arrival pclk]
set apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_edge -max 10.0 $apb_in
set_input_delay  {*}$apb_edge -min  0.0 $apb_in
set_output_delay {*}$apb_edge -max  9.0 $apb_out
set_output_delay {*}$apb_edge -min  0.0 $apb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each raw reset is asserted asynchronously and reaches only the two flops
# of its wtm_reset_sync here, so it is bounded instead of timed against a
# clock, and its hold check is cut.
set raw_resets [get_ports {rst_core_n rst_modem_n rst_apb_n}]
set_max_delay $core_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Once the chains are stitched, each scan output carries the last flop of a
# chain, which has no functional receiver. It is then bounded by one core
# period rather than timed against a clock. Until then the outputs are tied
# low and need nothing.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set stitched 0
foreach start [get_fanin -to $scan_out -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    set stitched 1
  }
}
if {$stitched} {
  set_max_delay $core_period -to $scan_out
}

# Each stitched scan input reaches only the scan data pin of its chain's
# first flop, which scan_en = 0 shuts off here. It is bounded by one core
# period like the resets, and its hold check is cut.
if {$stitched} {
  set_max_delay $core_period -from $scan_in
  set_false_path -hold -from $scan_in
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The flops of a wtm_sync are named after its stage array. The first stage
# is the one whose data comes from a flop outside its own synchronizer.
# This finds the peer-reset flags (two stages) and the Gray pointers and
# toggles (four stages) without naming their bits.
set sync_sources {}
set sync_inputs  {}
foreach flop [get_cells -regexp -filter "ref_name =~ sg13g2_*df*" {.*\.stage\[[0-9]+\].*}] {
  set sync_name [string range [get_full_name $flop] 0 [string last .stage\[ [get_full_name $flop]]]
  set data      [get_pins -of_objects $flop -filter "name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $start is_register_clock] &&
        [string first $sync_name [get_full_name $start]] != 0} {
      lappend sync_sources $start
      lappend sync_inputs  $data
    }
  }
}

if {![llength $sync_inputs]} {
  error "No wtm_sync first stage found, so the crossing bounds would match nothing."
}

# Synchronizer inputs may change at any time against the capturing clock.
# Only the delay from the launching flop to the first stage matters,
# bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from $sync_sources -to $sync_inputs
set_false_path -hold -from $sync_sources -to $sync_inputs

# Every other path between two domains carries held data: egress FIFO
# words, the APB request and answer and the profile value. Each is held
# until the receiving side has seen a synchronized pointer or toggle, so
# it is bounded by one core period and its hold check is cut.
foreach {launch capture} {
  clk_core   clk_modem
  clk_modem  clk_core
  pclk       clk_core
  clk_core   pclk
} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
