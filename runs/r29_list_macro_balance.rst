=====================================================================
Run 29: the release 1.4 layout with the list macros' branches pulled
=====================================================================

Run 29 is the layout of release 1.4 as the head builds it: run 28's
placement, clock tree and routing, with the ECO stage of commit 2f7f973.
It was built in the development checkout on the machine of run 28 with
``make eco FLOW_CORES=12``, which kept every stage through the final
report of the routed layout (their inputs were unchanged, so their stamps
held) and ran the ECO stage, its second round, the final report and the
GDS again. Its views, sign-off record and generated tables are in the
commit of this record.

1 What changed from run 28
==========================

Two own checks failed on run 28 (``runs/r28_release_1_4_layout.rst``,
section 5). Commit 2f7f973 changes the ECO stage for both; commit efe5690
changes two scripts of the skew table, which move no layout.

- ``flow/eco_balance.tcl`` pulls a macro branch towards its slow-corner
  offset target where the branch's last net drives the clock pins of one
  macro alone. Before, it took only nets with a single load, and each
  two-port list macro has ``A_CLK`` and ``B_CLK`` on one net, so neither
  list macro was pulled and ``sram_list`` came out at +0.107 ns against
  the tolerance of 0.1 ns. On run 29's routed database the stage measured
  ``desc_ram`` at +0.201 ns and took it to -0.093 ns with one swap on its
  chain of three cells; ``link_ram``, at -0.046 ns, is early and was left
  as it was (FLW 979).
- The late capture rule is one procedure, ``late_capture`` in
  ``flow/late_capture.tcl``, that both ECO rounds source with their own
  window (0.30 and 0.03 ns) and buffer names, and it leaves the setup end
  of a clock gate alone: a buffer in front of a gate's clock pin moves
  every register behind the gate. On run 28 the first round had taken one
  such gate. On run 29 the first round found 14 ends within 0.30 ns, left
  the same gate (``gate_copy4/GATE``, FLW 972) and five registers too
  close to the latest ``clk_core`` register, and gave eight registers a
  late capture clock. The second round found no end within 0.03 ns and
  changed nothing but fill. The routing, antenna and fill tail of both
  rounds is one procedure, ``finish_eco`` in ``flow/eco_route.tcl``.
- ``scripts/skew_table.py`` reads the rule's delay, margin and hold from
  ``flow/late_capture.tcl``. ``scripts/skew_paths.tcl`` gives the launch
  side of a late capture register that launches no path to a register of
  its own domain as its worst path to a port, a clock gate or another
  domain: ``u_ingress.flow_context.awaiting`` launches only into a clock
  gate's enable (+1.130 ns), and the script stopped on it before.

2 Stages
========

=====================  ========  ==============================================
Stage                  Time (s)  Note
=====================  ========  ==============================================
synth to final         kept      run 28's databases, stamps unchanged
eco                    2,264     balance: ``desc_ram`` pulled; first round: 8
                                 late capture clocks; routed with 0 violations
                                 and no antenna fault
eco_late               619       second round: no end within 0.03 ns
eco_report, eco_gds    431, 25
=====================  ========  ==============================================

The final database has the SHA-256 sum e7ab422020f592f4... The flow's
final report gives setup +0.053 ns (clk_core, slow corner) and hold
+0.059 ns (fast corner) in mode func at 7.692 ns. Run 28 had +0.121 ns
after its second round; run 29's first round left the worst end at
+0.053 ns, outside the second round's window, so that round added
nothing.

3 Sign-off
==========

``make handoff HANDOFF_THREADS=8`` (748 s) and ``make handoff-commit``
wrote the views, then ``signoff run --record`` ran on both configurations
side by side at 7 threads each on the final database (figures written to
``runs/signoff.csv``):

=================================================  ===========  =========  ===============================
Command                                            Exit status  Wall time  Result
=================================================  ===========  =========  ===============================
``signoff run signoff/winkle_tm.toml --record``    0            3,540 s    SIGNOFF PASS winkle_tm, 30
                                                                           passed (frozen, levels, faults
                                                                           and record not applicable)
``signoff run signoff/winkle_tm_130.toml``         0            3,499 s    SIGNOFF PASS winkle_tm_130, 30
``--record``                                                               passed (the same four not
                                                                           applicable)
