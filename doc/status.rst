================
Winkle-TM Status
================

1 Releases
==========

Each release of ``winkle_tm`` is listed below with its commit and the run
that signed it off.

=======  ========  ================================================  ===========
Release  Commit    Layout                                            Release run
=======  ========  ================================================  ===========
1.0      6d19040   Run 08, RTL 5eab668 (withdrawn)                   Run 08
1.1      c06ead5   Run 08 with the functional ECO of                 Run 12
                   ``eco/rtl.patch``
1.2      f13c882   Run 15, corrected RTL, new clock network          Run 16
1.3      c5fd8e5   Run 20, bank read registers, closed at 7.692 ns;  Run 21
                   signed off at 115 MHz, open at 130 MHz
1.3.1    a9e9327   Run 20, as release 1.3; bench with the            Run 22
                   ``full_buffer`` race built, skew schedule with
                   the late capture clocks; signed off at 130 MHz
                   and at 115 MHz
1.4      head      Run 31, base for metal-only changes: 58 spare     not yet
         (candi-   groups and the metal-programmable revision        (runs 25
         date)     field, release 1.3.1's outline and pins; RTL      to 27
                   with the crossing staging kept through a          stopped)
                   sender's reset and the quantum hold of
                   round-robin visits
=======  ========  ================================================  ===========

Release 1.0 is withdrawn. Its RTL let a frame whose buffer claim had failed
take a segment claimed by another frame once the buffer was exhausted, and
accepted frames were lost (Winkle-TM Specification, section 2.6). Release
1.1 carried the fix as a functional ECO of the run 08 layout. Its commit
still builds and signs it off with ``make signoff``, which there applies
the patch to a copy of the RTL (``flow/fix.mk`` of that commit). From
commit 695b1ae the fix is part of ``rtl/``, and release 1.2 is a new layout
of that RTL.

From commit 224d46e the block has two speed grades of ``clk_core``, 115
and 130 MHz, and the head builds one layout closed at 7.692 ns that each
grade's configuration signs off. Run 18 (commit 0111439) missed 130 MHz by
0.004 ns of setup, and run 19 is its release run from a fresh clone. Run 20
(commit a32afaa) adds late capture clocks to the ECO stage and meets setup
at 130 MHz (+0.059 ns). Run 21 is its release run: a fresh clone of commit
c5fd8e5 rebuilt run 20 byte for byte, and ``make signoff`` and ``signoff
run signoff/winkle_tm.toml --release`` gave SIGNOFF PASS, so release 1.3
is signed off at 115 MHz with every target of release 1.2 held. At
130 MHz the same layout passes every check but the four that the locked
bench's ``full_buffer`` run holds open (section 3): SIGNOFF OPEN in
``make signoff`` and SIGNOFF FAIL in the release run. Release 1.3 is
therefore not signed off at 130 MHz. Release 1.2 stays buildable from its
own commit.

Release 1.3.1 (commit a9e9327) has the layout of release 1.3 and changes
two things outside it. The bench's ``full_buffer`` run reaches its race
between segment claims and the read-out's freeing of the last free
segments by construction at any core period of either grade, where its
random traffic reached it at 115 MHz only (commit f5345c3). The skew
schedule table lists the 16 registers whose capture clock the ECO stage
delays (commit caecae4). No RTL, constraint or flow input changed. Run 22,
its release run from a fresh clone, rebuilt run 20 byte for byte and gave
SIGNOFF PASS in ``make signoff`` and in ``signoff run --release`` for both
configurations (section 6).

