=========================================================
Run 14: stall probes, ECO-stage chain-flop case, formal
=========================================================

Run 14 adds no layout. It runs the checks of commits 1af9056 to a25e7e5 on
the layout of release 1.1 (run 12): fresh clones of commits 6099603 and
a25e7e5 whose ``build/`` is the build folder of run 12, so that the ECO database
(bb238805), its extractions, the hand-off views it was compared with and
its sign-off output are run 12's. The bench, probe and formal runs are on
the patched RTL of ``make fix-rtl``, from the working tree that became
the record commit.

1 Commands
==========

The commands, their exit status and wall time:

==========================================  =======  ====  =========  ==========================================
Command                                     Commit   Exit  Wall time  Result
==========================================  =======  ====  =========  ==========================================
``make own-checks-bad-fix``                 6099603  0     255 s      each of the ten bad inputs, made from the
                                                                      ECO layout, rejected with its expected line
``signoff run ... --release``               6099603  0     1,323 s    SIGNOFF PASS winkle_tm_fix, 33 checks
                                                                      (levels not applicable); faults 9 of 9,
                                                                      rebuilt 6 of 6, record 20 of 20
``make own-checks-fix``                     6099603  0     318 s      every own check passed, eco-chain-flop
                                                                      among them
``make parser-stalls``                      a4a8a5e  0     58 s       16 bench runs passed, no exposed hold
``make parser-stalls-bad``                  a4a8a5e  0     3 s        274 exposed holds reported, as required
                                                                      (bench built by the run above)
``PROBE_SEEDS=24 .../parser_stalls.sh``     a4a8a5e  0     107 s      88 bench runs passed, no exposed hold
``signoff run ... --release``               a25e7e5  0     1,228 s    SIGNOFF PASS winkle_tm_fix, 33 checks;
                                                                      faults 9 of 9, record 20 of 20
``.ci/run`` (clean clone, empty HOME)       a25e7e5  0     743 s      ci: 12 passed, 0 failed
==========================================  =======  ====  =========  ==========================================

The release runs were ``signoff run signoff/winkle_tm_fix.toml --release
-j 10 --out build/signoff/r16_release`` at commit 6099603 and the same with
``-j 8`` and ``r17_release`` at commit a25e7e5, after the bench and
fault-script changes. The figures of both equal run 12's (setup
+0.484 ns, hold +0.045 ns, 84.1 mW, 45,818 synthesized cells, record 20 of
20). Each faults check planted the nine faults of the configuration, the
eight of run 13 and ``eco_first_endpoint_rule``, which plants the old rule
in ``flow/eco.tcl`` and expects ``make eco-chain-flop-fix`` to print
"changes what the ECO rule writes". At commit 6099603 a script of its own,
``first_endpoint_eco.py``, made that copy; it has since been merged into
``tests/cases/first_endpoint_rule.py``, which now knows both rules, and
``eco-chain-flop-bad`` failed again with the same line after the merge.

2 Chain flop of the ECO stage
=============================

