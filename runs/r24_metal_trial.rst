=======================================================
Run 24: trial metal-only change of the release 1.4 base
=======================================================

Run 24 tries the metal-only change stage once on the final database of run
23, the layout of release 1.4: the revision field moves from 0x01 to 0x02
by reconnecting bits 0 and 1 between their ties. It is not released, and
the base's database and views are only read: the stage works on a copy in
the flow variant ``metal`` (``build/flow/results/ihp-sg13g2/winkle_tm/metal``).
Commands ran in the development checkout on the flow of commit d84239a.

1 Change
========

``flow/metal_eco.tcl`` (``make metal``, ``METAL_REVISION=0x02``) read a copy
of the ECO stage's final database, opened incremental global routing, and
moved two connections:

- bit 0: its load ``_62499_`` from ``rev_bit[0].tie_hi`` to
  ``rev_bit[0].tie_lo``;
- bit 1: its load ``_62462_`` from ``rev_bit[1].tie_lo`` to
  ``rev_bit[1].tie_hi``.

It destroyed the wires of the four tie nets, closed incremental global
routing, and ran the detailed router (2 min 9 s of its run on 8 threads).
``check_antennas`` then found no violation, so no jumper was needed and no
spare diode was joined. The stage compared every cell with the start:
153,470 cells, none added, removed, resized, moved or turned (FLW 889). The
final report, netlist, SPEF and GDS of the variant followed as for the ECO
stage. The flow's final report of the change reads setup +0.126 ns in
``clk_core`` at the slow corner and hold +0.015 ns in ``clk_modem`` at the
fast corner, as run 23.

The trial's RTL is ``rtl/`` with ``METAL_REVISION = 8'h02``, written to
``build/metal/rtl`` by ``scripts/metal_rtl.py`` and synthesized in the same
variant for the equivalence check (37 s, in a first trial of the stage on
a layout that was discarded; its inputs were unchanged here, so the stage
kept that netlist).

2 Commands
==========

================================================  ===========  =========  ==========================================
Command                                           Exit status  Wall time  Result
================================================  ===========  =========  ==========================================
``make metal FLOW_CORES=8``                       0            467 s      2 connections moved, 4 nets routed
                                                                          again, no cell changed
``make metal-signoff CHECK_CORES=2``              0            4,594 s    8 of 8 checks passed at both grades
                                                                          (SIGNOFF PARTIAL, as ``--only`` gives);
                                                                          ID reads 0x5754_4D02
``$PYTHON_EXE scripts/mask_diff.py``              0            790 s      7 layers changed, 29 unchanged
(base GDS against the trial's)
================================================  ===========  =========  ==========================================

``make metal-signoff`` runs ``signoff/winkle_tm_metal.toml`` (115 MHz) and
``signoff/winkle_tm_metal_130.toml`` (130 MHz) side by side with
``--only routing,antenna,drc,lvs,slack,equiv,rtl,frozen``, the files
pointed at the variant's results, and then ``scripts/id_read.sh`` on the
trial's netlist. Both configurations hold ``[frozen]`` with
``keep = ["base_layers", "pins", "outline"]`` against run 23's final
database. The wall times were taken under load: the sign-off record runs of
run 23 and the release run's flow ran beside them.

The two trial configurations gave the same results:

=========  ================================================================
Check      Result at 115 MHz and at 130 MHz
=========  ================================================================
frozen     ``base_layers``, ``pins`` and ``outline``: 0 changes each; cells
           added 0, removed 0, resized 0, moved 0; nets rerouted 18
routing    6 of 6 items
antenna    1 of 1 item
drc        3 of 3 items: no marker of the kit's 862 rules, no shape of the
           database missing from the GDS; the macros are black boxes and
           density was not checked (sign-off's notes)
lvs        12 of 12 items
slack      39 of 39 items (setup +0.126 ns at 130 MHz and +1.129 ns at
           115 MHz, hold +0.015 ns, as run 23)
equiv      6 of 6 items, against the trial's synthesized RTL
rtl        7 of 7 items, against the trial's RTL; 44 of 29,974 compare
           points rest on random cycles, as for run 23
=========  ================================================================

The 18 rerouted nets are the four tie nets of bits 0 and 1 and nets near
them whose wires the detailed router moved; the frozen check does not list
them by name in its report, so the split was not read. ``scripts/id_read.sh`` on the
trial's netlist (``6_final.v`` of the variant) reset the block and read ID
over APB: "id_read_tb: ID reads 0x57544d02 after 10 pclk cycles", PASS.
On the base's synthesized netlist the same read expecting 0x5754_4D02 fails
with "ID reads 0x57544d01" (``make id-read-bad``, in CI).

3 Masks
=======

``scripts/mask_diff.py`` compared every layer of the base's GDS with the
trial's by an XOR of their merged shapes:

=========  ===========================  ==========================
Layer      Result                       XOR area (um2)
=========  ===========================  ==========================
Metal1     changed                      0.38
Via1       changed                      1.48
Metal2     changed                      14.09
Via2       changed                      1.23
Metal3     changed                      97.67
Via3       changed                      0.14
Metal4     changed                      3.27
Via4       same                         0
Metal5     same                         0
=========  ===========================  ==========================

Every other layer is unchanged: the base layers (Activ, GatPoly, Cont,
NWell, nSD, pSD and the rest), TopVia1, TopMetal1, TopVia2, TopMetal2, and
the pin and text layers. A change of four nets thus alters seven masks
from Metal1 to Metal4, because the detailed router also moved neighbouring
wires, as sign-off's help notes for this kit. Metal1 changed by pin access
shapes alone.

4 Bench
=======

The bench is not run on the trial: its model reads ID as 0x5754_4D01, the
revision of the base, and the bench is locked. The trial's function is
judged by the equivalence and RTL checks against its own RTL and by the ID
read at gate level above.
