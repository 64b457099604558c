===================================================================
Run 23: the spare base, a new layout with spare cells and revision
===================================================================

Run 23 is the layout of release 1.4: the RTL with the metal-programmable
revision field (``rtl/wtm_metal_revision.sv``) and the flow with the spare
groups (``flow/spare_grid.tcl``, ``flow/spares.tcl``), closed at 7.692 ns.
It was built in the development checkout by ``make eco FLOW_CORES=12`` from
the flow of commit d84239a (synthesis and floorplan from the same inputs,
run earlier in the same folder). Its views, sign-off record and generated
tables are commit 1135788.

1 What changed from run 20
==========================

- RTL: ID[7:0] comes from ``wtm_metal_revision``, one ``sg13g2_tiehi`` and
  one ``sg13g2_tielo`` per bit (Specification, section 15.1). Synthesis
  keeps both ties of every bit and the netlist marks them dont_touch
  (FLW 903: 16 tie cells). The standard cells after scan mapping grew from
  874,626 to 875,653 um2.
- Floorplan: the planned spare area is part of the starting utilization
  (FLW 914: 58 groups of 246.8 um2, 14,312 um2, 52.28%).
- Placement: after global placement the 58 groups were made at their
  places, each on two rows, FIRM; each spare flip-flop's clock pin was
  joined to its nearest registers' clock port (56 ``clk_core``, 1
  ``clk_modem``, 1 ``pclk``); the revision ties were placed in pairs
  beside their loads; ``global_connect`` joined 2,584 supply pins of the
  spares and the revision ties, and 1,218 spare cells were made dont_touch
  (FLW 870, 871).
- Pins: every signal pin is placed at its release 1.3.1 place
  (``flow/pins_release_1_3_1.tcl``). A first build of this run with the
  pin regions of release 1.3.1 had let the pin placer move pins on the
  east edge (33.6 um in the first lines compared) on the new placement,
  and was discarded after its views were made; its layout is not
  released.
- Scan stitching skips the spares (FLW 945: 8,824 ``clk_core`` flops in 22
  chains, 144 ``pclk`` and 158 ``clk_modem`` flops in one each, as in run
  20), and tie sharing skips the spares' and the revision field's ties.
- ECO stage: the clk_modem pass of the clock balance frees the first
  pass's delay cells, which on this layout padded a clk_modem branch
  (the first build stopped on ODB-0370 there).

2 Stages
========

=====================  ========  ==============================================
Stage                  Time (s)  Note
=====================  ========  ==============================================
synth                  44        4 threads; 12 threads give the same netlist
floorplan              18
place                  234       58 spare groups, pins of release 1.3.1
cts                    750
grt                    301       no overflow; clk_core -0.067 ns (2 endpoints)
                                 on the flow's estimate
route                  922       0 violations after the last pass
final                  219       clk_core -0.190 ns, 11 endpoints
eco, eco_report, gds   1,121     10 late capture clocks, 963 hold buffers in
                                 all stages; clk_core +0.126 ns
=====================  ========  ==============================================

From place to the end of the ECO stage the flow took 3,547 s on 12
threads. The final database has the SHA-256 sum 9f30264b82140a2c...

3 Sign-off
==========

``signoff run --record`` on both configurations, side by side at 6
threads each, on the final database (figures written to
``runs/signoff.csv``):

=================================================  ===========  =========  ===============================
Command                                            Exit status  Wall time  Result
=================================================  ===========  =========  ===============================
``signoff run signoff/winkle_tm.toml --record``    0            1,890 s    SIGNOFF PASS winkle_tm, 30
                                                                           passed (frozen, levels, faults
                                                                           and record not applicable)
``signoff run signoff/winkle_tm_130.toml``         0            1,914 s    SIGNOFF PASS winkle_tm_130, 30
``--record``                                                               passed (the same four not
                                                                           applicable)
``make check-views``                               0            130 s      ports agree, no arc class more
                                                                           than 0.020 ns optimistic
``make own-checks RUN_NAME="run 23"``              2            255 s      every check but scan-shift
                                                                           passed; see below
