================================================
Run 17: release 1.2 timed at the 130 MHz grade
================================================

Run 17 times the layout of release 1.2 (run 15, ECO database cfebe55f)
and its placed database with clk_core at 7.692 ns, before any change for
the new grade. The constraints read the period from ``CORE_PERIOD_NS``
(commit of this record). The routed database was timed by sign-off:

::

    signoff run signoff/winkle_tm_130.toml --only timing -j 8 --out build/signoff/m130_r12

and both databases were split by path class with
``scripts/timing_classes.tcl`` at the slow corner (routed: sign-off's
extraction of that run; placed: the flow's placement estimate with the
macro offsets of ``flow/macro_latency.sdc`` as ideal latency). Each
failing endpoint falls in the first class whose start and end match, and
a miss in no class stops the script.

1 Routed layout of release 1.2
==============================

Sign-off reads setup -0.547 ns at the slow corner in mode func, with 50 of
20,976 endpoints failing by 7.566 ns in all. Every other timing item
passed, hold included. Mode shift has no endpoint under 1 ns of slack.
The classes, with the endpoints under 1 ns of slack in the third column,
are these.

================  ======  ========  ========  ========  =====================================================
Class             Misses  Under     TNS (ns)  WNS (ns)  Worst path
                          1 ns
================  ======  ========  ========  ========  =====================================================
Context loop      25      262       -5.347    -0.547    ``bypass`` to ``pending_sequence[31]``
Context read      1       128       -0.067    -0.067    ``ctx_ram_hi`` A_DOUT[29] to ``read_hi[29]``
Buffer read       7       128       -0.653    -0.276    ``buf_ram1`` A_DOUT[24] to ``u_channel_a.read_data[24]``
List read         0       4         0         +0.698    ``desc_ram`` B_DOUT[15] to ``desc_length[2]``
Other ingress     8       572       -0.520    -0.077    ``hdr_last_use`` to a parser clock-gate enable
Egress            1       461       -0.067    -0.067    ``u_fifo.settle[1]`` to a FIFO entry gate enable
Registers         8       87        -0.913    -0.222    ``tx_frame_class[2]`` to ``drops[31]`` (32-bit count)
================  ======  ========  ========  ========  =====================================================

The macro input sides, the ``sw_``, ``fr_``, ``apb_`` and ``prof_``
port paths, the crossings and the scan ports keep more than 1 ns of slack.
The review's estimates stand: the buffer read at about -0.28 ns, the
context read at about -0.07 ns and the context loop at about -0.55 ns.

2 Worst paths, stage by stage
=============================

**Buffer read.** The macro clock pin is reached at 1.512 ns, 0.48 ns ahead
of the capturing register (1.995 ns), and the macro's clock-to-output is
6.772 ns at the slow corner. The bank select then drives the long wire to
the channel register, so the one mux carries 155 fF at a slew of 0.98 ns
and the register's setup grows to 0.545 ns.

::

    1.512 ^ buf_ram1.sram/A_CLK
    8.284 ^ buf_ram1.sram/A_DOUT[24]              6.772
    9.115 ^ _41363_/X (sg13g2_mux2_1)   155 fF    0.832   slew 0.978
    9.158 ^ u_channel_a.read_data[24]/D
    8.882   required (setup 0.545)                        slack -0.276

A deeper offset does not close it. The skew check measures each sink at
both corners against its slow-corner target, and the macro branch shrinks
to about 0.39 of its slow delay at the fast corner, so a target of -1.0 ns
gives about 0.65 ns of clk_core unintended skew at fast (limit 0.6 ns;
0.559 ns at -0.8 ns in release 1.2). The fix is in the design: each
bank's output goes straight into its own read register beside the macro,
and the bank and pair selects both move into the pair-select stage. That
adds 128 flops, keeps the four-cycle read latency and leaves the egress
rate unchanged.

**Context read.** The read register sits 0.84 ns of wire away from the
macro, through three repeaters that the long-wire repair added
(``wire21172`` to ``wire21174``, 166 fF on the middle one). The register
feeds the 96-bit compare and the increment of the loop, which pulls it
away from the macro pins at 8.695 ns. The macro offset achieved was
-0.717 ns against its -0.8 ns target.

**Context loop.** The worst path holds the 32-bit sequence increment as a
ripple of 29 two-input stages (``nor2_2`` and ``inv_4``, 0.10 to 0.19 ns
each, 3.4 ns together), behind a weakly driven head: ``bypass`` drives a
``buf_1`` with eight loads (0.320 ns) and an ``o21ai_1`` at a slew of
0.466 ns (0.523 ns). The 96-bit template loads from ``command_flow[6]``
(-0.42 ns) run through the install-hit compare, whose select drives 96
loads. The four weak stages of release 1.0 (3.36 ns) are gone, and the
stages that remain weak are the head of the increment and the install-hit
select, which the repair at 7.692 ns can size.

**Registers and gate enables.** The 32-bit drop counters of
``u_registers`` are ripples of the same kind (-0.222 ns). The gate-enable
misses are the known early clock of each gate copy (0.06 to 0.08 ns).

3 Placed database of release 1.2
================================

Timed at 7.692 ns with ideal clocks and the macro offsets as latency, the
placed database of release 1.2 (built at 8.695 ns, before the tree and
its repair) has 5 failing endpoints, all in the context loop, with a WNS
of -0.074 ns and a TNS of -0.342 ns (``pending_id[2]`` to
``pending_template[93]``). The buffer and context reads pass there,
because the long read wires appear only once the registers are legalized
and the repair buffers them.

4 What was not run
==================

Hold and the fast corner were taken from sign-off's run only. The
placed database was timed in mode func alone.
