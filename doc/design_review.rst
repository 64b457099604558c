=======================
Winkle-TM Design Review
=======================

1 Method
========

The plan of Winkle-TM was reviewed before any design work, with only the
requirements and the plan as input. The review worked concrete cases through
the plan step by step, recomputed its budgets, and reported only faults that
it could show with a failing case. The plan was then fixed. A second review of
the fixed plan, made by reading it with nothing run, found six more cases,
which are rows 12 to 17 below. Their fixes are now part of the Winkle-TM
Specification and the Winkle-TM Interface Specification, which the table
calls Specification and Interface Specification. Rows 18 to 23 come from a
reading of the clock plan of release 1.2, a new clock network for the
corrected RTL, against the specification. Rows 24 to 28 come from a reading
of the plan of the 130 MHz speed grade of ``clk_core``, one layout closed at
7.692 ns and signed off at 130 MHz and at 115 MHz, against the
specification. Rows 29 and 30 come from the sign-off runs of release 1.3 at
130 MHz (run 21) and from a reading of the ECO stage's late-capture rule
against the skew schedule. Rows 31 to 35 come from a reading of the plan of
release 1.4, spare-cell groups and a metal-programmable revision field
(Specification, section 15), against the flow.

A finding is serious when the design would lose or corrupt data, hang, or
miss a target, and minor otherwise. A row stays open until the test or run
that covers it has landed and passes. The runs named are those of the
testbench, the Murphi models run by ``make model``, the skew script, the
crossing, clock and sdc checks of the sign-off run, the own checks run by
make, and placed and routed timing.

2 Findings
==========

