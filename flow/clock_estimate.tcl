# ============================================================================
# clock_estimate.tcl  Clock arrivals from global routing
# ============================================================================

# Placement estimates draw each net straight across the SRAMs, while the
# router takes it round them. On run 07 one clk_core branch ran 1,500 um for
# a 450 um span, and its registers arrived 0.5 ns late once extracted, after
# the tree had been balanced on placement estimates. The tree is therefore
# built, balanced and scheduled on global-routing parasitics. The first
# call routes every net, and each later call the nets changed since.
set ::clock_routed 0

proc clock_estimate {} {
  set start [clock seconds]
  if {$::clock_routed} {
    global_route -end_incremental -allow_congestion
  } else {
    source $::env(FLOW_DIR)/global_route.tcl
    global_route -allow_congestion -congestion_iterations 30
    set ::clock_routed 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  utl::info FLW 989 "Clock estimate from global routing in [expr {[clock seconds] - $start}] s."
}