``flow/eco.tcl`` times each scan input for hold against the clock of its
chain flop, the first endpoint of its fan-out with a clock pin, in its own
lines. ``tests/eco_scan_rule.tcl`` takes that loop from the script, runs it
over ``flow/flow.sdc`` on a database and writes the constraints.
``make eco-chain-flop`` does so on the ECO database and on the copy of
``tests/cases/diode_before_flop.tcl`` (a diode ahead of ``scan_in[0]``'s
flop in the timer's order). Both wrote the same constraints, with
``set_input_delay 0.0000 -clock clk_core -min`` on ``scan_in[0]`` (65 s).
With the first-endpoint rule (``eco-chain-flop-bad``) the loop skipped
``scan_in[0]`` on the copy, which kept the functional constraints' hold
false path from the scan inputs:

.. code-block:: text

   MISS  a diode ahead of the chain flop of scan_in[0] changes what the ECO rule writes:
   < set_input_delay 0.0000 -clock [get_clocks {clk_core}] -fall -min -add_delay [get_ports {scan_in[0]}]

3 Stage-A holds of the parser
=============================

``make parser-stalls`` gained two runs. ``full_stream`` holds the framer
until the buffer has 8 free segments, then streams 1,500 frames back to
back in each of two rounds (plain frames of 64 to 72 bytes, then a mix of
runts, plain frames and compressed IPv4 and IPv6 frames), so that every
admission waits on a release. ``context_sweep`` writes a context read back
at every offset from -15 to +15 core cycles around a pair of runts: an
IPv4/UDP frame of an installed flow whose header point is its last beat,
then a non-IP frame of 33 to 40 bytes. The probe now also counts the held
last beats of frames of two beats or more (Long) and, apart from the
exposed holds (index 7 or more), the held last beats of index 1 to 6 with
another count under the read pointer (Runt): such a frame is a runt of at
most 56 bytes, dropped whatever its count. The 16 runs of commit a4a8a5e:

==========================  =====  ======  =====  ====  ====  ====  =======  ==========  ===========  =========  ============
Run                         Holds  Header  Other  Last  Long  Runt  Exposed  Hold total  Header wait  Seg./end   Enqueue wait
                                                                             (max)       (max)        waits      (max)
==========================  =====  ======  =====  ====  ====  ====  =======  ==========  ===========  =========  ============
workload                    0      0       0      0     0     0     0        13          3            0/0        4
egress_stall                0      0       0      0     0     0     0        13          3            0/0        1
reset_core                  0      0       0      0     0     0     0        13          3            0/0        2
reset_modem+reset_apb       0      0       0      0     0     0     0        12          3            0/0        0
queue_race                  0      0       0      0     0     0     0        6           0            0/0        0
context                     0      0       0      0     0     0     0        12          3            0/0        4
template_replace            0      0       0      0     0     0     0        12          3            0/0        1
registers                   0      0       0      0     0     0     0        12          3            0/0        0
scheduling                  0      0       0      0     0     0     0        9           3            0/0        3
drops+exhausted_buffer      46     46      0      22    0     0     0        13          3            0/0        1
random                      0      0       0      0     0     0     0        13          3            0/0        4
full_buffer                 112    112     0      5     0     0     0        13          3            0/0        4
runt_burst                  1078   464     614    672   0     0     0        13          3            0/0        4
backlog_release             0      0       0      0     0     0     0        13          3            0/0        4
full_stream                 50     50      0      3     0     0     0        13          3            0/0        4
context_sweep               3      3       0      3     3     3     0        11          4            0/0        0
==========================  =====  ======  =====  ====  ====  ====  =======  ==========  ===========  =========  ============

No run stalled stage B for room in the compressor (the Room column of run
13 stayed 0 and is left out). The three holds of ``context_sweep`` are the
case that the bounded check below found first: the command is taken in the
cycle in which the runt's last beat, its header point, is in stage B, so
that header's context read issues a cycle late and the non-IP frame's
header point at beat 3 waits, while stage A holds that frame's last beat
(count 1 against 8). A header then waits 4 cycles instead of 3.

The same 16 runs on a copy of the patched RTL with mutant 104 applied
(``tests/probes/parser_stalls.sh`` by hand) all passed with the same probe
figures, so ``context_sweep`` does not kill the mutant. With
``PROBE_SEEDS=24`` the probe ran ``random``, ``full_buffer`` and
``full_stream`` at seeds 1 to 24 as well: 88 runs, all passing, the same
three runt holds and no exposed hold, with the same largest figures. These
are measurements of the bench runs, not a proof.

4 Formal runs on the ingress unit
=================================

``tests/formal/ingress_holds`` checks ``wtm_ingress`` of the patched RTL
(clock gates written as enables, context macro data left free) for an
exposed hold, a last beat of index 7 or more held in stage A over a skid
entry of another count. It assumes AXI4-Stream rules on the switch port,
context commands paced as the register block issues them, releases only of
segments in use by a class that holds them, and ``enq_valid`` with
``enq_ready`` low for at most 4 cycles in a row. The bounded and PDR runs
also leave the header fields, the flow lookup and the class map free,
which only adds behaviour.

==============================  ====  =========  ==============================================
Command                         Exit  Wall time  Result
==============================  ====  =========  ==============================================
``make ingress-holds``          0     563 s      no exposed hold up to step 27 (abc bmc3);
                                                 bounded, not a proof
``make ingress-holds-bad``      0     36 s       enq_ready low for 40 cycles at each enqueue:
                                                 counterexample at step 73, as it must
``make ingress-holds-prove``    2     1,802 s    UNDECIDED after the limit of 1,800 s, PDR at
                                                 frame 14
==============================  ====  =========  ==============================================

In the bad case the queue manager's long waits fill the compressor, stage
B stalls for room, and the last beat of frame 6 (13 beats, 97 bytes, count
1) is held at index 12 over the first beat of frame 7 (count 8): the mutant
would enqueue 104 bytes. With the same stream and a bound of 4 cycles there
was no failure up to step 119. Before these targets, runs in a scratch
folder (not kept) gave the following. The hold property without the index
limit fails at step 14 under legal inputs with a single context command,
the case of ``context_sweep``. Two paced commands and a compressed first
frame hold a runt's last beat at index 5. k-induction was undecided: its
step fails on the in-flight counter of the context unit, which is not
inductive alone, or starts from an unreachable hold total of 18. A
simulation of the unit with ``enq_ready`` held low for exactly N cycles at
each enqueue kept up for N of 7 or less (hold total at most 5 over 3,000
cycles) and gave an exposed hold at N of 8, where the mutant changed an
enqueued length from 97 to 104.

What a proof would still need: a bound of 7 cycles on the enqueue wait
from the queue manager and read-out, invariants on the compressor's hold
total and on the free list's prefetch, and proofs of the unit's other
assumptions (release ownership, command pacing, the clock gate as an
enable). None of these was attempted.

5 Not run
=========

Nothing in this run changed the layout or the RTL, so neither
``make signoff`` nor the flow was run. CI for the record commit is in the
README.