``make scan-shift``                                0            32 s       every chain shifts its pattern
                                                                           (after the fix below)
=================================================  ===========  =========  ===============================

The scan-shift check counted every scan flip-flop of the netlist against
the chain table, so the 58 spare flip-flops, which are in no chain, made
it stop with "9126 flops in the table, 9184 scan flops in the netlist".
``scripts/scan_shift.sh`` now counts the spares apart (commit 1135788), and
the check then passed; its bad case still fails as it must.

Figures of the sign-off runs:

==============================  ==============  ==============
Figure                          130 MHz         115 MHz
==============================  ==============  ==============
Setup WNS                       +0.126 ns       +1.129 ns
Hold WNS                        +0.015 ns       +0.015 ns
Workload power, typ corner      67.63 mW        61.30 mW
Clock power                     36.64 mW        32.69 mW
Static IR drop                  0.18%           0.16%
Standard-cell area              1,050,690 um2   1,050,690 um2
Clock-pin slew, typ corner      129.8 ps        129.8 ps
Bench                           12 of 12        12 of 12
Mutants, all and control        29 of 30,       29 of 30,
                                17 of 20        17 of 20
Coverage, lines and branches    97.90%, 97.96%  97.79%, 97.83%
Gate-level simulation           24 of 24        24 of 24
==============================  ==============  ==============

The mutant survivors are 0, 92, 104 and 107 at both grades, as in release
1.3.1.

Coverage at 115 MHz misses the 41 lines of release 1.3.1; the one line
that the revision field adds is covered (1,815 of 1,856).

4 Skew, hold buffers and spares
===============================

From ``make skew`` on the sign-off parasitics (``doc/skew_schedule.rst``):
insertion delay 2.157, 1.414 and 0.793 ns at the slow corner for
``clk_core``, ``clk_modem`` and ``pclk``; unintended skew 0.404, 0.411 and
0.129 ns at the slow corner and 0.565, 0.226 and 0.062 ns at the fast one;
offsets -0.756 ns (``sram_buf``), -0.808 ns (``sram_ctx``) and +0.054 ns
(``sram_list``) at the slow corner; port registers at most 0.249 ns from
their domain's mean. The spare flip-flops lie at most 0.136 ns from their
domain's mean at the slow corner. Ten registers have a late capture clock
from the ECO stage (leads +0.096 to +0.159 ns at the slow corner).

From ``make hold-budget``: 1,050 hold buffers, 17,146 um2, 1.65% of
1,036,378 um2 of standard cells; the spare groups' 116 buffers and delay
cells (1,789 um2) are listed apart and not counted. Starting utilization
52.28%.

Clock power against release 1.3.1 (run 20): sign-off's clock power is
36.64 mW at 130 MHz and 32.69 mW at 115 MHz, against 33.7 and 30.05 mW.
``make clock-power`` on the 130 MHz sign-off run splits it: the clock
network (buffers, inverters, gates and nets, 36.640 mW, equal to
sign-off's clock power) and the register clock pins (21.980 mW), which
sign-off counts as sequential power. Of the register clock pins, the 58
spare flip-flops take 0.317 mW. Of the 58, 19 are the only sinks of their
leaf clock net; at the mean of the clock network's 1,694 buffers with
their nets (27.254 mW of buffer and net power over 1,694 buffers, 0.016 mW
each) their leaf buffers and nets come to about 0.3 mW. This is an
estimate, not a measurement: the rest of the rise against release 1.3.1,
about 2.6 mW, belongs to the new tree of the new placement and was not
split further.

From ``make spares``: 58 groups of 22 cells, 14,312 um2 (0.38% of the
core); worst reach 225.3 um; every required channel holds at least one
group; 24 chains traced from ``scan_in`` with 9,126 flip-flops and no
spare; the revision reads 0x01, each bit's ties side by side beside their
load. ``doc/spare_groups.rst`` is generated from this report.

5 Pins
======

``make handoff`` wrote a LEF whose outline and pin sections (from
``MACRO`` to ``OBS``) equal release 1.3.1's line for line; the whole LEF
is unchanged. The first build's LEF (section 1) differed in the places of
pins on the east edge.
