=============================
Winkle-TM Integration Notes
=============================

1 Block
=======

Winkle-TM is delivered as one hard block, ``winkle_tm``, on IHP SG13G2. It
contains about 52,800 standard cells and eight kit SRAM macros, runs on three
mutually asynchronous clocks and has two modes, ``func`` and ``shift``. What
is seen at its ports and registers is given in the Winkle-TM Interface
Specification, and the design behind it in the Winkle-TM Specification.

Every figure in these notes names the run it comes from. Run 31 is
release 1.4: a layout of the RTL with the metal-programmable revision
field, with 58 spare-cell groups (section 10), closed at 7.692 ns through
the flow of commit cb2bbda. Its RTL keeps the staging registers of the
three handshake crossings through a reset of the sending domain and holds
a round-robin visit while a quantum is written (Specification, sections
2.7, 2.12, 2.13 and 8). It keeps the outline, die, pins, keep-out, macro
placement and grid of release 1.3.1, and its LEF equals release 1.3.1's;
the hand-off views in ``handoff/`` are those of run 31, with a
constraints file for each grade and mode. Release 1.3.1's views are those
of its commit, a9e9327, and release 1.2's, closed and timed at 115 MHz
alone, those of commit f13c882.

Run 31, the layout of release 1.4, passed sign-off at both grades (its
``signoff run --record``): at 130 MHz it meets setup (+0.272 ns), hold
(+0.047 ns), power, sign-off's clock checks, DRC, LVS and antenna, and the
bench, coverage, mutant and gate-level checks pass at that period too.
The project's own checks pass on it, the skew schedule among them. It is
not yet signed off by a release run from a fresh clone
(``doc/status.rst``, section 3). Release 1.3.1 was signed off at both
grades (run 22), and release 1.3, with the same layout, at 115 MHz only
(run 21).

The core domain counts time in core cycles, and every count is the same at
both grades. The figures below therefore take a time or a rate that depends
on the grade, and software and the chip must use those of the grade at which
the block runs.

============================================  ================  ===========  ============
Figure                                        Core cycles       115 MHz      130 MHz
============================================  ================  ===========  ============
Shaper gain of a CLASS_RATE of 256            1 byte per cycle  115.01 MB/s  130.01 MB/s
Ingress of back-to-back 64-byte frames        8 per frame       69.56 ns,    61.54 ns,
                                                                920.1 MB/s   1040.0 MB/s
Profile value to the core                     at most 64        556.5 ns     492.3 ns
Core side's wait after a modem reset          8                 69.56 ns     61.54 ns
Bound of raw resets, scan ports, crossings    1                 8.695 ns     7.692 ns
============================================  ================  ===========  ============

The shaper rates, with the ``CLASS_RATE`` of a given rate at each grade, the
ingress rate and the profile latency are specified in the Winkle-TM
Interface Specification, sections 7, 4 and 9. The wait after a modem reset
is described in section 3.1 below.

3 Resets
========

3.1 Structure and release
-------------------------

Each domain has its own active-low reset pin on the south edge, next to its
clock. A reset is asserted asynchronously and released into its domain
through a two-stage synchronizer, so the domain leaves reset at the second
rising edge of its clock after the pin rises. The other domains see it only
as a synchronized flag. The resets are listed below.

===========  =========  =============  ==========  ======
Reset        Domain     Synchronizer   Pin x (um)  Run
===========  =========  =============  ==========  ======
rst_core_n   clk_core   u_core_reset   1257.12     run 08
rst_modem_n  clk_modem  u_modem_reset  2172.96     run 08
rst_apb_n    pclk       u_apb_reset    1038.24     run 08
===========  =========  =============  ==========  ======

A reset must stay low for at least 80 ns, and every clock must run while any
reset is low, because the other domains sample its flag on their own clocks.
Power-up is a reset of all three domains. The release is synchronized
inside the block, so the chip may drive each reset pin without regard to
its clock. Inside the block the path from each reset pin is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period of the
grade, 8.695 ns at 115 MHz and 7.692 ns at 130 MHz, set by
``CORE_PERIOD_NS``, with its hold check cut.

The resets may be released in any order, and each domain can be reset alone
while the others run. The effects of the order are these:

- An APB access is refused with ``apb_pslverr`` while the pclk side sees the
  core in reset, up to 8 ``pclk`` cycles after ``rst_core_n`` rises. Software
  should therefore start its first access at least 8 ``pclk`` cycles after
  ``rst_core_n`` rises. An access that starts right after ``rst_apb_n``
  rises waits until the bridge has left reset, and is then served, or
  refused with ``apb_pslverr`` while the pclk side sees the core in reset.
