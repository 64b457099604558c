======================================================
Run 13: new checks on the release layout, stall probes
======================================================

Run 13 adds no layout. It runs the checks of commits 74aab7e, 3c455ba and
03cc8cf on the layout of release 1.1 (run 12): fresh clones of those
commits whose ``build/`` is the build folder of run 12, so that the ECO
database (bb238805), its extractions, the hand-off views it was compared
with and its sign-off output are run 12's.

1 Commands
==========

=========================================  =======  ====  =========  ==========================================
Command                                    Commit   Exit  Wall time  Result
=========================================  =======  ====  =========  ==========================================
``make own-checks-bad-fix``                3c455ba  0     169 s      each of the nine bad inputs, made from the
                                                                     ECO layout, rejected with its expected line
``make chain-flop CHAIN_ODB=...``          3c455ba  0     13 s       the shift constraints written with a diode
                                                                     ahead of scan_in[0]'s chain flop equal
                                                                     those of the layout
``make parser-stalls``                     3c455ba  0     60 s       14 bench runs passed, no exposed hold
``signoff run ... --release``              03cc8cf  0     1,107 s    SIGNOFF PASS winkle_tm_fix, 33 checks
                                                                     (levels not applicable); faults 8 of 8,
                                                                     rebuilt 6 of 6, record 20 of 20
``make own-checks-bad-fix``                03cc8cf  0     129 s      the nine bad inputs rejected again, the
                                                                     chain-flop copy now made by
                                                                     ``tests/cases/first_endpoint_rule.py``
``PROBE_SEEDS=48 make parser-stalls``      03cc8cf  0     51 s       110 bench runs passed, no exposed hold
=========================================  =======  ====  =========  ==========================================

The chain-flop case was given the ECO database,
``CHAIN_ODB=build/flow/results/ihp-sg13g2/winkle_tm/fix/6_final.odb``, and
the release run was ``signoff run signoff/winkle_tm_fix.toml --release -j 14
--out build/signoff/r13_release``.

``make own-checks-fix`` also passed on the same layout with ``chain-flop``
among its checks (the files of commit 3c455ba copied into the run 12
clone, 198 s).

The release run's figures equal run 12's (setup +0.484 ns, hold +0.045 ns,
84.1 mW, 45,818 synthesized cells, record 20 of 20). Its faults check
planted each of the eight faults of the configuration in a copy of the
project, and each own check passed on a clean copy and failed on its
fault with the expected line:

=======================  ===========================  ===========================================
Fault                    Command                      Line printed
=======================  ===========================  ===========================================
cut_control_reset        make four-state-fix          four_state_tb: fr_valid is x
break_scan_chain         make scan-shift-fix          scan_shift_tb: chain 0 gave
reset_pin_register       make pin-rule-fix            MISS  u_egress.u_buffer.buf_ram0.sram
                                                      A_ADDR[0] driven by
keepout_shape            make keepout-shapes-fix      MISS  signal wire of keepout_intruder_net
                                                      Metal2
late_port_register       make skew-fix                MISS  pclk port register
                                                      u_apb_bridge.apb_pready
excess_hold_repair       make hold-budget-fix         MISS  hold-buffer area
moved_cell               spef_match.py check          was extracted from
first_endpoint_rule      make chain-flop-fix          STA-2200
=======================  ===========================  ===========================================

The first run of this configuration failed its faults check (7 of 8): the
moved_cell fault then ran ``make spef-match-fix``, whose second half reads
the sign-off run's own output, which a copy of the project made during the
run does not hold, so the command failed on the clean copy too. The fault
now runs the flow's half only; the sign-off half keeps its bad case in
``own-checks-bad`` (spef-signoff-bad).

2 Bad inputs on the ECO layout
==============================

The lines with which ``make own-checks-bad-fix`` saw each check reject its
bad input:

=====================  ==========================================================================
Bad input              Line
=====================  ==========================================================================
skew-bad               MISS  pclk port register ``u_apb_bridge.apb_pready$_DFF_PN0_/CLK`` at 1.061
                       ns from the domain mean, limit 0.300 ns
hold-budget-bad        MISS  hold-buffer area 13.71% of the standard-cell area, budget under 8.0%
four-state-bad         four_state_tb: fr_valid is x at 50.0 ns (no clock edge since reset)
scan-shift-bad         scan_shift_tb: chain 0 gave 0 for bit 2, 1 was shifted in
pin-rule-bad           MISS  u_egress.u_buffer.buf_ram0.sram A_ADDR[0] driven by the register
                       ``upper_addr[0]`` of ``u_egress.u_buffer.u_channel_a`` (sg13g2_sdfrbpq_1),
                       which has RESET_B on net19817 (register name shortened)
