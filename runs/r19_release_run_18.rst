========================================
Run 19: release run of the run 18 layout
========================================

Run 19 is one ``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone
of commit 0111439 (the layout of run 18) with an empty ``build/``, followed
by ``signoff run signoff/winkle_tm.toml --release -j 14``. From commit
e1a937b on, ``make signoff`` builds the flow through the ECO stage, the
hand-off views, the sign-off runs of both grades side by side, the view
check and the own checks. The layout of run 18 misses 130 MHz by
0.004 ns, so this run shows the flow rebuilding the layout of a commit
from nothing and signing it off at 115 MHz. It is not the release run of
run 20, the layout of the head, which has none.

1 Commands
==========

The commands and their results are listed below.

===========================================================  ===========  =========  ==============================================
Command                                                      Exit status  Wall time  Result
===========================================================  ===========  =========  ==============================================
``make signoff FLOW_CORES=8 CHECK_CORES=7``                  0            6,939 s    SIGNOFF PASS winkle_tm, 31 checks (frozen,
                                                                                     levels and faults not applicable);
                                                                                     SIGNOFF OPEN winkle_tm_130, 26 passed, open:
                                                                                     bench, coverage, mutants, gatesim, slack;
                                                                                     check-views and every own check passed
``signoff run signoff/winkle_tm.toml --release``             0            1,262 s    SIGNOFF PASS winkle_tm, 32 checks (frozen and
                                                                                     levels not applicable); faults 9 of 9,
                                                                                     rebuilt 11 of 11, record 20 of 20, goals 5 of 5
===========================================================  ===========  =========  ==============================================

The 130 MHz configuration was not given ``--release``: its pending rows
stand, and a release run allows none.

The stages of ``make signoff`` took the times below, from its log.

=====================  ========  ===================================================
Stage                  Time (s)  Note
=====================  ========  ===================================================
synth to final         2,574     placement 199, tree 606, global route 373, detailed
                                 route 1,074, final 270
eco, eco_report, gds   1,436     clock and macro branch balance and repairs on the
                                 extraction
handoff                about     three corners, two models each, four constraint
                       480       files
sign-off runs          about     both grades side by side at 7 threads each; DRC
                       2,000     1,989 s, the longest check
view and own checks    about
                       450
=====================  ========  ===================================================

2 Layout
========

The fresh clone rebuilt the layout of run 18. The final database of the
flow has the same SHA-256 sum as in the development checkout (b2cb6f39...),
and every figure of the sign-off runs equals run 18's record in
``runs/signoff.csv`` of that commit: standard-cell area 1,032,549.6 um2,
wire length 3,981,228 um, power 58.281 mW at 115 MHz and 64.270 mW at
130 MHz, setup +0.910 ns at 115 MHz and -0.004156 ns at 130 MHz, hold
+0.070 ns. IR drop was 0.16% at 115 MHz and 0.17% at 130 MHz (sign-off's
``ir_drop_pct``). The committed views passed ``rebuilt`` (11 of 11).

3 What was not run
==================

``make check-views-bad`` and ``make own-checks-bad`` were not run in the
clone. ``make own-checks-bad`` was run on the run 20 layout in the
development checkout (``runs/r20_late_capture.rst``).