Release 1.4 (candidate, the head) is the base for metal-only changes: the
RTL adds the metal-programmable revision field (``wtm_metal_revision``,
ID[7:0], still 0x01), and the flow makes 58 spare-cell groups from the
geometry after global placement, keeps release 1.3.1's pins, and skips
the spares in scan stitching and tie sharing. Its first layout, run 23,
passed ``signoff run --record`` at both grades, and a trial metal-only
change of its final database, the revision moved to 0x02, passed its trial
configurations at both grades (run 24). Three release runs of the
candidates of that layout from fresh clones (runs 25 to 27) did not sign
it off: the flow's detailed placement mirrored 3,218 or 3,219 cells on
the same input according to the process environment alone, so the
rebuilt Liberty models did not always match the committed ones (section
7). From commit 2850019 the flow leaves the tool's mirroring out, and
from commit c2de30d the ECO stage has a second round of late capture
clocks. Run 28, the layout of that flow, passed ``signoff run --record``
at both grades but failed two own checks, the list macros' offset and the
skew table. From commit 2f7f973 the ECO stage pulls the list macros'
branches and leaves clock gates out of its late capture rule, and the
head builds run 29, on which ``signoff run --record`` gave SIGNOFF PASS at
both grades and every own check passed. Three faults were then found in
its RTL by simulation: the staging registers of the APB request, the APB
read data and the profile value were cleared by their own domain's reset
after the handshake toggle, so the receiver could take a cleared word; a
``CLASS_QUANTUM`` write while a round-robin class was visited could take
its deficit below 0; and the drain tracking's assertion fired in a flush
cycle. From commit 829d144 the staging registers have no reset, a visit
waits while the next class's quantum is written, and the assertion allows
the flush cycle, each with a bench test that stops on the RTL before. Run
31 is the new layout of that RTL, on which ``signoff run --record`` gave
SIGNOFF PASS at both grades and every own check passed (README, section
1; ``runs/r31_repaired_rtl.rst``). Its release run from a fresh clone is
still to be made (section 3).

2 Closed
========

The items below are closed, each with the run or check that shows it.

* The full RTL with all eight macros, the reference model and the bench of
  12 runs. On ``rtl/`` all 12 runs pass, with ingress at 8.000 cycles per
  frame and egress at 1.000 words per cycle, and the mutant check passes
  both bars (29 of 30, 17 of 20; run 15).
* The full-buffer run (``full_buffer``) commits the probe of about 12,000
  short frames at its two failing seeds. Both failures were the reference
  model's, which held the claims of the last frame only. The Winkle-TM
  Interface Specification, sections 5.6 and 6, states what a frame dropped
  after its context was read leaves behind, and the same-cycle rule of
  claims, releases and returns. Where it leaves the outcome free, the
  checker accepts both outcomes and checks the counters, the flow's next
  sequence number and the free count.
* That at most four frames hold claims when a frame claims is proved on the
  parser (``make claim-holders``, and ``claim-holders-bad``).
* Mutants 0, 92 and 107 are proved to change no output
  (``make mutant-proofs``, and ``mutant-proofs-bad``). Mutant 107 is proved
  under three assumptions of its environment, stated in
  ``tests/formal/proofs.tcl``.
* The protocol models: no error in either model (``make model``, commit
  d4fb4c0, 173,198 and 488,592 states).
* The flow's wire model is fitted to sign-off's extraction, and the clock
  tree is built, balanced and reported on global-routing parasitics with it
  (run 08). The clock nets of release 1.2 stay on the same layers and
  widths, so the fit holds for them.
* The clock power of release 1.1 is broken down by domain and part from
  sign-off's power run (``runs/power_breakdown_1_1.rst``), and the clock
  network of release 1.2 was designed from it (``runs/r15_clock_power.rst``).
  The breakdown fails on a clock net with a cell of unknown kind
  (``make clock-power-bad``), and the tree-stage estimate on a gate without
  a measured duty (``clock-power-stage-bad``).
* Workload power at the typical corner 57.4 mW, of which 29.2 mW in the
  clock network (release 1.1: 84.1 and 55.4 mW), against the goals of
  64 mW and 35 mW in ``signoff/winkle_tm.toml`` (run 15).
* The ECO stage extracts its fast copy with sign-off's capacitance scale of
  0.88 (commit 5585230). Release 1.1 had kept 0.786 to rebuild run 08.
* Every arc of the Liberty models carries the specification's 5% derates,
  with a maximum and a minimum model for each corner, and the chip sets no
  derate on the model's instance (integration notes, section 9.2).
  ``make check-views`` bounds input setup, input hold and the late and
  early clock-to-output arrival at 20 ps of optimism and 1 ps of
  pessimism, and ``check-views-bad`` shows ten bad views rejected, among
  them a clock-to-output arc made 50 ps optimistic.
* The flow's final report times each mode with its own constraints on the
  same extraction. The combined SDC stays for repair, where it gives the
  scan paths their hold repair (``flow/flow.sdc``).
* Every extraction carries the checksum of the database it was made from.
  The hand-off, the ECO stages and the skew check compare it, and
  ``spef-match-bad`` and ``spef-signoff-bad`` show them refusing the SPEF of
  another database.
