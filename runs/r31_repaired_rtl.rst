===============================================================
Run 31: the layout of the repaired RTL, closed at 7.692 ns
===============================================================

Run 31 is a new layout of the RTL of commit 829d144, built from synthesis
in the development checkout with ``make eco FLOW_CORES=12`` under
``env -i``, on the flow of commit 2f7f973 with the change to the ECO
stage's last round of commit cb2bbda (section 4). It replaces run 29 as the
current layout. Its views, sign-off record and generated tables are in the
commit of this record.

1 What changed in the RTL
=========================

Three faults of run 29's RTL were found by simulation. Each is mended where
it occurs, and each has a test in the bench that stops on the RTL of
commit e8dfed1 and passes on this one.

- Data of a handshake crossing was cleared by the reset of the sending
  domain. The staging registers of the APB request (pclk side), of the APB
  read data (core side) and of the profile value (modem side) were cleared
  asynchronously by their own domain's reset. A reset that came after the
  request or acknowledge toggle, but whose peer flag reached the receiver
  after the toggle, handed the receiver the cleared word. The three staging
  registers now have no reset (commit e22cb1d); each is loaded only when
  its toggle changes, so its word holds until the receiver has taken it or
  has seen the sender's reset. The crossing reasons in
  ``signoff/winkle_tm_block.toml`` and the Winkle-TM Specification,
  sections 2.12, 2.13, 7.2 and 8, say so.
- A ``CLASS_QUANTUM`` write while a round-robin class was visited could
  take its deficit below 0. The visit test is registered with the quantum
  of the cycle before the choice, and the deficit update took the quantum
  of the cycle after. A visit now waits in the cycle in which the next
  class's quantum is written and in the cycle after (commit 4849734); the
  register block gives the scheduler each class's write enable. The head
  lengths keep their path, and the assertion ``head_length_moved`` checks
  in simulation that a chosen head's length is the one its test used.
- The drain tracking's assertion ``mark_and_clear`` fired in a flush
  cycle, where the flush discards both the mark and the clear. The
  assertion now allows the flush cycle; the logic is unchanged.

2 Tests that fail before the mend
=================================

Each test is in ``tb/winkle_tm_tb.sv`` inside an existing run, so the bench
keeps its twelve runs. Each was run at both grades on the RTL of commit
e8dfed1, on this RTL with the files of one fault put back at a time, and
on this RTL.

==========================  ================================================  ==========================================
Run, test                   Input                                             On the RTL of e8dfed1
==========================  ================================================  ==========================================
``reset_core``, APB read    An 80 ns core reset at every 4 ns of the access   "APB read of 000 with a core reset 140.0
                            phase of a read of ID, and of CLASS_BURST 2 ns    ns into its access phase returned
                            later; each read must end with its value or       00000000 without pslverr" (120.0 ns at
                            with ``apb_pslverr``                              130 MHz)
``reset_modem``, profile    An 80 ns modem reset at every 1 ns of the 100 ns  "PROFILE reads 00000100 after a modem
                            after a profile value is taken; PROFILE must      reset 42 ns after prof_valid" (36 ns at
                            then hold the value before or the one offered     130 MHz)
``reset_modem``, drain      A modem reset d = 0 to 39 ns after the framer     ``mark_and_clear``: "FIFO entry 0 marked
                            takes the first word of the first packet after    while it is being freed", first at d =
                            the previous reset, compressed frames of one      20 ns (13 ns at 130 MHz), with the
                            flow; DRAIN_DONE must read 1 once idle            profile staging mended, since on the RTL
                                                                              of e8dfed1 the profile sweep before it
                                                                              stops the run first
``reset_apb``, APB write    An APB reset at every 1 ns of the 60 ns after     ``request_steady``: "request staging
                            the request toggle of a write of 3 to             changed to 0000000000000 without an
                            CLASS_CONFIG; the register must read 0 or 3,      issue", with the check added to that
                            and the bridge's staged word must not change      bridge; the register test alone passes,
                            between issues                                    because the cleared word is a read of ID
``scheduling``, quantum     Two round-robin classes, 40 packets each queued   ``deficit_underflow``: "class 1 pays 67
                            under a modem reset, then back-to-back            bytes beyond its deficit" (class 0, 81
                            CLASS_QUANTUM writes of 16 to 63 during service,  bytes at 130 MHz)
                            four rounds
==========================  ================================================  ==========================================

