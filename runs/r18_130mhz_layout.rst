==========================================
Run 18: one layout closed at 7.692 ns
==========================================

Run 18 builds the layout of the RTL with the bank read registers (commit
ed1a151) with the flow aimed at clk_core's 130 MHz period: synthesis at
7,692 ps, every repair under ``CORE_PERIOD_NS`` = 7.692, and the macro
offsets of placement read from ``flow/skew_schedule.tsv``. It was built by
``make eco FLOW_CORES=8`` in the development checkout. The ECO stage was
run four times on the same routed database (sections 4 and 5); the layout
below is that of commit b02d12c. Timing by path class comes from
``scripts/timing_classes.tcl`` at the slow corner.

1 Synthesis and floorplan
=========================

The bank read registers add 130 flops to clk_core (8,824 scan flops in 22
chains, against 8,694), and two clock gates. At the fixed outline the
synthesized cells take 874,626 um2, a starting utilization of 51.9%
against 51.7% for release 1.2 and the window of 52% +/- 0.5
(``make check-floorplan`` passed on this placement).

2 Placement, tree and global route
==================================

The stage summaries and the class report read as follows. The flow's own
summary times ``flow/flow.sdc``, in which the scan enable is free, and the
class report times mode func.

=====================  =================  ==============================  ================
Stage                  Flow summary,      Mode func by class              Standard cells
                       clk_core slow
=====================  =================  ==============================  ================
Placement (ideal)      -0.400 ns, 16      6 misses, -0.230 ns (queue      916,457 um2
                                          manager), before repair
Tree, placement RC     -1.826 ns, 282     0 misses; context loop +0.298,  1,018,691 um2
(global-route RC in                       context read +0.151 ns
the summary)
Global route           -0.081 ns, 6       0 misses; context read +0.030,  1,030,831 um2
                                          buffer read +0.254, context
                                          loop +0.273 ns
Routed, extracted      -0.406 ns, 10      10 misses, section 3            1,030,946 um2
=====================  =================  ==============================  ================

Global routing had no overflow (Metal2 49.5%, Metal3 49.8%). The bank
read registers removed the buffer read from the misses: the worst bank
read keeps +0.166 ns once routed, where release 1.2 read -0.276 ns at
this period.

3 Routed layout before the ECO stage
====================================

The extracted layout had 10 misses, by 2.138 ns in all.

================  ======  ========  ========  ==================================================
Class             Misses  TNS (ns)  WNS (ns)  Worst path
================  ======  ========  ========  ==================================================
Template compare  5       -1.877    -0.406    ``hdr_template[78]`` to ``result_compress[3]``
Context read      4       -0.215    -0.098    ``ctx_ram_hi`` A_DOUT[29] to ``read_hi[29]``
Register read     1       -0.047    -0.047    ``class_select[2]`` to ``reg_rdata[8]``
================  ======  ========  ========  ==================================================

The template compare runs from the parser's ``hdr_template`` register
across 96 bits of equality into the compressor and ``compressed``. Its
worst path has three weak drivers on long wires: the flop itself on
458 fF (1.251 ns), an ``inv_2`` on 116 fF (0.838 ns) and a ``nand4_1`` on
94 fF at a slew of 1.7 ns (1.441 ns). Global routing had estimated
376, 79 and 75 fF, so the repair at that stage saw +0.376 ns and left the
path alone. The context read kept its three repeaters over 0.84 ns of wire
from the macro to ``read_hi``.

The macro offsets had drifted from the tree's global-route estimate. The
tree stage had aimed every branch within 0.05 ns of -0.8 ns, and on the
extraction the offsets were -0.673 to -0.774 ns for ``sram_buf`` and
-0.689 and -0.727 ns for ``sram_ctx``. ``buf_ram1`` lay outside the
0.1 ns window, and each late branch took its lateness from the macro's
read.

4 ECO stage
===========

The ECO stage of release 1.2 repairs setup by sizing only. It was changed
as follows, each change measured on the same routed database.

=======  ===================================================  ==========================================
Trial    ECO stage                                            Result, setup at 130 MHz (slow)
=======  ===================================================  ==========================================
e1       release 1.2's: sizing to 0.05 ns                     crashed in the resizer's buffer removal
                                                              (stitchTrees)
e2       macro branches pulled to their targets on the        -0.017 ns, 3 misses (sign-off's run)
         extraction; buffering allowed, buffer removal off
e3       e2 with buffering to 0.15 ns                         stopped: RSZ-0074, a net whose global route
                                                              the resizer could not follow
e4       e2, then a second pass that sizes to 0.15 ns         -0.004 ns, 2 misses (flow's extraction)
=======  ===================================================  ==========================================

The macro branch correction of ``flow/eco_balance.tcl`` measures each
macro's offset on the extraction as the skew check does and swaps the
cells that drive that branch alone for faster ones while the offset
approaches its target. It brought every offset to -0.794 to -0.817 ns:

==================  ==========  =========  =====
Macro               Before      After      Swaps
==================  ==========  =========  =====
buf_ram0            -0.751      -0.795     1
buf_ram1            -0.673      -0.795     3
buf_ram2            -0.774      -0.798     1
buf_ram3            -0.722      -0.794     2
ctx_ram_hi          -0.727      -0.807     2
ctx_ram_lo          -0.689      -0.817     3
==================  ==========  =========  =====

That closed the context read (+0.049 ns after e4). The resizer inserted no
buffer in e2 or e4: it reported ``makeBufferedNet failed`` on the
template-compare nets, so both passes only sized. The sizing pass of e4
reached +0.151 ns on the ECO stage's own parasitics, and the routing of
its 152 changed cells gave most of it back.

5 Result
========

After e4 the template compare still misses by 0.004 ns at 130 MHz on the
flow's extraction (two endpoints, ``hdr_template[92]`` to
``result_compress[3]`` and ``[1]``, 0.007 ns in all). The path now holds
an ``a22oi_1`` on 75 fF (0.812 ns), a ``nand4_1`` on 45 fF (1.137 ns) and
a ``nand4_1`` on 94 fF (1.487 ns), cells that the kit has in one size
only, and its launch register is clocked 0.40 ns after its capture
register. The sign-off figures of this layout at both grades are in
``runs/r19_release_1_3.rst``.

6 What went wrong in the run
============================

A ``make check-floorplan`` started while the tree stage ran rebuilt the
placement on 2 threads, because an edit of the reason text in
``flow/skew_schedule.tsv`` had changed the placement stage's inputs after
that stage had started. The tree stage had already read the placement
built on 8 threads. The placement was built again on 8 threads, and the
stamps of the later stages were derived again by hand from their inputs,
so that ``make`` did not rebuild them. The release run rebuilds every
stage from an empty ``build/``.