* Unintended skew of every domain within 0.6 ns at both corners, every
  offset within its window and the port registers within 0.3 ns of their
  domain's mean, on sign-off's parasitics (``doc/skew_schedule.rst``).
* The outline, pins and macros are those of release 1.1
  (``flow/floorplan.tcl``), and the die-area goal passes in sign-off.
* ``make signoff`` fails when sign-off or an own check fails
  (``make signoff-bad``).
* A scan input's chain flop is the first endpoint with a clock pin, both in
  ``constraints/shift.sdc`` and in ``flow/eco.tcl``, so an antenna diode on
  a ``scan_in`` net no longer stops the shift constraints from loading
  (``make chain-flop``, ``eco-chain-flop`` and their bad cases, runs 13
  and 14).
* Every own check rejects its bad input (``make own-checks-bad``), and
  sign-off plants a fault for each of the nine own checks at a release run.
* The keep-out holds no cell and no shape below TopMetal1
  (``make keepout-shapes``).
* Every row of the review table in ``doc/design_review.rst``.
* The constraints take clk_core's period and every bound of one core
  period from ``CORE_PERIOD_NS``, which each configuration's modes and the
  flow set. ``make sdc-grade`` reads both modes at both grades on the
  layout and finds every bound at the grade's period, and
  ``sdc-grade-bad`` shows it rejecting a bound left at 8.695 ns (both in
  CI). The hand-off SDC is written for each grade and mode.
* ``flow/macro_latency.sdc`` reads the placement offsets from
  ``flow/skew_schedule.tsv`` (run 18).
* The bank read registers take the 2:1 select out of the macro's cycle:
  the buffer read went from -0.276 ns on release 1.2's layout at 7.692 ns
  (run 17) to +0.281 ns (run 18), with the read still four cycles long and
  the bench passing unchanged at 115 MHz.
* The ECO stage pulls each macro branch to its offset target on the
  extraction: -0.820 ns for ``sram_buf`` and -0.849 ns for ``sram_ctx`` at
  the slow corner (release 1.2: -0.730 and -0.717 ns), with the fast-corner
  unintended skew of clk_core at 0.543 ns (run 20; run 18 had -0.818 and
  -0.847 ns).
* Workload power within its goals at both grades: 64.3 mW (clock 33.7 mW)
  at 130 MHz against 72 and 39.5 mW, and 58.3 mW (clock 30.0 mW) at
  115 MHz against 64 and 35 mW (runs 20 and 21; run 18 gave the same to
  0.1 mW).
* At 115 MHz the layout of run 20 has +0.910 ns of setup and +0.072 ns of
  hold, the bench passes 12 of 12 runs, the mutant bars pass (29 of 30,
  17 of 20) and coverage is 97.8% of lines and branches (run 21).
* ``tests/cases/sdc_grade_literal_bound.py`` and ``first_endpoint_rule.py``
  share their argument handling and file copy in ``tests/cases/text_copy.py``,
  and the duplicates tool no longer pairs them. Their copies are unchanged
  byte for byte, and ``make sdc-grade-bad``, ``chain-flop-bad`` and
  ``eco-chain-flop-bad`` still reject them (run 20 layout, development
  checkout).
* Every per-cycle rate of the registers is given at both grades (Interface
  Specification, section 7; Integration Notes, section 2.3).
* Setup and hold at 130 MHz on run 20: +0.059 and +0.072 ns on sign-off's
  extraction. Run 18 had missed by 0.004 ns after three ECO attempts
  (``runs/r18_130mhz_layout.rst``, section 4), on paths of the template
  compare with one-size cells on long wires. Run 20's ECO stage clocks 16
  capture registers of the last setup ends later, within the domain's
  latest register arrival (``runs/r20_late_capture.rst``), and every skew
  figure stays within its limit (0.416 and 0.543 ns for clk_core).

* Release 1.3.1 at both grades (run 22, section 6): the layout of run 20
  from a fresh clone of commit a9e9327, SIGNOFF PASS in ``make signoff``
  and in ``signoff run --release`` for ``signoff/winkle_tm.toml`` and
  ``signoff/winkle_tm_130.toml``, with the view check, every own check,
  ``make check-views-bad`` and ``make own-checks-bad`` passing in the same
  clone. ``signoff/pending`` is gone.