- The core side sends no packet until it has seen the modem domain out of
  reset for 8 ``clk_core`` cycles (69.56 ns at 115 MHz, 61.54 ns at
  130 MHz), and the modem side fetches nothing until it has seen the core
  out of reset for 8 ``clk_modem`` cycles. Either order of ``rst_core_n``
  and ``rst_modem_n`` is safe.
- The first frame taken after every core reset, power-up included, is
  dropped and counted once in ``RX_DROPS``, because the switch may have been
  in the middle of a frame.

3.2 Reset of one domain alone
-----------------------------

What each reset alone does at the ports is specified in full in the
Winkle-TM Interface Specification, section 13. The effects at the chip's
neighbours are summarized below.

===========  ================================================================
Reset        Effect at the ports
===========  ================================================================
rst_core_n   ``sw_tready`` falls at once and stays low until the domain has
             left reset. A packet that the framer has partly taken is ended
             by the abort word. APB accesses end with ``apb_pslverr``.
             Every queued packet is lost without a count. The profile value
             is sent to the core again after the reset.
rst_modem_n  ``fr_valid`` falls at once, without ``fr_last``, and stays low.
             After the release the first word offered is the abort word. The
             packet being read out is dropped and counted in
             ``MODEM_DROPS``, and every other queued packet is kept and sent
             whole after the abort word. Switch and APB are not affected.
rst_apb_n    Only the pclk side of the APB bridge is reset. ``apb_pready``,
             ``apb_pslverr`` and ``apb_prdata`` are 0 during the reset. An
             access in flight is lost, and a write in flight takes effect
             whole or not at all.
===========  ================================================================

The outputs named above are cleared by the reset itself, not at a clock
edge. ``fr_valid`` can therefore fall at any point of a ``clk_modem`` cycle,
and ``sw_tready`` at any point of a ``clk_core`` cycle. A neighbour that
samples such an output at the same moment must tolerate one uncertain
sample, or the chip must assert the reset synchronously to that clock.

3.3 Abort word after a modem reset
----------------------------------

The abort word has ``fr_last`` = 1, ``fr_error`` = 1, ``fr_keep`` = 0 and
``fr_data`` = 0, and carries no byte. After every modem reset, power-up
included, it is the first word offered. It is loaded into the framer output
registers at the third rising edge of ``clk_modem`` after ``rst_modem_n``
rises, two edges for the synchronizer and one for the output register,
whether ``fr_ready`` is high or not, and it is held until the framer takes
it. The framer must therefore accept one abort word with no packet open,
and must treat a packet cut by the fall of ``fr_valid`` as aborted.

The abort word is also sent when the modem side sees a core reset while a
packet is open on the port. A word already offered is held until it is
taken, and the abort word follows it unless that word was the packet's
last.

4 Ports and pins
================

4.1 Port budgets
----------------

Port budgets count from the mean clock arrival of section 2.2, in mode
``func``, with ``sg13g2_buf_4`` driving every input and 10 fF on every
output. The delays below are those of the committed constraints. They give
the time taken outside the block, so an input delay is the latest arrival
of the chip's data after the clock edge, and an output delay is what the
chip's capture path needs before the next edge.

=========  =========  ====================================  ===========  ============
Interface  Clock      Ports                                 Input delay  Output delay
=========  =========  ====================================  ===========  ============
switch     clk_core   sw_tdata, sw_tkeep, sw_tlast,         3.5 ns
                      sw_tuser, sw_tvalid
switch     clk_core   sw_tready                                          3.9 ns
framer     clk_modem  fr_data, fr_keep, fr_last, fr_error,               4.5 ns
                      fr_valid
framer     clk_modem  fr_ready                              4.0 ns
profile    clk_modem  prof_valid, prof_id, prof_cost        5.0 ns
APB        pclk       apb_psel, apb_penable, apb_pwrite,    10.0 ns
                      apb_paddr, apb_pwdata, apb_pstrb,
                      apb_pprot
APB        pclk       apb_prdata, apb_pready, apb_pslverr                9.0 ns
=========  =========  ====================================  ===========  ============

Hold is checked with a minimum delay of 0 ns on every port. Every interface
output is driven by a register, and every interface input reaches a register
through at most one level of logic. ``fr_ready``, for example, reaches the
framer output registers through one multiplexer. The profile and APB inputs
are registered in their own domain and cross to ``clk_core`` by a
handshake.

4.2 Pin placement
-----------------

