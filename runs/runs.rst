==============
Winkle-TM runs
==============

The table below lists the runs that decided something. Timing is at the slow
corner for setup and the worse corner for hold, in ns; area is standard-cell
area without fill.

=====  ==========================  =================  ==========  ==========  ===============  ========  ==========  ====================
Run    RTL commit                  Stage reached      WNS         TNS         Hold WNS         Overflow  DRC         Cell area (um2)
=====  ==========================  =================  ==========  ==========  ===============  ========  ==========  ====================
r01    8fa177a                     synthesis          n/a         n/a         n/a              n/a       n/a         895,230 (4 classes)
r02    6d4293f + control (8 cl.)   placement          +0.19       0           not timed        n/a       n/a         1,018,000 (8 classes)
r03a   b636a44                     routed, GDS        -1.600      -117.25     -0.070 (slow)    0         0 router    1,070,119
r03b   b636a44                     routed, GDS        -0.620      -15.19      -0.190 (slow)    0         0 router    1,073,395
r04    b636a44                     sign-off run       -1.274      n/a         -0.178 (slow)    0         0 deck      1,073,395
r05    249fe45                     routed, GDS        +0.480      0           +0.026 (fast)    0         0 router    1,077,231
r06    249fe45                     ECO, sign-off run  +0.125      0           +0.026 (fast)    0         0 deck      1,077,278
r07    5eab668                     ECO, sign-off run  +0.055      0           +0.014 (fast)    0         0 deck      1,080,423
r08a   5eab668, flow 539017a       ECO, sign-off run  +0.499      0           +0.054 (fast)    0         0 deck      1,075,785
r08    5eab668, flow 20ae655       release run        +0.485      0           +0.045 (fast)    0         0 deck      1,075,977
r09    5eab668, flow 3cdf2e3       fresh rebuild      +0.485      0           +0.045 (fast)    0         0 deck      1,075,977
r10    5eab668 + eco/rtl.patch     functional ECO     +0.484      0           +0.045 (fast)    0         0 deck      1,076,458
r11    5eab668 (+ patch), d0a92e0  fresh rebuild      +0.484      0           +0.045 (fast)    0         0 deck      1,076,458
r12    5eab668 + patch, c06ead5    release 1.1 run    +0.484      0           +0.045 (fast)    0         0 deck      1,076,458
r13    5eab668 + patch, 3c455ba    checks on r12      n/a         n/a         n/a              n/a       n/a         n/a (layout of r12)
r14    5eab668 + patch, a25e7e5    checks on r12      n/a         n/a         n/a              n/a       n/a         n/a (layout of r12)
r15    695b1ae, flow 5585230       record run         +0.456      0           +0.046 (fast)    0         0 deck      1,019,673
r16    695b1ae, flow f13c882       release 1.2 run    +0.456      0           +0.046 (fast)    0         0 deck      1,019,673
r17    695b1ae, at 7.692 ns        timing of r15      -0.547      -7.566      +0.046 (fast)    0         n/a         1,019,673
r18    ed1a151, flow b02d12c       ECO, record runs   -0.004      -0.007      +0.070 (fast)    0         n/a         1,032,550
r19    ed1a151, flow 0111439       release run of     -0.004      -0.007      +0.070 (fast)    0         see r19     1,032,550
                                   r18 (fresh clone)
r20    ed1a151, flow a32afaa       ECO, record runs   +0.059      0           +0.072 (fast)    0         n/a         1,032,666
r21    ed1a151, flow c5fd8e5       release 1.3 run    +0.059      0           +0.072 (fast)    0         0 deck      1,032,666
                                   (fresh clone)
r22    ed1a151, flow a9e9327       release 1.3.1 run  +0.059      0           +0.072 (fast)    0         0 deck      1,032,666
                                   (fresh clone)
r23    d84239a                     ECO, record runs   +0.126      0           +0.015 (fast)    0         0 deck      1,050,690
r24    d84239a, trial revision     metal-only trial   +0.126      0           +0.015 (fast)    0         0 deck      1,050,690
       0x02                        (not released)
r25    d802909                     release 1.4 run    +0.126      0           +0.015 (fast)    0         0 deck      1,050,690
                                   (fresh clone),
                                   stopped: views
r26    516dbac                     release 1.4 run    n/a         n/a         n/a              n/a       n/a         n/a (logs lost)
                                   (fresh clone),
                                   release runs lost
r27    516dbac                     release 1.4 run    n/a         n/a         n/a              n/a       n/a         n/a
                                   (fresh clone),
                                   stopped at
                                   placement
r28    d84239a, flow c2de30d       ECO (two rounds),  +0.121      0           +0.055 (fast)    0         0 deck      1,054,317
                                   record runs