``make check-views``                               0            265 s      ports agree, no arc class more
                                                                           than 0.020 ns optimistic or
                                                                           0.001 ns pessimistic
``make own-checks RUN_NAME=29``                    0            639 s      every own check passed, the
``RUN_COMMIT=2f7f973``                                                     skew schedule among them
=================================================  ===========  =========  ===============================

DRC took 3,486 and 3,528 s, the longest check. The metal trial of run 30
ran beside the sign-off runs from their 14th minute.

Figures of the sign-off runs:

==============================  ==============  ==============
Figure                          130 MHz         115 MHz
==============================  ==============  ==============
Setup WNS                       +0.053 ns       +1.056 ns
Hold WNS                        +0.059 ns       +0.059 ns
Workload power, typ corner      68.30 mW        61.89 mW
Clock power                     37.29 mW        33.26 mW
Static IR drop                  0.20%           0.18%
Standard-cell area              1,054,299 um2   1,054,299 um2
Clock-pin slew, typ corner      140.3 ps        140.3 ps
Port registers to domain mean   0.220 ns        0.220 ns
Bench                           12 of 12        12 of 12
Mutants, all and control        29 of 30,       29 of 30,
                                17 of 20        17 of 20
Coverage, lines and branches    97.90%, 97.96%  97.79%, 97.83%
Gate-level simulation           24 of 24        24 of 24
DRC (862 rules)                 0 markers       0 markers
==============================  ==============  ==============

The mutant survivors are 0, 92, 104 and 107 at both grades, as in run 28.
Coverage misses the same lines as run 28 at both grades.

4 Skew, hold buffers and spares
===============================

``make skew`` (on the 115 MHz sign-off run's own parasitics) measured at
the slow corner: insertion delay 2.180, 1.466 and 0.787 ns for
``clk_core``, ``clk_modem`` and ``pclk``; unintended skew 0.349, 0.388 and
0.118 ns; offsets -0.764 ns (``sram_buf``), -0.798 ns (``sram_ctx``) and
-0.043 ns (``sram_list``). At the fast corner the unintended skew is
0.572, 0.215 and 0.054 ns. The port registers lie at most 0.220 ns from
their domain's mean (``clk_modem``, slow corner). The eight late capture
registers have leads of +0.067 to +0.185 ns at the slow corner and +0.035
to +0.095 ns at the fast one, and are counted in the unintended skew. The
skew tables (``doc/skew_schedule.rst``, ``runs/skew_schedule.rst``) are
written from this run.

From ``make hold-budget``: 1,143 hold buffers, 18,665 um2, 1.79% of
1,039,987 um2 of standard cells (``doc/hold_buffers.rst``). Starting
utilization 52.28%.

From ``make spares``: 58 groups of 22 cells, 14,312 um2 (0.38% of the
core), at the places and with the clocks of run 28; worst reach 225.3 um;
every required channel holds at least one group; 24 chains traced from
``scan_in`` with 9,126 flip-flops and no spare; the revision reads 0x01,
each bit's ties side by side beside their load (``doc/spare_groups.rst``).

5 Repeatability of the ECO stage
================================

A second build of the ECO stage ran after the sign-off runs, in a fresh
clone of commit 9600290 (whose flow equals 2f7f973's) in another folder,
under ``env -i`` with an empty ``HOME`` and one more variable, of 57
characters, that no tool reads. Its ``build/flow`` held copies of the
development build's stage databases, logs and stamps through ``final``;
``make eco FLOW_CORES=12`` kept those stages (their stamps held) and ran
the ECO stage, the second round, the final report and the GDS (2,723 s;
eco 1,858 s, eco_late 544 s, eco_report 309 s). Every database was the
same bytes as the development build's: ``6_0_eco.odb`` 3a2aa694,
``6_1_eco.odb`` 98bedd95, ``6_1_fill.odb`` and ``6_final.odb`` e7ab4220,
and the netlist ``6_final.v`` c4ce38ba. The GDS differed, as in run 28,
by the date records that it carries. The stages before the ECO stage were
not built again here; run 28's second build covered them through the
first ECO round of that flow.

6 Pins
======

``make handoff`` wrote a LEF equal to the committed one, which is release
1.3.1's, so its outline and pin sections are unchanged.
