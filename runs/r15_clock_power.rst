=======================================
Run 15: clock network of release 1.2
=======================================

Run 15 builds a new layout of the corrected RTL (``rtl/`` with the change
that release 1.1 carried as a functional ECO) with a clock network designed
from the power breakdown of release 1.1. It was built by ``make eco`` at
``FLOW_CORES=12`` in the development checkout from commit 5585230 (flow)
and signed off by ``signoff run --record``. Release 1.1 was rebuilt from a
clean checkout of commit c06ead5 first, and its databases equal those of
run 12 (ECO layout bb238805, released layout be0b14da).

1 Breakdown of release 1.1
==========================

``runs/power_breakdown_1_1.rst`` splits sign-off's power run of release
1.1 (``make clock-power``). The parts add up to sign-off's 84.092 mW, and
the clock network equals sign-off's ``clock_power_mw`` of 55.386 mW, so
the clock target of 35 mW (63% of 55.4 mW) stands. The lines that the
changes below address are these.

===================================  ======  ===================================================
Line of the breakdown                mW      Cause read from the layout
===================================  ======  ===================================================
Clock buffers and inverters          28.055  1,814 copies of ``sg13g2_buf_16``, the tree
                                             builder's default, as leaf and branch buffers
Clock net switching                  17.865  the leaf nets and the inputs of the large buffers
Register clock pins                  19.674  19.18 mW of it in ungated registers
Clock-gate cells                     4.787   2,362 gate cells, 137 of 176 gates enabled under
                                             1% of the time
Tree dummy loads                     2.696   548 loads that the tree builder adds
Balance pads                         1.663   1,257 pads, 684 of them from the ECO stage
===================================  ======  ===================================================

2 Trials at the tree stage
==========================

Each trial ran the tree stage of the flow on the same placement and was
measured by ``make clock-power-stage``: the typical corner, global-routing
parasitics, and the enable duty of ``flow/gate_duty.tsv`` on every pin
below each gate. Release 1.1's own tree stage reads 55.288 mW there,
against 55.386 mW at sign-off. The insertion delay is the flow's mean
register arrival of clk_core at the slow corner after the stage.

=====  ===================================================  ======  =====  ======  =====  =========  =========
Trial  Change                                               Gates   Pads   Buffer  Net    Insertion  Clock
                                                                                   sw.    (ns)       network
                                                                                                     (mW)
=====  ===================================================  ======  =====  ======  =====  =========  =========
t3     tree builder on every gated net, 64 registers a      935     565    10.47   12.82  2.832      27.34
       gate within 150 um, buf_8 and buf_4
t4     gate per 4 registers, buf_8 branches, buf_4 leaves   2,413   849    9.69    14.82  2.220      32.45
t5     gate per 64 registers within 150 um, a buf_2 for     935     1,172  8.78    12.29  2.530      26.08
       every 8 below it, buf_4 leaves
t6     t4 with buf_2 leaves                                 2,413   1,182  7.49    14.85  2.253      30.67
t7     gate per 16 registers within 60 um, buf_2 below      2,115   1,422  7.39    14.60  2.329      30.03
t8     t6 with two levels of sink clusters and late         2,413   506    6.37    13.98  2.294      27.65
       branches upsized
t9     t6 with late branches upsized (taken)                2,413   272    7.73    14.16  2.209      29.01
=====  ===================================================  ======  =====  ======  =====  =========  =========

Buffer size is the main saving: t4 and t6 cut the buffer line from 28 to
under 10 mW. In t6 the latest 1% of the clk_core registers lay 0.2 ns
beyond the rest behind overloaded branch buffers, and the balance padded
nearly every other register (1,182 pads). Upsizing the two buffers above
each register of that tail first (t9) left 272 pads. Gates with more
registers and a buffered subtree (t3, t5) read the least, because the
subtree below a gate runs at its duty. But every gated register then sat
two cells behind the tree. t3 ended at 2.83 ns of mean insertion, over the
2.7 ns limit, and t5 needed pads on 1,172 branches at the tree stage, which
the ECO stage would add to. t9 was taken for the full run. t5 and t8 were
not carried through routing and the ECO stage, so whether either would
have read less after the ECO stage's padding is not known.

3 Layout
========

The full run reproduced t9 at the tree stage (272 pads, clk_core from
2.016 to 2.502 ns after the balance). The stages took the times below at
12 threads.

=================  ========  ===============================================
Stage              Time (s)  Note
=================  ========  ===============================================
place              377       placement equal to that of the trials
cts                631       2,237 gate copies, 53 buffers upsized, 272 pads
grt                329       setup +0.048 ns, hold +0.093 ns (flow estimate)
route              1,112     no violation
final              225
eco                1,126     593 pads on clk_core and 2 on clk_modem, 36
                             hold buffers, no setup repair needed
