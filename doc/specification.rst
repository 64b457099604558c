=======================
Winkle-TM Specification
=======================

1 Design
========

Winkle-TM is the modulation-aware egress QoS scheduler with header compression
of the packet and modem SoC of a split-mount point-to-point microwave radio.
It takes frames from the switch on a 64-bit AXI4-Stream in the ``clk_core``
domain, compresses the IPv4 and IPv6 UDP headers of known flows, stores the
frames in a 16 KB segment buffer and sends them to the modem framer on a
32-bit valid/ready interface in the ``clk_modem`` domain, at air rates of up
to 2.5 Gb/s. A strict-priority and deficit round-robin scheduler chooses the
packets, and per-class token-bucket shapers are charged with each packet's
compressed length times the cost of the current modulation profile. An APB4
slave carries configuration, context install and counters.

The process is IHP SG13G2. The design is one flat level, ``winkle_tm``, of
about 31,000 cells and eight kit SRAM macros, to be closed at 115 MHz with a
scheduled clock skew. There is no hardened partition, because the block is
expected to place and route flat in about two hours on 8 threads, and a flat
tree is the simplest place to build and measure a skew schedule. The RTL is SystemVerilog
and the flow is a small Tcl library driven by make.

The parameter ``NUM_CLASSES`` in the package ``wtm_pkg`` sets the number of
traffic classes. Values from 4 to 12 are accepted, and the setting changes the
size of the block but no throughput. It is 4 in this build, the setting that
comes nearest the planned 31,000 cells (cell counts per setting are in the run
record of the first synthesis).

Frames flow from west to east. The parser and the compressor sit near the
switch pins on the west edge, the buffer banks and the egress FIFO near the
framer pins on the east edge, and configuration, counters and the profile
input near the south edge.

Everything seen at the ports and registers, the frame formats included, is
given in the Winkle-TM Interface Specification. This document describes the
design behind it.

The block is held to the targets below at the slow corner (1.08 V, 125 C)
with OCV, and for hold also at the fast corner.

=============================  ================================================
Target                         Value
=============================  ================================================
Clocks                         section 6
Port budgets                   section 9.1
Insertion delay                2.7 ns per domain, before offsets
Unintended skew                0.6 ns
Scheduled offsets              within 1.2 ns of nominal
Hold buffers                   under 8% of the standard-cell area
Outline                        1.6:1, starting utilization 52%
Static IR drop                 3% per rail
Throughput                     Winkle-TM Interface Specification, sections 4 and 8
=============================  ================================================

2 Units and pipeline
====================

2.1 Units
---------

The design contains the units below. Each unit is one or more modules, one
module per file.

===========  ===================  ================  =========================================
Unit         Clock                Top module        Function
===========  ===================  ================  =========================================
parser       clk_core             wtm_ingress       AXI4-Stream input stage, header
                                                    extraction, class, flow index
admission    clk_core             wtm_ingress       Segment claims, class limits, accept or
                                                    drop at the last beat
compressor   clk_core             wtm_ingress       Context loop, template compare, field
                                                    replacement, byte realignment
segmenter    clk_core             wtm_ingress       Free-segment bitmap, buffer and link
                                                    writes, enqueue
queues       clk_core             wtm_egress        Queue manager, sole owner of the class
                                                    queues and the descriptors
scheduler    clk_core             wtm_egress        Strict priority and deficit round robin,
                                                    segment read-out and release
accounting   clk_core             wtm_egress        Length times cost, per-class token
                                                    buckets
egress       clk_core, clk_modem  wtm_egress        Buffer banks, egress FIFO, 64 to 32 bit
                                                    conversion, framer outputs
profile      clk_modem, clk_core  wtm_profile       Profile capture and handshake
apb          pclk, clk_core       wtm_apb_bridge    APB4 slave and handshake to the core
registers    clk_core             wtm_registers     Configuration, staging, context
                                                    commands, counters
wrappers     any                  (several)         SRAM, clock gate, synchronizer, reset
                                                    synchronizer
===========  ===================  ================  =========================================

The top ``winkle_tm`` holds the reset synchronizers, the peer-reset
synchronizers (section 7), ``link_ram`` and the instances ``u_ingress``,
``u_egress``, ``u_registers``, ``u_apb_bridge`` and ``u_profile``.

2.2 Parser
----------

The input stage takes beats into a skid buffer, so ``sw_tready`` comes from a
register and each ``sw_*`` input reaches a register through at most one level
of logic. The parser extracts the Ethernet, VLAN, IPv4, IPv6 and UDP fields
of the Winkle-TM Interface Specification, section 5, as their beats pass. The
last header byte that it needs, the destination port of a double-tagged IPv6
frame, is byte 65, so class, flow index and compressibility are known by
beat 8 at the latest.

