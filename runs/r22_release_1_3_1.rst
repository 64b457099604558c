=======================================
Run 22: release run of release 1.3.1
=======================================

Release 1.3.1 has the layout of release 1.3 (run 20) and a bench whose
``full_buffer`` run reaches its race by construction at any core period
(commit f5345c3). Run 22 is its release run, of commit a9e9327: one
``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone with an empty
``build/``, then ``make check-views-bad`` and ``make own-checks-bad`` in
the same clone, then ``signoff run --release`` on both configurations,
side by side at 7 threads each. The build host had 15 cores.

1 The full_buffer run
=====================

The run keeps the random traffic of seeds 1 and 3 (200 and 300 rounds of
ten frames of 1 to 80 bytes), whose counts it prints, and then runs the
race twice, with 16 plain probes of 100 bytes (two segments) and with 16
compressed IPv6 probes of 188 bytes. Each probe starts 0 to 75 core cycles
after the read-out of a buffer with no free segment is released, in steps
of 5. With ``+seed=N`` the run takes seed N's traffic (300 rounds) and
shifts the delays by N mod 4 cycles. The run stops unless both outcomes
occur among the probes of each kind.

The table gives, for each period and seed, the frames of free acceptance
and the drops among them: of the random traffic, of the plain probes and
of the compressed probes, with the delay of the last dropped probe of each
kind. They come from the bench built with sign-off's Verilator command from
the files of commit f5345c3, run once for each row. Every row ended in
BENCH PASS. The probes' outcome does not depend on the seed: the latest
drop moves with the shift of the delays alone.

=========  ========  ====================  ===============  ===============  ==================
Period     Seed      Random traffic        Plain probes     Compressed       Last drop, plain
(ns)                 (free, dropped)       (free, dropped)  (free, dropped)  and compressed
                                                                             (cycles)
=========  ========  ====================  ===============  ===============  ==================
7.692      1 and 3   551, 0 and 868, 1     16, 8            16, 11           35, 50
8.2        1 and 3   549, 0 and 920, 0     16, 8            16, 10           35, 45
8.695      1 and 3   604, 2 and 965, 1     16, 7            16, 9            30, 40
7.692      1         877, 0                16, 8            16, 11           36, 51
7.692      2         842, 0                16, 8            16, 10           37, 47
7.692      3         864, 1                16, 8            16, 10           38, 48
7.692      4         849, 0                16, 8            16, 11           35, 50
7.692      5         863, 0                16, 8            16, 11           36, 51
8.695      1         980, 2                16, 7            16, 9            31, 41
8.695      2         971, 0                16, 7            16, 9            32, 42
8.695      3         966, 1                16, 7            16, 9            33, 43
8.695      4         954, 0                16, 7            16, 9            30, 40
8.695      5         968, 0                16, 7            16, 9            31, 41
=========  ========  ====================  ===============  ===============  ==================

The first probe of each kind that is accepted starts 5 cycles after the
last drop. The random traffic reaches no drop at 7.692 ns with seed 1 or
at 8.2 ns with seed 3, and at neither grade with seeds 2, 4 and 5, which is
why it is no longer a bar. The run simulates about 2.05 ms at 7.692 ns and
2.10 ms at 8.695 ns, under the bench's 3 ms watchdog, and took 4.1 to
5.7 s of wall time.

``make full-buffer-race-bad`` builds a copy of the bench whose race offers
each probe before it releases the read-out
(``tests/cases/full_buffer_late_release.py``) and runs ``full_buffer`` in
it at 130 MHz through ``signoff run --only design,bench``. The copy's run
stopped as it must: every probe was a sure drop, none had free acceptance,
and the log ends in "BENCH FAIL full_buffer: bench: the plain race did not
give both outcomes on the last free segments" (80 s, development
checkout). CI runs it.

