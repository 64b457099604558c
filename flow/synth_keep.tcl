# ============================================================================
# synth_keep.tcl  Synthesis hold on the clock-gate cells
# ============================================================================

# The gates are instantiated in wtm_clock_gate. Keep them through
# flattening and ABC so that every gated group keeps its own cell.
setattr -set keep 1 t:sg13g2_slgcp_1