The signal pins are grouped by interface on the edges below. Pins on the west
and east edges are Metal3 shapes of 0.72 x 0.20 um, pins on the north and
south edges Metal2 shapes of 0.20 x 0.72 um. Positions are pin centres in
um along the edge (y on the west and east edges, x on the north and south
edges), measured from the south-west corner of the outline, on the run 08
layout.

=====  ======================  ====  ======  ========  ========
Edge   Interface               Pins  Layer   From      To
=====  ======================  ====  ======  ========  ========
West   switch                  76    Metal3  50.82     113.82
East   framer                  40    Metal3  457.38    490.14
South  APB                     88    Metal2  198.24    281.76
South  pclk, rst_apb_n         2     Metal2  1037.28   1038.24
South  clk_core, rst_core_n    2     Metal2  1256.16   1257.12
South  profile                 21    Metal2  1480.80   1500.00
South  clk_modem, rst_modem_n  2     Metal2  2172.00   2172.96
North  scan                    50    Metal2  228.96    276.00
=====  ======================  ====  ======  ========  ========

Within each interface the ports are placed in the order of the Winkle-TM
Interface Specification, section 2, and the bits of each bus in index order,
bit 0 nearest the south-west corner. The pins of an interface sit two
routing pitches apart (0.84 um on Metal3, 0.96 um on Metal2). No pin lies on
the edges of the keep-out.

5 Process monitor keep-out
==========================

The process monitor of the chip and its sense lines are placed in a square
keep-out at the north-east corner of the block. The square is taken from the
layout database, where it is the hard placement blockage that ends at the
north-east corner of the core. Its routing obstructions on Metal1 to Metal4
carry on through the core margin to the corner of the outline. The figures
below are those of run 08 (the same as run 07).

==================================  ===============================================
Item                                Value
==================================  ===============================================
Square (placement blockage)         (2153.688, 1226.988) to (2457.600, 1530.900) um
Side                                303.912 um, one fifth of the core height
Routing obstructions                Metal1 to Metal4, (2153.688, 1226.988) to
                                    (2467.680, 1542.240) um
Rows and Metal1 rails               none inside
==================================  ===============================================

The shapes of the block inside the keep-out and its margin on the run 08
layout are listed below, as ``scripts/keepout_shapes.tcl`` reports them.
Areas are those inside the searched region.

==================  =========  ======  ==========
Kind                Layer      Shapes  Area (um2)
==================  =========  ======  ==========
Special wire        TopMetal1  8       4476.6
Special wire        TopMetal2  8       5348.9
Special via         TopVia2    32      154.9
Supply pin          TopMetal2  8       5348.9
Instance            any        0       0
Signal wire or via  any        0       0
==================  =========  ======  ==========

The TopMetal1 shapes are four VDD and four VSS straps of the block's grid,
and the TopMetal2 shapes are four VDD and four VSS supply straps, which are
also the block's supply pins. No cell, no signal shape, no Metal5 shape and
no Metal1 rail lies in the keep-out.

The chip may therefore place the monitor in the keep-out and route its sense
lines there on Metal1 to Metal4, which the block keeps free by obstruction.
Metal5 holds no shape of the block in run 08, but the abstract obstructs it
over the whole block, so the chip must not rely on it. TopMetal1 and
TopMetal2 carry the block's grid across the keep-out and are not available
to the chip. The script is run on a routed database as
below, and fails on any cell, and on any shape on a layer outside the list it
is given (by default Metal5, TopMetal1 and TopMetal2).

::

    KEEPOUT_ODB=<routed database> KEEPOUT_ALLOWED_LAYERS="TopMetal1 TopMetal2" \
      openroad -no_init -exit scripts/keepout_shapes.tcl

6 Power
=======

6.1 Supply pins
---------------

The supply pins are the TopMetal2 straps of the block's grid. Each runs east
to west over the whole core width, from x = 10.08 um to x = 2457.60 um, so
it stops 10.08 um inside the west and east edges of the outline. They are
listed below for run 08.

=====  =========  ==========  =====  ==========  ==========================
Net    Layer      Direction   Pins   Width (um)  Centres (um)
=====  =========  ==========  =====  ==========  ==========================
VDD    TopMetal2  horizontal  20     2.20        y = 62.74 + 75.60 k
VSS    TopMetal2  horizontal  20     2.20        y = 24.94 + 75.60 k
=====  =========  ==========  =====  ==========  ==========================

Here k runs from 0 to 19, so the pitch of each net is 75.6 um and a VDD
strap lies 37.8 um above each VSS strap. TopMetal2 is the top layer of the
kit, so the chip's grid connects to these straps on TopMetal2 itself, by
straps that overlap or abut them. Below them the block's own TopMetal1
straps run north to south at the same pitch and are not pins. The macros'
``VDDARRAY!`` pins are tied to VDD inside the block, so the block has one
supply net and one ground net.

