==========================================
Run 09: fresh rebuild of the run 08 layout
==========================================

Run 09 is one ``make signoff`` in a fresh clone of commit 3cdf2e3 with an
empty ``build/``, at ``FLOW_CORES=8`` and ``CHECK_CORES=4``. Commit 3cdf2e3
holds the frozen RTL 5eab668, the flow of run 08, the final report by mode,
the checksum records of every extraction and the fitted timing models. The
bench had the full_buffer run but not yet exhausted_buffer. The run checks
that the changed flow, hand-off and view check work from a clean checkout,
and that they rebuild the released layout.

1 Commands
==========

The commands and their results are listed below.

=========================================  ===========  =========  ==================================================
Command                                    Exit status  Wall time  Result
=========================================  ===========  =========  ==================================================
``make signoff CHECK_CORES=4``             0            6,420 s    SIGNOFF PASS, 31 checks (frozen, levels and faults
                                                                   not applicable); check-views passed; own checks
                                                                   all passed
``make hold-budget skew RUN_NAME=09``      0            about 4    generated tables of this run
                                                        min
``make own-checks-bad``                    0            147 s      all eight bad inputs rejected with the expected
                                                                   miss, spef-match-bad and spef-signoff-bad included
``make check-views-bad``                   0            152 s      all five bad views rejected, early_hold included
=========================================  ===========  =========  ==================================================

The stages took the times below, from the log of ``make signoff``.

===================  ========  ==================================================
Stage                Time (s)  Note
===================  ========  ==================================================
synth to final       2,807     synthesis 30, placement 158, tree 501, global route
                               238, detailed route 1,680, final 183
eco                  928       clock balance and repairs on the extraction
eco_report           187       final report, both modes on their own constraints
handoff              about 300 three models of about 45 s, constraints, abstract
sign-off run         about     drc 1,808 s and mutants 1,931 s the longest
                     2,000
check-views          about 120
own checks           about 600
===================  ========  ==================================================

2 Layout
========

The routed database equals run 08's byte for byte: ``6_final.odb`` has the
SHA-256 sum be0b14da...cd52 in both runs, as do the netlists and the three
Liberty models, which sign-off's rebuilt check compared with ``handoff/``.
The GDS and SPEF files carry the date on which they were written, so their
sums differ from run 08's. The sign-off figures equal those of run 08 in
``signoff.csv``, and the record check passed with 20 of 20 figures.

=======================================  =============  =============
Figure                                   Run 08         Run 09
=======================================  =============  =============
Setup slack, func slow                   +0.485 ns      +0.485 ns
Hold slack, func fast                    +0.045 ns      +0.045 ns
Clock-pin slew, typical                  145.5 ps       145.5 ps
Power, workload, typical                 84.1 mW        84.1 mW
IR drop, VDD                             0.40%          0.40%
Unintended skew clk_core, slow / fast    0.508 / 0.512  0.508 / 0.512
Port registers, worst                    0.209 ns       0.209 ns
Hold buffers                             1.92%          1.92%
Mutants, all and control                 29/30, 17/20   29/30, 17/20
Lines and branches                       97.8 / 97.8%   97.8 / 97.8%
=======================================  =============  =============

3 New checks in this run
========================

The flow's final report now times each mode with its own constraints on
the same extraction. Its worst figures are setup +0.485 ns (func, slow) and
hold +0.045 ns (func, fast), as in sign-off. The combined report of run 08
read -0.070 ns of hold on three endpoints that no single mode has. The fast
copy of the final extraction is scaled by 0.88, where run 08's was scaled by
0.786, because ``adjust_rc`` scales the extracted values and not the last
adjusted ones. The ECO stage's own extraction keeps the 0.786 factor, so
that the released layout is rebuilt (``flow/eco_extract.tcl``).

Every SPEF carried the record of its database, and both the hand-off and
the skew check matched them by checksum::

  spef_match: 3 files made from build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb
  spef_match: build/signoff/winkle_tm/parasitics was extracted from build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb

The view check read sign-off's extraction and passed::

  check-views: ports agree and no model is more than 0.020 ns optimistic or 0.001 ns pessimistic

4 Not run
=========

``signoff run --release`` was not run on this commit, since the exhausted
buffer fault (``doc/specification.rst``, section 2.6) makes the frozen RTL
unfit for a release. The bench of this commit had no exhausted_buffer run,
so its bench, coverage and mutant checks passed on the frozen RTL. The bad
cases ran in the same clone after ``make signoff``. Two of their lines::

  spef-match-bad: rejected, as it must be (MISS  build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final_slow.spef was extracted from be0b14da..., not from build/scripts/spef_bad/moved_cell.odb (537aaeae...))
  early_hold: rejected, as it must be (MISS  sw_tvalid hold: slack 0.404 ns in the model, 0.354 ns on the flat layout, 0.050 ns optimistic)
