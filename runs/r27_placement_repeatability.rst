=====================================================================
Runs 26 and 27: release runs of commit 516dbac, and the placement fix
=====================================================================

Runs 26 and 27 are two release runs of the release 1.4 candidate, commit
516dbac, each in a fresh clone with an empty build folder under ``env -i``
with the same variables (``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``), in the same folder path, with
``make signoff FLOW_CORES=12 CHECK_CORES=7``. Neither signed release 1.4
off. Their detailed placement gave different results, which led to the
flow change of commit 2850019 and to a new layout (run 28).

1 Run 26
========

Run 26 ran on the machine of runs 23 to 25. Its ``make signoff`` ended
with exit 0 in 5,661 s: SIGNOFF PASS for ``signoff/winkle_tm.toml`` and
for ``signoff/winkle_tm_130.toml`` (31 checks passed in each, ``rebuilt``
11 of 11 and ``record`` 20 of 20), the view check and every own check
passing. Its detailed placement mirrored 3,219 cells, as run 25's did.
The machine was replaced while ``make check-views-bad``, ``make
own-checks-bad`` and the two ``signoff run --release`` runs were going,
and their results were not read. The clone and its logs went with the
machine: the figures above were read from its logs while it ran and
cannot be checked again here. Run 26 is not a release run of release 1.4.

2 Run 27
========

Run 27 ran on this machine, in the same folder path and environment as
run 26. Its detailed placement mirrored 3,218 cells, and its database
(SHA-256 0ff1a737...) was that of run 23's development build, not that of
runs 25 and 26 (0edee263...), whose Liberty models commit 516dbac holds.
The steps before it, 3_1 to 3_4, were the same bytes as in runs 23, 25 and
26 (``3_4_place_resized.odb`` 46101d35...). As in run 25, the rebuilt
Liberty models could not have matched the committed ones, so run 27 was
stopped after placement.

3 Cause
=======

``tests/probes/placement_env.sh`` runs the flow's detailed placement step
(``3_5_place_dp``) four times side by side at 4 threads on one resized
database, under ``env -i`` with the same variables, three of the runs with
one more variable, ``WTM_PROBE_PAD``, of 1, 40 and 110 characters, which
no tool reads. On both machines the step gave one of two databases, with
3,218 or 3,219 mirrored cells, according to the environment alone; with
the same environment and folder it gave the same bytes each time. All
runs agreed up to the step's last command, ``optimize_mirroring``.

On the machine of runs 23 to 26, with a redefinition of that command as an
empty procedure, four runs with pads of 1, 38, 75 and 112 characters gave
one database (d01a5ac9...), where with the tool's command they gave 3,218,
3,219, 3,219 and 3,218. At 4 and 12 threads both outcomes occurred, and
turning off address-space randomization (``setarch -R``) did not change
the outcome. The mirroring gained 0.035% of wire length (HPWL
2,767,240.5 um before it, 2,766,278.3 um after it on run 23's placement).
The tool's source was not read, so the mechanism inside it is not known.

4 Fix
=====

``flow/detail_place.tcl`` (commit 2850019) is the detailed placement
step's hook: it sources ``flow/place.tcl`` and redefines
``optimize_mirroring`` as a procedure that only logs that no cell was
mirrored. The probe's runs now need that line or the tool's mirroring
line in each log.

On this machine, on the development build of commit 2850019:

=====================================  ===========  ==============================================
Command                                Exit status  Result
=====================================  ===========  ==============================================
``make placement-env``                 0            PASS: pads of 0, 1, 40 and 110 characters, no
                                                    cell mirrored, database d01a5ac9... in all four
``make placement-env-bad``             0            the probe failed with the tool's mirroring, as
                                                    it must: 3,219, 3,218, 3,218 and 3,219 mirrored
                                                    cells, databases 0edee263... and 0ff1a737...
=====================================  ===========  ==============================================

Each probe took about one minute. The flow's own detailed placement of
the development build gave the same database, d01a5ac9..., as did the
probe's runs on the other machine. ``make placement-env`` is in CI in
place of its control ``placement-env-same``. ``placement-env-bad`` is not,
since whether the tool's mirroring differs follows the environment.

The fix changes the placement, so the head builds a new layout, run 28,
and the release 1.4 candidate moves to it. Run 23's layout is no longer
built by the head.
