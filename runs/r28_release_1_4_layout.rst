===============================================================
Run 28: the release 1.4 layout without the tool's mirroring
===============================================================

Run 28 is the layout of release 1.4 as the head builds it: run 23's RTL,
spare groups, pins and floorplan, with the flow's detailed placement
leaving out the tool's ``optimize_mirroring`` (commit 2850019, runs 26 and
27) and the ECO stage's second round (commit c2de30d). It was built in the
development checkout on this machine: ``make eco FLOW_CORES=12`` on the
flow of commit 2850019, then ``make eco FLOW_CORES=12`` again on the flow
of commit c2de30d, which kept every stage through the first ECO round
(their inputs were unchanged) and ran the second round, the final report
and the GDS. Its views, sign-off record and generated tables are in the
commit of this record.

This machine is slower than the one of runs 23 to 26: synthesis took 77 s
against 35 s in run 26, placement 502 s against 168 s.

1 What changed from run 23
==========================

- Detailed placement: no cell is mirrored after legalization
  (``flow/detail_place.tcl``). The placed database is d01a5ac9..., which
  the placement probe also gave (``runs/r27_placement_repeatability.rst``).
  Every later stage works on it, so the clock tree, routing and ECO
  repairs differ from run 23's throughout.
- ECO stage, second round (``flow/eco_late.tcl``): after the first round,
  the flow's final report read clk_core setup -0.007 ns at 130 MHz on two
  ends, ``u_ingress.compressor.result_compress[0]`` and ``[2]``, and
  ``signoff run signoff/winkle_tm_130.toml --only slack`` on that database
  gave the same: -0.007423 ns, 2 of 21,304 endpoints missing by 0.0128 ns
  in all (104 s). The path runs from ``u_ingress.parser.hdr_template[66]``
  through an ``sg13g2_a22oi_1`` driving 0.098 pF (1.29 ns slew) and an
  ``sg13g2_nand4_1`` driving 0.065 pF, one-size cells on long wires of the
  kind that the first round's late capture clocks are for. Both ends were
  clocked 0.28 ns before the latest clk_core register and launch paths
  with 4.8 ns of slack. The first round chooses its late capture
  registers on the resizer's estimate before its own changes are routed,
  and routing gave back up to 0.07 ns. The second round reads the
  extraction of the first round's result and gives a late capture clock,
  by the same rule, to each end within 0.03 ns of zero: it took these two
  (FLW 975), added two ``sg13g2_buf_1``, found no hold to repair, routed
  four nets again with no violation left and no antenna fault, and ran in
  585 s.

2 Stages
========

=====================  ========  ==============================================
Stage                  Time (s)  Note
=====================  ========  ==============================================
synth                  77
floorplan              30
place                  502       no cell mirrored; 58 spare groups, pins of
                                 release 1.3.1
cts                    1,576     1,236 delay cells in three balance rounds
grt                    539       no overflow; clk_core -0.024 ns (1 endpoint)
                                 on the flow's estimate
route                  2,690     0 violations after the last pass
final                  505       clk_core -0.214 ns, 7 endpoints
eco                    2,689     first round: 9 late capture clocks, 89 hold
                                 buffers; clk_core -0.007 ns, 2 endpoints
eco_late               585       second round: 2 late capture clocks;
                                 clk_core +0.121 ns
eco_report, eco_gds    513, 24
=====================  ========  ==============================================

The final database has the SHA-256 sum 93115efb444b52ac... The flow's
final report gives setup +0.121 ns (clk_core, slow corner) and hold
+0.055 ns (clk_core, fast corner) in mode func; ``signoff run
signoff/winkle_tm_130.toml --only slack`` gave +0.12054 and +0.054871 ns
(298 s).

3 Repeatability
===============

A second build ran side by side with the development build, at the lowest
priority: a fresh clone of commit 2850019 in another folder, ``make eco
FLOW_CORES=12`` under ``env -i`` with the same variables as runs 26 and 27
and one more, of 74 characters, that no tool reads (8,448 s, exit 0). Every
stage database from synthesis to the first ECO round was the same bytes
as the development build's: ``1_synth.odb`` 124c3deb, ``2_floorplan.odb``
e71a1a53, ``3_place.odb`` d01a5ac9, ``4_cts.odb`` bb43051c,
``5_1_grt.odb`` defb9a2a, ``5_route.odb`` 7270b682, ``6_final.odb``
c9f3f2ff, and the first round's ``6_1_fill.odb`` 8b55ac10 (the second
round's input). Its GDS of the routed stage (``base/6_final.gds``) differed
from the development build's only in the date records of the library and
its structures. It ran before the second round
was written, so that round was not repeated there; the release run from a
fresh clone will repeat it.

4 Sign-off
==========

``make handoff`` (869 s) and ``make handoff-commit`` wrote the views, then
``signoff run --record`` ran on both configurations side by side at 7
threads each on the final database (figures written to
``runs/signoff.csv``):

=================================================  ===========  =========  ===============================
Command                                            Exit status  Wall time  Result
=================================================  ===========  =========  ===============================
``signoff run signoff/winkle_tm.toml --record``    0            5,163 s    SIGNOFF PASS winkle_tm, 30
                                                                           passed (frozen, levels, faults
                                                                           and record not applicable)
