====================================================
Run 25: release run of release 1.4, stopped on views
====================================================

Run 25 is the release run of the release 1.4 candidate, commit d802909: a
fresh clone with an empty build folder, in a folder of its own, with the
same tools and an empty HOME, running ``make signoff FLOW_CORES=12
CHECK_CORES=7``, then ``make check-views-bad`` and ``make own-checks-bad``
beside ``signoff run --release`` on both configurations. It did not sign
release 1.4 off.

1 Commands
==========

==============================================  ===========  =========  ==============================================
Command                                         Exit status  Wall time  Result
==============================================  ===========  =========  ==============================================
``make signoff FLOW_CORES=12 CHECK_CORES=7``    2            6,401 s    SIGNOFF FAIL winkle_tm and SIGNOFF FAIL
                                                                        winkle_tm_130: 30 checks passed in each, and
                                                                        ``rebuilt`` failed in each (5 of 11 views);
                                                                        the view check and every own check passed
``make check-views-bad``                        0            249 s      every bad view rejected
``make own-checks-bad``                         0            277 s      every own check rejected its bad input, the
                                                                        three spare cases included
``signoff run signoff/winkle_tm.toml``          0            1,236 s    SIGNOFF PASS winkle_tm, 32 checks; faults 11
``--release -j 7`` (section 4)                                          of 11, rebuilt 11 of 11, record 20 of 20
``signoff run signoff/winkle_tm_130.toml``      0            839 s      SIGNOFF PASS winkle_tm_130, 31 checks;
``--release -j 7`` (section 4)                                          rebuilt 11 of 11, record 20 of 20
==============================================  ===========  =========  ==============================================

The flow rebuilt the layout in 3,549 s (synth 38, floorplan 13, place
181, cts 724, grt 248, route 915, final 227, eco 994, eco_report 240 and
gds 9 s), the views in about 6 minutes, and the two sign-off runs ran side
by side from 15:35 to 16:07 (about 1,920 s each). Every check but
``rebuilt`` passed at both grades, ``record`` included: setup, hold,
power, skew, DRC, LVS, antenna, IR drop, equivalence, bench, coverage,
mutants and gate-level simulation.

2 Cause
=======

``rebuilt`` compares each committed view with the one just built. The LEF
and the four constraint files were the same bytes, but the six Liberty
models differed in four or five entries by more than 1%: the setup
constraint of ``fr_ready`` (0.18691 against 0.17635 ns in the slow
model) and the pin capacitance of ``fr_data[6]``, ``[7]`` and ``[8]``
(0.0091 against 0.0082 pF for ``fr_data[7]`` in the slow model).

The committed views came from run 23, built in the development checkout.
Its detailed placement mirrored one register of the egress FIFO,
``u_egress.u_fifo.g_entry[0].data[47]``, as MX, where the clone placed it
as R180. Two reruns of that step on run 23's own input, side by side in
scratch folders, gave the clone's result byte for byte (SHA-256
0edee263...), so the development checkout's placement was the one that
differed; the flow's steps up to it (3_1 to 3_4) were the same bytes in
both. From there the two layouts followed each other closely: the tree
stage's messages and the global-route summary were the same to the
picosecond, and the ECO stage's final report differed by 1 and 2 ps in
two path groups. The register feeds the framer's data path, so the
framer's port pins saw a slightly different load, which the Liberty
models carry.

3 What follows
==============

The six Liberty models and the release notes that the clone built from
its rebuilt layout replace those of run 23 in the repository (the commit
of this record), since the clone's placement is the one that reruns give. The sign-off record of run 23 passed the clone's ``record`` check
and stays. A release run of that commit from a fresh clone is still to be
made, and until then release 1.4 is not signed off by a release run;
release 1.3.1 stays the signed-off release.

The trial metal-only change of run 24 was made on run 23's database, which
differs from the rebuilt one in that register's orientation and the
wiring near it.

4 Release runs on the rebuild
=============================

Before the two release runs started, the six Liberty models of the clone's
working tree were replaced by those now committed, which are the clone's
own build of them (``signoff run --only rebuilt`` then passed 11 of 11).
The release runs therefore judged the rebuilt layout against the views of
the head, and both gave SIGNOFF PASS: 32 checks at 115 MHz with the 11
faults, and 31 at 130 MHz. Because the clone's working tree differed from
its commit in those six files, these runs are not the release run of a
commit. They show that a fresh clone of the head should pass, and that
run is still to be made.