``sw_tready`` is low while the input stage is full and while the core domain
is in reset. After every core reset a resync flag makes the parser discard
beats up to and including the first one with ``sw_tlast``.

2.3 Admission at the last beat
------------------------------

The accept or drop decision is made when the last beat of a frame enters the
parser and is registered at most 2 cycles later. It does not wait for the
segmenter. Buffer is claimed by uncompressed size while the frame arrives, one
segment at beats 0, 8, 16 and so on, from an ``available`` counter of free
segments that are not yet claimed. A claim that finds ``available`` at 0 marks
the frame as having no buffer. The class limit compares the class occupancy
plus the frame's claims with ``CLASS_LIMIT``.

Because the decision no longer waits for the compressed frame to be written,
the next frame's context read can start right after it, and ingress keeps one
64-byte frame per 8 cycles. With the decision at the segmenter, the wait had
limited ingress to one 64-byte frame per 10 cycles.

2.4 Compressor and context loop
-------------------------------

The compressor holds the frame's beats in a FIFO while it reads the flow's
context, compares the template region and computes the compressed length and
the sequence update. It then writes the new EtherType and the 6-byte header
and moves the rest of the frame 6 bytes earlier, across beat boundaries.

The context loop is fixed at four cycles, as below, so that the next frame of
a flow sees the updated context within 4 cycles.

=====  =================================================================
Cycle  Step
=====  =================================================================
c1     The flow index is registered into the address inputs of
       ctx_ram_lo and ctx_ram_hi.
c2     The macros are read into the context read register, with no logic
       in front of it.
c3     The bypass mux, the template compare, the compressed length and
       the sequence update are computed into the pending-update register.
c4     The update is visible through the bypass to every later read.
=====  =================================================================

The bypass mux in c3 selects the pending-update register instead of the
context read register when both hold the same flow. Cycle c3 is the one cycle
of logic in the loop.

The pending update is written back only when its frame is accepted, the
template matches, the flow is valid and compression is enabled. It is
discarded when the frame is dropped or does not match, so the context never
runs ahead of what the far end has received. The write back owns the single
port of the context macros in its cycle, and a read that falls in that cycle
waits one cycle. The next frame's context read issues only after the previous
frame's decision, so the pending-update register holds at most one update.
With the decision at the parser this costs no ingress cycle.

An APB install to a flow with a pending update replaces the pending update as
well as the stored context. A suspend clears the flow's valid bit, in the
valid array and in the pending update, and flips the epoch bit. Every
compressed frame carries the epoch of its compression into its descriptor.

2.5 Segmenter
-------------

The segmenter writes each frame, compressed or not, into segments taken from
the free-segment bitmap, and only ever from the frame's claims. The buffer
write port is always granted. Each segment's successor and a last-segment flag
are written into ``link_ram`` through port A. When the frame is written, the
segmenter returns its unused claims to ``available`` and to the class
occupancy and hands the packet (first segment, class, stored length, flow
index, compressed flag and epoch) to the queue manager. A dropped frame's
written segments are freed and all its claims returned.

2.6 Queue manager and scheduler
-------------------------------

The queue manager alone owns the per-class head, tail and count registers and
every write to ``desc_ram``, so no two units ever update a queue. The rules
of its operations are given in section 4.

The scheduler serves eligible strict classes first, the highest index first,
and shares the rest among the other classes by deficit round robin. It makes
its choice when the previous packet's read-out ends. It reads the packet's
segments ahead, following ``link_ram`` through port B, so that the egress
FIFO gets one word per core cycle while it has room. When a packet has been
read out, the scheduler pops it and releases its segments to the segmenter,
one per cycle. While the core side sees the modem domain in reset, the
scheduler chooses nothing.

2.7 Accounting
--------------

The accounting unit holds the cost of the current profile, 16 bits in 8.8
fixed point. When a packet is chosen, a pipelined multiplier forms (stored
length x cost) >> 8 and subtracts it from the class bucket before the next
choice. Each bucket is a signed 28-bit register with 20 integer and 8
fractional bits. Every core cycle it gains ``CLASS_RATE`` and saturates at
``CLASS_BURST``.

2.8 Egress
----------

A buffer read takes four cycles from the request to the data at the egress
FIFO, as below. Writes from the segmenter have priority per bank, and a read
to the bank written in the same cycle waits one cycle.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
1      The request is registered into the bank's address register in its
       pair channel.
