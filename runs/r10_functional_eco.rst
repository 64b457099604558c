======================================
Run 10: functional ECO of claims_open
======================================

1 Cause
=======

A probe of the buffer accounting found that RTL 5eab668 departs from the
Winkle-TM Interface Specification with the buffer exhausted. The bench run
``drops+exhausted_buffer`` (commit 81b8fe0) shows it::

  fail run/test=drops+exhausted_buffer: %Error: wtm_free_list.sv:162: Assertion failed in
  winkle_tm_tb.dut.u_ingress.free_list.a_segments_conserved: 'assert' failed.

With assertions off, the same run ends::

  BENCH FAIL drops+exhausted_buffer: serial 306 of flow 491 carries sequence number 00007087,
  00007085 expected from the frames of the flow accepted before it (at 195891.3 ns)

``claims_open`` was registered from the count of all unused claims. A frame
whose first claim had failed reached the segmenter at word 0 before its
decision, found a claim of the dropped frame before it, and took a segment
in the cycle in which that claim was returned. The unused-claim count
wrapped from 0 to 511, and two accepted frames never reached the framer.

2 Fix
=====

``eco/rtl.patch`` (commit 6b713be) registers ``claims_open`` for the frame
that the segmenter writes in the next cycle, from its decision, its
no-buffer flag or the parser's. Only ``u_ingress.admission.claims_open``
changes its next state (``eco/registers.txt``), which ``make fix`` checks
against the two syntheses (47,798 points compared). The patched RTL no
longer reads ``claimed_unused`` or bit 5 of ``return_unused`` outside its
assertions, so synthesis drops those ten registers. The ECO leaves them in
the layout, unread, and equiv accepts that.

3 Stage
=======

The run started from a copy of run 08's ECO result (the same database as
run 09, be0b14da) and ran the steps of ``make fix`` one by one with the
committed scripts, since the copy had no stage stamps of this flow. The
patched synthesis and the cone script's output came from an earlier
``make fix`` on the same inputs.

=====================  =========================================================
Step                   Result
=====================  =========================================================
fix.tcl                7 released cone cells removed, 61 added, registers
                       reconnected 1; the new loads of fifo_rd_ptr[0] (4) and
                       out_first (5) moved behind two boundary buffers; 63 cells
                       placed with every other cell locked, 100 nets routed
eco_extract.tcl        extraction of 6_0_fix.odb, records matched by checksum
fix_repair.tcl         setup -1.263 ns on claims_open on global-routing
                       estimates, repaired by resizing 4 new cells; hold repair
                       on the new cells; 10 nets routed again
final report           setup +0.484 ns (func, slow), hold +0.045 ns (fast)
=====================  =========================================================

Against the released layout the result has 68 cells added and 7 removed,
no released cell moved or resized, and the fill around the new cells
placed again. The steps took 18.6 minutes on 8 threads.

4 Sign-off
==========

``signoff run signoff/winkle_tm_fix.toml --record -j 14`` at commit
f10931d, on this layout and on the patched copy of the RTL, ended::

  SIGNOFF PASS winkle_tm_fix: 30 passed; not applicable: rebuilt, levels, faults, record

It took 2,290 s, the DRC decks the longest. Its figures are the
``winkle_tm_fix`` rows of ``signoff.csv``. The main ones are compared with
run 09 below.

=================================  =============  =============
Figure                             Run 09         Run 10
=================================  =============  =============
Setup slack, func slow             +0.485 ns      +0.484 ns
Hold slack, func fast              +0.045 ns      +0.045 ns
Clock-pin slew, typical            145.5 ps       145.5 ps
Port registers, worst (slow)       0.209 ns       0.209 ns
Power, workload, typical           84.08 mW       84.09 mW
Cells, synthesized (no buffers)    36,556         36,501
Cells, routed                      52,736         52,797
Mutants, all and control           29/30, 17/20   29/30, 17/20
Lines and branches                 97.8 / 97.8%   97.8 / 97.8%
=================================  =============  =============

The frozen check passed all five items (ports, pins, outline, placement and
the exception list). Sign-off counts 63 cells added, 7 removed, none moved
or resized, and 196 nets rerouted. equiv compared the layout with the
patched synthesis, rtl with the patched RTL, and every bench run, the
gate-level runs included, passed on the patched design.

5 Not run
=========

The functional ECO was not built by one ``make signoff`` in a fresh clone,
and ``signoff run --release`` was not run on it. Its hand-off views were
not built, and the own checks (skew schedule, hold buffers, scan shift,
four-state, pin rule, keep-out) were not run on it. Mutant 104 survives on
the patched RTL too.
