# ============================================================================
# synth_keep.tcl  Synthesis hold on the clock-gate cells
# ============================================================================

# The gates are instantiated in wtm_clock_gate. Keep them through
# flattening and ABC so that every gated group keeps its own cell.
setattr -set keep 1 t:sg13g2_slgcp_1

# The revision field's tie cells (wtm_metal_revision). The unused tie of
# each bit drives nothing, and is kept so that a metal-only change can join
# the bit's load to it.
setattr -set keep 1 t:sg13g2_tiehi t:sg13g2_tielo
