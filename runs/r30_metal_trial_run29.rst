=========================================================
Run 30: trial metal-only change of the run 29 base
=========================================================

Run 30 repeats run 24's trial on the final database of run 29, the
layout of the release 1.4 candidate: the revision field moves from 0x01
to 0x02 by reconnecting bits 0 and 1 between their ties. It is not
released, and the base's database and views are only read: the stage
works on a copy in the flow variant ``metal``
(``build/flow/results/ihp-sg13g2/winkle_tm/metal``). Commands ran in the
development checkout on the flow of commit 2f7f973, the same stage and
configurations as run 24 (``runs/r24_metal_trial.rst``).

1 Change
========

``flow/metal_eco.tcl`` (``make metal``, ``METAL_REVISION=0x02``) read a copy
of the ECO stage's final database and moved two connections (FLW 885):

- bit 0: its load ``_62499_`` from ``rev_bit[0].tie_hi`` to
  ``rev_bit[0].tie_lo``;
- bit 1: its load ``_62462_`` from ``rev_bit[1].tie_lo`` to
  ``rev_bit[1].tie_hi``.

It destroyed the wires of the four tie nets (FLW 886) and routed them
again: the detailed router left 38, 37 and 37 violations after its first
three passes and none after the fourth (16 min of its run on 2 threads).
``check_antennas`` then found no violation, so no jumper was needed and no
spare diode was joined. The stage compared every cell with the start:
153,586 cells, none added, removed, resized or moved (FLW 889). The flow's
final report of the change reads setup +0.052 ns (``clk_core``, slow
corner) and hold +0.059 ns (fast corner), where the base reads +0.053 and
+0.059 ns. The trial's RTL (``scripts/metal_rtl.py``) was synthesized in
the same variant for the equivalence check (67 s).

2 Commands
==========

================================================  ===========  =========  ==========================================
Command                                           Exit status  Wall time  Result
================================================  ===========  =========  ==========================================
``make metal FLOW_CORES=2``                       0            2,418 s    2 connections moved, 4 nets routed
                                                                          again, no cell changed
``make metal-signoff CHECK_CORES=4``              0            3,762 s    8 of 8 checks passed at both grades
                                                                          (SIGNOFF PARTIAL, as ``--only`` gives);
                                                                          ID reads 0x5754_4D02
``$PYTHON_EXE scripts/mask_diff.py``              0            262 s      9 layers changed, 27 unchanged
(base GDS against the trial's)
================================================  ===========  =========  ==========================================

``make metal`` ran beside run 29's sign-off record runs, on 2 threads, and
``make metal-signoff`` beside their end and a CI run, so both wall times
were taken under load. ``make metal-signoff`` runs
``signoff/winkle_tm_metal.toml`` (115 MHz) and
``signoff/winkle_tm_metal_130.toml`` (130 MHz) side by side with
``--only routing,antenna,drc,lvs,slack,equiv,rtl,frozen``, the files
pointed at the variant's results, and then ``scripts/id_read.sh`` on the
trial's netlist. Both configurations hold ``[frozen]`` with
``keep = ["base_layers", "pins", "outline"]`` against run 29's final
database.

The two trial configurations gave the same results but for slack:

=========  ================================================================
Check      Result at 115 MHz and at 130 MHz
=========  ================================================================
frozen     ``base_layers``, ``pins`` and ``outline``: 0 changes each; cells
           added 0, removed 0, resized 0, moved 0; nets rerouted 22
routing    6 of 6 items
antenna    1 of 1 item
drc        3 of 3 items: no marker of the kit's 862 rules, no shape of the
           database missing from the GDS; the macros are black boxes and
           density was not checked (sign-off's notes)
lvs        12 of 12 items
slack      39 of 39 items: setup +0.052 ns at 130 MHz and +1.055 ns at
           115 MHz, hold +0.059 ns (run 29: +0.053, +1.056 and +0.059 ns)
equiv      6 of 6 items, against the trial's synthesized RTL
rtl        7 of 7 items, against the trial's RTL; 9,332 of 9,376
           registers' next states proved and no difference in 64 random
           runs of 20,000 cycles, as for the base
=========  ================================================================

The 22 rerouted nets are the four tie nets of bits 0 and 1 and nets near
them whose wires the detailed router moved (run 24: 18); the frozen check
does not list them by name, so the split was not read.
``scripts/id_read.sh`` on the trial's netlist (``6_final.v`` of the
variant) reset the block and read ID over APB: "id_read_tb: ID reads
0x57544d02 after 10 pclk cycles", PASS. The bench is not run on the trial:
its model reads ID as 0x5754_4D01, the revision of the base, and the bench
is locked.

3 Masks
=======

``scripts/mask_diff.py`` compared every layer of the base's GDS with the
trial's by an XOR of their merged shapes:

=========  ===========================  ==========================
Layer      Result                       XOR area (um2)
=========  ===========================  ==========================
Metal1     changed                      0.31
Via1       changed                      1.34
Metal2     changed                      12.24
Via2       changed                      0.87
Metal3     changed                      4.68
Via3       changed                      0.22
Metal4     changed                      4.94
Via4       changed                      0.07
Metal5     changed                      0.10
=========  ===========================  ==========================

Every other layer is unchanged: the base layers (Activ, GatPoly, Cont,
NWell, pSD and the rest), TopVia1, TopMetal1, TopVia2, TopMetal2, and the
pin and text layers. Run 24's change, on run 23's base, altered seven
masks, Metal1 to Metal4; here the detailed router also moved wires on
Via4 and Metal5, so a change of four nets alters all nine masks from
Metal1 to Metal5: the router moves neighbouring wires too, as sign-off's
help says. The stage holds no mask. Sign-off's help describes a way to
hold other wires or whole masks (route the changed nets in a scratch
session from the DEF with the held nets made special, and splice their
wiring back), which ``flow/metal_eco.tcl`` does not use; until it does,
a metal-only change on this base is to be planned as a change of every
mask from Metal1 to Metal5.