r29    d84239a, flow 2f7f973       ECO (two rounds),  +0.053      0           +0.059 (fast)    0         0 deck      1,054,299
                                   record runs
r30    d84239a, trial revision     metal-only trial   +0.052      0           +0.059 (fast)    0         0 deck      1,054,299
       0x02                        on run 29 (not
                                   released)
r31    829d144, flow cb2bbda       new layout, ECO    +0.272      0           +0.047 (fast)    0         0 deck      1,051,458
                                   (two rounds),
                                   record runs
=====  ==========================  =================  ==========  ==========  ===============  ========  ==========  ====================

Records: r01_first_synthesis.rst, r02_first_placement.rst, r03_first_full_pass.rst,
r04_first_signoff.rst, r05_balanced_tree.rst, r06_eco_signoff.rst,
r07_register_names.rst, r08_correlated_tree.rst, r09_fresh_rebuild.rst,
r10_functional_eco.rst, r11_new_machine.rst, r12_release_1_1.rst,
r13_checks_and_probes.rst, r14_probes_and_formal.rst, r15_clock_power.rst,
r16_release_1_2.rst, r17_130mhz_measure.rst, r18_130mhz_layout.rst, r19_release_run_18.rst,
r20_late_capture.rst, r21_release_1_3.rst, r22_release_1_3_1.rst,
r23_spare_base.rst, r24_metal_trial.rst, r25_release_1_4.rst,
r27_placement_repeatability.rst (runs 26 and 27), r28_release_1_4_layout.rst,
r29_list_macro_balance.rst, r30_metal_trial_run29.rst, r31_repaired_rtl.rst. Run 08
was built from a fresh clone with an empty build folder and was release
1.0. Run 12 is release 1.1, the functional ECO of run 08, and rows r11 and
r12 give the figures of the ECO layout. Run 11 also rebuilt run 08. Run 05's setup
figure is the flow's final report, and its hold figure is from the sign-off
run of run 06, whose routing differs from run 05 only in three nets.
Run 16 is the release run of release 1.2, a fresh rebuild of run 15. Run
15 is the layout of release 1.2, a new layout of the corrected RTL with
a new clock network. The clock power breakdowns of releases 1.1 and 1.2
are power_breakdown_1_1.rst and power_breakdown_1_2.rst. The skew schedule
as measured is in skew_schedule.rst. Runs 17 and 18 time clk_core at
7.692 ns, the 130 MHz grade: run 17 is the layout of release 1.2 timed at
that period, and run 18 the layout closed at it, whose WNS and TNS are
those of 130 MHz (+0.910 ns at 115 MHz). Run 19 rebuilt run 18 from a
fresh clone, and run 20 adds late capture clocks to run 18's ECO stage.
Run 21 is the release run of release 1.3, a fresh rebuild of run 20,
signed off at 115 MHz; its WNS and TNS are those of 130 MHz, where it was
open on the bench row of the pending list of that time. Run 22 is the
release run of release 1.3.1, a fresh rebuild of run 20 with the bench
whose ``full_buffer`` run reaches its race at any core period, signed off
at both grades. Run 23 is the layout of release 1.4, the base with 58 spare groups and the
metal-programmable revision field, closed at 7.692 ns; its WNS and TNS are
those of 130 MHz (+1.129 ns at 115 MHz). Run 24 is a trial metal-only
change of run 23 that moves the revision to 0x02; it is not released. Run
25 is the release run of the release 1.4 candidate from a fresh clone; its
sign-off runs failed the ``rebuilt`` check alone, on Liberty views of run 23
whose placement differed in one register's orientation, and it did not
sign release 1.4 off.
Runs 26 and 27 are release runs of commit 516dbac from fresh clones on two
machines: run 26's ``make signoff`` passed, but its logs and release runs
were lost with its machine, and run 27 placed 3,218 mirrored cells where
run 26 had placed 3,219 and was stopped. Run 28 is the layout of release
1.4 from commit c2de30d: no cell mirrored in detailed placement and a
second ECO round of late capture clocks; its WNS and TNS are those of
130 MHz (+1.124 ns at 115 MHz). Run 29 keeps run 28's placement, tree and routing
with the ECO stage of commit 2f7f973, which pulls the list macros' clock
branches and gives no clock gate a late capture clock; its WNS and TNS
are those of 130 MHz (+1.056 ns at 115 MHz). Run 30 repeats run 24's
trial metal-only change on run 29's database; it is not released. Run 31
is a new layout, from synthesis, of the RTL with three repairs: crossing
staging without reset, the quantum hold of round-robin visits and the drain
assertion in a flush cycle; its WNS and TNS are those of 130 MHz (+0.602 ns
at 115 MHz, on a ``clk_modem`` path).