* The ``full_buffer`` run reaches its race by construction. Egress is
  frozen, the buffer filled to no free segment, the read-out released, and
  one probe started 0 to 75 core cycles later in steps of 5, 16 plain and
  16 compressed probes; the check that both outcomes occur holds for each
  kind. It passes at 7.692, 8.2 and 8.695 ns and with ``+seed=1`` to
  ``+seed=5`` at both grades (``runs/r22_release_1_3_1.rst``, section 1),
  and ``make full-buffer-race-bad`` (in CI) shows the check failing on a
  copy that releases the read-out after each probe. Bench 12 of 12,
  mutants 29 of 30 and 17 of 20, and gate-level simulation 24 of 24 at both
  grades; coverage 97.79% and 97.82% at 115 MHz and 97.90% and 97.95% at
  130 MHz (run 22). Design review row 29.
* The late capture clocks of the ECO stage in the skew schedule table
  (``doc/skew_schedule.rst``, sections 1, 3 and 5), each with the setup
  end it relieves, the path it launches and its hold, and counted in the
  unintended skew: 16 ``clk_core`` registers on run 20 (leads +0.039 to
  +0.128 ns slow, +0.004 to +0.060 ns fast, worst hold +0.104 ns), 8 on
  run 29 (leads +0.067 to +0.185 ns slow, +0.035 to +0.095 ns fast, worst
  hold +0.138 ns). Design review row 30.

* Release 1.4's spare base (run 23): 58 spare groups, each within reach
  of every standard cell (worst 225.3 um of 250), in each bank-pair channel
  and in the context channel, fixed, with their own ties, supplies joined
  before dont_touch (2,584 pins), flip-flops clocked by their nearest
  domain (56 ``clk_core``, one ``clk_modem``, one ``pclk``) and counted in
  its skew (``clk_core`` 0.565 ns at the fast corner, limit 0.6), and in no
  scan chain; ``make spares`` passes and its three bad cases fail as they
  must. The revision field reads 0x01 with each bit's two ties beside their
  load. The starting utilization counts the planned spare area (52.28%),
  and the floorplan check's bad case without it fails in CI. Design review
  rows 31 to 35.
* Release 1.4's layout at both grades in sign-off (run 29, ``signoff run
  --record``, SIGNOFF PASS in both configurations): setup +0.053 and
  +1.056 ns, hold +0.059 ns, power 68.3 and 61.9 mW, clock power 37.3 and
  33.3 mW, standard-cell area 1,054,299 um2, hold buffers 1.79%, IR drop
  0.20% and 0.18%, clock-pin slew 140.3 ps, DRC, LVS and antenna clean,
  bench 12 of 12, mutants 29 of 30 and 17 of 20, gate-level simulation 24
  of 24, coverage 97.90%/97.96% and 97.79%/97.83%; ``make check-views``
  and every own check passed. The LEF's outline and pins equal release
  1.3.1's. Run 23, the first layout, had passed the same at both grades
  and every own check; run 28 passed sign-off but not the own skew check.
* The list macros' clock offset (run 29): ``sram_list`` at -0.043 ns
  against its target of 0 and the tolerance of 0.1 ns (run 28: +0.107
  ns). ``flow/eco_balance.tcl`` now pulls a macro branch whose last net
  drives the clock pins of one macro alone, which takes in the two-port
  list macros with ``A_CLK`` and ``B_CLK`` on one net; it took
  ``desc_ram`` from +0.201 to -0.093 ns on the routed database (commit
  2f7f973, ``runs/r29_list_macro_balance.rst``).
* The late capture rule is one procedure (``flow/late_capture.tcl``) that
  both ECO rounds source, with their own windows, and it leaves the setup
  end of a clock gate alone, so that no gate's registers move with it
  (run 28 had taken one gate). The routing, antenna and fill tail of both
  rounds is one procedure too (``finish_eco``). The skew table reads the
  rule from that file, and ``scripts/skew_paths.tcl`` reports the launch
  side of a late capture register that launches only into a clock gate or
  another domain (commits 2f7f973 and efe5690). ``duplicates --change``
  found no pair added by the change; the whole-tree run still pairs the
  four lines that call the procedure in each round (by shape) and the two
  rounds' extraction commands in ``flow/flow.mk``.
