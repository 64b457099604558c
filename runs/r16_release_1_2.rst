=====================================
Run 16: release run of release 1.2
=====================================

Run 16 is the release run of release 1.2, commit f13c882: one
``make signoff`` in a fresh clone with an empty ``build/``, then
``signoff run signoff/winkle_tm.toml --release``. From commit 695b1ae on,
``make signoff`` builds the flow of ``rtl/`` through the ECO stage, the
hand-off views, the whole sign-off run of ``signoff/winkle_tm.toml``, the
view check and the own checks. The build host had 15 cores. The CI check of
the same commit ran beside the flow in its first 13 minutes.

1 Commands
==========

The commands and their results are listed below.

===========================================================  ===========  =========  ==============================================
Command                                                      Exit status  Wall time  Result
===========================================================  ===========  =========  ==============================================
``make signoff FLOW_CORES=12 CHECK_CORES=12``                0            6,452 s    SIGNOFF PASS winkle_tm, 31 checks (frozen,
                                                                                     levels and faults not applicable); rebuilt 9
                                                                                     of 9, record 20 of 20, goals 5 of 5;
                                                                                     check-views and every own check passed
``signoff run signoff/winkle_tm.toml --release``             0            1,185 s    SIGNOFF PASS winkle_tm, 32 checks (frozen and
                                                                                     levels not applicable); faults 9 of 9,
                                                                                     rebuilt 9 of 9, record 20 of 20, goals 5 of 5
===========================================================  ===========  =========  ==============================================

The release run was given ``-j 14 --out build/signoff/release``. Its DRC
took 700 s, because sign-off leaves the kit's extra rules out of a release
of over 10,000 cells (its note). Each of the nine faults damaged the layout,
its netlist or its constraints in a copy of the project and made its own
check fail with the expected line.

The stages of ``make signoff`` took the times below, from its log.

=====================  ========  ===================================================
Stage                  Time (s)  Note
=====================  ========  ===================================================
synth to final         2,393     placement 201, tree 566, global route 220, detailed
                                 route 1,107, final 247
eco, eco_report, gds   1,395     clock balance and repairs on the extraction
handoff                about 300 three corners, two models each
sign-off run           about     DRC decks 1,861 s, the longest check
                       2,000
view and own checks    about 400
=====================  ========  ===================================================

2 Layout
========

The fresh clone rebuilt the layout of run 15 byte for byte. The ECO
database has the SHA-256 sum cfebe55f...a808 in both, and sign-off's
``rebuilt`` check found the committed views equal to those just built. The
GDS and SPEF files carry the date on which they were written, so their sums
in the regenerated release notes differ from those of run 15. The record
check found the 20 figures of ``runs/signoff.csv`` within 2%, so the
figures of run 15 (``runs/r15_clock_power.rst``, section 3) are those of
the release.

The bad cases of the project's checks were run on the run 15 layout:
``make check-views-bad`` rejected all ten bad views (234 s),
``make own-checks-bad`` all its bad inputs (206 s), and
``clock-power-bad``, ``clock-power-total-bad`` and
``clock-power-stage-bad`` their bad inputs.

3 CI
====

``.ci/run`` passed on a clean clone of commit f13c882 with an empty
``HOME`` in 799 s ("ci: 11 passed, 0 failed"). Later commits change only
documents and records.