``signoff run signoff/winkle_tm_130.toml``         0            5,126 s    SIGNOFF PASS winkle_tm_130, 30
``--record``                                                               passed (the same four not
                                                                           applicable)
``make check-views``                               0            288 s      ports agree, no arc class more
                                                                           than 0.020 ns optimistic or
                                                                           0.001 ns pessimistic
``make own-checks RUN_NAME="run 28"``              2                       every check but ``skew`` passed;
                                                                           see section 5
=================================================  ===========  =========  ===============================

The DRC check took most of the time: its single-threaded rule sets ran
for about 85 minutes on this machine. A first ``make own-checks``, started
before the sign-off runs had ended, also failed ``spef-match``, since the
sign-off report it reads was not yet written; the second run passed it.

Figures of the sign-off runs:

==============================  ==============  ==============
Figure                          130 MHz         115 MHz
==============================  ==============  ==============
Setup WNS                       +0.121 ns       +1.124 ns
Hold WNS                        +0.055 ns       +0.055 ns
Workload power, typ corner      68.30 mW        61.90 mW
Clock power                     37.30 mW        33.27 mW
Static IR drop                  0.20%           0.18%
Standard-cell area              1,054,317 um2   1,054,317 um2
Clock-pin slew, typ corner      140.3 ps        140.3 ps
Port registers to domain mean   0.220 ns        0.220 ns
Bench                           12 of 12        12 of 12
Mutants, all and control        29 of 30,       29 of 30,
                                17 of 20        17 of 20
Coverage, lines and branches    97.90%, 97.96%  97.79%, 97.83%
Gate-level simulation           24 of 24        24 of 24
DRC markers (862 rules)         0               0
==============================  ==============  ==============

The mutant survivors are 0, 92, 104 and 107 at both grades, as in release
1.3.1. Coverage misses the same lines as run 23 at both grades.

5 Skew, hold buffers and spares
===============================

``clock_skew.tcl`` (``make skew``, on the 115 MHz sign-off run's own
parasitics; a first run on an extraction made as sign-off makes it gave
the same figures) measured at the slow corner: insertion delay 2.173, 1.466 and
0.787 ns for ``clk_core``, ``clk_modem`` and ``pclk``; unintended skew
0.378, 0.388 and 0.118 ns; offsets -0.759 ns (``sram_buf``), -0.793 ns
(``sram_ctx``) and +0.107 ns (``sram_list``, sinks from -0.023 ns at
``link_ram`` to +0.238 ns at ``desc_ram``). At the fast corner the
unintended skew is 0.579, 0.215 and 0.054 ns. The port registers lie at
most 0.220 ns from their domain's mean (sign-off's clock check, clk_modem
at the slow corner). The spare flip-flops lie at most 0.141 ns from their
domain's mean at the slow corner.

Two own checks fail on run 28:

- ``sram_list`` is 0.107 ns from its target of 0, beyond the check's
  tolerance of 0.1 ns (run 23: +0.054 ns). The ECO stage's clock balance
  (``flow/eco_balance.tcl``) pulls a macro branch only where the last net
  of the branch drives one clock pin. Each two-port list macro has both
  its clock pins, ``A_CLK`` and ``B_CLK``, on one net (three pins with
  its driver), so neither list macro was pulled, and ``desc_ram``, left
  0.144 ns late by the tree stage (FLW 956), stayed late.
- The first ECO round gave a late capture clock to a clock gate,
  ``u_registers.g_staging[0].u_staging.g_lane[1].u_gate.gate_copy4``
  (FLW 975), since its rule takes any cell with a ``CLK`` pin at a setup
  end. ``scripts/skew_paths.tcl`` stops on its buffer (``eco_late_826347
  drives 1 pins, not one register clock pin``), so no skew table was
  written and ``doc/skew_schedule.rst`` gives run 23.

``scripts/clock_skew.tcl``, ``skew_paths.tcl`` and ``skew_table.py`` now
also take the second round's buffers (``eco_late2_*``) as late capture
clocks, and ``clock_skew.tcl`` lists the two registers of the second
round with leads of +0.066 and +0.079 ns at the slow corner; that change
of the scripts moves no layout. ``doc/hold_buffers.rst`` was written by
``make hold-budget RUN_NAME=28 RUN_COMMIT=c2de30d``.

From ``make hold-budget``: 1,143 hold buffers, 18,665 um2, 1.79% of
1,040,005 um2 of standard cells (``doc/hold_buffers.rst``). Starting
utilization 52.28%.

From ``make spares``: 58 groups of 22 cells, 14,312 um2 (0.38% of the
core), at the places and with the clocks of run 23; worst reach 225.3 um;
every required channel holds at least one group; 24 chains traced from
``scan_in`` with 9,126 flip-flops and no spare; the revision reads 0x01,
each bit's ties side by side beside their load. ``doc/spare_groups.rst``
is generated from this report.

6 Pins
======

``make handoff`` wrote a LEF equal to the committed one, which is release
1.3.1's, so its outline and pin sections are unchanged.