* The metal-only change stage (``make metal``, ``flow/metal_eco.tcl``) and
  its trial (run 24): the revision moved to 0x02 by two connections, four
  nets routed again, no cell added, removed, resized or moved; the trial
  configurations' frozen, routing, antenna, DRC, LVS, slack, equivalence
  and RTL checks at both grades, and an ID read of 0x5754_4D02 at gate
  level (``runs/r24_metal_trial.rst``). Run 30 repeated the trial on run
  29's database with the same results: no cell added, removed, resized or
  moved, 22 nets rerouted, setup +0.052 and +1.055 ns, hold +0.059 ns,
  ID 0x5754_4D02 (``runs/r30_metal_trial_run29.rst``).
* Detailed placement no longer follows the process environment (commit
  2850019): ``make placement-env`` (in CI) gives one database under four
  environments, and ``placement-env-bad`` shows the probe failing with the
  tool's mirroring (``runs/r27_placement_repeatability.rst``). A fresh
  clone in another folder and environment rebuilt run 28's databases byte
  for byte from synthesis through the first ECO round (run 28, section 3).

* The crossing staging through a reset of the sending domain (commit
  e22cb1d): the APB request, APB read data and profile staging registers
  have no reset, so each word holds from its toggle until the receiver has
  taken it or has seen the sender's reset. The bench sweeps an 80 ns core
  reset over the access phase of reads of ID and CLASS_BURST
  (``reset_core``), a modem reset over the 100 ns after a profile value is
  taken (``reset_modem``) and an APB reset over the 60 ns after a write's
  request toggle (``reset_apb``, with the bridge's assertion
  ``request_steady``); each stops on the RTL of commit e8dfed1 and passes
  on run 31's RTL at both grades (``runs/r31_repaired_rtl.rst``, section 2).
* Quantum writes during round-robin service (commit 4849734): a visit waits
  in the cycle in which the next class's ``CLASS_QUANTUM`` is written and
  in the cycle after, and ``head_length_moved`` checks in simulation that
  a chosen head's length is the one its test used. The ``scheduling`` run
  writes the quanta of two round-robin classes back to back during service
  and stops on ``deficit_underflow`` on the RTL before. Bench cycle counts
  are unchanged (31,547 and 30,873 counted egress cycles).
* The drain tracking's assertion ``mark_and_clear`` allows the flush cycle;
  the ``reset_modem`` run sweeps a modem reset over the first words of the
  first packet after the previous one, and DRAIN_DONE reads 1 afterwards.
* Run 31 at both grades in sign-off (``signoff run --record``, SIGNOFF PASS
  in both configurations) with ``make check-views`` and every own check
  passing (README, section 1).
* The ECO stage's last round fixes the spare cells in place again (commit
  cb2bbda): on run 31 the repairs of global routing and routing had left
  four spare flip-flops PLACED at their places.
* CI runs sign-off's coverage check at both grades with the lock, design,
  bench and mutant checks (commit 136be38), so a landing that breaks
  coverage fails CI.
* The Interface Specification and the Integration Notes state the fields
  of a configuration write, the bound of a class setting write, the
  framer's cut-off after a core reset, the DRAIN_DONE bound, the start of
  a queued packet in ``egress_words_per_cycle``, the count of a transfer's
  16 pclk cycles, clocks that stop outside a reset, frames in flight at a
  context command, and an access right after an APB reset (commit
  444992f).

3 Open
======

The items below are open.

* The release run of release 1.4 on run 31's layout, from a fresh clone
  of the head: ``make signoff``, ``make check-views-bad`` and ``make
  own-checks-bad`` in the same clone, and ``signoff run --release`` on both
  configurations. On the machine of run 31 the flow took 66 minutes on 12
  threads and the two sign-off runs about 37 minutes side by side. Runs 25
  to 27 (section 7) did not sign off run 23's layout.
* The trial metal-only change has not been made on run 31. It ran on run
  23's database (run 24) and on run 29's (run 30, commit 937b34f);
  ``make metal`` and ``make metal-signoff`` take whatever layout the head
  builds.
* Which repair command of global routing and routing leaves a spare
  flip-flop PLACED was not traced; the ECO stage fixes the cells again at
  its end (run 31, section 4).