eco_report         215       setup +0.456 ns, hold +0.046 ns
=================  ========  ===============================================

The ECO stage's balance found clk_core from 1.900 to 2.455 ns on the
extraction, and padded 593 branches. With the tree stage's 272, the layout
has 867 pads, against 1,257 in release 1.1. ``signoff run --record`` on the
layout (every check but ``rebuilt``, whose views were then being built)
passed 29 checks in 1,938 s, with the figures below. The views were then
built, committed and checked with ``make check-views``, and ``make
own-checks`` passed every check on the sign-off run's parasitics.

=======================================  ==============  ==============  ========
Figure                                   Release 1.1     Run 15          Limit
=======================================  ==============  ==============  ========
Power, workload, typical corner          84.1 mW         57.4 mW         64 mW
Clock power (sign-off's clock group)     55.4 mW         29.2 mW         35 mW
Setup slack, func, slow corner           +0.484 ns       +0.456 ns       0
Hold slack, fast corner                  +0.045 ns       +0.046 ns       0
Standard-cell area                       1,076,458 um2   1,019,673 um2   1,076,458
Clock-pin slew, typical corner           145.5 ps        145.5 ps        150 ps
IR drop, VDD and VSS                     0.40%, 0.16%    0.21%, 0.12%    3%
Insertion delay, clk_core, slow          1.912 ns        2.123 ns        2.7 ns
Unintended skew clk_core, slow / fast    0.509 / 0.512   0.508 / 0.559   0.6 ns
Unintended skew clk_modem, slow / fast   0.333 / 0.243   0.299 / 0.215   0.6 ns
Unintended skew pclk, slow / fast        0.222 / 0.094   0.176 / 0.072   0.6 ns
sram_buf and sram_ctx offsets, slow      -0.812, -0.758  -0.730, -0.717  -0.8 +/- 0.1
sram_list offset, slow                   -0.034 ns       +0.038 ns       0 +/- 0.1
Port registers to domain mean, worst     0.209 ns        0.204 ns        0.3 ns
Hold buffers                             1.92%           2.08%           8%
Starting utilization                     51.8%           51.7%           52 +/- 0.5
Placed setup, clk_core and clk_modem     +0.630, +1.450  +0.750, +1.650  5% of period
Mutants, all and control                 29/30, 17/20    29/30, 17/20    26/30, 14/20
Lines and branches                       97.8%, 97.8%    97.8%, 97.8%    90%
DRC, LVS, antenna                        clean           clean           clean
=======================================  ==============  ==============  ========

The skew, offset, port-register and hold-buffer figures come from
``make own-checks``, the starting utilization from ``make check-floorplan``
and the placed setup from the flow's placement report. The offsets of
sram_buf and sram_ctx are 0.070 and 0.083 ns from their target of -0.8 ns,
closer to the window's edge than in release 1.1.

4 Breakdown of release 1.2
==========================

``runs/power_breakdown_1_2.rst`` splits the sign-off run of run 15 with
the same generator. Its parts add up to sign-off's 57.434 mW, and its
clock network equals sign-off's ``clock_power_mw`` of 29.190 mW. The two
releases are set side by side below.

===================================  ===========  ===========  =======
Part (mW)                            Release 1.1  Release 1.2  Change
===================================  ===========  ===========  =======
Register clock pins                  19.674       19.234       -0.440
Clock-gate cells                     4.787        4.759        -0.028
Clock buffers and inverters          28.055       7.716        -20.339
Tree dummy loads                     2.696        1.657        -1.039
Balance pads                         1.663        1.130        -0.533
Macro clock branches                 0.320        0.393        +0.073
Clock net switching                  17.865       13.536       -4.329
Clock network                        55.386       29.190       -26.196
Register data                        3.992        4.026        +0.034
Macros                               1.630        1.630        0.000
Combinational logic                  3.409        3.354        -0.055
Sum, equal to sign-off's power_mw    84.092       57.434       -26.658
===================================  ===========  ===========  =======

The tree-stage estimate of the same tree read 29.006 mW, and sign-off reads
29.190 mW after the ECO stage's 593 pads, so the padding added after the
point of measurement cost about 0.2 mW here.

5 Not done
==========

* The tree builder's dummy loads (832 at the tree stage, 1.7 mW) were kept.
  Leaving them out was not tried.
* No register was put behind a new clock gate. The ungated registers' clock
  pins draw 19.2 mW of the 19.7 mW of register clock power, the largest
  line left, and an RTL change would be needed for it.
* The clock nets stay on Metal2 to Metal5 with default widths, so the wire
  model of ``flow/layer_rc.tcl`` needed no refit.
* The insertion delay was not shortened. It grew from 1.912 ns to
  2.123 ns on clk_core at the slow corner, within the 2.7 ns limit.
