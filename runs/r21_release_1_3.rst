=====================================
Run 21: release run of release 1.3
=====================================

Run 21 is the release run of commit c5fd8e5, whose flow builds the layout
of run 20: one ``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone
with an empty ``build/``, then ``signoff run --release`` on both
configurations, side by side at 7 threads each. ``make signoff`` builds
the flow through the ECO stage, the hand-off views, the sign-off runs of
both grades side by side, the view check and the own checks. The build
host had 15 cores.

1 Commands
==========

The commands and their results are listed below.

================================================================  ===========  =========  ==============================================
Command                                                           Exit status  Wall time  Result
================================================================  ===========  =========  ==============================================
``make signoff FLOW_CORES=8 CHECK_CORES=7``                       0            6,462 s    SIGNOFF PASS winkle_tm, 31 checks (frozen,
                                                                                          levels and faults not applicable);
                                                                                          SIGNOFF OPEN winkle_tm_130, 27 passed, open:
                                                                                          bench, coverage, mutants, gatesim (the rows of
                                                                                          ``signoff/pending``); check-views and every
                                                                                          own check passed
``signoff run signoff/winkle_tm.toml --release -j 7``             0            1,336 s    SIGNOFF PASS winkle_tm, 32 checks (frozen and
                                                                                          levels not applicable); faults 9 of 9,
                                                                                          rebuilt 11 of 11, record 20 of 20, goals 5 of 5
``signoff run signoff/winkle_tm_130.toml --release -j 7``         1            759 s      SIGNOFF FAIL winkle_tm_130, 27 passed; failed:
                                                                                          bench, coverage, mutants, gatesim (the rows of
                                                                                          ``signoff/pending``); rebuilt 11 of 11, record
                                                                                          20 of 20, goals 5 of 5; frozen, levels and
                                                                                          faults not applicable
================================================================  ===========  =========  ==============================================

The release runs were given ``--out build/signoff/release`` and
``--out build/signoff/release_130``. A release run allows no pending row,
so the 130 MHz configuration fails there on the four checks that
``signoff/pending`` holds open: the locked bench's ``full_buffer`` run,
which stops on its own check that its fixed traffic reaches a drop
(seed 1, 551 frames of free acceptance, none dropped, at 269,586 ns), and
coverage, mutants and gate-level simulation, which run every bench run.
Every other check of that configuration passed, DRC among them. The
130 MHz configuration lists no fault, so its ``faults`` check is not
applicable; the nine faults of the 115 MHz configuration ran on the same
layout. In both release runs DRC left the kit's extra rules out, as
sign-off does for a release of over 10,000 cells (its note), and took 714
and 695 s. The full decks ran in the sign-off runs of ``make signoff``.

The stages of ``make signoff`` took the times below, from the files'
times and the flow's logs.

=====================  ========  ===================================================
Stage                  Time (s)  Note
=====================  ========  ===================================================
synth to final         2,496     placement 216, tree 641, global route 327, detailed
                                 route 986, final 240
eco, eco_report, gds   1,322     clock and macro branch balance, late capture
                                 clocks and repairs on the extraction
handoff                about     three corners, two models each, four constraint
                       355       files
sign-off runs          about     both grades side by side at 7 threads each; DRC
                       1,790     1,790 and 1,834 s, the longest check
view and own checks    about
                       500
=====================  ========  ===================================================

2 Layout
========

The fresh clone rebuilt the layout of run 20 byte for byte: the final
database of the ECO stage has the SHA-256 sum 012ea858...0c95 in both. The
GDS and SPEF files carry the date on which they were written, so their sums
in the regenerated release notes differ from those committed. The committed
views passed ``rebuilt`` (11 of 11) in both configurations. The figures of
both sign-off runs equal run 20's record in ``runs/signoff.csv``:

=======================================  ===================  ===================
Figure                                   130 MHz              115 MHz
=======================================  ===================  ===================
Setup WNS                                +0.059 ns            +0.910 ns
Hold WNS                                 +0.072 ns            +0.072 ns
Power (typical corner, workload)         64.31 mW             58.32 mW
Clock power                              33.70 mW             30.05 mW
IR drop (``ir_drop_pct``)                0.17%                0.16%
Standard-cell area                       1,032,666 um2        1,032,666 um2
Wire length                              3,981,530 um         3,981,530 um
Clock-pin slew                           139.7 ps             139.7 ps
Mutants, all and control                 open (pending)       29 of 30, 17 of 20
Coverage of lines and branches           open (pending)       97.79%, 97.82%
DRC violations                           0                    0
=======================================  ===================  ===================

DRC ran 862 KLayout rules with no marker; sign-off notes that density was
not checked and that the kit's macros are black boxes. Before this run,
DRC had not been run on run 20. A ``signoff run
signoff/winkle_tm_130.toml --release`` in the development checkout on the
same database (868 s, 6 threads) gave the same verdict and the same four
failed checks.

3 What was not run
==================

``make check-views-bad`` and ``make own-checks-bad`` were not run in the
clone. ``make own-checks-bad`` was run on the run 20 layout in the
development checkout (``runs/r20_late_capture.rst``).

4 CI
====

``.ci/run`` passed on a clean clone of commit c5fd8e5 with an empty
``HOME`` in 941 s ("ci: 15 passed, 0 failed"), the 130 MHz configuration
among its runs, before this run started. After this record was written,
``.ci/run`` passed on a clean clone of commit a3237f9, which adds it, with
an empty ``HOME`` in 827 s ("ci: 15 passed, 0 failed"), and on commit
3a19879, whose two bad-case scripts share ``tests/cases/text_copy.py``, in
820 s ("ci: 15 passed, 0 failed"). The commits after c5fd8e5 change
documents, records, the layout picture and those two bad-case scripts only;
no input of the flow or of sign-off changed.