2      The bank is read.
3      The pair's 2:1 read mux feeds the channel register.
4      The pair-select register beside the egress FIFO takes one of the
       two channel registers.
=====  ===================================================================

The egress FIFO holds 16 entries of {data[63:0], byte count, last, error}. Its
Gray pointers cross through 4-stage synchronizers, and its entries are written
through clock gates. The modem side sends the low half of each entry before
the high half and skips the high half when it holds no byte. Its read pointer
advances when the last half of an entry has been taken. The framer outputs
come from registers, and ``fr_ready`` reaches a register through at most one
level of logic.

The modem side sends the abort word of the Winkle-TM Interface Specification,
section 8, once after every modem reset, and when it sees the core domain in
reset while the framer has taken part of a packet.

2.9 Profile
-----------

The modem side registers ``prof_valid``, ``prof_id`` and ``prof_cost``, latches
the latest value on every ``prof_valid`` and sends it to the core side by a
toggle handshake. A value that arrives during a handshake is sent next. After
a core reset the modem side sends its latest value again. The core side gives
the cost, the identifier and the seen flag to the accounting unit and to the
registers.

2.10 APB bridge
---------------

The pclk side is an APB4 slave. It loads the address, write data, strobes and
direction of an access into staging registers through a clock gate and
toggles a request, which crosses to the core side through a 4-stage
synchronizer. The core side presents one request at a time to the register
block and returns its answer by an acknowledge toggle, through a 4-stage
synchronizer the other way. The pclk side holds ``apb_pready`` low until the
acknowledge arrives. While it sees the core domain in reset it ends every
access at once with ``apb_pslverr``.

2.11 Registers
--------------

The register block holds the global and per-class configuration, the context
staging registers, the context command sequencer, the status bits and the
counters. Configuration banks are loaded through clock gates. The read mux
over more than a hundred registers is pipelined. The address decode is
registered, and then the mux output, before the answer goes back to the
bridge.

2.12 Wrappers
-------------

Every SRAM, clock gate and synchronizer is placed behind a wrapper, listed
below.

===================  =========================================================
Wrapper              Contents
===================  =========================================================
wtm_sram_1p512x64    RM_IHPSG13_1P_512x64_c2_bm_bist, instance sram
wtm_sram_2p256x32    RM_IHPSG13_2P_256x32_c2_bm_bist, instance sram
wtm_sram_2p256x16    RM_IHPSG13_2P_256x16_c2_bm_bist, instance sram
wtm_clock_gate       sg13g2_slgcp_1, test enable on scan_en
wtm_sync             Synchronizer of STAGES flip-flops, for levels, toggles and
                     Gray pointers
wtm_reset_sync       Asynchronous assert, two-stage release, bypassed by
                     scan_mode
===================  =========================================================

3 Memories
==========

3.1 Macros
----------

The eight macros are the kit's. Their instance names are fixed, because the
floorplan and the skew scripts find them by name.

===========  ===============================  ===========  ==================================
Instance     Macro                            Parent       Port use
===========  ===============================  ===========  ==================================
ctx_ram_lo   RM_IHPSG13_1P_512x64_c2_bm_bist  u_ingress    One port, shared by the pipeline
                                                           read, the write back and the APB
                                                           commands
ctx_ram_hi   RM_IHPSG13_1P_512x64_c2_bm_bist  u_ingress    As ctx_ram_lo
buf_ram0     RM_IHPSG13_1P_512x64_c2_bm_bist  u_egress     One port, segmenter write before
                                                           scheduler read
buf_ram1     RM_IHPSG13_1P_512x64_c2_bm_bist  u_egress     As buf_ram0
buf_ram2     RM_IHPSG13_1P_512x64_c2_bm_bist  u_egress     As buf_ram0
buf_ram3     RM_IHPSG13_1P_512x64_c2_bm_bist  u_egress     As buf_ram0
link_ram     RM_IHPSG13_2P_256x16_c2_bm_bist  winkle_tm    A: segmenter write, B: scheduler
                                                           read
desc_ram     RM_IHPSG13_2P_256x32_c2_bm_bist  u_egress     A: queue manager write with bit
                                                           mask, B: scheduler read
===========  ===============================  ===========  ==================================

The buffer banks sit in the pair channels of ``u_egress``, ``buf_ram0`` and
``buf_ram1`` in pair A and ``buf_ram2`` and ``buf_ram3`` in pair B. Every
macro has ``A_DLY`` (and ``B_DLY``) tied to 1 and its BIST inputs tied
inactive.