* The metal-only change stage holds no mask. On run 30 (the trial on run
  29's database) four rerouted tie nets changed all nine masks from Metal1
  to Metal5, since the router moves neighbouring wires (22 nets rerouted);
  run 24 changed seven. Sign-off's help describes holding other wires or
  whole masks by routing the changed nets in a scratch session from the
  DEF with the held nets made special; ``flow/metal_eco.tcl`` does not.
* The flow's repeatability beyond detailed placement is shown by one
  second build (run 28, section 3): the same bytes through the first ECO
  round under another folder and environment, and run 29's ECO stage,
  both rounds, built again in another folder and environment from copies
  of the earlier stages gave the same bytes
  (``runs/r29_list_macro_balance.rst``, section 5). No fresh clone has
  built run 31 whole. Run 31a, an earlier start of run 31 stopped in the
  ECO stage, gave the same placement, tree and routed databases, but its
  global-routing database differed from run 31's; the cause was not
  looked into. The tool's source was not read, so whether
  another step depends on the environment in the way that
  ``optimize_mirroring`` did is not known; ``make placement-env`` (in CI)
  covers detailed placement alone.

* Line coverage at 115 MHz is 1,809 of 1,850 lines (97.78%) on run 31's
  RTL (run 29: 1,815 of 1,856); the 41 lines missed are those of releases
  1.2 to 1.3.1. At 130 MHz the
  ``full_buffer`` run also reaches the link write at the edge that captures
  a descriptor read (``wtm_queue_manager.sv``, line 346, 97.90%); no run
  reaches it at 115 MHz (run 22).
* Mutant 104 (``wtm_parser.sv`` line 201, ``skid_read`` held at 1 for the
  load of ``a_count``) has neither a killing test nor a proof. It reloads
  the beat count of stage A in every cycle, which can change an output only
  when stage A holds the partial last beat of a frame of eight beats or
  more (57 bytes or more) while stage B stalls. ``make parser-stalls`` (in
  CI) measures those holds in the 12 bench entries and in four runs aimed
  at them (``runt_burst``, ``backlog_release``, ``full_stream`` and
  ``context_sweep``). In run 14 no hold was exposed in those 16 runs, nor
  in 88 runs with ``PROBE_SEEDS=24``. The compressor's hold total reached
  13 of the 18 that stop stage B, an enqueue waited at most 4 cycles and a
  header at most 4 cycles. With stage B held at the last beats of long
  frames by force the probe reports exposed holds
  (``parser-stalls-bad``). A formal attempt on the ingress unit
  (``tests/formal/ingress_holds``) found no exposed hold up to step 27
  with ``make ingress-holds`` (bounded, not a proof), and
  ``make ingress-holds-prove`` (PDR) was undecided after 30 minutes, so it
  fails. With the queue manager's wait raised to 40 cycles,
  ``make ingress-holds-bad`` ends in a counterexample at step 73. A proof
  would need the queue manager and read-out to bound that wait at 7 cycles,
  invariants on the compressor's hold total and the free list's prefetch,
  and proofs of the unit's other assumptions. No RTL change of release 1.2
  touches the parser.
* Weaknesses of the bench tests of run 31. The quantum test's writes meet
  a visit in about 73% of rounds, so it makes four rounds and could miss
  the fault at about one seed in 200. The drain sweep stopped the RTL
  before its repair at 3 of its 40 points at 115 MHz and 4 at 130 MHz. A
  torn APB write cannot be seen in zero-delay simulation, so its check is
  the bridge's assertion ``request_steady`` on the staging register, not a
  port. ``duplicates`` pairs the four swept-reset forks of the new tests.
* The bench's model holds a frame's claims for 48 core cycles after its
  last beat. The specification gives no bound, and the longest return seen
  was 21 cycles. A later return could make the bench fail, never pass
  wrongly.
* The Liberty models are of mode ``func`` only. Their clock-to-output
  tables are fitted exactly at the specification's 10 fF load only. The
  hand-off SDC counts port delays from internal registers with
  ``-reference_pin``, which holds with the netlist only.
* The sign-off half of the extraction-checksum check
  (``spef_match.py check-signoff``) has its bad case in
  ``make own-checks-bad`` only, because sign-off plants a fault in a copy
  made during its run, which does not hold that run's own output.
* Directions for the clock power that release 1.2 did not take: the tree
  builder's dummy loads, registers put behind new clock gates (their clock
  pins draw 19.2 mW ungated) and gates with a buffered subtree, which read
  less at the tree stage but were not carried through routing and the ECO
  stage (``runs/r15_clock_power.rst``, section 5).

