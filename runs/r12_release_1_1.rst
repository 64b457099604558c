=====================================
Run 12: release run of release 1.1
=====================================

Run 12 is the release run of release 1.1, commit c06ead5: one
``make signoff`` in a fresh clone with an empty ``build/``, then
``signoff run signoff/winkle_tm_fix.toml --release``. Since commit 6c5c2ac,
``make signoff`` builds the released layout of RTL 5eab668, applies the
functional ECO of ``eco/rtl.patch`` (``make fix``), builds the hand-off
views from the ECO layout (``make handoff-fix``), and then runs the
sign-off of the ECO configuration, ``check-views-fix`` and
``own-checks-fix``. The build host had 15 cores, and nothing else ran on it
beside the run but the CI check of the same commit in its first 10
minutes.

1 Commands
==========

The commands and their results are listed below.

=====================================================  ===========  =========  ==============================================
Command                                                Exit status  Wall time  Result
=====================================================  ===========  =========  ==============================================
``make signoff CHECK_CORES=12``                        0            8,152 s    SIGNOFF PASS winkle_tm_fix, 32 checks (levels
                                                                               and faults not applicable); check-views-fix and
                                                                               every own check of own-checks-fix passed
``signoff run signoff/winkle_tm_fix.toml --release``   0            760 s      SIGNOFF PASS winkle_tm_fix, 33 checks (levels
                                                                               not applicable); faults 4 of 4, rebuilt 6 of 6,
                                                                               record 20 of 20
=====================================================  ===========  =========  ==============================================

The stages of ``make signoff`` ended at the times below, taken from the
stage stamps and output files of the run.

=====================  ===========  ===================================================
Stage                  End (s)      Note
=====================  ===========  ===================================================
synthesis to final     3,163        detailed route 1,887 s
eco, eco_report, gds   4,570        the released layout, be0b14da as in runs 08 to 11
make fix               5,724        patched synthesis, register check, cone copy,
                                    repair, final report and GDS
handoff-fix            about 6,030  views of the ECO layout into ``build/handoff_fix``
sign-off run           7,800        DRC decks 1,776 s, the longest check
view and own checks    8,152        check-views-fix, then the seven own checks
=====================  ===========  ===================================================

The release run was given ``-j 14 --out build/signoff/release``. Its DRC
took 686 s, against 1,776 s in the run of ``make signoff``, because
sign-off leaves the kit's extra rules out of a release of over 10,000 cells
(its note). Each of the four faults damaged the ECO layout or its netlist
in a copy of the project and made its own check fail with the expected
line.

2 Layout
========

The flow rebuilt the released layout and the ECO byte for byte. The SHA-256
sums of the databases are given below.

===============================  ====================  ==========================
Database                         Sum (first 8 digits)  Same as
===============================  ====================  ==========================
``base/6_final.odb``             5ded541b              run 11
``eco/6_final.odb`` (released)   be0b14da              runs 08, 09 and 11
``fix/6_final.odb`` (ECO)        bb238805              run 11
===============================  ====================  ==========================

Every figure of the sign-off report equals run 11's ECO sign-off but the
simulation time. The ``rebuilt`` check found the six committed views equal
to those that ``make handoff-fix`` built. The frozen check counted 63 cells
added, 7 removed, none moved or resized and 196 nets routed again. The ECO
added five antenna diodes (319 against 314), none of which stopped the
shift constraints from loading.

After the run, ``make spef-signoff-bad`` on the ECO sign-off (with
``SIGNOFF_OUT=build/signoff/winkle_tm_fix``) refused a copy of the ECO
database with one cell moved::

  MISS  build/signoff/winkle_tm_fix/parasitics was extracted from bb2388055d97c09b...,
  not from build/scripts_fix/spef_signoff_bad/moved_cell.odb (34c6025517bfca53...)

3 Figures against the README
============================

The figures of release 1.1 in the README are compared below with those of
run 12. The skew, offset and hold-buffer rows come from ``own-checks-fix``,
the view rows from ``check-views-fix``, and the others from the sign-off
report.

=======================================  ===========================  ===========================
Figure                                   README                       Run 12
=======================================  ===========================  ===========================
Setup slack, func slow                   +0.484 ns                    +0.484 ns (0.484268)
Hold slack, func fast                    +0.045 ns                    +0.045 ns (0.045038)
Clock-pin slew, typical                  145.5 ps                     145.5 ps
Power, workload, typical                 84.1 mW                      84.09 mW
IR drop, VDD and VSS                     0.40% and 0.16%              0.397% and 0.164%
Unintended skew, slow                    0.509 / 0.333 / 0.222 ns     0.509 / 0.333 / 0.222 ns
Unintended skew, fast                    0.512 / 0.243 / 0.094 ns     0.512 / 0.243 / 0.094 ns
Buffer and context offsets, slow         -0.812 and -0.758 ns         -0.812 and -0.758 ns
List macro offset, slow                  -0.034 ns                    -0.034 ns
Port registers, worst                    0.209 ns                     0.209 ns
Hold buffers                             1.92% (1,263)                1.92% (1,263)
Mutants, all and control                 29 of 30 and 17 of 20        96.7% and 85.0%
Lines and branches                       97.8% and 97.8%              97.78% and 97.82%
Cells, synthesized and placed            36,501 and 52,797            36,501 and 52,797
View optimism and pessimism, worst       0.2 ps and 0.1 ps            0.2 ps and 0.1 ps (slow)
=======================================  ===========================  ===========================

4 Runs stopped before this one
==============================

Two earlier release runs were stopped in their first two hours, before
any sign-off verdict. The run of commit 8678bbb was stopped because its
committed views were those of run 08, which the ECO configuration's
``rebuilt`` check would have refused, as run 11 showed. The run of commit
6c5c2ac was stopped because its ``check-views-fix`` and ``spef-match``
would have refused sign-off's extraction of the ECO, as the same checks
did on run 11's ECO sign-off. Commit c06ead5 corrects that.