On this RTL the bench passes 12 of 12 runs at both grades. The APB write
sweep cannot show a torn word at the ports: a cleared staging word reaches
the register block as a read of ID, whose answer is dropped, and
zero-delay simulation clears every bit at once. The check is therefore the
bridge's assertion ``request_steady``, which needs no register of its own,
so synthesis gives the same netlist with or without it. A first form with
a copy register (commit 0754e52) changed the synthesized netlist and took
the starting utilization to 52.41%, and the floorplan stage stopped; so
did the first form of the scheduler mend, with registered copies of the
visit sums and head lengths (commit e22cb1d, 52.58%).

The quantum test's writes meet a visit in about 73% of rounds of some 110
writes, measured over 48 runs of seeds and grades, so the test makes four
rounds; the committed seed stops the RTL of e8dfed1 in its second round at
115 MHz and its first at 130 MHz. The drain sweep stopped that RTL at 3 of
its 40 points at 115 MHz and at 4 at 130 MHz, fewer than the sweep's
window of about 10 to 16 ns suggested. The bench's summed run time went
from 17.3 to 18.7 s at 115 MHz and from 18.4 to 22.6 s at 130 MHz, within
the 40 s that the bench is held to.

3 Stages
========

The first start of the flow, on commit e22cb1d, stopped at the floorplan
check: registered copies of the visit sums and head lengths had added 108
scan flip-flops, and the starting utilization with the planned spares came
to 52.58% against the floorplan's 52.4%. The second, on commit 4849734, ran
into the ECO stage and was stopped there when the bridge's check was added
to the RTL; it is called run 31a below. The third, on commit 0754e52,
stopped at the floorplan check at 52.41%, after a copy register that only
an assertion read had changed the synthesized netlist (section 2). Run 31
itself started on commit 796ff8b, whose RTL is that of 829d144, and took
the stage times below at 12 threads. This machine is faster than that of
runs 28 and 29 (routing 898 s against 2,690 s).

=====================  ========  ==============================================
Stage                  Time (s)  Note
=====================  ========  ==============================================
synth                  47        45,629 cells; the same netlist, byte for
                                 byte, as run 31a's
floorplan              15        starting utilization 52.32% with the spares
                                 (run 29: 52.28%)
place                  213       58 spare groups, pins of release 1.3.1;
                                 placed clk_core -0.48 ns on ideal clocks
cts                    699       731 delay cells in the balance
grt                    304       no overflow; clk_core -0.133 ns (1 endpoint)
                                 on the flow's estimate
route                  898       0 violations after the last pass
final                  230       clk_core -0.139 ns, 2 endpoints
eco                    1,022     balance: ``buf_ram3`` and ``ctx_ram_lo``
                                 pulled; first round: 5 late capture clocks,
                                 271 cells new or changed, 391 nets routed
                                 again
eco_late               311       second round: no end within 0.03 ns
eco_report, eco_gds    234, 10
=====================  ========  ==============================================

Run 31a's databases were the same as run 31's from synthesis to routing
(``5_2_route.odb`` and ``6_final.odb`` of the routed stage have the same
SHA-1 sums), although its ``5_1_grt.odb`` differed from run 31's
(1e041227... against d500abcc...); the routed results agree, and the cause
of the difference in the global-routing database was not looked into. Run
31a ran beside bench runs, run 31 with nothing beside it until the
sign-off runs. The flow's final report of the ECO stage gives setup
+0.272 ns (clk_core, slow corner) and hold +0.047 ns (fast corner) in mode
func at 7.692 ns.

4 Spare flip-flops left PLACED
==============================

``make own-checks`` failed on the first ECO result of run 31 in one check,
the spare check:

::

    MISS  spare_g04 flop is PLACED, not fixed in place
    MISS  spare_g19 flop is PLACED, not fixed in place
    MISS  spare_g37 flop is PLACED, not fixed in place
    MISS  spare_g38 flop is PLACED, not fixed in place

The four flip-flops were FIRM after placement and clock tree synthesis and
stayed at their places to the end, but the repairs of the global-routing
stage (three of them) and of routing (``spare_g19``) left them PLACED. The
spare flip-flops are the one part of a group that is not dont_touch,
because the tree builder stops on a dont_touch sink. Run 29 had no such
flip-flop. Commit cb2bbda sets every spare cell that is PLACED back to
FIRM in the ECO stage's last round (FLW 873), before its database is
written. ``make eco`` then ran that round, the final report and the GDS
again; the earlier stages kept their stamps. The sign-off runs, the views
and the own checks below are those of the database after the change.

5 Sign-off
==========

``make handoff HANDOFF_THREADS=12`` (about 9 minutes) and ``make
handoff-commit`` wrote the views of the final database, then ``signoff
run --record`` ran on both configurations side by side at 7 threads each
(figures written to ``runs/signoff.csv``):

