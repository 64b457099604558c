=====================================================
Run 11: make signoff of commit d0a92e0 on a new host
=====================================================

Run 11 is one ``make signoff CHECK_CORES=6`` in a fresh clone of commit
d0a92e0 with an empty ``build/``, on a build host that had been replaced
since run 10 and held no earlier build results. It was started as a
candidate release run and ran at a lower scheduling priority once the
release run of section 3 was started beside it. Commit d0a92e0 builds the
released layout, signs it off under the frozen configuration, applies the
functional ECO of ``eco/rtl.patch`` and signs that off.

1 Results
=========

The commands and their results are listed below.

=======================================  ===========  =========  ==================================================
Command                                  Exit status  Wall time  Result
=======================================  ===========  =========  ==================================================
``make signoff CHECK_CORES=6``           0            10,511 s   frozen configuration SIGNOFF OPEN (27 passed; open
                                                                 bench, coverage, mutants, gatesim, as listed in
                                                                 ``signoff/pending``); check-views and own checks
                                                                 passed on the released layout; ECO configuration
                                                                 SIGNOFF PASS, 31 checks
=======================================  ===========  =========  ==================================================

Both layouts were rebuilt byte for byte. The SHA-256 sums of the
databases are given below.

===============================  ====================  ==============================
Database                         Sum (first 8 digits)  Same as
===============================  ====================  ==============================
``eco/6_final.odb`` (released)   be0b14da              runs 08 and 09
``fix/6_final.odb`` (ECO)        bb238805              an earlier ``make fix`` on the
                                                       run 08 layout
===============================  ====================  ==============================

The DRC decks took 1,903 s and 1,865 s of the two sign-off runs, and the
mutants 1,432 s of the ECO run.

2 What it showed
================

``make fix`` builds the ECO from a clean checkout. Run 10 was built step
by step in a working folder, and the sum of its database was not kept, so
run 11 shows the ECO as ``make`` builds it rather than run 10 itself. The hand-off views built from the ECO
layout differ from those of run 08 in ``handoff/``: the Liberty values
move by up to 0.06 ps and the hand-off SDC takes another reference
register. Commit d0a92e0 built and committed only the run 08 views, so it
could not be the release of the ECO. Commit 6c5c2ac commits the ECO views
and makes ``make signoff`` judge the ECO layout.

Run on the run 11 ECO layout and sign-off, ``check-views`` and
``own-checks`` of commit 6c5c2ac failed at ``spef_match.py check-signoff``,
because a sign-off run with a ``[frozen]`` section names two databases.
Commit c06ead5 selects the layout by sign-off's own copy; with it both
passed on the same data. The four own-check faults of the ECO
configuration, run by hand on a copy of the ECO results, each failed with
the line that the configuration expects.