4 Release run of the run 18 layout
==================================

Run 19 is one ``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone
of commit 0111439 with an empty ``build/``, then ``signoff run
signoff/winkle_tm.toml --release``. ``make signoff`` ended with exit 0 in
6,939 s: SIGNOFF PASS at 115 MHz with 31 checks, SIGNOFF OPEN at 130 MHz
(the pending setup miss of run 18 and the bench row), the view check and
every own check passing, and every figure equal to run 18's record. The
release run at 115 MHz ended with exit 0 in 1,262 s, SIGNOFF PASS with 32
checks, faults 9 of 9 and record 20 of 20 (``runs/r19_release_run_18.rst``).
Run 19 shows the flow rebuilding a layout of this grade work from an empty
``build/``. It is not a release run of run 20.

5 Release run of release 1.3
============================

Run 21 is one ``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone
of commit c5fd8e5 with an empty ``build/``, then ``signoff run --release``
on both configurations side by side. ``make signoff`` ended with exit 0 in
6,462 s: SIGNOFF PASS at 115 MHz with 31 checks, SIGNOFF OPEN at 130 MHz
(open: bench, coverage, mutants and gate-level simulation, the rows of
``signoff/pending``), the view check and every own check passing. The
final database equals run 20's byte for byte, and every figure equals
run 20's record. The release run at 115 MHz ended with exit 0 in 1,336 s,
SIGNOFF PASS with 32 checks, faults 9 of 9, rebuilt 11 of 11 and record 20
of 20. The release run at 130 MHz ended with exit 1 in 759 s, SIGNOFF FAIL
on the same four checks, every other check passing (``runs/r21_release_1_3.rst``).

6 Release run of release 1.3.1
==============================

Run 22 is one ``make signoff FLOW_CORES=8 CHECK_CORES=7`` in a fresh clone
of commit a9e9327 with an empty ``build/``, then ``make check-views-bad``
and ``make own-checks-bad`` in the same clone, then ``signoff run
--release`` on both configurations side by side. ``make signoff`` ended
with exit 0 in 5,487 s: SIGNOFF PASS at 130 MHz and at 115 MHz with 31
checks each, the view check and every own check passing. The final
database equals run 20's byte for byte, and every recorded figure is
unchanged (record 20 of 20). ``make check-views-bad`` (164 s) and
``make own-checks-bad`` (244 s) passed in the same clone. The release run
at 115 MHz ended with exit 0 in 1,401 s, SIGNOFF PASS with 32 checks,
faults 9 of 9, rebuilt 11 of 11 and record 20 of 20. The release run at
130 MHz ended with exit 0 in 933 s, SIGNOFF PASS with 31 checks, rebuilt
11 of 11 and record 20 of 20, the bench, coverage, mutant and gate-level
checks among them (``runs/r22_release_1_3_1.rst``).

7 Release run of release 1.4
============================

Run 25 is the release run of the first release 1.4 candidate: a fresh
clone of commit d802909 with an empty build folder, ``make signoff
FLOW_CORES=12 CHECK_CORES=7``, then ``make check-views-bad`` and ``make
own-checks-bad`` in the same clone beside ``signoff run --release`` on
both configurations. ``make signoff`` gave SIGNOFF FAIL at both grades on
``rebuilt`` alone, with every other check passing.
``runs/r25_release_1_4.rst`` gives the commands, exit statuses, wall times
and the cause. Its Liberty models were then committed (commit 516dbac).

Runs 26 and 27 were release runs of commit 516dbac in the same folder path
and environment (``runs/r27_placement_repeatability.rst``). Run 26's
``make signoff`` ended with exit 0 in 5,661 s with SIGNOFF PASS at both
grades, but the machine was replaced before its release runs were read,
and its logs went with it. Run 27, on this machine, placed 3,218 mirrored
cells where run 26 had placed 3,219, so its Liberty models could not have
matched the committed ones, and it was stopped after placement. The
placement probe showed the step's result following the process
environment alone, and the flow now leaves the tool's mirroring out
(commit 2850019). Run 28 is the new layout that follows from it, and
run 29 the same layout with the ECO stage of commit 2f7f973. No release
run of run 29 has been made.