=================================================  ===========  =========  ===============================
Command                                            Exit status  Wall time  Result
=================================================  ===========  =========  ===============================
``signoff run signoff/winkle_tm.toml --record``    0            2,048 s    SIGNOFF PASS winkle_tm, 30
                                                                           passed (frozen, levels, faults
                                                                           and record not applicable)
``signoff run signoff/winkle_tm_130.toml``         0            2,103 s    SIGNOFF PASS winkle_tm_130, 30
``--record``                                                               passed (the same four not
                                                                           applicable)
``make check-views``                               0            168 s      ports agree, no arc class more
                                                                           than 0.020 ns optimistic or
                                                                           0.001 ns pessimistic
``make own-checks RUN_NAME=31``                    0            412 s      every own check passed, the
``RUN_COMMIT=cb2bbda``                                                     skew schedule among them
=================================================  ===========  =========  ===============================

DRC took 2,041 and 2,097 s, the longest check. The same two sign-off runs
on the database before the spare cells were fixed again (section 4) had
given SIGNOFF PASS with the same figures in 2,196 and 2,148 s.

==============================  ==============  ==============
Figure                          130 MHz         115 MHz
==============================  ==============  ==============
Setup WNS                       +0.272 ns       +0.602 ns
Hold WNS                        +0.047 ns       +0.047 ns
Workload power, typ corner      67.70 mW        61.37 mW
Clock power                     36.72 mW        32.76 mW
Static IR drop                  0.18%           0.17%
Standard-cell area              1,051,458 um2   1,051,458 um2
Clock-pin slew, typ corner      135.7 ps        135.7 ps
Bench                           12 of 12        12 of 12
Mutants, all and control        29 of 30,       29 of 30,
                                17 of 20        17 of 20
Coverage, lines and branches    97.89%, 97.95%  97.78%, 97.82%
Gate-level simulation           24 of 24        24 of 24
DRC (862 rules)                 0 markers       0 markers
==============================  ==============  ==============

At 115 MHz the worst setup path is in ``clk_modem``, from the framer's
``fetch_pointer[2]`` through the egress FIFO's word select to
``fr_data[6]`` (+0.602 ns); run 29 had about +1.06 ns there. The bench's
cycle figures are those of run 29: 8.000 core cycles per 64-byte frame,
1.000 words per modem cycle over 31,547 counted cycles at 115 MHz and
30,873 at 130 MHz, and 0.994 with a stalled framer. The mutant survivors
are 0, 92, 104 and 107 at both grades, as on run 29. Coverage misses 41
lines at 115 MHz, the lines that run 29 missed.

6 Skew, hold buffers and spares
===============================

``make skew`` (on the 115 MHz sign-off run's own parasitics) measured at
the slow corner: insertion delay 2.101, 1.449 and 0.904 ns for
``clk_core``, ``clk_modem`` and ``pclk``; unintended skew 0.475, 0.295 and
0.100 ns; offsets -0.775 ns (``sram_buf``), -0.783 ns (``sram_ctx``) and
+0.029 ns (``sram_list``). At the fast corner the unintended skew is
0.543, 0.147 and 0.047 ns. The port registers lie at most 0.102 ns from
their domain's mean (``clk_modem``, slow corner). The five late capture
registers have leads of +0.060 to +0.207 ns at the slow corner and +0.016
to +0.070 ns at the fast one, are counted in the unintended skew, and have
at least +0.099 ns of hold. The skew tables (``doc/skew_schedule.rst``,
``runs/skew_schedule.rst``) are written from this run.

From ``make hold-budget``: 1,160 hold buffers, 18,942 um2, 1.83% of
1,037,146 um2 of standard cells (``doc/hold_buffers.rst``). Starting
utilization 52.32%.

From ``make spares``: 58 groups of 22 cells, 14,312 um2 (0.38% of the
core), at the places of runs 23 to 29, with 53 flip-flops on ``clk_core``,
three on ``clk_modem`` and two on ``pclk`` (run 29: 56, one, one); worst
reach 225.4 um; every required channel holds at least one group; 24
chains traced from ``scan_in`` with 9,130 flip-flops and no spare; the
revision reads 0x01, each bit's ties side by side beside their load
(``doc/spare_groups.rst``). The layout picture ``runs/layout.png`` is
rendered from this run's GDS.

7 Not run
=========

No release run from a fresh clone was made of run 31, and no trial
metal-only change on it. ``make check-views-bad`` and ``make
own-checks-bad`` were not run on run 31. The cause of the different
global-routing database of run 31a was not looked into, and which repair
command leaves a spare flip-flop PLACED was not traced.