6.2 IR drop budget
------------------

The specification allows 3% of static IR drop per rail, and the drop inside
the block adds to the drop of the chip's grid up to the block's pins. The
share that the block uses and the rest that it leaves to the chip are below.
The block's figures come from the sign-off runs of run 31, the layout of
release 1.4, a static analysis at 1.2 V with the workload's power at the
typical corner (67.7 mW at 130 MHz, 61.4 mW at 115 MHz) and ideal supplies
at the 20 pins of each net. The share left to the chip is taken from the
130 MHz figure, the larger.

=====  ===================  ===================  ===============  ====================
Rail   Block drop, 130 MHz  Block drop, 115 MHz  Left to chip     Worst point, 130 MHz
=====  ===================  ===================  ===============  ====================
VDD    2.11 mV (0.18%)      2.01 mV (0.17%)      2.82% (33.9 mV)  (180.0, 854.3) um
VSS    1.71 mV (0.14%)      1.58 mV (0.13%)      2.86% (34.3 mV)  (1724.2, 827.8) um
=====  ===================  ===================  ===============  ====================

Release 1.3.1 (run 21's sign-off runs of the run 20 layout) dropped 2.04
and 1.94 mV on VDD and 1.46 and 1.31 mV on VSS at 130 and 115 MHz, and
release 1.2 (run 15, 57.4 mW) 2.49 mV on VDD and 1.50 mV on VSS.

The workload's activity comes from a simulation without cell delays, so
glitch power is left out. Run 07's stock final report of the flow, with the
timer's default activity at the slow corner (140 mW), gave 1.03% on VDD and
0.25% on VSS, and was not repeated on run 08. A chip that budgets for that
higher activity leaves about 2% of VDD drop to its grid.

7 Scan
======

7.1 Ports and modes
-------------------

Every flip-flop of the block is a scan flip-flop. The scan ports are listed
below, and the modes that they select are given after them.

===========  ===  =====  ===================================================
Port         Dir  Width  Use
===========  ===  =====  ===================================================
scan_en      in   1      Shift enable, also the test enable of every clock
                         gate
scan_mode    in   1      Bypasses the three reset synchronizers
scan_in      in   24     Chain inputs, one buffer each inside the block
scan_out     out  24     Chain outputs, one buffer each inside the block
===========  ===  =====  ===================================================

The two modes are set as below. Both inputs are static in each mode and are
held by case analysis in its constraints.

=======  =======  =========  ===============================================
Mode     scan_en  scan_mode  Use
=======  =======  =========  ===============================================
func     0        0          Normal operation
shift    1        1          Scan shift, every clock at 25 MHz
=======  =======  =========  ===============================================

In mode ``shift`` each raw reset reaches the flip-flops of its domain
directly, so the tester must hold all three resets high while it shifts.
In mode ``func`` the scan outputs follow the last flip-flop of each chain and
carry no meaning, and the scan inputs reach only the scan data pins, which
``scan_en`` = 0 shuts off.

7.2 Chains
----------

Chains never mix clock domains and hold at most 500 flip-flops each. Within
a domain they are cut from one path over the die, so each chain covers one
compact region, and every chained register belongs to the nominal skew group.
The stages of a synchronizer stay together in their own order, and no chain
ends on a first or middle stage. The chains of run 31, the layout of
release 1.4 (its ``scan_chains.tsv``), are listed below. The spare
flip-flops are in no chain. The four registers that hold a round-robin
visit while a quantum is written add four ``clk_core`` flip-flops to the
count of release 1.3.1, and the chains are cut on the new placement.

================================  =========  ===============  ==============
Chains                            Clock      Flip-flops each  Flip-flops
================================  =========  ===============  ==============
0 to 3, 5 to 14, 16 to 23         clk_core   401 or 402       8,828 in 22
4                                 pclk       144              144
15                                clk_modem  158              158
================================  =========  ===============  ==============

The longest chain holds 402 flip-flops, so one load or unload takes 402
shift cycles, 16.08 us at 25 MHz. The flow writes the chain table, with the
first and last flip-flop of each chain, beside the final database
(``scan_chains.tsv``).

7.3 Tester timing
-----------------

In mode ``shift`` all three clocks run at 25 MHz (40 ns), with the
specification's uncertainties. Each scan port is timed against the clock of
the chain it belongs to, from that domain's mean clock arrival, as below.

==========  ============  ============  ========================================
Port        Max delay     Min delay     Meaning
==========  ============  ============  ========================================
scan_in     16 ns input   0 ns input    The tester changes the bit between 0
                                        and 16 ns after the clock edge
scan_out    16 ns output  0 ns output   The tester samples the bit up to 16 ns
                                        before the edge, with no hold time
==========  ============  ============  ========================================

The sign-off runs of run 21 meet shift timing with a setup slack of
+3.216 ns at 115 MHz and +2.213 ns at 130 MHz at the slow corner, where the
difference is that of the bounds of one core period that mode ``shift``
keeps, and a hold slack of +0.072 ns at the fast corner. The capture cycle (``scan_en`` = 0 with ``scan_mode`` = 1) is not a
timed mode of the block, so the tester's capture clocking is not covered by
its sign-off.

8 SRAM test pins
================

The eight macros have BIST ports and read-delay selects, which the block
ties inside its SRAM wrappers. None of them reaches a block port. The ties
are given below for run 08, with the counts that the block's macro pin check
reports.

===============================  =====  ===================  ======  ======
Macro                            Count  BIST inputs tied 0   A_DLY   B_DLY
===============================  =====  ===================  ======  ======
RM_IHPSG13_1P_512x64_c2_bm_bist  6      142 per macro        tied 1  none
RM_IHPSG13_2P_256x32_c2_bm_bist  1      77 per port          tied 1  tied 1
RM_IHPSG13_2P_256x16_c2_bm_bist  1      45 per port          tied 1  tied 1
===============================  =====  ===================  ======  ======

The BIST clock, enable, memory enable, write enable, read enable, address,
data and bit-mask inputs are all tied to 0, and the delay selects to 1. The
ties come from shared tie cells in the layout. The macros therefore cannot
be tested through their BIST ports from the chip, and the scan chains reach
only the registers around them. The macros can be exercised through the
functional paths alone, the buffer banks by frames and the context macros by
the install and read-back commands over APB.

9 Hand-off views
================

9.1 Files
---------

The views below are built from a clean checkout by ``make handoff`` into
``build/handoff``, from the routed layout after the ECO stage and from the
flow's typical extraction of it, which takes the kit's rules and cut
resistances. The slow and fast corners read copies of that extraction with
the capacitance scaled by 1.12 and 0.88 in the ``C_UNIT`` line of the
header, as sign-off writes its own. The small views are also committed in
``handoff/``, so that they can be compared with the built ones. The release
notes list every file with its SHA-256 checksum.

=====================  ================================  =========  ==========================================
View                   File                              Committed  Content
=====================  ================================  =========  ==========================================
GDS                    winkle_tm.gds                     no         Layout with the kit's SRAM cells merged
                                                                    in, top cell ``winkle_tm``
LEF abstract           winkle_tm.lef                     yes        Outline, signal pins, supply pins and
                                                                    routing obstructions
Liberty, slow          winkle_tm_slow_1p08V_125C_*.lib   yes        Maximum and minimum timing models at
                                                                    1.08 V, 125 C, mode func (section 9.2)
Liberty, typ           winkle_tm_typ_1p20V_25C_*.lib     yes        The same at 1.20 V, 25 C
Liberty, fast          winkle_tm_fast_1p32V_m40C_*.lib   yes        The same at 1.32 V, -40 C
Netlist                winkle_tm.v                       no         Final gate netlist
Netlist with supplies  winkle_tm_power.v                 no         Final gate netlist with VDD and VSS
SPEF, maximum RC       winkle_tm_rcmax.spef              no         Extraction at the slow corner (C x1.12)
SPEF, minimum RC       winkle_tm_rcmin.spef              no         Extraction at the fast corner (C x0.88)
SDC, func              winkle_tm_func_115mhz.sdc,        yes        Mode func constraints that stand alone,
                       winkle_tm_func_130mhz.sdc                    one file for each grade
SDC, shift             winkle_tm_shift_115mhz.sdc,       yes        Mode shift constraints that stand alone,
                       winkle_tm_shift_130mhz.sdc                   one file for each grade
=====================  ================================  =========  ==========================================

9.2 Timing models
-----------------

Each corner has two Liberty models of the block in mode ``func``. The
maximum model holds the late arrivals of the outputs and the minimum model
their early arrivals, and the chip reads the two as the maximum and minimum
library of the corner. Both carry the same setup and hold values, the same
pins and the same clock insertion delays. The pairs are listed below.

======  ==================================  ==================================
Corner  Maximum model (late arrivals)       Minimum model (early arrivals)
======  ==================================  ==================================
slow    winkle_tm_slow_1p08V_125C_max.lib   winkle_tm_slow_1p08V_125C_min.lib
typ     winkle_tm_typ_1p20V_25C_max.lib     winkle_tm_typ_1p20V_25C_min.lib
fast    winkle_tm_fast_1p32V_m40C_max.lib   winkle_tm_fast_1p32V_m40C_min.lib
======  ==================================  ==================================

The arcs count from the block's pins, so the insertion delay of section 2.2
is inside them, and the chip times the model from its clock pins with its
own clock tree in front of them. The SRAM views behind the fast models are
the kit's at -55 C, the nearest that the kit has.

The arcs are first written by OpenSTA from the routed layout without
derates and are then fitted to the flat timing of the same layout. The flat
timing has ``sg13g2_buf_4`` driving every input and clock pin, 10 fF on
every output and the specification's 5% derates, early and late, on every
cell and net of the block. Every arc of both models carries these derates,
and the chip applies none to the model's instance. The content of each arc
is listed below.

==================  ======================================================  ===============
Arc                 Inside the arc                                          Model
==================  ======================================================  ===============
Input setup         Late data path and early clock path to the capturing    both, the same
                    register
Input hold          Early data path and late clock path to the capturing    both, the same
                    register
Clock-to-output     Late clock path, register and output path               maximum
Clock-to-output     Early clock path, register and output path              minimum
Clock tree path     Earliest insertion delay derated early, latest derated  both, the same
                    late, from an ideal edge at the pin
==================  ======================================================  ===============

One clock-to-output table cannot serve both arrivals. At 10 fF the late
and early arrival of an output lie 48 ps (fast corner) to 267 ps (slow
corner) apart, against the 20 ps that the specification allows a model to
be optimistic, so each arrival has a model of its own. Nominal arcs with
the chip's derates on the instance were not chosen, because a setup or
hold value is the difference of a data path and a clock path that are
derated in opposite directions, which a derate of the value as a whole
does not give. The clock tree path arcs inform the chip's clock tree
builder and enter no timing check in OpenSTA.

The chip applies the models as below, here in OpenSTA for the slow corner
and an instance named ``u_winkle_tm``. It derates its own cells and nets
as usual.

::

    read_liberty -max winkle_tm_slow_1p08V_125C_max.lib
    read_liberty -min winkle_tm_slow_1p08V_125C_min.lib
    set_timing_derate -early -cell_delay -cell_check 1.0 [get_cells u_winkle_tm]
    set_timing_derate -late  -cell_delay -cell_check 1.0 [get_cells u_winkle_tm]

A tool that reads one model of a corner for both arrivals gets the late
arrival for hold as well, which makes the hold slack of every output
optimistic by up to 267 ps. A chip that leaves its own derates on the
instance counts the block's variation twice, which is pessimistic in both
checks.

``make check-views`` times each corner's pair in a wrapper in the same way,
with the port budgets and uncertainties of the specification, and compares
every budgeted port's setup and hold slack with that of the flat layout,
timed as sign-off times it. An input's slacks bound its setup and hold
arcs, and an output's setup and hold slacks bound the late and the early
arrival of its clock-to-output arc. In every one of these four arc classes
a model may be at most 20 ps optimistic, the specification's bound, and at
most 1 ps pessimistic, because the fit leaves less than 0.11 ps from the
rounding of the Liberty values and of the compared slacks. A class with no
compared slack fails the check, and so does a pair whose models differ
anywhere but in their clock-to-output delays or whose early delays do not
lie below the late ones.

The worst differences of each class are given below, in ps, as optimism
over pessimism. They were measured by ``make check-views`` in run 21, on
the layout of release 1.3, with the 130 MHz constraints of mode ``func``.

======  ===========  ==========  ===========  ============
Corner  Input setup  Input hold  Output late  Output early
======  ===========  ==========  ===========  ============
slow    0.1 / 0.1    0.1 / 0.1   0.1 / 0.1    0.1 / 0.1
typ     0.1 / 0.1    0.1 / 0.1   0.1 / 0.1    0.1 / 0.1
fast    0.1 / 0.1    0.1 / 0.1   0.0 / 0.1    0.1 / 0.1
======  ===========  ==========  ===========  ============

The resets are bounded by ``set_max_delay`` with the clock latency ignored,
and in mode ``func`` the scan ports by ``set_max_delay`` alone. Their arcs
are fitted with these exceptions in place. A reset arc therefore leaves out
the block's insertion delay and is pessimistic by that much where the chip
times the reset against its clock. These ports have no port budget and are
not compared, and the chip takes their bounds from the SDC with the
netlist. The models are of mode ``func`` only, so scan shift at the chip is timed
from the netlist, the SPEF and the grade's ``winkle_tm_shift_*mhz.sdc``.

9.3 Use of the views
--------------------

The views are read as follows:

- The GDS holds the fill cells as well. The chip places it as a whole and
  adds nothing over it outside the keep-out.
- The LEF abstract is for placement and routing at the chip. Its supply pins
  are the TopMetal2 straps of section 6.1. Its obstructions cover Metal1 to
  Metal4 over the block except the keep-out of section 5, and Metal5 and
  TopMetal1 over the whole block, so the chip's router can use Metal1 to
  Metal4 inside the keep-out for the monitor's sense lines.
- The netlist with supplies is for the chip's LVS and for simulations that
  need the supply pins. Its instance names match the layout.
- The SPEF files pair with the netlist for a flat timing run of the chip with
  the block's own parasitics, maximum RC at the slow corner and minimum RC
  at the fast one. The reader must apply the scale in the ``C_UNIT`` line.
- The SDC files carry the block's clocks, port delays and exceptions as
  numbers, and source no tool file. Each port delay counts from the clock
  pin of the register named by its ``-reference_pin``, which lies at the
  mean clock arrival of its domain, so the files are read on the block's
  own netlist with propagated clocks. The crossings between the domains
  inside the block are bounded by ``set_max_delay -ignore_clock_latency``
  of one ``clk_core`` period of the grade, 8.695 ns at 115 MHz and
  7.692 ns at 130 MHz (``CORE_PERIOD_NS``), with their hold check cut, and
  the chip must keep these exceptions when it times the block flat.

10 Spare cells and metal-only changes
=====================================

10.1 Spare groups
-----------------

From release 1.4 the block holds spare-cell groups spread over its
standard-cell area, so that a fix found after the base layers are made can
be made in Metal1 to Metal5 and their vias alone. Each group holds one scan
flip-flop (``sg13g2_sdfrbpq_1``), a ``sg13g2_mux2_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, a ``sg13g2_xor2_1``, a
``sg13g2_a21oi_1``, a ``sg13g2_o21ai_1``, two ``sg13g2_inv_2``, a
``sg13g2_buf_4``, a ``sg13g2_dlygate4sd3_1``, four unconnected
``sg13g2_antennanp`` diodes and its own ties (Specification, section 15).
Every standard cell lies within 250 um (Manhattan) of a group, and each
bank-pair channel and the context channel holds at least one.
``doc/spare_groups.rst``, generated from ``make spares`` on the released
layout, lists every group with its place and the clock of its flip-flop,
and gives the count, area and reach. The groups of run 31 are below, at
the places that runs 23 to 29 gave them, each at the centre of its two
rows in um from the die's lower left corner, with the clock of its
flip-flop (from ``make spares``, as ``doc/spare_groups.rst``). Run 31's
placement moved two flip-flops to ``clk_modem`` and one to ``pclk``.

=========  =======  =======  =========  =========  =======  =======  =========
Group      x (um)   y (um)   Clock      Group      x (um)   y (um)   Clock
=========  =======  =======  =========  =========  =======  =======  =========
spare_g00  119.8    121.0    clk_core   spare_g29  2099.8   1220.9   clk_core
spare_g01  559.9    121.0    clk_core   spare_g30  119.8    1440.2   clk_core
spare_g02  1000.1   121.0    clk_core   spare_g31  559.9    1440.2   clk_core
spare_g03  1439.8   121.0    clk_modem  spare_g32  1004.9   1345.7   clk_core
spare_g04  2354.2   117.2    clk_core   spare_g33  1435.0   1345.7   clk_core
spare_g05  340.1    340.2    clk_core   spare_g34  1891.9   1440.2   clk_core
spare_g06  779.8    340.2    clk_core   spare_g35  2136.7   1527.1   clk_core
spare_g07  1219.9   340.2    clk_core   spare_g36  2441.0   1220.9   clk_core
spare_g08  1654.8   275.9    clk_core   spare_g37  2441.0   336.4    clk_core
spare_g09  2095.0   275.9    clk_core   spare_g38  2441.0   774.9    clk_core
spare_g10  119.8    563.2    clk_core   spare_g39  1874.6   1111.3   clk_modem
spare_g11  564.7    472.5    clk_core   spare_g40  785.0    15.1     pclk
spare_g12  1070.6   555.7    clk_core   spare_g41  26.6     1217.2   clk_core
spare_g13  1439.8   563.2    clk_core   spare_g42  344.9    15.1     pclk
spare_g14  2354.2   555.7    clk_modem  spare_g43  1224.7   15.1     clk_core
spare_g15  340.1    782.5    clk_core   spare_g44  26.6     336.4    clk_core
spare_g16  779.8    782.5    clk_core   spare_g45  26.6     774.9    clk_core
spare_g17  1219.9   782.5    clk_core   spare_g46  344.9    1527.1   clk_core
spare_g18  1654.8   797.6    clk_core   spare_g47  1874.6   249.5    clk_core
spare_g19  2095.0   797.6    clk_core   spare_g48  1874.6   827.8    clk_core
spare_g20  119.8    1001.7   clk_core   spare_g49  874.8    1069.7   clk_core
spare_g21  564.7    1069.7   clk_core   spare_g50  1456.1   336.4    clk_core
spare_g22  1070.6   997.9    clk_core   spare_g51  994.8    366.7    clk_core
spare_g23  1439.8   1001.7   clk_core   spare_g52  564.7    756.0    clk_core
spare_g24  2354.2   997.9    clk_core   spare_g53  994.8    756.0    clk_core
spare_g25  340.1    1220.9   clk_core   spare_g54  2225.0   1111.3   clk_core
spare_g26  779.8    1220.9   clk_core   spare_g55  874.8    472.5    clk_core
spare_g27  1219.9   1220.9   clk_core   spare_g56  404.9    185.2    clk_core
spare_g28  1660.1   1220.9   clk_core   spare_g57  845.0    185.2    clk_core
=========  =======  =======  =========  =========  =======  =======  =========

The spare flip-flops are clocked by the domain of their nearest registers
and are counted in that domain's skew. They are in no scan chain, so a chip
test program sees the chains of section 7.2 unchanged.

10.2 Revision field
-------------------

ID[7:0] is the metal revision (Interface Specification, section 11). Bit
``b`` is driven by ``u_registers.u_metal_revision.rev_bit[b].tie_hi`` or
``.tie_lo``, placed side by side next to the bit's one load. The base reads
0x01: bit 0 on its tie-high, bits 1 to 7 on their tie-lows. A metal-only
change that fixes anything moves the revision as well, so that software can
tell the revisions apart.

10.3 Masks of a metal-only change
---------------------------------

A metal-only change alters the signal routing on Metal1 to Metal5 and the
vias between them (Via1 to Via4), and no other mask. The base layers (wells,
active, poly, implants, contacts), TopMetal1, TopMetal2, their vias, the
pins and the outline stay as they are: the change adds, removes, resizes and
moves no cell, fill cells included. The trial changes of release 1.4 list
the masks that they changed: on run 23's base seven, Metal1 to Metal4 with
Via1 to Via3 (``runs/r24_metal_trial.rst``), and on run 29's, the layout
before run 31, all nine from Metal1 to Metal5
(``runs/r30_metal_trial_run29.rst``), though only four tie nets were
reconnected: the router also moves neighbouring wires, and the stage holds
no mask. No trial has been made on run 31. A chip plan should therefore
count on every mask from Metal1 to Metal5 for any metal-only change of this
block.

10.4 Making a metal-only change
-------------------------------

A metal-only change is a scripted stage of the flow:

1. Write the connection changes into ``flow/metal_eco.tcl`` (the stage as
   committed moves the revision field to ``METAL_REVISION``), using the
   spare cells of the nearest group; a hold or buffer fix uses a spare
   buffer or delay cell. A spare flip-flop that is used is stitched into its
   domain's chain.
2. Write the matching RTL. For the revision alone, ``scripts/metal_rtl.py``
   makes it from ``rtl/`` with the new ``METAL_REVISION``.
3. ``make metal METAL_REVISION=0xNN`` copies the final database of the ECO
   stage, moves the connections, destroys the touched nets' wires, routes
   them again (``global_route -start_incremental`` and
   ``-end_incremental``, then ``detailed_route``), mends antennas by layer
   jumpers only, and stops on any cell change. It then writes the final
   report, the netlist, the SPEF and the GDS of the flow variant ``metal``.
4. ``make metal-signoff`` judges it at both grades with
   ``signoff/winkle_tm_metal.toml`` and ``winkle_tm_metal_130.toml``:
   ``[frozen]`` keeps ``base_layers``, ``pins`` and ``outline`` against the
   base's final database, and routing, antenna, DRC, LVS, slack, ``equiv``
   and ``rtl`` run against the change's RTL. It then reads ID over APB on
   the change's netlist.

An antenna violation that jumpers cannot mend is mended by joining one of
the group's spare diodes to the net in step 1; the stage never inserts a
diode.