Every macro input pin (address, data, enables, bit mask) is driven by a
flip-flop without reset, with nothing but wire between them. An asynchronous
reset therefore never changes a macro input between clock edges, where it
could write a random word. No reset clears a macro, and no state depends on
its contents until they are written again.

The two-port macros have no conflict handling of their own. A port-B read
therefore waits one cycle whenever its address equals the port-A write
address of the same cycle.

3.2 Address maps
----------------

The context macros hold one word per flow, at the address of the flow index.

==========  =======  ==========================================
Macro       Address  Data
==========  =======  ==========================================
ctx_ram_lo  flow     template[63:0]
ctx_ram_hi  flow     {template[95:64], sequence[31:0]}
==========  =======  ==========================================

Word w (0 to 7) of segment s (0 to 255) is held in bank w mod 4 at address
2s + w/4, so consecutive words of a segment fall into consecutive banks. A
word holds 8 frame bytes in the lane order of ``sw_tdata``. The banks are
mapped as below.

===========  ===============  ====================================
Macro        Address          Data
===========  ===============  ====================================
buf_ram0     2s + w/4         word w = 0 or 4 of segment s
buf_ram1     2s + w/4         word w = 1 or 5 of segment s
buf_ram2     2s + w/4         word w = 2 or 6 of segment s
buf_ram3     2s + w/4         word w = 3 or 7 of segment s
===========  ===============  ====================================

The link and descriptor macros are addressed by segment, and a packet's
descriptor lies at the address of its first segment. Their fields are given
below.

==========  =========  ========  ==========================================
Macro       Address    Bits      Field
==========  =========  ========  ==========================================
link_ram    segment    [15]      Last segment of its packet
                       [14:8]    0
                       [7:0]     Next segment
desc_ram    first      [31:24]   Next packet in the class queue
            segment    [23:13]   Stored length in bytes
                       [12:4]    Flow index
                       [3]       Compressed
                       [2]       Epoch of compression
                       [1:0]     0
==========  =========  ========  ==========================================

The next field has no null code, because the count of the class queue tells
the pop where the queue ends.

4 Class queues
==============

The class queues are linked lists of descriptors, kept by the queue manager
under the rules below.

- Queue operations are serialized. An enqueue is one atomic operation and
  takes at most 4 cycles. It tests for an empty queue, writes ``desc[Q]``,
  writes ``desc[tail].next = Q`` through the bit mask when the queue was not
  empty, and updates the tail, the head when the queue was empty, and the
  count. A pop of the same class waits until the enqueue is complete.
- A pop reads ``desc[head].next`` only after the head packet has been read
  out in full. With a count of 1 it takes no next and empties the queue.
- A read of ``desc[P]`` that is in flight when ``desc[P].next`` is written
  takes the written value.
- A packet's first segment, which indexes its descriptor, is released only at
  its pop, so a descriptor is never reused while it is still the tail of a
  queue.

Before these rules, a pop between the two writes of an enqueue could read a
next field that was about to be written, lose the new packet and block its
class.

The segment counts obey one invariant, which an assertion holds. The sum of
``available``, the claims not yet used and the segments in use is always 256.
A second assertion holds the count of each class queue equal to the number of
descriptors linked in it.

5 Compression
=============

The frame format is given in the Winkle-TM Interface Specification, section 5.
Its design points are these.

The context of each flow is a 96-bit template and a 32-bit sequence number in
the context macros, and a valid bit in a 512-bit array of flip-flops. A core
reset clears the valid array, an install sets a flow's bit and a suspend
clears it.

The compressed header carries the full 32-bit sequence number. Frames of one
flow can be given different classes and then leave in another order, and a
header with only the low bits of the sequence number would then be decoded
wrongly at the far end.

A template in use is replaced by two commands, a suspend and later an
install, so that no frame compressed with the old template is still in the
block when the far end is updated. ``STATUS.DRAIN_DONE`` is 1 when no
compressed frame of the old epoch is in the compressor, the buffer, the queues
or the egress FIFO. It is formed from the compressor's report of old-epoch
frames not yet enqueued and from a count of compressed frames per epoch,
raised at the enqueue and lowered when the framer has taken a frame's last
word or a reset has dropped the frame. A suspend while ``DRAIN_DONE`` is 0 is
ignored and sets ``SUSPEND_REJECT``. Since a suspend is only carried out when
nothing of the older epoch is left, a single epoch bit is enough.

6 Clocks and modes
==================

The three clocks are mutually asynchronous. Their frequencies in mode ``func``
are given in the Winkle-TM Interface Specification, section 3, and they carry
the sources and uncertainties below.