keepout-shapes-bad     MISS  signal wire of keepout_intruder_net Metal2 at (2305.54, 1227.89)-(2305.74,
                       1530.00)
spef-match-bad         MISS  .../fix/6_final_slow.spef was extracted from bb238805..., not from
                       .../spef_bad/moved_cell.odb (34c60255...)
spef-signoff-bad       MISS  build/signoff/winkle_tm_fix/parasitics was extracted from bb238805...,
                       not from .../spef_signoff_bad/moved_cell.odb (34c60255...)
chain-flop-bad         [ERROR STA-2200] get_property object is null.
=====================  ==========================================================================

In the chain-flop case, ``tests/cases/diode_before_flop.tcl`` adds an
``sg13g2_antennanp`` on the net of ``scan_in[0]`` and makes the chain flop,
``u_ingress.parser.capture_data[5]``, again after it, which moves its eight
connected pins. The timer then lists the diode first among the port's
endpoints. The rule of ``constraints/shift.sdc`` still finds the flop, and
the rule before it, which took the first endpoint, stops the constraints
from loading (chain-flop-bad).

3 Stage-A holds of the parser
=============================

``make parser-stalls`` binds ``tests/probes/parser_stalls.sv`` into the
bench on the patched RTL. For each run it counts the cycles in which stage
A holds its beat (by the cause of the stage-B stall), the holds of a last
beat, and the exposed holds: a last beat of a frame of two beats or more
whose count differs from the skid entry under the read pointer, the only
case in which the load enable of ``a_count`` (mutant 104) decides what
stage B takes. It also gives the largest hold total of the compressor
(stage B stops at 18), the longest wait of a header before its release (a
stall at the header point of a 65- to 79-byte IPv6 frame needs 7), the
segmenter's waits and the longest run of a waiting enqueue.

==========================  =====  =====  ======  =====  ====  =======  ==========  ===========  ========  ========  ==============
Run                         Holds  Room   Header  Other  Last  Exposed  Hold total  Header wait  Seg.      End       Enqueue wait
                                                                        (max)       (max)        waits     waits     (max)
==========================  =====  =====  ======  =====  ====  =======  ==========  ===========  ========  ========  ==============
workload                    0      0      0       0      0     0        13          3            0         0         4
egress_stall                0      0      0       0      0     0        13          3            0         0         1
reset_core                  0      0      0       0      0     0        13          3            0         0         2
reset_modem+reset_apb       0      0      0       0      0     0        12          3            0         0         0
queue_race                  0      0      0       0      0     0        6           0            0         0         0
context                     0      0      0       0      0     0        12          3            0         0         4
template_replace            0      0      0       0      0     0        12          3            0         0         1
registers                   0      0      0       0      0     0        12          3            0         0         0
scheduling                  0      0      0       0      0     0        9           3            0         0         3
drops+exhausted_buffer      46     0      46      0      22    0        13          3            0         0         1
random                      0      0      0       0      0     0        13          3            0         0         4
full_buffer                 112    0      112     0      5     0        13          3            0         0         4
runt_burst                  1078   0      464     614    672   0        13          3            0         0         4
backlog_release             0      0      0       0      0     0        13          3            0         0         4
==========================  =====  =====  ======  =====  ====  =======  ==========  ===========  ========  ========  ==============

Every hold of a last beat was of a one-beat runt, whose count changes no
output. No run stalled stage B for lack of room in the compressor, the
segmenter never waited for a segment or a decision, and an enqueue waited
at most 4 cycles, which the segmenter's two-entry queue and staging
register absorb. ``make parser-stalls-bad`` holds stage B for one cycle
whenever stage A holds the last beat of a frame of eight beats or more in
the run ``random``; the probe then reported exposed holds (274 in the CI
check of commit 3c455ba) and the target failed, as it must, while the
bench itself passed that run. The same forced run on a copy of the patched
RTL with mutant 104 applied, by hand with ``tests/probes/parser_stalls.sh``,
gave 5 exposed holds and a failing bench at the first of them (serial 5, a
plain frame of 877 bytes delivered with 880), so the checker sees the
mutant once stage B stalls there.

With ``PROBE_SEEDS=48`` (commit 03cc8cf) the probe also ran ``random`` and
``full_buffer`` at seeds 1 to 48: 96 more runs, all passing, with 3,221
stage-A holds, 225 of them of a last beat, none exposed, and the same
largest figures (hold total 13, header wait 3 cycles, enqueue wait 4
cycles, no segmenter wait).

These figures are measurements of the bench runs, not a proof.