The findings are listed below, with the failing case, the fix and the run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Class 2 holds one packet P. The enqueue of Q writes ``desc[P].next`` in
       the cycle in which the pop of P reads it and finds no next packet, so
       Q is lost and its segments leak. P's first segment was also released
       while P was still the tail, so a new packet reused the descriptor and
       the next enqueue linked to the wrong one.
     - serious
     - The queue manager alone owns head, tail, count and descriptor writes.
       A pop reads the next field only after its packet has been read out,
       a read in flight takes a next field written meanwhile, and a first
       segment is released only at the pop (Specification, section 4).
     - queue_race, random
     - closed
   * - 2
     - Frame N of a flow is compressed and its context written back, and N
       is then dropped at its last beat by ``sw_tuser`` or for lack of buffer.
       The far end never sees N, so it decodes N+1 wrongly. A written-back
       update of a frame whose template does not match does the same.
     - serious
     - The update waits in the pending-update register and is written back
       only for an accepted, matching frame. The next context read waits for
       the previous decision (Specification, section 2.4).
     - context, full_buffer and both models of ``make model``. Sweep of
       counterexample 1 of the Specification, section 14.3 (an install in the
       cycle in which c3 loads an update of its flow, which is then written
       back over it). In full_buffer a compressed frame is dropped for no
       buffer after its context was read, and the flow's next frame carries
       its number.
     - closed
   * - 3
     - A context read of another flow issued in the write-back cycle meets
       the write on the single port of the context macros.
     - minor
     - The write back owns the port in its cycle and the read waits one
       cycle (Specification, section 2.4).
     - context and the pipeline model of ``make model``. Sweep of
       counterexample 1 of the Specification, section 14.3, in which the
       write back after an install of its flow overwrites the install on
       the single port.
     - closed
   * - 4
     - ``egress_words_per_cycle`` is not defined while nothing is queued, so
       it can fall below 1.0 with no fault, or pass while the egress path
       stalls.
     - minor
     - Counted only over cycles with ``fr_ready`` high and, in the
       testbench's model, an eligible packet queued or a packet partly sent
       (Interface Specification, section 8).
     - workload, egress_stall (its figure must fall below 1.0)
     - closed
   * - 5
     - One side of a toggle handshake resets. On APB the core clears its
       acknowledge toggle while a request is pending, and the next access
       hangs or ends with stale data. On the profile the modem side resets
       in mid-handshake, and the core takes a stale cost or never sees a new
       one.
     - serious
     - Each side sees the other's reset as a peer flag, and both clear their
       handshake state while either is in reset. APB accesses end with
       ``apb_pslverr`` during a core reset, and the profile value is kept and
       sent again after it (Specification, section 7).
     - reset_core, reset_modem, reset_apb
     - closed
   * - 6
     - ``rst_core_n`` is released while the switch is in the middle of a
       frame. The parser takes the tail as a new frame and reads payload as
       headers.
     - serious
     - After a core reset the parser discards beats up to and including the
       first ``sw_tlast``, counted as one drop (Interface Specification,
       section 13.1).
     - reset_core
     - closed
   * - 7
     - A macro's address or write-enable register is reset asynchronously in
       the middle of a clock period. The macro inputs change outside its
       setup and hold window, and a random word can be written.
     - serious
     - Every macro input pin is driven by a flip-flop without reset
       (Specification, section 3.1).
     - reset_core, reset_modem, reset_apb, with writes in flight, and the
       own pin-rule check (``make pin-rule``), which passes on the run 08
       layout and fails on a flop with a live reset
     - closed
   * - 8
     - With ``scan_mode`` bypassing the reset synchronizers, each raw reset
       reaches its flip-flops directly, which a crossing check in mode
       ``shift`` flags.
     - minor
     - Each raw reset has a crossing entry for mode ``shift`` with the bypass
       as its written reason (Specification, section 8).
     - Sign-off crossing check of run 08, which passes. It takes the
       ``shift`` entry as given with its reason and does not search mode
       ``shift``
     - closed
   * - 9
     - Unintended skew was defined within a group only, so a whole group
       could sit off its target and still pass, and the port registers had
       no window.
     - serious
     - Taken over every sink of a domain as arrival minus scheduled offset,
       at most 0.6 ns at both corners, with the port registers within 0.3 ns
       of the domain mean (Specification, section 10).
     - Skew script (``make skew``, on sign-off's parasitics), shown to fail
       on a register moved late. Skew schedule at both corners, met on the
       run 08 layout (unintended skew of clk_core 0.508 ns slow and 0.512 ns fast, port registers within 0.209 ns). Run 07 missed it (0.825 ns slow on sign-off's
       SPEF), so the row was open from run 07 until run 08
     - closed
   * - 10
     - The read-path budget took 6.8 ns for the read and 0.15 ns each for
       setup and clock derate, which left 1.35 ns. At 0.35 ns of clock slew,
       with scan flip-flop setup and no common clock path, under 0.9 ns is
       left before any offset.
     - serious
     - Budget recomputed, and ``sram_buf`` and ``sram_ctx`` start at
       -0.8 ns, to be set by placed timing (Specification, sections 9.2 and
       10).
     - Placed and routed timing at the slow corner, with scan flip-flops,
       clock gates, OCV and uncertainty. The sign-off slack check of run 08
       passes at every corner
     - closed
   * - 11
     - With every bank's pins facing a channel, a single read-data register
       between the pairs is reached only around the banks, a detour of 0.7
       to 1 mm that no offset within 1.2 ns pays for.
     - serious
     - Each pair's 2:1 mux output is registered in its own channel, and the
       pair select is a second registered stage beside the egress FIFO
       (Specification, sections 9.2 and 11.2).
     - Placed and routed timing of the buffer read paths, met in the
       sign-off slack check of run 08
     - closed
   * - 12
     - A class holds one packet P. An enqueue of Q has written ``desc[Q]`` but
       not yet ``desc[P].next`` when the pop of P reads that field. The pop
       ends the queue, Q is never linked, and the count no longer matches
       the list, so the class stops.
     - serious
     - Queue operations are serialized. An enqueue is one atomic operation,
       and a pop of the same class waits for it (Specification, section 4).
     - queue_race, random
     - closed
   * - 13
     - The accept decision waited for the segmenter, and the next frame's
       context read waited for that decision. Back-to-back 64-byte frames
       then entered at one per 10 cycles instead of one per 8.
     - serious
     - The decision is made when the last beat enters the parser, with
       segments claimed by uncompressed size (Specification, section 2.3).
     - workload (``ingress_frame_cycles``), drops
     - closed
   * - 14
     - A remote reset was applied asynchronously to logic of a domain that
       keeps running. Arriving in mid-cycle, it could clear ``fr_last``
       without ``fr_error``, so that the framer ends a cut packet as good, or
       ``apb_pready`` without ``apb_pslverr``, so that APB returns false data
       without an error.
     - serious
     - Peer reset flags pass 2-stage synchronizers and act only as
       synchronous clears. Gray pointers and toggles pass 4-stage
       synchronizers, so the clear always comes first (Specification,
       section 7.1).
     - reset_core, reset_modem, reset_apb, sign-off crossing check
     - closed
   * - 15
     - A modem reset cuts a packet. ``fr_valid`` falls without ``fr_last``,
       and the framer joins the next packet's words to the cut one.
     - serious
     - One abort word after every modem reset, before any new packet
       (Interface Specification, sections 8 and 13.2).
     - reset_modem
     - closed
   * - 16
     - A new template is installed while frames compressed with the old one
       are still queued. The far end, already given the new template,
       decodes them wrongly.
     - serious
     - Two-step replacement. A suspend clears the flow's valid bit and flips
       the epoch, software waits for ``DRAIN_DONE``, updates the far end and
       then installs (Interface Specification, section 12).
     - template_replace and both models of ``make model``. Sweeps of the
       counterexamples of the Specification, section 14.3: 2 (a suspend in
       the cycle of a read of its flow), 3 (a suspend in the cycle in which
       c3 loads an update of its flow), 4 (an install right after the
       far-end update) and 5 (a far-end update that overtakes an old frame
       taken by the framer).
     - closed
   * - 17
     - Frames of one flow with different DSCP values go to different classes
       and leave in another order. A header with only the low sequence bits
       is then decoded against the wrong base at the far end.
     - serious
     - Every compressed header carries the full 32-bit sequence number
       (Interface Specification, section 5.5).
     - context, random, message model of ``make model``
     - closed

   * - 18
     - The clock plan of release 1.2 is judged on the project's own power
       split. The split leaves out what sign-off books elsewhere, and a
       layout can meet the split's figure while sign-off's ``power_mw`` or
       ``clock_power_mw`` stays over the target.
     - serious
     - Both targets are goals of ``signoff/winkle_tm.toml`` on sign-off's
       own figures. The breakdown (``scripts/clock_power.py``) must add up
       to sign-off's ``power_mw`` within 1%, and sets its clock network
       beside ``clock_power_mw`` with the difference named.
     - goals check of the release run; ``clock_power.py`` on both layouts
     - closed
   * - 19
     - Gating is judged at the tree stage with the timer's default
       activity, which runs every pin below a clock gate at the full clock
       rate. A gate then shows only its own cost, and a plan with more
       gates or fewer registers per gate is judged wrongly.
     - serious
     - The tree-stage estimate (``scripts/clock_power_stage.tcl``) sets each
       gate's measured enable duty from ``flow/gate_duty.tsv`` on its output
       and on every pin below it, and fails on a gate that the table lacks.
     - ``make clock-power-stage`` on each trial tree
       (``runs/r15_clock_power.rst``), ``clock-power-stage-bad``
     - closed
   * - 20
     - A tree is measured at the tree stage, and the ECO stage pads it again
       on the extraction (684 of the 1,257 delay cells of release 1.1), so
       the saving is overstated. A tree balanced on new clock layers or
       widths with the wire model of other layers is balanced wrongly.
     - serious
     - A step is taken on its figure after the ECO stage, with the delay
       cells of both stages counted. The clock nets stay on the layers and
       widths to which ``flow/layer_rc.tcl`` was fitted.
     - run 15, delay cells and power after the ECO stage
     - closed
   * - 21
     - Once ``rtl/`` holds the change of the functional ECO, ``make signoff``
       and CI still apply ``eco/rtl.patch`` with ``patch -N``, which fails,
       so neither can pass.
     - serious
     - The functional-ECO path (patch, ``flow/fix.mk``, its configuration
       and ``[frozen]`` table) stays at commit c06ead5, which still builds
       release 1.1. ``make signoff`` builds and judges
       ``signoff/winkle_tm.toml`` from ``rtl/``, and CI's function runs use
       ``rtl/``.
     - CI; the fresh-clone ``make signoff`` of the release run
     - closed
   * - 22
     - An RTL change that puts more registers behind clock gates adds gate
       cells and enable logic. At the fixed outline the starting
       utilization can leave the floorplan check's window of 52% +/- 0.5
       points.
     - minor
     - No RTL change for gating is part of release 1.2. Any later one must
       pass the floorplan check at the fixed outline first.
     - ``make check-floorplan`` in CI
     - closed
   * - 23
     - A tree of another depth moves the block's clock arrivals, against
       which the chip's tree and its port timing were balanced.
     - serious
     - The mean insertion delay of each domain at each corner stands in the
       integration notes and the release notes beside that of release 1.1,
       and the Liberty models carry it in their clock tree path arcs.
     - ``make check-views``; ``doc/integration.rst``, section 2.2
     - closed
   * - 24
     - At 7.692 ns the bank read through the pair's 2:1 mux no longer fits.
       Its read side of +0.727 ns in run 15 becomes about -0.28 ns, and a
       deeper ``sram_buf`` offset breaks the fast-corner skew instead. The
       skew check measures each sink at both corners against its
       slow-corner target, and the macro branch shrinks to about 0.39 of its
       slow delay at the fast corner. A target of -1.0 ns would give about
       0.65 ns of ``clk_core`` unintended skew at the fast corner, against
       the limit of 0.6 ns (0.559 ns at -0.8 ns in release 1.2).
     - serious
     - The read is recovered in the design. Each bank's read data is
       captured in a bank read register beside its macro, and the 2:1 bank
       select and the pair select become one 4:1 select into the
       pair-select register, with the read still four cycles long
       (Specification, sections 2.9 and 9.2). The offsets stay at -0.8 ns.
     - Sign-off's clock check at both corners in both configurations,
       ``signoff/winkle_tm_130.toml`` and ``signoff/winkle_tm.toml``, on
       the run 18 layout, with the read-side slack of ``sram_buf`` and
       ``sram_ctx`` at 7.692 ns (+0.281 and +0.187 ns; offsets -0.818 and
       -0.847 ns; clk_core unintended skew 0.543 ns at the fast corner)
     - closed
   * - 25
     - ``constraints/func.sdc`` and ``shift.sdc`` wrote the period of
       ``clk_core`` and every bound of one core period as 8.695 ns. A run
       under the configuration of the 130 MHz grade would still time
       8.695 ns.
     - minor
     - The constraints take the period and every one-period bound (raw
       resets, scan ports, crossings) from ``CORE_PERIOD_NS``, which each
       configuration sets in its modes, and stop when it is unset or is not
       the period of a grade (Specification, section 6).
     - Sign-off's sdc check, which holds the period of ``clk_core`` to at
       most the limit's, in both configurations from run 17 on. The own
       check ``make sdc-grade``, and its bad case ``make sdc-grade-bad``, in
       which the check must reject reset bounds left at 8.695 ns (both in
       CI and in ``make own-checks``)
     - closed
   * - 26
     - ``flow/macro_latency.sdc`` typed the offsets of the macro groups
       (-0.8, -0.8 and 0.0 ns) apart from ``flow/skew_schedule.tsv``, from
       which the tree builder takes its targets. After a change of the
       schedule, placement would still be timed with the old offsets.
     - minor
     - ``flow/macro_latency.sdc`` reads its latencies from
       ``flow/skew_schedule.tsv``, which the tree builder reads too, and the
       table is an input of the placement stage.
     - The placement stage, which stops on a macro in no group of the
       table, and the placement of run 18
     - closed
   * - 27
     - An RTL change for the grade, such as the bank read registers, adds
       cells. At the fixed outline the starting utilization can leave the
       floorplan check's window of 52% +/- 0.5 points while the routed
       standard-cell area still passes its line (1,076,458 um2). From the
       51.7% of run 15 the window closes after about 30,000 um2 more of
       synthesized cells, where the area line still leaves 56,785 um2.
     - minor
     - Every RTL change is counted against the floorplan check at the fixed
       outline before it is taken.
     - ``make check-floorplan`` in CI, and the floorplan stage of run 18
       (51.9%)
     - closed
   * - 28
     - ``CLASS_RATE`` is given per core cycle, 256 being 1 byte per cycle or
       115 MB/s at 115 MHz. The same setting shapes 13% faster at 130 MHz,
       so software that takes the 115 MHz figures gives every shaped class
       more than it was meant to have.
     - minor
     - The Interface Specification and the Integration Notes give every
       rate and time that the registers or the ports count in core cycles
       at both grades. The register semantics per cycle are unchanged.
     - Interface Specification, sections 3, 4, 7 and 9; Integration Notes,
       section 2.3
     - closed
   * - 29
     - A bench check whose traffic reaches its condition at one clock ratio
       only. The ``full_buffer`` run checked that its random traffic (seeds
       1 and 3) gave both outcomes on the last free segments, and that
       traffic had been chosen at 115 MHz. Whether a frame meets the
       read-out's freeing of the last segments depends on the ratio of
       ``clk_core`` to ``clk_modem``: at 7.692 ns seed 1 gave 551 frames of
       free acceptance and no drop, the run stopped on its check, and the
       130 MHz configuration could not be signed off (run 21). Seeds 2, 4
       and 5 reach no drop at either grade.
     - serious
     - The race is built: egress frozen by the plug, the buffer filled to no
       free segment, the read-out released, and one probe started 0 to 75
       core cycles later in steps of 5, 16 plain probes of two segments and
       16 compressed IPv6 probes. A probe that starts at the release needs
       segments faster than the read-out frees them, and the late ones find
       room, at any core period under 20 ns. The check that both outcomes
       occur holds for each kind of probe. The random traffic stays, its
       counts printed, and is no longer a bar.
     - The ``full_buffer`` run at 7.692, 8.2 and 8.695 ns and with
       ``+seed=1`` to ``+seed=5`` at both grades (``runs/r22_release_1_3_1.rst``,
       section 1); ``make full-buffer-race-bad`` in CI, a copy that releases
       the read-out after each probe, which must stop with the check's
       message; the bench, coverage, mutant and gate-level checks of both
       configurations in run 22
     - closed
   * - 30
     - Deliberate clock offsets made by the ECO stage and left out of the
       skew schedule. The late-capture rule of run 20 puts a
       ``sg13g2_buf_1`` in front of the clock pins of 16 ``clk_core``
       registers, 0.039 to 0.128 ns later than the nominal group at the
       slow corner, and the schedule table did not list them, so they were
       seen only as unintended skew and their hold was not given.
     - minor
     - ``scripts/clock_skew.tcl`` lists each register behind an
       ``eco_late_*`` buffer with its lead on the nominal group, and
       ``scripts/skew_paths.tcl`` its worst setup path in and out and its
       worst hold in each view. The skew schedule table gives them as the
       row ``late_capture`` of the offsets and hold tables and one by one in
       its section 5, with the rule read from ``flow/eco.tcl``. They stay
       counted in the unintended skew of ``clk_core``, whose 0.6 ns limit is
       not eased.
     - ``make skew`` on run 20's database (``doc/skew_schedule.rst``,
       sections 1, 3 and 5, and ``runs/skew_schedule.rst``): worst hold of
       these registers +0.104 ns at the fast corner; ``make skew`` in the
       own checks of run 22
     - closed
   * - 31
     - Scan stitching that takes the spare flip-flops into the chains.
       ``flow/scan_stitch.tcl`` selected every instance with a scan data
       pin, so a spare flip-flop with a joined clock would enter a chain
       with its enable tied low and load its tied data in shift; every
       chain holding one would shift a constant. With the clock not yet
       joined, the stitching stops (FLW 941).
     - serious
     - The spare clocks are joined after global placement, before the
       stitching (``flow/spares.tcl``); the stitching skips ``spare_*`` in
       its selection and its count; the spares' scan input and enable stay
       tied low (Specification, section 15.4).
     - ``make spares`` traces every chain from its ``scan_in`` port and
       fails on a spare in a chain or a chain count that misses a design
       flip-flop, with its bad case ``make spares-bad-chain`` (a copy with
       ``spare_g00_flop`` stitched into chain 0) in ``make own-checks-bad``;
       the scan-shift simulation of the own checks on the new layout (run
       23: 24 chains, 9,126 flip-flops, no spare)
     - closed
   * - 32
     - Tie handling that removes the revision field and merges the spares'
       ties with design loads. The floorplan's dead-logic removal deletes
       each revision bit's unused tie, tie fanout repair renames the used
       ones and ``flow/share_ties.tcl`` regroups them with design loads, so
       a change of the revision needs a new cell, which the frozen
       base-layer check rejects. Two ties a group cannot hold 27 tied
       inputs within the eight-load limit.
     - serious
     - The revision ties are kept in synthesis and dont_touch from the
       synthesized netlist on; ``flow/share_ties.tcl`` skips dont_touch
       ties, ``spare_*`` and the revision wrapper; each group has its own
       five ties of at most eight loads, dont_touch with their nets
       (Specification, sections 15.1 and 15.2).
     - ``make spares`` on the routed database (each bit's two ties and one
       load, and every group's ties and loads), with its bad case ``make
       spares-bad-revision`` (a copy without the unused tie of bit 1) in
       ``make own-checks-bad`` and, on the placed database, in CI; the trial
       metal-only change of the revision to 0x02 (runs/r24_metal_trial.rst)
       and ``make spares`` on run 23 (revision 0x01, each bit's ties beside
       its load)
     - closed
   * - 33
     - Antenna repair in a metal-only change that adds cells. An input
       rewired across the 250 um reach can break the antenna rule, and a
       plain ``repair_antennas`` inserts diodes, which the frozen base-layer
       check rejects.
     - serious
     - Four unconnected ``sg13g2_antennanp`` diodes in every spare group;
       ``flow/metal_eco.tcl`` mends antennas by ``repair_antennas
       -jumper_only`` and stops if a violation remains, to be mended by
       joining a spare diode; it stops as well on any added, removed,
       resized or moved cell.
     - The trial metal-only change: sign-off's antenna and frozen checks
       (``base_layers``, ``pins``, ``outline``) at both grades
       (runs/r24_metal_trial.rst: no antenna violation, so no jumper and no
       spare diode was needed, and no cell changed)
     - closed
   * - 34
     - A spare count too small for the reach, with a floorplan check that
       measured the utilization before the spares existed. Forty groups on
       a plain grid leave cells far over 250 um from a group, and the
       starting utilization never counted the spares.
     - serious
     - The count comes from the geometry (``flow/spare_grid.tcl``): a
       staggered grid for a reach of 220 um, points moved off obstacles,
       one in each required channel and points added until the reach holds
       (58 groups on this floorplan). ``flow/floorplan.tcl`` records the
       planned spare area and stops outside 51.5% to 52.4%;
       ``scripts/check_floorplan.tcl`` and ``scripts/hold_buffers.tcl``
       count it in the starting utilization (52.28%).
     - ``make spares`` (worst reach from any standard cell) with its bad
       case ``make spares-bad-reach`` (the group whose loss breaks the
       reach removed) in ``make own-checks-bad`` and in CI on the placed
       database; ``make check-floorplan`` and its bad case
       ``make check-floorplan-spare-bad`` (the planned area deleted) in CI;
       run 23: worst reach 225.3 um
     - closed
   * - 35
     - Dont_touch spares whose supplies ``global_connect`` skips. Spare
       gates made dont_touch after global placement would keep open VDD and
       VSS pins, and the grid check and LVS would fail. The revision ties,
       dont_touch from synthesis, were skipped by every earlier
       ``global_connect`` in the same way.
     - serious
     - ``flow/spares.tcl`` runs ``global_connect`` after the groups are
       made and placed, with the revision ties' dont_touch lifted for that
       call, and only then makes the spare gates and ties dont_touch. It
       counts the joined supply pins and stops if any is open.
     - The stage log of placement (2,584 supply pins joined); ``make
       spares``, which fails on an open supply pin of a spare; sign-off's
       grid and LVS checks of the new layout at both grades (run 23)
     - closed

3 Checks without a fault
========================

The first review found no fault in the items below.

- The macro area of 1.054 mm2 against the outline at 0.7 mm2 of cells
- The bank column below the keep-out, with little to spare (Specification,
  section 11.2)
- The pin counts per edge
- The egress rate
- Bank conflicts between segment writes and reads
- Early macro clocks against hold