=========  ================================  ============  =============  ===========
Clock      Source                            Shift period  Setup uncert.  Hold uncert.
=========  ================================  ============  =============  ===========
clk_core   Chip clock generator              40 ns         0.26 ns        0.05 ns
clk_modem  Modem symbol-rate synthesizer     40 ns         0.30 ns        0.05 ns
pclk       APB                               40 ns         0.40 ns        0.05 ns
=========  ================================  ============  =============  ===========

The block has two modes, set as below.

=======  =======  =========  ==============================================
Mode     scan_en  scan_mode  Use
=======  =======  =========  ==============================================
func     0        0          Normal operation
shift    1        1          Scan shift, every clock at 25 MHz
=======  =======  =========  ==============================================

7 Resets
========

7.1 Structure
-------------

Each domain has its own active-low reset, asserted asynchronously and released
through ``wtm_reset_sync`` into a local reset. The other domains see the local
reset, which is a flip-flop output, only as a peer flag that enters through a
2-stage ``wtm_sync`` and is used as a synchronous clear. The domains and
their flags are listed below.

=========  ===========  ===========  ==================================================
Domain     Port         Local        Peer flags
=========  ===========  ===========  ==================================================
clk_core   rst_core_n   core_rst_n   core_in_reset in clk_modem and in pclk
clk_modem  rst_modem_n  modem_rst_n  modem_in_reset in clk_core
pclk       rst_apb_n    apb_rst_n    apb_in_reset in clk_core
=========  ===========  ===========  ==================================================

A remote reset never reaches a flip-flop of another domain asynchronously.
Used as an asynchronous reset, it could arrive in the middle of a cycle and
clear ``fr_last`` without ``fr_error``, or ``apb_pready`` without
``apb_pslverr``. The Gray pointers and the toggles cross through 4-stage synchronizers, two
stages more than the peer flags, so that a clear always arrives before any
pointer or toggle that the reset has changed. Both ends of each toggle
handshake clear their request and acknowledge state while either side is in
reset, so the toggles never lose their pairing.

7.2 Reset of one domain alone
-----------------------------

What each reset alone shows at the ports is given in the Winkle-TM Interface
Specification, section 13. Inside the block it has the effects below.

A core reset returns every core register to its reset value. The queues are
emptied, every segment is freed, ``available`` is 256, every flow is invalid,
the epoch is 0 and the buckets are full. The resync flag is set. The macros
keep their contents, which are no longer referenced. On seeing
``core_in_reset``, the modem side stops taking entries from the egress FIFO,
empties its side and sends the abort word if the framer has taken part of a
packet. The pclk side ends every access with ``apb_pslverr``, and the profile
sender clears its handshake and keeps its value to send again.

A modem reset clears the FIFO read side, the framer outputs and the profile
sender, and sets the flag that sends the abort word after the release. On
seeing ``modem_in_reset``, the core side empties its side of the FIFO,
releases the packet being read out and counts it as dropped, chooses no
packet, and clears its end of the profile handshake. Queued packets and the
buffer are not touched.

An APB reset clears only the pclk side of the bridge. On seeing
``apb_in_reset``, the core side ends a transfer that it had started without
a change to any register.

8 Crossings
===========

The crossings are listed below.

=========================================  ==============  =============================
Crossing                                   Direction       Scheme
=========================================  ==============  =============================
Egress FIFO write pointer (Gray)           core to modem   4-stage synchronizer
Egress FIFO read pointer (Gray)            modem to core   4-stage synchronizer
Egress FIFO entries                        core to modem   Qualified by the synchronized
                                                           write pointer
Profile request toggle                     modem to core   4-stage synchronizer
Profile acknowledge toggle                 core to modem   4-stage synchronizer
Profile cost and identifier                modem to core   Qualified, held until
                                                           acknowledged
APB request toggle                         pclk to core    4-stage synchronizer
APB acknowledge toggle                     core to pclk    4-stage synchronizer
APB address, data, strobes, direction      pclk to core    Qualified, held until
                                                           acknowledged
APB read data                              core to pclk    Qualified, held until
                                                           acknowledged
core_in_reset                              core to modem   2-stage synchronizer
core_in_reset                              core to pclk    2-stage synchronizer
modem_in_reset                             modem to core   2-stage synchronizer
apb_in_reset                               pclk to core    2-stage synchronizer
rst_core_n, rst_modem_n, rst_apb_n         port to domain  Reset synchronizer
=========================================  ==============  =============================

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
8.695 ns with ``set_false_path -hold``. In mode ``shift`` the reset
synchronizers are bypassed by ``scan_mode``, so each raw reset reaches its
flip-flops directly. The sign-off crossing list carries an entry for each raw
reset in mode ``shift`` with that bypass as its reason.

