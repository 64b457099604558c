# ============================================================================
# proofs.tcl  Surviving mutants and the proofs that settle them
# ============================================================================

# A text change gives a line, its present text and its new text, and is
# made on a copy of the module renamed <module>_mutant. A reset cut takes
# the asynchronous reset off the one flip-flop that drives the named net
# of the flattened miter. The bad change alters an output on purpose.

set mutants {
  0   rtl/wtm_register_field.sv:39
  92  rtl/wtm_readout.sv:234
  107 rtl/wtm_readout.sv:142
}

# ----------------------------------------------------------------------------
# Mutant 92, link read enable idle value
# ----------------------------------------------------------------------------
dict set proofs link_read {
  mutant  92
  top     readout_link_miter
  wrapper tests/formal/readout_link_miter.sv
  sources {rtl/wtm_pkg.sv rtl/wtm_reset_sync.sv rtl/wtm_readout.sv}
  copy    {rtl/wtm_readout.sv wtm_readout}
  good    {text {234 {link_read <= 1'b0;} {link_read <= 1'b1;}}}
  bad     {text {233 {end else if (!link_conflict) begin} {end else if (link_conflict) begin}}}
  engine  {pdr -T 240}
}

# ----------------------------------------------------------------------------
# Mutant 107, length flag kept over a packet start
# ----------------------------------------------------------------------------
# With start stuck at 0 for length_known alone, the start branch gives the
# flag the value of the other branch, which line 146 now computes. The flag
# then stays set from the previous packet, whose last word index is 7 or
# more, until the new descriptor read returns. The proof runs the engine
# with the queue manager and the scheduler, because only they keep that
# read ahead of word 7. The bad change sets the flag at every start, so the
# first packet after reset takes a last word index no descriptor gave.
dict set proofs readout_start {
  mutant  107
  top     readout_start_miter
  wrapper tests/formal/readout_start_miter.sv
  sources {rtl/wtm_pkg.sv rtl/wtm_reset_sync.sv rtl/wtm_clock_gate.sv rtl/wtm_sram_2p256x32.sv
           rtl/wtm_queue_manager.sv rtl/wtm_scheduler.sv rtl/wtm_readout.sv}
  copy    {rtl/wtm_readout.sv wtm_readout}
  good    {text {146 {length_known <= 1'b0;} {length_known <= length_known || desc_valid;}}}
  bad     {text {146 {length_known <= 1'b0;} {length_known <= 1'b1;}}}
  engine  {dprove -T 240}
}

# ----------------------------------------------------------------------------
# Mutant 0, rate lane without reset
# ----------------------------------------------------------------------------
# The register map is compared with every output in every cycle, except
# the class rates while the core is in reset. The buckets then take any
# rate during reset.
dict set proofs rate_registers {
  mutant  0
  top     rate_field_miter
  wrapper tests/formal/rate_field_miter.sv
  sources {rtl/wtm_pkg.sv rtl/wtm_reset_sync.sv rtl/wtm_clock_gate.sv rtl/wtm_register_field.sv
           rtl/wtm_metal_revision.sv rtl/wtm_registers.sv}
  copy    {}
  good    {reset_cut gate.u_registers.g_class?1?.u_rate.g_lane?1?.lane_value}
  bad     {reset_cut gate.u_registers.g_class?1?.u_burst.g_lane?1?.lane_value}
  engine  {dprove -T 240}
}

dict set proofs rate_buckets {
  mutant  0
  top     rate_charge_miter
  wrapper tests/formal/rate_charge_miter.sv
  sources {rtl/wtm_pkg.sv rtl/wtm_reset_sync.sv rtl/wtm_accounting.sv}
  copy    {rtl/wtm_accounting.sv wtm_accounting}
  good    {}
  bad     {text {116 {bucket[c] <= BUCKET_RESET;} {bucket[c] <= BUCKET_FLOOR;}}}
  engine  {dprove -T 240}
}