Before the release run, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` passed in the development
checkout at both grades on run 20's netlists, with the same function
figures as the release run below.

2 Commands
==========

The commands of run 22 and their results are listed below.

================================================================  ===========  =========  ==============================================
Command                                                           Exit status  Wall time  Result
================================================================  ===========  =========  ==============================================
``make signoff FLOW_CORES=8 CHECK_CORES=7``                       0            5,487 s    SIGNOFF PASS winkle_tm, 31 checks; SIGNOFF
                                                                                          PASS winkle_tm_130, 31 checks (frozen, levels
                                                                                          and faults not applicable in both);
                                                                                          check-views and every own check passed
``make check-views-bad``                                          0            164 s      all ten bad views rejected
``make own-checks-bad``                                           0            244 s      every own check rejected its bad input
``signoff run signoff/winkle_tm.toml --release -j 7``             0            1,401 s    SIGNOFF PASS winkle_tm, 32 checks (frozen and
                                                                                          levels not applicable); faults 9 of 9,
                                                                                          rebuilt 11 of 11, record 20 of 20, goals 5 of 5
``signoff run signoff/winkle_tm_130.toml --release -j 7``         0            933 s      SIGNOFF PASS winkle_tm_130, 31 checks (frozen,
                                                                                          levels and faults not applicable); rebuilt 11
                                                                                          of 11, record 20 of 20, goals 5 of 5
================================================================  ===========  =========  ==============================================

The release runs were given ``--out build/signoff/release`` and
``--out build/signoff/release_130`` and ran side by side. Nothing is
pending: the project has no ``signoff/pending``, so it lists no row
under the locked list's one row, ``*``. The 130 MHz configuration lists no fault, so its ``faults`` check
is not applicable; the nine faults of the 115 MHz configuration ran on the
same layout. In both release runs DRC left the kit's extra rules out, as
sign-off does for a release of over 10,000 cells (its note), and took 765
and 849 s. The full decks ran in the sign-off runs of ``make signoff``
(1,608 and 1,646 s) with no marker.

The stages of ``make signoff`` took the times below, from the files'
times.

=====================  ========  ===================================================
Stage                  Time (s)  Note
=====================  ========  ===================================================
synth to final         1,770     synthesis and floorplan 44, placement 177, tree
                                 515, global route 282, detailed route 742, final 10
eco, eco_report, gds   1,081     clock and macro branch balance, late capture
                                 clocks and repairs on the extraction
handoff                about     three corners, two models each, four constraint
                       472       files
sign-off runs          about     both grades side by side at 7 threads each
                       1,665
view and own checks    about
                       500
=====================  ========  ===================================================

3 Layout and figures
====================

The fresh clone rebuilt the layout of run 20 byte for byte: the final
database of the ECO stage has the SHA-256 sum 012ea858...0c95, as in runs
20 and 21. The GDS and SPEF files carry the date on which they were
written, so their sums in the regenerated release notes differ from those
committed; every other line of the release notes is unchanged. The
committed views passed ``rebuilt`` (11 of 11) at both grades. The
regenerated skew schedule and hold-buffer tables differ from those
committed only in the sentence that names the commit. The figures of both
sign-off runs are below, and every recorded one equals run 20's record in
``runs/signoff.csv`` (record 20 of 20), so ``--record`` was not run again.

=======================================  ===================  ===================
Figure                                   130 MHz              115 MHz
=======================================  ===================  ===================
Setup WNS                                +0.059 ns            +0.910 ns
Hold WNS                                 +0.072 ns            +0.072 ns
Power (typical corner, workload)         64.31 mW             58.32 mW
Clock power                              33.70 mW             30.05 mW
IR drop, VDD and VSS                     0.17%, 0.12%         0.16%, 0.11%
Standard-cell area                       1,032,666 um2        1,032,666 um2
Bench runs passing                       12 of 12             12 of 12
Mutants, all and control                 29 of 30, 17 of 20   29 of 30, 17 of 20
Coverage of lines                        97.90% (1,816 of     97.79% (1,814 of
                                         1,855)               1,855)
Coverage of branches                     97.95% (765 of 781)  97.82% (764 of 781)
Gate-level runs passing                  24 of 24             24 of 24
DRC markers                              0                    0
=======================================  ===================  ===================

The surviving mutants are 0, 92, 104 and 107 at both grades, as in
releases 1.2 and 1.3. Coverage at 115 MHz is that of releases 1.2 and 1.3
to the line; at 130 MHz the ``full_buffer`` run also reaches a link write at
the edge that captures a descriptor read (``rtl/wtm_queue_manager.sv``,
line 346, and its branch). No project fault depends on the bench: the
nine faults of the sign-off configuration damage the layout, its netlist
or the constraints, and all passed.

4 CI
====

``.ci/run`` passed on clean clones with an empty ``HOME``:

- commit caecae4, which holds the bench, the bad case and the skew
  scripts: 1,073 s with ``CHECK_CORES=6`` while the flow of run 22 ran
  beside it ("ci: 16 passed, 0 failed");
- commit 94d46e2, which records run 22: 1,318 s ("ci: 16 passed, 0
  failed"). The 130 MHz mutant run now runs to the end, where it stopped
  at the failing ``full_buffer`` run before, and the race check's bad case
  builds a bench of its own;
- commit dce6b64, which runs the function runs of both grades and the
  race check's bad case side by side at 6 threads each: 1,016 s ("ci: 16
  passed, 0 failed"), with the same checks and the same mutant figures.

The commits after a9e9327 change documents, records and the CI recipe
only; no input of the flow or of sign-off changed.