9 Timing budget
===============

9.1 Ports
---------

Port budgets count from the mean clock arrival at the registers, in mode
``func``, with ``sg13g2_buf_4`` driving the inputs and 10 fF on the outputs.
They are listed below. Every interface output is driven by a register, and
every interface input reaches a register through at most one level of logic.

=========  =========  ============================  ============================
Interface  Clock      Input delay                   Output delay
=========  =========  ============================  ============================
switch     clk_core   3.5 ns                        3.9 ns (sw_tready)
framer     clk_modem  4.0 ns (fr_ready)             4.5 ns
APB        pclk       10 ns                         9 ns
profile    clk_modem  5 ns                          none
=========  =========  ============================  ============================

9.2 Buffer and context reads
----------------------------

The period budget follows the reference document on clock routing (Khan, "On
Clock Routing Techniques for VLSI Synchronous Systems", Chapter I, eq. 1.2).
The period must cover the launch delay, the logic delay, the skew and the
setup time, and here also the uncertainty and a 5% OCV derate.

The critical path is a buffer read. At the slow corner a 512x64 macro gives
its read data about 6.64 ns after its clock at 0.35 ns of clock slew, which is
6.97 ns with the 5% derate. The macro clock and the register clock share
almost no path, so the clock-path derate is 5% of each of the two insertion
delays. With both at 2.7 ns this is 0.27 ns. With the macro clock 0.8 ns
early, its insertion is 1.9 ns and the derate is 0.23 ns. The budget of the
path from the macro to its first register is then as below.

=======================================  ==========  ==================
Item                                     No offset   Macro clock -0.8 ns
=======================================  ==========  ==================
Period                                   8.695       8.695
Earlier launch by the offset             0           +0.800
Setup uncertainty                        -0.260      -0.260
Macro read, 6.64 ns with 5% derate       -6.972      -6.972
Scan flip-flop setup                     -0.350      -0.350
Clock-path derate                        -0.270      -0.230
Left for the wire and the 2:1 mux        0.843       1.683
=======================================  ==========  ==================

About 0.84 ns is too little for a wire across the bank column and a 4:1 mux.
The read is therefore split in two stages. Each facing pair's 2:1 mux output is
registered inside its own channel, a few tens of microns from the macro pins,
and the pair select is a second registered stage beside the egress FIFO. A
buffer read takes one cycle more, which the scheduler's read-ahead covers. The
-0.8 ns offset of section 10 then leaves about 1.68 ns for the wire and the
2:1 mux into the channel register. The second stage, from a channel register
to the pair-select register, has nearly the whole period for its wire.

The context read uses the same macro with no mux, and its register is in the
context channel, so the same offset leaves about 1.68 ns for the wire alone.

The offset is paid on the input side of the macros. The address, data and
enable paths into a macro lose 0.8 ns of their setup slack, which is expected
to be several nanoseconds because they start at a register in the channel.
Placed timing is to confirm this.

The two-port macros read in 5.1 to 5.3 ns, 5.36 to 5.57 ns with the derate.
Without an offset they leave about 2.2 to 2.5 ns for their wire and the logic
behind them, so ``sram_list`` starts at 0 and is set from placed timing.

An early macro clock makes its input-side hold paths longer by the offset.
On the output side the macro's access time, several nanoseconds even at the
fast corner, covers the 0.8 ns. Neither side needs hold repair for the
offset.

10 Skew schedule
================

Skew is the difference between the latest and the earliest clock arrival over
a set of sinks (Khan, "On Clock Routing Techniques for VLSI Synchronous
Systems", Chapter III). The unintended skew of a domain is taken over every
sink of the domain, macro clock pins included, as the arrival minus the
scheduled offset, latest minus earliest. It is held to 0.6 ns at both
corners. Every scheduled offset is within 1.2 ns of nominal, the nominal
insertion delay is 2.7 ns per domain, and the registers on port paths lie
within 0.3 ns of their domain's mean arrival. The project's skew script checks
these figures on the clock-tree and routed databases.

The schedule moves time from the macros' input side, where the address and
data paths have several nanoseconds to spare, to their output side. The
groups below start at these targets, and the first placed timing sets them.
The achieved values will be filled in from the clock-tree runs at both
corners, and none has been measured yet.

=========  =========  ==============================  =======  ==============  ==============  ========================================
Group      Domain     Sinks                           Target   Achieved, slow  Achieved, fast  Reason
=========  =========  ==============================  =======  ==============  ==============  ========================================
sram_buf   clk_core   A_CLK of buf_ram0 to buf_ram3   -0.8 ns  to be measured  to be measured  Bank read, 2:1 mux and channel register
                                                                                               leave 0.84 ns without an offset
sram_ctx   clk_core   A_CLK of ctx_ram_lo and         -0.8 ns  to be measured  to be measured  Context read into the context read
                      ctx_ram_hi                                                               register
sram_list  clk_core   A_CLK and B_CLK of link_ram     0        to be measured  to be measured  Reads leave 2.2 to 2.5 ns, set from
                      and desc_ram                                                             placed timing
nominal    clk_core   Every other register            0        to be measured  to be measured  Reference of the domain
modem      clk_modem  Every register                  0        to be measured  to be measured  No macro in the domain
apb        pclk       Every register                  0        to be measured  to be measured  No macro in the domain
=========  =========  ==============================  =======  ==============  ==============  ========================================

11 Floorplan
============

11.1 Size
---------

The core is sized so that the standard cells after scan insertion and the
macros fill 52% of it. The macro area is given below.

===============================  =====  ==================  ==========
Macro                            Count  Size (um)           Area (mm2)
===============================  =====  ==================  ==========
RM_IHPSG13_1P_512x64_c2_bm_bist  6      784.48 x 191.34     0.9006
RM_IHPSG13_2P_256x32_c2_bm_bist  1      702.83 x 136.97     0.0963
RM_IHPSG13_2P_256x16_c2_bm_bist  1      419.95 x 136.97     0.0575
Total                            8                          1.0544
===============================  =====  ==================  ==========

With A_cells the standard-cell area of the first synthesis after scan
insertion, the core area is A = (A_cells + 1.054 mm2) / 0.52. At an outline of
1.6:1 the height is H = sqrt(A / 1.6) and the width 1.6 H. The planning
estimate of 0.7 mm2 of cells gives A = 3.37 mm2, a width of 2.32 mm and a
height of 1.45 mm. The final figure is taken from the first synthesis and is
given in its run record. The sizes in this section use the planning estimate
and treat the die and the core as one outline, so the core margin comes off
each spare figure.

11.2 Macro placement
--------------------

Every macro pin lies on the macro's bottom edge, so macros face their logic.
Only the orientations R0 and MX are used, and macro halos are at least 40 um.

The four buffer banks form one column on the east side, as two facing pairs.
In each pair the upper bank is R0 and the lower bank MX, with a channel of
about 120 um between them. The channel holds the pair's address and
write-data registers, the per-bit 2:1 read mux and the channel register. The
banks obstruct Metal1 to Metal4 and Metal5 runs horizontally, so no signal
crosses a bank. Every channel's read data leaves eastwards to the
pair-select register and the egress FIFO, which lie in a strip between the
column and the east edge.

The column is 4 x 191.34 + 2 x 120 + 3 x 40 = 1125 um high with its halos at
the top, between the pairs and at the bottom. It stands below the process
monitor keep-out, whose side is H / 5 = 0.29 mm. The top halo may lie under
the keep-out, since both are free of cells, so 1085 um must fit in the
0.8 H = 1162 um below it. This leaves 77 um at the planning estimate, and
the column fits as long as the cells take at least about 0.48 mm2. If the
core is too low, the upper pair moves west of the keep-out and the
``sram_buf`` offset pays for the longer read wire.

The context macros form a facing pair in the west half, ``ctx_ram_lo`` R0 above
``ctx_ram_hi`` MX, with the context stage in their channel. The pair is
2 x 191.34 + 120 + 2 x 40 = 583 um high. ``desc_ram`` and ``link_ram`` lie
along the north edge with their pins facing south. With their halos they take
702.83 + 419.95 + 3 x 40 = 1243 um of the 2030 um of north edge west of the
keep-out.

The sketch below shows the first placement.

::

                         north: scan ports
    +-----------------------------------------------------------+---------+
    |        [desc_ram R0]   [link_ram R0]                      | keep-out|
    |                                                 +---------+---------+
    | parser     segmenter        scheduler           |buf_ram0 R0| pair  |
    | (west      compressor       accounting          |channel A  | select|
    |  strip)  [ctx_ram_lo R0]                        |buf_ram1 MX| egress|
    | sw_* ->    context stage                        |           |  FIFO |
    |          [ctx_ram_hi MX]    registers, apb      |buf_ram2 R0|       |
    |                             profile             |channel B  | fr_* ->
    |                                                 |buf_ram3 MX|       |
    +-------------------------------------------------+-----------+-------+
                 south: apb_*, prof_*, clocks, resets

11.3 Pins
---------

The pins are placed by interface on the edges below.

=====  ====================================================  ====
Edge   Interfaces                                            Pins
=====  ====================================================  ====
West   switch                                                76
East   framer, below the keep-out                            40
South  APB (88), profile (21), clocks and resets (6)         115
North  scan, west of the keep-out                            50
=====  ====================================================  ====

At the planning estimate the south edge gives each pin about 20 um, and the
west edge about 19 um.

11.4 Process monitor keep-out
-----------------------------

The process monitor and its sense lines need a square keep-out at the
north-east corner, with a side of one fifth of the block height. It holds no
cells (hard placement blockage) and no routing on Metal1 to Metal4, and the
Metal1 rails stop at its edge. Metal5 and the top metals may cross it.

12 Power grid
=============

Signals route on Metal1 to Metal5. The grid uses the layers below, with its
pins on TopMetal2.

=========  ===========  ======================================================
Layer      Direction    Use
=========  ===========  ======================================================
Metal1     horizontal   Standard-cell rails, stopped at the keep-out edge
Metal4     vertical     Macro supply pins VDD!, VDDARRAY! and VSS!, inside the macros
Metal5     horizontal   Straps, across every macro to reach its Metal4 pins
TopMetal1  vertical     Straps
TopMetal2  horizontal   Straps and grid pins
=========  ===========  ======================================================

The Metal5 strap pitch leaves most Metal5 tracks to signals. The block is one
flat level, so the static IR-drop limit of 3% per rail belongs to this level
alone. The drop is to be measured by the sign-off run.

13 Clock tree and scan
======================

13.1 Clock tree
---------------

Each clock enters at its pin on the south edge, ``clk_core`` at the centre,
``pclk`` near the APB pins and ``clk_modem`` near the east end. The register
tree is built with a leaf fanout of at most 8, the fanout limit of the kit's
Liberty. The macro clock pins are taken off the register tree before clock
tree synthesis and hung afterwards from a point near the root, padded with
delay cells to their group's target. Late offsets, if timing calls for any,
are made with buffers on leaf nets after the tree and before timing repair.

Clock gates (``sg13g2_slgcp_1`` behind ``wtm_clock_gate``, test enable on
``scan_en``) gate the per-class state, the configuration banks, the egress
FIFO entries and the APB staging registers.

The hold-buffer area, against its budget of 8% of the standard-cell area, is
to be measured by the routed run.

13.2 Scan
---------

Every flip-flop is a scan flip-flop. Chains never mix clock domains and hold
at most 500 flip-flops each. Within a domain a chain runs from the latest
skew group to the earliest, so that no shift path launches early into a late
capture. No chain ends on the first stage of a synchronizer. The number of
chains is the sum over the domains of the flip-flop count divided by 500,
rounded up. ``SCAN_CHAINS`` is 24 until the first synthesis gives the counts.
The chains are stitched after placement, and their ports lie on the north
edge.

14 Protocol models
==================

Header compression keeps per-flow state that the far end must track, and the
context loop reads that state and writes it later. Both are therefore checked
by two Murphi models. ``make model`` runs
them outside CI with rumur, whose C output is compiled with ``-O2 -mcx16``.
Each model must finish within five minutes, and one that does not is cut down
and its cuts are listed here.

The message model holds two flows, one context slot on each side (compressor
and far-end decompressor), an APB install with the two-step replacement
(suspend, drain, far-end update, install), frames that can be dropped at the
decision or fail to match, and frames in flight in two classes, so that they
can be reordered. The sequence number is a small counter carried whole in the
header. A message that a state does not expect is an error. It checks that
the far end never receives a compressed header that it cannot decode or
decodes wrongly, and that nothing deadlocks. It leaves out the byte format,
the buffer and the scheduler beyond reordering, resets, and the wrap of the
32-bit sequence number.

The pipeline model follows the four-cycle loop of section 2.4 cycle by cycle,
with the context macro and its single port, the pending-update register, the
bypass, the write-back cycle, the APB install that replaces a pending update,
the suspend and the accept or drop decision, for two colliding flows and
back-to-back frames. It has only the stalls and bypasses stated in this
document. It checks that every read sees the latest accepted context, that no
accepted update is lost, that the context never runs ahead of what was
accepted, and that nothing deadlocks. It leaves out the parser, the template
contents (a match is a free choice), the buffer and resets.

The models have not been run yet. Their state counts and run times, the
points decided while writing them, and each counterexample with the
testbench case it has become, are to be added here.
