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

The process is IHP SG13G2. The design is one flat level, ``winkle_tm``, with
eight kit SRAM macros, closed with a scheduled clock skew at the faster of the
two speed grades of ``clk_core``, 130 MHz, and signed off at both, 130 MHz
and 115 MHz. There is no hardened partition, because the block is expected
to place and route flat in about two hours on 8 threads, and a flat tree is
the simplest place to build and measure a skew schedule. The RTL is
SystemVerilog and the flow is a small Tcl library driven by make.

The parameter ``NUM_CLASSES`` in the package ``wtm_pkg`` sets the number of
traffic classes. Values from 4 to 12 are accepted, and the setting changes the
size of the block but no throughput. The synthesized netlist, counted with
scan flip-flops and without synthesis buffers, has the cell counts below.

===========  ======
NUM_CLASSES  Cells
===========  ======
4            36,522
8            42,800
12           49,209
===========  ======

The block was planned at about 31,000 cells with 8 classes, and every setting
comes out above that. This build uses 4 classes, the setting nearest the
planned size. The three syntheses are recorded in the run record of the first
synthesis.

Frames flow from west to east. The parser and the compressor sit near the
switch pins on the west edge, the buffer banks and the egress FIFO near the
framer pins on the east edge, and configuration, counters and the profile
input near the south edge.

Everything seen at the ports and registers, the frame formats included, is
given in the Winkle-TM Interface Specification. This document describes the
design behind it.

The block is held to the targets below at the slow corner (1.08 V, 125 C) with
OCV, and for hold also at the fast corner.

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

2.1 Units and hierarchy
-----------------------

The design contains the units below, one module per file. Instance paths are
given from ``winkle_tm``.

=============  =================  ==========================  ===========  ================================
Unit           Module             Instance                    Clock        Function
=============  =================  ==========================  ===========  ================================
parser         wtm_parser         u_ingress.parser            clk_core     Input stage, header fields,
                                                                           class, flow index
admission      wtm_admission      u_ingress.admission         clk_core     Segment claims, class limits,
                                                                           decision at the last beat
context loop   wtm_context        u_ingress.flow_context      clk_core     Context read, compare, update,
                                                                           write back, commands, epoch
compressor     wtm_compressor     u_ingress.compressor        clk_core     Holding FIFO, header replacement,
                                                                           realignment
segmenter      wtm_segmenter      u_ingress.segmenter         clk_core     Buffer and link writes, frame
                                                                           end, enqueue
free list      wtm_free_list      u_ingress.free_list         clk_core     Free-segment bitmap and
                                                                           prefetched segments
queue manager  wtm_queue_manager  u_egress.u_queue_manager    clk_core     Class queues and descriptors
scheduler      wtm_scheduler      u_egress.u_scheduler        clk_core     Strict priority and deficit
                                                                           round robin
accounting     wtm_accounting     u_egress.u_accounting       clk_core     Charge pipeline and token
                                                                           buckets
read-out       wtm_readout        u_egress.u_readout          clk_core     Buffer requests, link reads,
                                                                           segment release
buffer         wtm_buffer         u_egress.u_buffer           clk_core     Bank pins, pair channels, pair
                                                                           select
egress FIFO    wtm_egress_fifo    u_egress.u_fifo             both         Asynchronous word FIFO, write
                                                                           side
framer side    wtm_framer         u_egress.u_framer           clk_modem    FIFO read side, 64 to 32 bit
                                                                           conversion, abort word
drain          wtm_drain          u_egress.u_drain            clk_core     Compressed packets of the old
                                                                           epoch
registers      wtm_registers      u_registers                 clk_core     Register map, command
                                                                           sequencer, counters
APB bridge     wtm_apb_bridge     u_apb_bridge                pclk, core   APB4 slave and handshake
profile        wtm_profile        u_profile                   modem, core  Profile capture and handshake
=============  =================  ==========================  ===========  ================================

The top also holds ``link_ram``, the reset synchronizers ``u_core_reset``,
``u_modem_reset`` and ``u_apb_reset``, and the peer-reset synchronizers of
section 7.1. The buffer holds the channels ``u_channel_a`` and ``u_channel_b``
(``wtm_buffer_channel``) and the register ``u_pair_select``
(``wtm_pair_select``). Every register field of ``u_registers`` is a
``wtm_register_field``.

The ingress and egress units meet in ``clk_core`` only. The segmenter drives
the buffer write port and port A of ``link_ram``, whose address the read-out
engine also watches for the same-address rule. The enqueue carries an accepted
frame from the segmenter to the queue manager with a valid/ready handshake.
The release returns one segment per cycle from the read-out engine to the free
list and the admission counters. The epoch and the report of old-epoch frames
go to the drain tracking, and ``DRAIN_DONE`` comes back.

2.2 Parser
----------

The parser is a pipeline of the stages below. Each beat moves one stage per
cycle unless a later stage holds it.

=======  ======================================================================
Stage    Content
=======  ======================================================================
Capture  Every ``sw_*`` input is registered in every cycle, without an enable.
Skid     Four entries. ``sw_tready`` is a register, set when the skid buffer
         will hold at most two beats in the next cycle.
A        Beat index, saturating at 255. EtherType and tag decode on beats 1
         and 2, capture of the IP header bytes on beats 1 to 3, layer-3 kind
         and tag count from beat 2, header point.
B        Flow hash, capture of the template region R, claim at beats 0, 8,
         16 and so on below beat 192, frame end with its length, class and
         drop flags.
Events   Frame start, claim and frame end to the admission unit, registered
         one cycle after stage B.
=======  ======================================================================

The header point is the beat that completes R for an IP frame, beat 3 for any
other frame, or the last beat if that comes first. When it leaves stage B, the
header register (clock gated) takes the flow index, the template region, the
compressible flag, the IPv6 flag, the tag count and a 3-bit frame identifier,
and holds them for the context loop. The flow hash is kept only for a
compressible frame, and any other frame has flow index 0. The IP version
nibble is not checked and the DF bit is ignored.

The last header byte that the parser needs, the destination port of a
double-tagged IPv6 frame, is byte 65, so class, flow index and compressibility
are known by beat 8 at the latest. The class is looked up in the DSCP map, the
PCP map or ``DEFAULT_CLASS`` in two registered steps. A value of
``NUM_CLASSES`` or more is taken as ``NUM_CLASSES`` - 1, whichever of the
three gave it.

Stage B waits at a header point while the previous header is still held,
unless that header is in its last context-loop cycle (c3), in which case the
new header is loaded at the edge where the old one is last used. It also waits
at a last beat while four frames have ended in the parser but not yet in the
segmenter, and when the compressor's holding FIFO is full.
``sw_tready`` is low while the skid buffer holds three beats or more and while
the core domain is in reset. After every core reset a resync flag marks the
next frame that ends, which is the partial frame up to the first ``sw_tlast``.
It passes through the normal path and is dropped there once.

2.3 Admission at the last beat
------------------------------

The accept or drop decision is made from the last beat of a frame, and does
not wait for the segmenter. Buffer is claimed by uncompressed size while the
frame arrives, one segment with each claim event, from an ``available``
counter of free segments that are not yet claimed. A claim that finds
``available`` at 0 marks the frame as having no buffer, and the frame makes no
further claim. The steps of the decision are below, with t the cycle in which
the last beat leaves stage B.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
t      The frame end takes the length, the class, the resync flag, the
       ``sw_tuser`` bit and the runt and giant flags.
t+1    The room of every class, ``CLASS_LIMIT`` less its occupancy, is
       registered with the frame's claims and its no-buffer flag. A limit
       below the occupancy gives a negative room.
t+2    The frame is accepted when no drop cause of the length, resync or
       ``sw_tuser`` applies, its claims fit the room of its class, and no
       claim failed. The decision is registered into a decided and an
       accepted bit per frame identifier and into a four-entry decision
       FIFO for the segmenter, and the counter events are raised.
t+3    The context loop sees the decision.
t+4    The class occupancy grows by the claims of an accepted frame.
=====  ========================================================================

Because the decision does not wait for the compressed frame to be written, the
next frame's context read can start right after it, and ingress keeps one
64-byte frame per 8 cycles. With the decision at the segmenter, the wait had
limited ingress to one 64-byte frame per 10 cycles.

2.4 Context loop
----------------

The context loop reads the flow's context, compares the template, computes the
compressed header's sequence number and the update, and writes the update
back. The loop is fixed at four cycles from the read issue to the
pending-update register, so that the next frame of a flow sees the update
within 4 cycles. Its cycles are below, with h the cycle in which the header
register is loaded.

========  =====================================================================
Cycle     Step
========  =====================================================================
h+1       Read issue. The flow index is registered into the pin registers of
          ``ctx_ram_lo`` and ``ctx_ram_hi``.
c1 (h+2)  The address is at the macro pins, and the macros are clocked at the
          end of the cycle.
c2 (h+3)  The macro outputs are loaded into the context read register, with
          no logic in front of it. The flow's valid bit, the bypass select
          and the compare of the template region with the pending update's
          template are registered.
c3 (h+4)  The bypass mux, the 96-bit compare, the compress decision and the
          sequence increment are computed into the pending-update register.
          The result goes to the compressor and the header register is
          released.
c4 on     The update is visible through the bypass. It is written back in
          the first cycle from c4 on in which the frame's decision is
          visible, if the frame is accepted.
========  =====================================================================

The read issues only when c1 to c3 are empty, no update waits for its
decision, no command is pending and the compressor can take a result. A header
of a frame that is not compressible passes to the compressor in one cycle
without a read. The increment is formed bit by bit from a reduction of the
lower bits, which keeps it to a few gate levels inside c3.

A frame is compressed when ``CTRL.COMPRESS_EN`` is 1 in c3, the flow is valid
and the template matches. The pending update is written back only when the
frame is accepted, and is discarded when it is dropped, so the context never
runs ahead of what the far end has received. A frame that is not compressed
leaves no update. The decision arrives three cycles after the last beat leaves
stage B, which can be before or after c3. The write back loads the pin
registers, and ``ctx_ram_hi`` alone is written, with
{template[95:64], sequence + 1}, at the end of the next cycle, because the low
template word does not change. The next read issues at the earliest in that cycle, so its c1 comes
after the write and a read never meets the write back on the single port. With
this order the bypass always selects a value equal to the macro's. It is kept,
so that the loop stays correct if the read is ever issued earlier.

Context commands from the register block run only when c1 to c3 are empty and
never in a write-back cycle, and no read issues while a command is pending.
Their effects are below.

=========  ====================================================================
Command    Effect
=========  ====================================================================
install    Writes both macros and sets the valid bit. A pending update of the
           same flow, whether it still waits for its decision or not, is
           replaced by the installed template and sequence, so its write back
           writes the installed context.
read back  Reads both macros, and three cycles later loads the template and
           sequence into the command registers, which the register block
           copies into the staging registers. It returns the committed macro
           content, not an update still waiting for its decision.
suspend    With ``DRAIN_DONE`` at 1, clears the valid bit, also in a pending
           update of the same flow, and flips the epoch. With ``DRAIN_DONE``
           at 0 it changes nothing and pulses the reject flag.
=========  ====================================================================

Every compressed frame carries the epoch of its c3 into its descriptor. The
context unit counts compressed frames per epoch from the cycle after c3 until
their enqueue handshake or their drop, and reports old-epoch frames to the
drain tracking (section 2.11).

2.5 Compressor
--------------

The compressor holds the beats of a frame in a 16-beat FIFO, one clock gate
per entry, until the frame's result arrives from the context loop in a
four-entry result FIFO. The output stage works on a registered window of the
two oldest beats, so the FIFO read mux stays out of its decision path. It
replaces the EtherType that precedes layer 3 by ``COMP_ETYPE`` in beat 1
(lanes 4 and 5, untagged) or beat 2 (lanes 0 and 1 with one tag, lanes 4 and 5
with two). R starts at byte 2 + 4q with q = 6 (IPv4) or 11 (IPv6) plus the tag
count, so it lies in beat q/2 from lane 2 or lane 6. The 6-byte header is
written at R, and from there on output beat k takes lanes 6 and 7 of input
beat k and lanes 0 to 5 of input beat k+1. In a compressed frame a last input
beat of 6 bytes or fewer is merged into the beat before it. A two-beat output
queue gives the output stage a registered room flag.

2.6 Segmenter and free list
---------------------------

The segmenter writes each frame, compressed or not, into the buffer one word
per cycle. At words 0, 8, 16 and so on below word 192 it takes a segment from
the four segments that the free list keeps ready, but only while the frame
itself holds an unused claim. The admission unit registers this as
``claims_open`` for the frame that the segmenter writes in the next cycle. It
is taken from the frame's decision when that is in the decision FIFO, from its
no-buffer flag while the decision is being formed, and otherwise from the
no-buffer flag of the frame in the parser. A claim reaches the admission unit
at least two cycles before the segmenter reaches its segment. A frame whose
drop is decided at its first word is not written at all. A frame whose claim
failed, or whose drop is decided while it is written, stops at its next
segment. An accepted frame never stops, because its claims cover its
segments. A frame therefore never takes a segment claimed by another frame,
and the count of unused claims never falls below zero.

This is the design of ``rtl/`` from commit 695b1ae on, which release 1.2
implements. Release 1.1 carried the same change as the functional ECO of
``eco/rtl.patch`` (commit c06ead5). The RTL of commit 5eab668, which
release 1.0 and the run 08 layout implement, took a
segment as long as any claim of any frame was outstanding. With the buffer
exhausted, a frame whose claim had failed then took a segment that another
frame had claimed, or that was being returned in the same cycle, and the
count of unused claims wrapped to 511. Accepted frames were then lost, and
the sequence numbers of their flows skipped. The bench run
``drops+exhausted_buffer`` fails on that RTL and passes on ``rtl/``.

At the last word the segmenter waits for the frame's
decision, and for an accepted frame also for room in its enqueue queue.

The buffer write port is always granted. Link words go through port A of
``link_ram``. When a segment other than the first is taken, the previous
segment's entry gets its number. The last segment of an accepted frame gets
0x8000 (last flag, next 0). When both fall on one word, the last flag is
written one cycle later, where the next frame's first word has no link write.

At the frame end the decision is taken from the decision FIFO. One cycle later
the unused claims go back to ``available`` and to the class occupancy, and the
free list keeps the frame's segments (accepted) or frees them all in one cycle
(dropped). An accepted frame passes through a staging register, which holds it
until its last buffer write has been presented, and a two-entry queue to the
enqueue port. Its stored length is the uncompressed length less 6 when it is
compressed.

The free list holds a 256-bit free bitmap and a bitmap of the segments taken
by the frame being written. A three-cycle search finds the lowest free
segment, first within each group of 16 and then over the groups, and pushes it
into the four prefetched slots. Released segments go back to the bitmap. A
release from the read-out engine is registered once at the ingress boundary,
so that the bitmap and the counters see it in the same cycle.

2.7 Scheduler
-------------

The scheduler chooses the next packet when the read-out engine has been idle
for two cycles, no chosen packet waits to start, the accounting pipeline is
empty and the egress FIFO is not being flushed (section 2.10). The rules of
the choice are in the Winkle-TM Interface Specification, section 7, and are
carried out as below.

- Eligibility is registered in every cycle. A class is eligible when its
  queue is not empty, its only packet is not waiting for its pop, and its
  bucket is at least 0 if it is shaped.
- The highest eligible strict class is chosen first.
- Otherwise the round-robin pointer's class is chosen while its head's
  stored length fits its deficit. Else the pointer moves to the next
  eligible round-robin class after it, wrapping round to itself, which adds
  its quantum. That class is chosen if its head then fits, and otherwise
  nothing is chosen in this cycle.
- The tests of the head length against the deficit, and against the deficit
  plus the quantum, are registered. A deficit changes in the cycle after the
  decision, and its class is not decided on for two cycles after a change.
- A visit waits in the cycle in which the next class's ``CLASS_QUANTUM`` is
  written and in the cycle after, so that its registered test and its
  deficit update use one quantum. A head length that the test has seen as
  known does not change before the choice, because a head changes only at a
  pop and the pop request is seen before the engine's idle cycle. The
  assertion ``head_length_moved`` checks this in simulation.
- Deficits are 13 bits and saturate, an empty class's deficit is cleared to
  0, and the pointer resets to ``NUM_CLASSES`` - 1, so class 0 is visited
  first.

The chosen packet starts when the read-out engine is idle and its class has no
pop in progress, because only then does the head register of the class hold
the packet behind the one just sent.

2.8 Accounting
--------------

The charge of a packet is formed in a pipeline from its descriptor read, and
the scheduler waits for it before the next choice. Its steps are below, with d
the cycle in which the descriptor read returns.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
d+1    The stored length, the current profile cost and the class are
       registered.
d+2    Two 11 x 8 products, length x cost[7:0] and length x cost[15:8].
d+3    charge = high product + (low product >> 8), which equals
       (length x cost) >> 8.
d+4    delta = ``CLASS_RATE`` - 256 x charge, and the charged class is
       decoded. The bucket takes the delta at the end of the cycle.
=====  ========================================================================

Every class is charged, shaped or not. Each bucket is a signed register of 29
bits in units of 1/256 byte, of which 8 are fractional. It resets to 4096
bytes and gains ``CLASS_RATE`` in every cycle, the charge cycle included. The
ceiling compares the bucket before the add, which keeps the adder and the
compare side by side. A bucket can therefore stand above its ceiling by less
than two rates (2 x ``CLASS_RATE`` units) for one cycle. The register has one bit
more than the 28 that the range alone needs, to hold that overshoot. A
``CLASS_BURST`` with bit 19 set is taken as 0x7FFFF, so that the ceiling stays
below 2^19 bytes, and the floor is -2^19 bytes.

2.9 Read-out and buffer read path
---------------------------------

The read-out engine takes a started packet, issues its descriptor read and the
link read of its first segment, and forms one buffer request per cycle. Word 0
of every later segment takes its segment number from ``link_ram`` through port
B. The last word is known from the stored length that the descriptor read
returns, and since the shortest stored packet (58 bytes) reaches word 7, words
0 to 6 go out before it returns. A request is formed only when the egress FIFO
has room for it, counted against every word that is requested but not yet
taken by the modem side. A port-B link read at the edge where port A writes
the same entry is presented again in the next cycle.

A buffer read takes four cycles from the request to the word at the egress
FIFO, as below, with r the cycle in which the request is accepted. A request
to the bank that the segmenter writes in the same cycle waits one cycle. Each
request carries a tag of {last, byte count, class, compressed, epoch} down the
stages.

=====  =====================  ===============================================
Cycle  Stage                  Step
=====  =====================  ===============================================
r      request                The bank's pin registers in its pair channel
                              are loaded.
r+1    0, macro pins          The address is at the bank's pins, and the bank
                              is clocked at the end of the cycle.
r+2    1, macro output        The bank's read data is loaded into its own
                              bank read register beside the macro, with no
                              logic in front of it.
r+3    2, bank read register  A 4:1 select of the four bank read registers,
                              by the request's bank, loads the pair-select
                              register beside the egress FIFO.
r+4    3, pair-select         The word and its tag are at the egress FIFO and
       register               written at the end of the cycle.
=====  =====================  ===============================================

Each bank has a 64-bit read register of its own in its pair channel, next to
the bank's data pins, which captures the read data ahead of any select. The
2:1 select between the two banks of a pair and the select between the pairs
are made together in the next stage, as the 4:1 select in front of the
pair-select register. The cycle that starts at the macro clock therefore
holds only the macro's clock-to-output time and a short wire into a
register, without a mux, which the 130 MHz grade needs (section 9.2). In
release 1.2 each pair's 2:1 mux output was registered in one channel
register, so the four bank read registers take 256 flip-flops where the two
channel registers took 128. The read still takes four cycles, and one
request per cycle still meets the egress rate of the Winkle-TM Interface
Specification, section 8.

A segment other than the first goes back to the free list once the request for
its last word has been accepted, because the bank read then comes before any
new write to it. The first segment holds the descriptor and goes back one
cycle after the pop of the packet is accepted.

When a modem reset is seen while a packet is still being requested, the rest
of the packet is walked without bank reads, so that its segments are still
released, and its skipped last word reports the packet as dropped. A packet
whose last request was already formed counts as sent.

2.10 Egress FIFO and framer side
--------------------------------

The egress FIFO holds 16 entries of 69 bits, given below. It has no error bit,
because the abort word is made on the modem side.

=============  =====  ======================================================
Field          Bits   Contents
=============  =====  ======================================================
data           64     Eight frame bytes in the lane order of ``sw_tdata``
count          4      Bytes in the word, 1 to 8
last           1      Last word of the packet
=============  =====  ======================================================

The entries are written through one clock gate each. The 5-bit Gray pointers
cross through 4-stage synchronizers. The write side holds its pointer at 0 and
writes nothing for 8 cycles after its own reset, and while the core side sees
the modem domain in reset and for 8 cycles beyond. The scheduler chooses
nothing meanwhile. The 8 cycles let the synchronized read pointer lose every
value from before the reset.

The modem side sends the low half of each entry before the high half, and a
last entry of 4 bytes or fewer has its low half only. Its release pointer
advances when the final half of an entry is taken, and is the read pointer
that goes back to the core side. The framer outputs are registers. Both their
next states are prepared, one for a word taken and one for a word held, and
``fr_ready`` only selects between them, so it reaches the registers through
one mux.

The abort word (``fr_last``, ``fr_error``, no byte) is sent once after every
modem reset, power-up included, and when the modem side sees the core domain
in reset while a packet is open on the port. A word already on the outputs is
held until it is taken, and the abort word follows only when that word is not
the packet's last. The modem side fetches nothing and holds its pointers at 0
for 8 cycles after its own reset, and while it sees the core domain in reset
and for 8 cycles beyond.

2.11 Drain tracking
-------------------

``DRAIN_DONE`` is registered from three sources, and is 1 when none of them
holds a compressed frame of the old epoch:

- The context unit's count of compressed frames per epoch from the cycle
  after c3 until the enqueue handshake or the drop.
- A count per epoch of compressed packets from the enqueue handshake until
  their last word reaches the egress FIFO or the packet is dropped.
- A mark on the FIFO entry that holds the last word of a compressed packet,
  kept until the synchronized read pointer passes it, that is until the
  framer has taken the word. A flush of the write side clears every mark.

A suspend is carried out only while ``DRAIN_DONE`` is 1, so nothing of the
epoch before the old one is left and a single epoch bit is enough.

2.12 Profile
------------

The modem side registers ``prof_valid``, ``prof_id`` and ``prof_cost``,
latches the latest value on every ``prof_valid`` and sends it to the core side
by a toggle handshake, through a staging register loaded at the send. The
staging register has no reset, so a modem reset after the send leaves the
value that the core side may still take. A value that arrives during a
handshake is sent next. A core reset makes the latest
value pending again, if the modem side holds one since its own last reset. A
modem reset clears the latest value, and the core keeps its cost. A value
reaches the core in about 9 ``clk_core`` cycles. The core side gives the cost
to the accounting unit, and the cost, the identifier and the seen flag to the
registers.

2.13 APB bridge
---------------

The pclk side registers every APB input and opens a transfer on ``apb_psel``
alone. It loads the address, write data, strobes and direction into staging
registers through a clock gate and toggles a request, which crosses to the
core side through a 4-stage synchronizer. The core side presents one request
at a time to the register block, loads the answer into a read-data staging
register and returns an acknowledge toggle, through a 4-stage synchronizer
the other way. Neither staging register has a reset, so a reset of the
sending side after its toggle leaves the word that the other side may still
take (section 8). ``apb_prdata`` is loaded
only by a read that is answered, and keeps its value otherwise. A transfer
takes 11 ``pclk`` cycles from its setup phase to the cycle with
``apb_pready``, or 12 when a synchronizer samples late.

While the pclk side sees the core domain in reset, ``apb_pready`` and
``apb_pslverr`` are set from ``apb_psel`` through one gate into their
registers, so a refused transfer ends with no wait state. A transfer in
progress when the reset is seen is refused as well. For 2 cycles after an APB
reset the core-reset flag still reads as asserted, so the pclk side lets a
transfer wait instead of refusing it. The cycle after every reply is skipped,
because the input register then still holds the finished transfer.

2.14 Registers
--------------

The register block holds the global and per-class configuration, the context
staging registers, the command sequencer, the status bits and the counters.
The address decode is registered, and then the read mux, so the answer goes
back to the bridge two cycles after the request. Each writable field has one
clock gate per byte lane, which is also open while reset is asserted, so that
the field takes its reset value.

A write to ``CTX_COMMAND`` with a nonzero operation starts the command
sequencer, whose busy state is read as ``STATUS.CTX_BUSY``. It offers the
command to the context loop and stays busy until the command completes, and a
read back then copies its result into the staging registers and ``CTX_STATE``.
While it is busy, writes to ``CTX_COMMAND`` and to the staging registers are
ignored. The reject pulse of a suspend comes with the command's completion, so
``SUSPEND_REJECT`` is set in the cycle in which ``CTX_BUSY`` falls.

Counter events are registered once before the counters. A class-limit drop and
a modem drop of one class can fall in one cycle, so ``CLASS_DROPS`` can grow
by 2.

2.15 Wrappers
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
                     Gray pointers, cleared by its own domain's reset
wtm_reset_sync       Asynchronous assert, two-stage release, bypassed by
                     scan_mode
===================  =========================================================

3 Memories
==========

3.1 Macros
----------

The eight macros are the kit's, each inside a wrapper as the instance
``sram``. The wrapper instance names are fixed, because the floorplan and the
skew scripts find each macro by the wrapper name in its path. The macros are
listed below.

===========  ===============================  ====================================
Instance     Macro                            Port use
===========  ===============================  ====================================
ctx_ram_lo   RM_IHPSG13_1P_512x64_c2_bm_bist  One port, shared by the pipeline
                                              read, the write back and the
                                              commands
ctx_ram_hi   RM_IHPSG13_1P_512x64_c2_bm_bist  As ctx_ram_lo
buf_ram0     RM_IHPSG13_1P_512x64_c2_bm_bist  One port, segmenter write before
                                              read-out
buf_ram1     RM_IHPSG13_1P_512x64_c2_bm_bist  As buf_ram0
buf_ram2     RM_IHPSG13_1P_512x64_c2_bm_bist  As buf_ram0
buf_ram3     RM_IHPSG13_1P_512x64_c2_bm_bist  As buf_ram0
link_ram     RM_IHPSG13_2P_256x16_c2_bm_bist  A: segmenter write, B: read-out
                                              read
desc_ram     RM_IHPSG13_2P_256x32_c2_bm_bist  A: queue manager write with bit
                                              mask, B: queue manager read
===========  ===============================  ====================================

The kit instances lie at the paths below.

===========  ===================================================================
Instance     Path of the kit macro
===========  ===================================================================
ctx_ram_lo   u_ingress.ctx_ram_lo.sram
ctx_ram_hi   u_ingress.ctx_ram_hi.sram
buf_ram0     u_egress.u_buffer.buf_ram0.sram (pair A, upper)
buf_ram1     u_egress.u_buffer.buf_ram1.sram (pair A, lower)
buf_ram2     u_egress.u_buffer.buf_ram2.sram (pair B, upper)
buf_ram3     u_egress.u_buffer.buf_ram3.sram (pair B, lower)
link_ram     link_ram.sram
desc_ram     u_egress.u_queue_manager.desc_ram.sram
===========  ===================================================================

The pin registers of each bank pair, its write data and the read registers
of its two banks are in ``u_egress.u_buffer.u_channel_a`` and
``u_egress.u_buffer.u_channel_b``. The pin registers of the context macros are
in ``u_ingress.flow_context``, those of port A of ``link_ram`` in
``u_ingress.segmenter`` and those of port B in ``u_egress.u_readout``.

Every macro input pin that changes is driven by a flip-flop without reset,
with no logic between them. Buffers and the delay cells of hold repair may
be placed on the way. An asynchronous reset therefore never
changes a macro input between clock edges, where it could write a random word.
Pins that never change are tied instead. The bit masks of the buffer banks,
the context macros and port A of ``link_ram`` are tied to all ones, since
those macros are written in whole words. Bits 31 to 24 of the port-A bit
mask of ``desc_ram`` are tied to ones as well, because every write to
``desc_ram`` writes the next field. The unused enables, data and bit
masks of the two-port macros are tied to 0, ``A_DLY`` and ``B_DLY`` to 1, and
the BIST inputs inactive. The memory and read enables of port B of
``desc_ram`` share one flip-flop, as do those of port B of ``link_ram``. No
reset clears a macro, and no state depends on its contents until they are
written again.

The two-port macros have no conflict handling of their own. A port-B read
therefore waits one cycle whenever its address equals the port-A write address
of the same cycle.

3.2 Address maps
----------------

The context macros hold one word per flow, at the address of the flow index.

==========  =======  ==========================================
Macro       Address  Data
==========  =======  ==========================================
ctx_ram_lo  flow     template[63:0]
ctx_ram_hi  flow     {template[95:64], sequence[31:0]}
==========  =======  ==========================================

Word w (0 to 7) of segment s (0 to 255) is held in bank w mod 4 at address 2s
+ w/4, so consecutive words of a segment fall into consecutive banks. A word
holds 8 frame bytes in the lane order of ``sw_tdata``. The banks are mapped as
below.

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
the pop where the queue ends. An enqueue writes it as 0.

4 Class queues
==============

The class queues are linked lists of descriptors. The queue manager alone owns
the per-class head, tail, count and head-length registers and every write to
``desc_ram``, under the rules below.

- Queue operations are serialized, and a pop goes before a waiting enqueue.
  An enqueue is one atomic operation of 2 cycles, and a pop of the same class
  waits until it is complete.
- A pop reads ``desc[head].next`` only after the head packet has been read
  out in full. With a count of 1 it takes no next and empties the queue.
- A read of ``desc[P]`` that is in flight when ``desc[P].next`` is written
  takes the written value.
- A packet's first segment, which indexes its descriptor, is released only at
  its pop, so a descriptor is never reused while it is still the tail of a
  queue.

The operations take the cycles below. An enqueue of packet Q takes 2 cycles, a
pop 1 cycle with a count of 1 and 4 cycles otherwise.

==============================  ===============================================
Operation and cycle             Step
==============================  ===============================================
Enqueue, cycle 1                ``desc[Q]`` is written whole through port A.
Enqueue, cycle 2                ``desc[tail].next`` = Q through the bit mask
                                when the count is not 0. The tail becomes Q,
                                the head and head length become Q's when the
                                count is 0, and the count grows by 1.
Pop, count 1                    The count falls to 0.
Pop, count 2 or more, cycle 1   The count falls by 1, and the read of
                                ``desc[head]`` is issued on port B.
Pop, count 2 or more, cycle 2   The address is at the pins.
Pop, count 2 or more, cycle 3   The macro output is registered. A next field
                                that port A writes at the same edge is taken
                                in its place.
Pop, count 2 or more, cycle 4   The head becomes the next packet, and the head
                                length its stored length.
==============================  ===============================================

Port B serves the pop read first, then the descriptor read of a started
packet, then the look-ahead read below. A descriptor read also waits while a
pop is pending, so that only one packet is served at a time.

Deficit round robin needs each head's stored length before the choice. Each
class therefore has a head-length register, loaded with its head. The length
of the packet behind the one being sent comes from the enqueue that links to
that packet, or from a look-ahead read of ``desc[next]``, issued once the
packet's own descriptor read has returned with a count of 2 or more. A pop
waits for the look-ahead read, so every new head has its length. While a class
waits for its pop, it shows the scheduler the length behind its head.

Before these rules, a pop between the two writes of an enqueue could read a
next field that was about to be written, lose the new packet and block its
class.

The segment counts obey one invariant, which an assertion holds. The sum of
``available``, the claims not yet used and the segments in use is always 256.
No frame uses more segments than it has claimed, so every frame end returns
zero or more unused claims. The RTL of commit 5eab668 breaks this invariant
with the buffer exhausted (section 2.6), and the assertion
``a_segments_conserved`` then fires.
Further assertions hold a one-packet queue's head equal to its tail, and each
head length equal to the stored length that its descriptor read returns.

5 Compression
=============

The frame format is given in the Winkle-TM Interface Specification, section 5.
Its design points are these.

The context of each flow is a 96-bit template and a 32-bit sequence number in
the context macros, and a valid bit in a 512-bit array of flip-flops, written
through one clock gate per 32 flows. A core reset clears the valid array, an
install sets a flow's bit and a suspend clears it.

The compressed header carries the full 32-bit sequence number. Frames of one
flow can be given different classes and then leave in another order, and a
header with only the low bits of the sequence number would then be decoded
wrongly at the far end.

A template in use is replaced by two commands, a suspend and later an install,
so that no frame compressed with the old template is still in the block when
the far end is updated. The procedure is given in the Winkle-TM Interface
Specification, section 12, and the reasons for its order in section 14. A
suspend flips the epoch only when ``DRAIN_DONE`` is 1, and is otherwise
refused with ``SUSPEND_REJECT``. Each compressed frame carries its epoch, and
``DRAIN_DONE`` tracks the frames of the old epoch as given in section 2.11.

6 Clocks and modes
==================

The three clocks are mutually asynchronous. Their frequencies in mode ``func``
are given in the Winkle-TM Interface Specification, section 3, and they carry
the sources and uncertainties below. ``clk_core`` has two speed grades,
8.695 ns (115 MHz) and 7.692 ns (130 MHz), with the same uncertainties.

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

One layout serves both grades. It is built and closed at 7.692 ns, and each
grade has its own sign-off configuration, ``signoff/winkle_tm_130.toml`` at
130 MHz and ``signoff/winkle_tm.toml`` at 115 MHz. ``constraints/func.sdc``
and ``constraints/shift.sdc`` take the period of ``clk_core``, and every
bound of one core period (raw resets, scan ports in mode ``func`` and
crossings), from the environment variable ``CORE_PERIOD_NS``. Each
configuration sets it in both of its modes, and ``flow/flow.mk`` sets it to
7.692 for the flow. The constraints stop when it is unset or is neither
8.695 nor 7.692, so that no run times a default period. Shift mode runs
every clock at 25 MHz at either grade. Throughput is specified in core
cycles per frame and in words per modem cycle, and neither count changes
with the grade.

7 Resets
========

7.1 Structure
-------------

Each domain has its own active-low reset, asserted asynchronously and released
through ``wtm_reset_sync`` into a local reset. The other domains see the local
reset, which is a flip-flop output, only as a peer flag that enters through a
2-stage ``wtm_sync`` and is used as a synchronous clear. The domains and their
flags are listed below.

=========  ===========  ===========  ==================================================
Domain     Port         Local        Peer flags (synchronizer instance)
=========  ===========  ===========  ==================================================
clk_core   rst_core_n   core_rst_n   core_in_reset in clk_modem (u_core_reset_modem)
                                     and in pclk (u_core_reset_apb)
clk_modem  rst_modem_n  modem_rst_n  modem_in_reset in clk_core (u_modem_reset_core)
pclk       rst_apb_n    apb_rst_n    apb_in_reset in clk_core (u_apb_reset_core)
=========  ===========  ===========  ==================================================

A remote reset never reaches a flip-flop of another domain asynchronously.
Used as an asynchronous reset, it could arrive in the middle of a cycle and
clear ``fr_last`` without ``fr_error``, or ``apb_pready`` without
``apb_pslverr``. The Gray pointers and the toggles cross through 4-stage
synchronizers, two stages more than the peer flags, so that a clear always
arrives before any pointer or toggle that the reset has changed. Both ends of
each toggle handshake clear their request and acknowledge state while either
side is in reset, so the toggles never lose their pairing.

Each peer-flag synchronizer is cleared by the reset of the domain that it sits
in, so a flag also reads as asserted while its own domain is in reset and for
two cycles after. Each side of the egress FIFO stays empty for 8 cycles after
its own reset and after its peer flag falls (section 2.10). The pclk side of
the bridge lets a transfer wait for the two cycles after an APB reset instead
of refusing it (section 2.13).

7.2 Reset of one domain alone
-----------------------------

What each reset alone shows at the ports is given in the Winkle-TM Interface
Specification, section 13. Inside the block it has the effects below.

A core reset returns every core register to its reset value, apart from the
bridge's read-data staging register (section 8). The queues are
emptied, every segment is freed, ``available`` is 256, every flow is invalid,
the epoch is 0 and the buckets hold 4096 bytes. The resync flag is set. The
macros keep their contents, which are no longer referenced. On seeing
``core_in_reset``, the modem side fetches nothing from the egress FIFO, holds
its pointers at 0, and sends the abort word if a packet is open on the port. A
word already on the framer outputs is held until it is taken first. The pclk
side clears its request toggle and refuses every access with ``apb_pslverr``.
The profile sender clears its toggle and makes its latest value pending again,
if it holds one.

A modem reset clears the FIFO read side, the framer outputs and the profile
sender with its latest value, and leaves the profile staging register. It sets the flag that sends the abort word
after the release. On seeing ``modem_in_reset``, the core side holds its side
of the FIFO empty, chooses no packet and clears its end of the profile
handshake. The read-out engine walks the rest of a packet that it is still
requesting without bank reads, so that the segments are released and the
packet is counted as dropped (section 2.9). Queued packets and the buffer are
not touched.

An APB reset clears the pclk side of the bridge apart from its request
staging register. On seeing ``apb_in_reset``, the core side clears its
toggles and captures no new request. A request whose toggle arrives first is
captured from the staging register, which the reset leaves whole. A request
that the core side has captured still completes at the register block, so a
write in flight takes effect whole or not at all, and the answer is dropped.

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
                                                           taken
APB request toggle                         pclk to core    4-stage synchronizer
APB acknowledge toggle                     core to pclk    4-stage synchronizer
APB address, data, strobes, direction      pclk to core    Qualified, held until
                                                           taken
APB read data                              core to pclk    Qualified, held until
                                                           taken
core_in_reset                              core to modem   2-stage synchronizer
core_in_reset                              core to pclk    2-stage synchronizer
modem_in_reset                             modem to core   2-stage synchronizer
apb_in_reset                               pclk to core    2-stage synchronizer
rst_core_n, rst_modem_n, rst_apb_n         port to domain  Reset synchronizer
=========================================  ==============  =============================

The staging registers of the three qualified handshakes are loaded only when
their request or acknowledge toggles, and have no reset. A word therefore
stays unchanged from the toggle until the receiver has taken it or has seen
the sender's reset through its peer flag, also when that reset comes after
the toggle. The sender loads a new word only with a new toggle, and after
its own reset that comes later than the receiver's peer flag, because every
reset lasts at least 80 ns.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk_core`` period of the grade, 8.695 ns at 115 MHz and 7.692 ns at
130 MHz as ``CORE_PERIOD_NS`` sets it (section 6), with
``set_false_path -hold``. The raw resets in both modes, and the scan ports
in mode ``func``, are bounded by the same period. In mode ``shift`` the
reset synchronizers are bypassed by ``scan_mode``, so each raw reset reaches
its flip-flops directly. The sign-off crossing list carries an entry for
each raw reset in mode ``shift`` with that bypass as its reason.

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
path from the macro to its first register is then as below, at the period of
each speed grade, 8.695 ns (115 MHz) and 7.692 ns (130 MHz).

=======================================  =========  =============  =========  =============
Item                                     115 MHz,   115 MHz,       130 MHz,   130 MHz,
                                         no offset  macro -0.8 ns  no offset  macro -0.8 ns
=======================================  =========  =============  =========  =============
Period                                   8.695      8.695          7.692      7.692
Earlier launch by the offset             0          +0.800         0          +0.800
Setup uncertainty                        -0.260     -0.260         -0.260     -0.260
Macro read, 6.64 ns with 5% derate       -6.972     -6.972         -6.972     -6.972
Scan flip-flop setup                     -0.350     -0.350         -0.350     -0.350
Clock-path derate                        -0.270     -0.230         -0.270     -0.230
Left for the wire and any mux            0.843      1.683          -0.160     0.680
=======================================  =========  =============  =========  =============

At 8.695 ns about 0.84 ns is too little for a wire across the bank column and
a 4:1 mux. Release 1.2 therefore split the read in two stages. Each facing
pair's 2:1 mux output was registered inside its own channel, a few tens of
microns from the macro pins, and the pair select was a second registered
stage beside the egress FIFO. A buffer read took one cycle more, which the
scheduler's read-ahead covers. The -0.8 ns offset of section 10 then left
about 1.68 ns for the wire and the 2:1 mux into the channel register.

At 7.692 ns the same offset leaves 0.68 ns, and the buffer read through the
2:1 mux no longer fits. In run 15 it had +0.727 ns of setup slack at an
achieved offset of -0.730 ns, which becomes about -0.28 ns when the period is
1.003 ns shorter, and about -0.20 ns with the offset achieved at -0.8 ns. A
deeper offset does not recover it. The skew check measures each sink at
both corners against its slow-corner target, and the macro branch shrinks to
about 0.39 of its slow delay at the fast corner, so every 0.1 ns of deeper
offset adds about 0.06 ns of unintended skew at the fast corner. A target of
-1.0 ns would give about 0.65 ns for ``clk_core`` against the limit of
0.6 ns (0.559 ns in run 15 at a target of -0.8 ns). The deepest target that
fits, about -0.9 ns, still leaves the read about 0.1 ns short.

The read is therefore recovered in the design, and the offsets stay at
-0.8 ns. Each bank's read data is captured in a bank read register beside
its macro, ahead of any select, and the 2:1 bank select and the pair select
move into the next stage as one 4:1 select into the pair-select register
(section 2.9). The macro's cycle holds the macro's clock-to-output time and
a wire to a register, without a mux, and the read still takes four cycles.
The second stage, from a bank read register through the 4:1 select to the
pair-select register, starts and ends at nominal registers and has nearly
the whole period for its wire and the select.

The context read uses the same macro with no mux, and its register is in the
context channel, so the offset leaves 1.68 ns for the wire alone at 8.695 ns
and 0.68 ns at 7.692 ns. In run 15 the context read had +0.936 ns of setup
slack at an achieved -0.717 ns, which becomes about -0.07 ns at 7.692 ns.
It meets the shorter period from an achieved offset of about -0.78 ns, about
+0.02 ns at -0.8 ns. A bank read register stands to its bank as the context
read register to its macro, and the first stage of the buffer read is
expected to need the same. ``sram_buf`` and ``sram_ctx`` therefore keep
their target of -0.8 ns, but must be achieved between about -0.78 and
-0.90 ns, a narrower window than the 0.1 ns on either side of the target
that the schedule allows. These estimates take run 15's slacks on the
layout of release 1.2 (Winkle-TM Skew Schedule, section 2). On the layout
of run 20, that of release 1.3, the ECO stage pulled each macro branch to
its target on the extraction, and at 7.692 ns the bank read keeps
+0.280 ns and the context read +0.307 ns, at offsets of -0.820 and
-0.849 ns.

The offset is paid on the input side of the macros. The address, data and
enable paths into a macro lose 0.8 ns of their setup slack, which is expected
to be several nanoseconds because they start at a register in the channel.
In run 15 the worst input side kept +5.789 ns (``sram_buf``), which is about
+4.79 ns at 7.692 ns.

The two-port macros read in 5.1 to 5.3 ns, 5.36 to 5.57 ns with the derate.
Without an offset they leave about 2.2 to 2.5 ns for their wire and the logic
behind them at 8.695 ns, and about 1.2 to 1.5 ns at 7.692 ns, so
``sram_list`` stays at 0. Its read side of +1.701 ns in run 15 is about
+0.70 ns at 7.692 ns.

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
groups are listed in ``flow/skew_schedule.tsv``. An offset is the mean
arrival of a group less the mean arrival of the nominal group of its domain.
A target is met when the offset lies within 0.1 ns of it at the slow corner,
where the offsets serve setup. At the fast corner every cell delay shrinks,
and the offsets with them, so only the bound of 1.2 ns and the unintended
skew apply there. The offsets achieved on the routed layout of run 20 are
given below in ns, as the skew script measures them on sign-off's
parasitics.

=========  =========  ==============================  ======  ======  ======  ========================================
Group      Domain     Sinks                           Target  Slow    Fast    Reason
=========  =========  ==============================  ======  ======  ======  ========================================
sram_buf   clk_core   A_CLK of buf_ram0 to buf_ram3   -0.80   -0.820  -0.352  Bank read into the bank read register
                                                                              beside the macro
sram_ctx   clk_core   A_CLK of ctx_ram_lo and         -0.80   -0.849  -0.360  Context read into the context read
                      ctx_ram_hi                                              register
sram_list  clk_core   A_CLK and B_CLK of link_ram     0.00    -0.002  -0.020  Read paths keep over 1 ns of slack at
                      and desc_ram                                            the nominal clock
nominal    clk_core   8,824 registers                 0       0       0       Reference of the domain
nominal    clk_modem  158 registers                   0       0       0       No macro in the domain
nominal    pclk       144 registers                   0       0       0       No macro in the domain
=========  =========  ==============================  ======  ======  ======  ========================================

The figures of each domain on the same layout are given below in ns. The
port-register figure is the largest distance of a port register's arrival
from the domain's mean, with its sign.

=========  ======  =========  ===============  ==============
Domain     Corner  Insertion  Unintended skew  Port registers
=========  ======  =========  ===============  ==============
clk_core   slow    2.044      0.413            -0.101
clk_core   fast    0.853      0.543            -0.024
clk_modem  slow    1.564      0.339            0.144
clk_modem  fast    0.672      0.234            0.095
pclk       slow    0.820      0.153            -0.035
pclk       fast    0.344      0.048            -0.018
=========  ======  =========  ===============  ==============

Every figure meets its limit at both corners. At the fast corner the macro groups arrive only about 0.4 ns early, so their distance from the scheduled offset makes up most of the unintended skew of ``clk_core`` there. The tree is balanced on global-routing parasitics with the wire
model fitted to sign-off's extraction, and once more in the ECO stage on
that extraction itself (section 13.1). Run 07, balanced on placement
estimates alone, had read 0.825 ns for ``clk_core`` at the slow corner.
The Winkle-TM Skew Measurement is generated from the skew reports of each
run and gives the same figures, and the skew schedule table
(``doc/skew_schedule.rst``) adds the setup and hold that each offset gains
and spends.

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

With A_cells the standard-cell area after scan mapping and without the
synthesis buffers, the core area is A = (A_cells + 1.054 mm2) / 0.52. The
die is 1.6 times as wide as it is high, and the core is the die less a
margin of 10 um on each side, rounded up to the site width (0.48 um) and
the row height (3.78 um). The planning estimate of 0.7 mm2 of cells gave a
core of about 2.32 by 1.45 mm. The outline of run 07 was sized in this way
from the cells of the frozen RTL, rounding the core height up to whole rows
and the die width up to whole sites, which keeps the utilization just under
52%. It has been kept fixed since the RTL freeze (``flow/floorplan.tcl``
states it and stops if the cells no longer fill 52% of it within 0.5
points), and the specification limits the die area to 3.81 mm2. The sizes
of run 08 are given below.

================================  ==============================================
Item                              Value
================================  ==============================================
Cell area at the floorplan        871,594 um2
Macro area                        1,054,402 um2
Core                              2447.52 x 1519.56 um (3.719 mm2)
Die                               2467.68 x 1542.24 um (3.806 mm2), 1.600:1
Core margins                      10.08 um west and east, 11.34 um south and
                                  north
Starting utilization              51.8%
Utilization of the routed layout  57.3%, with the clock trees and the repair
                                  and hold buffers
================================  ==============================================

11.2 Macro placement
--------------------

Every macro pin lies on the macro's bottom edge, so macros face their logic.
Only the orientations R0 and MX are used, and macro halos are at least 40 um.
``flow/floorplan.tcl`` finds each macro by the wrapper name in its path and
places it as below. The positions of runs 07 and 08, which are the same, are given below in um.

===========  ======  =====================  ======================
Instance     Orient  Lower left             Upper right
===========  ======  =====================  ======================
buf_ram0     R0      (1512.96, 873.18)      (2297.44, 1064.52)
buf_ram1     MX      (1512.96, 559.44)      (2297.44, 750.78)
buf_ram2     R0      (1512.96, 325.08)      (2297.44, 516.42)
buf_ram3     MX      (1512.96, 11.34)       (2297.44, 202.68)
ctx_ram_lo   R0      (229.44, 831.60)       (1013.92, 1022.94)
ctx_ram_hi   MX      (229.44, 517.86)       (1013.92, 709.20)
desc_ram     R0      (632.16, 1391.04)      (1334.99, 1528.01)
link_ram     R0      (1415.04, 1391.04)     (1834.99, 1528.01)
===========  ======  =====================  ======================

The four buffer banks form one column on the east side, as two facing pairs.
In each pair the upper bank is R0 and the lower bank MX, with a channel
between them. The channel holds the pair's address and write-data registers
and the read register of each of its two banks. The banks obstruct Metal1
to Metal4 and Metal5 runs horizontally, so no signal crosses a bank. Every
channel's read data leaves eastwards to the pair-select register and the
egress FIFO, which lie in a strip of 160.16 um between the column and the
east edge of the core.

The column stands on the south edge of the core. Each channel is 122.40 um,
the planned 120 um rounded up to whole rows, and the backs of the two pairs
share one halo of 43.02 um. The column is therefore 4 x 191.34 + 2 x 122.40 +
43.02 = 1053.18 um high and ends at y = 1064.52 um. With its top halo it
ends 122.47 um below the process monitor keep-out, so the upper pair stays
in the column. Had the core been too low for it, the upper pair would have
moved west of the keep-out and the ``sram_buf`` offset would have paid for
the longer read wire.

The context macros form a facing pair in the middle of the west half,
``ctx_ram_lo`` R0 above ``ctx_ram_hi`` MX, with the context stage in their
channel of 122.40 um. The pair is 2 x 191.34 + 122.40 = 505.08 um high.
``desc_ram`` and ``link_ram`` are centred on the north edge with their pins
facing south and two halos (80.05 um) between them. They span x = 632.16 to
1834.99 um, and the keep-out begins at x = 2153.69 um.

The sketch below shows the placement.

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

The pins are placed by interface on the edges below, Metal3 on the west and
east edges and Metal2 on the north and south edges. ``flow/pins.tcl`` holds
each interface to a region of its edge, and the pin placer packs its pins
there two routing pitches apart, in port order.

=====  ======================  ====  =========================================
Edge   Interface               Pins  Region
=====  ======================  ====  =========================================
West   switch                  76    Whole edge, 20 um from each corner
East   framer                  40    From 20 um above the south-east corner to
                                     20 um below the keep-out
South  APB                     88    0.08 to 0.40 of the die width
South  pclk, rst_apb_n         2     0.42 to 0.44 of the die width
South  clk_core, rst_core_n    2     0.49 to 0.51 of the die width
South  profile                 21    0.60 to 0.80 of the die width
South  clk_modem, rst_modem_n  2     0.88 to 0.90 of the die width
North  scan                    50    From 20 um east of the north-west corner
                                     to 20 um west of ``desc_ram``
=====  ======================  ====  =========================================

The pin positions of runs 07 and 08 (the same) are given in the Winkle-TM Integration Notes,
section 4.2.

11.4 Process monitor keep-out
-----------------------------

The process monitor and its sense lines need a square keep-out at the
north-east corner, with a side of one fifth of the block height. It holds no
cells and no routing on Metal1 to Metal4, and the Metal1 rails stop at its
edge. Metal5 and the top metals may cross it. It is drawn as below.

- A hard placement blockage covers the square, whose side is one fifth of
  the core height, from the north-east corner of the core.
- Routing obstructions on Metal1 to Metal4 cover the same square and carry
  on through the core margin to the corner of the die, so they also cover a
  square of one fifth of the die height.
- The rows are cut at the west edge of the square, so the Metal1 rails stop
  there.

On runs 07 and 08 the square runs from (2153.688, 1226.988) to (2457.600,
1530.900) um, with a side of 303.912 um. It holds four VDD and four VSS
straps on TopMetal1, four VDD and four VSS straps on TopMetal2 and the 32
TopVia2 vias between them, and nothing else. No Metal5 shape crosses it,
because the Metal5 straps lie over the macros alone and no signal was
routed there. ``scripts/keepout_shapes.tcl`` lists every shape in the
keep-out by layer and fails on a cell or on a shape below the layers it
allows. Its table of run 08 is in the Winkle-TM Integration Notes,
section 5.

12 Power grid
=============

Signals route on Metal2 to Metal5, and Metal1 carries only the cells' own
shapes and the rails. The grid uses the layers below, with its pins on
TopMetal2. Widths and pitches are those of ``flow/pdn.tcl``, in um, and the
pitch is that of one net. The strap counts are those of run 07, whose grid
script and floorplan run 08 shares.

=========  ==========  =====  ======  ==========================  ============================================
Layer      Direction   Width  Pitch   Shapes, run 07              Use
=========  ==========  =====  ======  ==========================  ============================================
Metal1     horizontal  0.44   row     863 rail pieces             Standard-cell rails, cut at every macro
                                                                  with its halo and at the keep-out
Metal4     vertical    macro  macro   inside the macros           Macro supply pins VDD!, VDDARRAY! and VSS!
Metal5     horizontal  2.0    30.0    96 straps (44 VDD, 52 VSS)  Straps over every macro, joined to its
                                                                  Metal4 pins by Via4
TopMetal1  vertical    2.2    75.6    65 straps (32 VDD, 33 VSS)  Straps over the whole core
TopMetal2  horizontal  2.2    75.6    40 straps (20 VDD, 20 VSS)  Straps over the whole core, and the pins
=========  ==========  =====  ======  ==========================  ============================================

The Metal1 rails reach TopMetal1 through via stacks where the two cross,
3,416 on VDD and 3,828 on VSS in run 07, and the Metal5 straps reach
TopMetal1 by TopVia1. ``VDDARRAY!`` is tied to VDD. The Metal5 strap pitch
leaves most Metal5 tracks over the macros to signals.

The block is one flat level, so the whole drop inside it is judged against
the limit of 3% per rail. The chip's grid adds its own drop up to the
block's pins, and the share left to it is given in the Winkle-TM
Integration Notes, section 6.2. The static drop of run 21 (release 1.3),
from its sign-off runs with the workload's power at the typical corner
(64.3 mW at 130 MHz, 58.3 mW at 115 MHz), is given below. Release 1.2
(run 15, 57.4 mW) dropped 0.21% on VDD and 0.12% on VSS.

=====  ===============  ===============  =====  ===================
Rail   Drop, 130 MHz    Drop, 115 MHz    Limit  Worst point (um)
=====  ===============  ===============  =====  ===================
VDD    0.17%            0.16%            3%     (2340.7, 567.0)
VSS    0.12%            0.11%            3%     (1663.6, 283.2)
=====  ===============  ===============  =====  ===================

13 Clock tree and scan
======================

13.1 Clock tree
---------------

Each clock enters at its pin on the south edge, ``clk_core`` at the centre,
``pclk`` near the APB pins and ``clk_modem`` near the east end. The tree of
run 15 (release 1.2) was built in the steps below, with the figures of
run 08 (releases 1.0 and 1.1) beside it. From the register tree on, arrivals
are taken from global-routing parasitics with the wire model of
``flow/layer_rc.tcl``, which is fitted to sign-off's extraction, and the ECO
stage balances once more on the extraction itself.

======================  =====================================================  ==================  ==================
Step                    Action                                                 Run 15              Run 08
======================  =====================================================  ==================  ==================
Clock gate copies       Every gate with more than four registers, or with      176 gates, 2,237    176 gates, 2,186
                        registers more than 50 um apart, is copied, so that    copies              copies
                        one gate clocks at most four registers close
                        together, placed at their centre
Macro clock pins        Taken off the clock nets before the tree               10 pins of 8        10 pins of 8
                                                                               macros              macros
Register tree           Built on the three root nets with leaf clusters of at  3 trees, leaves     3 trees, every
                        most 8 sinks within 50 um and a buffer every 300 um,   ``sg13g2_buf_2``,   buffer
                        each gate copy driving its own registers               branches            ``sg13g2_buf_16``
                                                                               ``sg13g2_buf_8``
Fanout split            A clock buffer with more than 8 loads gets copies      1 buffer copied     1 buffer copied
Detour repeaters        A branch that reaches its loads more than 0.2 ns late  none                4 repeaters
                        round an SRAM gets a buffer at the macro corner
Late branches           The two buffers above each register later than the     53 upsizing steps   not done
                        99th percentile of its domain are upsized, up to
                        three rounds
Balance                 Every branch more than 0.3 ns ahead of the latest      272 cells           573 cells
                        register is padded with delay cells, as high in the
                        tree as the padding serves, 60% of the lack a round
Macro branches          Each macro gets its own branch from a tap at the       8 branches          8 branches
                        clock port, a buffer every 500 um along an L-shaped
                        path, delay cells and a last buffer sized to its
                        group's target
Timing repair           The constraints are read again, so that the port       822 hold buffers    1,206 hold buffers
                        delays count from the built tree, and setup and hold
                        are repaired at both corners
ECO balance             On sign-off's extraction of the routed layout, every   593 cells           675 cells
                        register branch more than 0.3 ns ahead of the latest   (clk_core), 2       (clk_core), 9
                        is padded once more, clk_modem then with a 0.2 ns      (clk_modem)         (clk_modem)
                        window, and each macro branch follows the mean shift
                        of its domain by delay cells and the size of its last
                        buffer
======================  =====================================================  ==================  ==================

The leaf fanout of 8 is the fanout limit of the kit's Liberty, which binds
the clock nets too. The tree stage's balance left the ``clk_core``
registers of run 08 between 1.775 and 2.262 ns at the slow corner on
global-routing parasitics, and sign-off's extraction of the routed layout
gave 1.694 to 2.232 ns before the ECO stage and 1.749 to 2.256 ns after it.
The ECO stage adds no clock buffer for slew. The worst clock-pin slew at
the typical corner is 145.5 ps against 150 ps in both runs. The clock
network takes 29.2 mW of the 57.4 mW of the workload in run 15, against
55.4 of 84.1 mW in run 08, because the tree builder had chosen
``sg13g2_buf_16`` for every leaf and branch of run 08
(``runs/r15_clock_power.rst``). The clk_core registers of run 15 lie
between 2.016 and 2.502 ns at the slow corner after the tree stage's
balance on global-routing parasitics, and between 1.900 and 2.455 ns on
sign-off's extraction before the ECO stage.

Clock gates (``sg13g2_slgcp_1`` behind ``wtm_clock_gate``, test enable on
``scan_en``) gate the registers below, each of which loads only on an event.

===================  ===========================================================
Unit                 Gated registers
===================  ===========================================================
parser               Header register
context loop         Command and staging registers, valid array (one gate per
                     32 flows)
compressor           Holding FIFO entries
queue manager        Head, tail and count of each class
scheduler            Deficit of each class
buffer               Write data and read register of each bank, pair-select
                     register
egress FIFO          Entries
registers            Every writable field, one gate per byte lane
APB bridge           Staging registers (pclk), request capture and answer
                     registers (clk_core)
profile              Latest value and staging registers (clk_modem), profile
                     value (clk_core)
===================  ===========================================================

The 1,263 hold buffers of run 08 take 20,653 um2, 1.92% of the standard-cell
area, against the budget of 8% (``doc/hold_buffers.rst``).

13.2 Scan
---------

Every flip-flop is a scan flip-flop, mapped in synthesis. Chains never mix
clock domains and hold at most 500 flip-flops each. Within a domain a chain
runs from the latest skew group to the earliest, so that no shift path
launches early into a late capture. Only the macros carry offsets, so every
chained register is in the nominal group and the rule holds for every
order. No chain ends on the first stage of a synchronizer, because the
stages of each synchronizer bit stay together in their own order.

The number of chains is the sum over the domains of the flip-flop count
divided by 500, rounded up, and ``SCAN_CHAINS`` is 24. Each spare port pair
goes to the domain with the longest chains. The chains are stitched after
placement by ``flow/scan_stitch.tcl``, which orders the registers of each
domain along a Hilbert curve over the core and cuts the curve into chains of
equal length, so that every chain covers one compact region. The chains take
the port pairs from west to east by where they start, and every scan port
has its own ``sg13g2_buf_2`` inside the core below its pin. The ports lie on
the north edge. The chains of run 08 are given below.

=========  ======  ===============  ==========================
Clock      Chains  Flip-flops each  Chain numbers
=========  ======  ===============  ==========================
clk_core   22      395 or 396       0 to 3, 5 to 17, 19 to 23
pclk       1       144              4
clk_modem  1       158              18
=========  ======  ===============  ==========================

The scan shift simulation of run 08 shifts a pattern through all 24 chains
(9,006 flip-flops) without a wrong bit, and the sign-off run meets mode
``shift`` timing with a setup slack of +3.645 ns and a hold slack of
+0.045 ns.

14 Protocol models
==================

14.1 Models
-----------

Header compression keeps per-flow state that the far end must track, and the
context loop reads that state and writes it later. Both are therefore checked
by two Murphi models, run by ``make model`` outside CI with rumur, whose C
output is compiled with ``-O2 -mcx16``. A model that runs past five minutes is
to be cut down, and both finish well within that.

The message model holds two flows hashed to one flow index, the context slot
at each end, two class queues and an in-order link of three frames each, and
the egress FIFO entry. The driver suspends, waits for ``DRAIN_DONE``, sends
the far-end update through the block, waits for its acknowledgement and
installs, while a suspend of another flow may flip the epoch. Compressed
frames are reordered between the classes and lost by a modem reset or on the
air. The far end must hold a context for every compressed header, restore its
template under the same install and never see a sequence number twice. No
message may arrive in a state that does not expect it, and every frame must
remain deliverable. The sequence number runs through four frames per install,
and the driver through four installs.

The pipeline model steps c1, the read in c2, the bypass and update into the
pending-update register in c3, and the write back, cycle by cycle, for two
flows, two templates, the valid array and one install or suspend at a time.
The decision arrives in c1 or c2, and the next frame may enter c1 in the
following cycle. In c3 the loop must see the latest accepted valid bit,
template and sequence number, the stored context must never fall behind or run
ahead, and the loop must always drain. The sequence number counts modulo 3,
enough to tell one step behind from one step ahead.

The models leave out the items below.

==========  ===================================================================
Model       Left out
==========  ===================================================================
message     Core reset, loss of the far-end update, frames sent unchanged
pipeline    Read back, core reset, the epoch tag
==========  ===================================================================

The runs of both models find no error. Their sizes and times, on the two
threads that ``make model`` sets, are below.

==========  ========  ===========  ===========
Model       States    Rules fired  Time
==========  ========  ===========  ===========
message     173,198   821,714      2 s
pipeline    488,592   7,173,360    about 1 min
==========  ========  ===========  ===========

14.2 Rules decided in the models
--------------------------------

Three rules were decided while writing the models:

- An install takes the context port only in a cycle that neither a write back
  nor a waiting read uses.
- An install or a suspend acts after c3 in its cycle, on the pending update
  and on the context read register loaded in that cycle as well.
- The far-end update is sent through the block after ``DRAIN_DONE``, and the
  install waits for its acknowledgement. The procedure is given in the
  Winkle-TM Interface Specification, section 12.

14.3 Counterexamples
--------------------

The counterexamples below were found and fixed. Numbers 1 to 3 come from the
pipeline model, 4 and 5 from the message model. Each must become a testbench
case that sweeps the command or the update over the cycles around the frames
involved.

===  =====  ========================================================  ==============================================
No.  Steps  Failure                                                   Fix
===  =====  ========================================================  ==============================================
1    4      An install acts in the cycle in which c3 loads an update  The install also replaces the update loaded in
            of its flow, which is then written back over it.          its cycle and cancels its write back.
2    5      A suspend acts in the cycle of a read of its flow, and    The suspend also clears the valid bit in the
            c3 compresses the frame under the new epoch.              read register loaded in its cycle.
3    5      A suspend acts in the cycle in which c3 loads an update   The suspend also clears the valid bit of the
            of its flow, and the next frame bypasses it.              update loaded in its cycle.
4    6      The install follows the update at once, and a new frame   The install waits for the far end's
            in class 1 overtakes the update in class 0.               acknowledgement.
5    9      The update overtakes an old frame that the framer has     The update is sent through the block.
            taken but the far end has not yet received.
===  =====  ========================================================  ==============================================

14.4 The RTL against the pipeline model
---------------------------------------

The RTL of section 2.4 differs from the pipeline model in two points.

Commands run only when c1 to c3 are empty and never in a write-back cycle, and
no read issues while a command is pending. The cycles of counterexamples 1 to
3, in which a command meets a read or an update loaded in its own cycle,
therefore cannot occur. The fixes are kept where they still apply. An install
replaces a pending update of its flow, so that its write back writes the
installed context, and a suspend clears the valid bit of a pending update of
its flow.

In the model the decision is known by c2. In the RTL it is known three cycles
after the last beat leaves the parser. For a frame whose last beat leaves two
or more cycles after its header point, the update therefore waits in the
pending-update register after c3, and no read issues until its write back. The
model has no such wait, so it does not cover a command that acts during it.
That case is left to the testbench sweeps of counterexamples 1 and 3, which
must run over the wait as well.

15 Spare cells and revision field
=================================

A change found after the base layers are made must be possible in Metal1 to
Metal5 and their vias alone. From release 1.4 the base holds spare-cell
groups spread over the standard-cell area and a revision field that a metal
change can move. Release 1.3.1's outline, die, pins, keep-out, macro
placement and grid are unchanged.

15.1 Revision field
-------------------

ID[7:0] (reset 0x01) comes from ``wtm_metal_revision``
(``rtl/wtm_metal_revision.sv``), which holds one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` per bit. The bit's one load, a gate of the register read
mux, is joined to one of the two, as ``METAL_REVISION`` in ``wtm_pkg``
gives it, and the other tie drives nothing. Both ties of every bit are kept
through synthesis (``flow/synth_keep.tcl``) and are dont_touch from the
synthesized netlist on (``flow/scan_connect.tcl``), so dead-logic removal,
tie fanout repair and tie sharing (``flow/share_ties.tcl``) skip them. After
global placement ``flow/spares.tcl`` places each bit's pair side by side on
the free row position nearest its load, fixed, and joins their supplies,
which earlier ``global_connect`` calls skipped because the ties are
dont_touch. ID[31:8] and the read value 0x5754_4D01 do not change. A change
of the revision moves one connection per changed bit.

15.2 Spare groups
-----------------

Each group holds, with instance names ``spare_gNN_<role>``:

==========================  =====  =========================================
Cell                        Count  Inputs held
==========================  =====  =========================================
``sg13g2_sdfrbpq_1``        1      D, SCD, SCE low; RESET_B high; CLK on a
                                   clock port
``sg13g2_mux2_1``           1      low
``sg13g2_nand2_1``          2      low
``sg13g2_nor2_1``           2      low
``sg13g2_xor2_1``           1      low
``sg13g2_a21oi_1``          1      low
``sg13g2_o21ai_1``          1      low
``sg13g2_inv_2``            2      low
``sg13g2_buf_4``            1      low
``sg13g2_dlygate4sd3_1``    1      low
``sg13g2_antennanp``        4      unconnected
``sg13g2_tielo``            4      the group's own, 8, 8, 8 and 2 loads
``sg13g2_tiehi``            1      the group's own, 1 load
==========================  =====  =========================================

The flip-flop is the design's own scan cell. The 27 tied inputs are held by
the group's own five ties, at most eight loads each, which drive no design
load. A group takes 65.28 um of row width on two adjacent rows, 246.8 um2.

15.3 Count and places
---------------------

The places come from the geometry alone (``flow/spare_grid.tcl``): the
standard-cell area is the core less the macros with their 40 um halos and
the keep-out. A staggered grid of points, rows every 220 um with points
every 440 um along a row and odd rows shifted by 220 um, covers an open
plane within 220 um (Manhattan). A point on an obstacle moves to the
nearest free point within 110 um or is dropped; each bank-pair channel and
the context channel that holds no point gets one in its middle; and points
are added where the standard-cell area lies farthest from every point until
none lies more than 220 um away. The 30 um below the 250 um reach are left
for the snap to free rows and for the legalizer's moves. On this floorplan
the rule gives 58 groups, 14,312 um2, 0.38% of the core.

``flow/floorplan.tcl`` computes the same points once the macros and the
keep-out are placed, and records the planned spare area. The starting
utilization counts it: 52.28% with the cells after scan mapping, the macros
and the planned spares, inside 52% +/- 0.5 and at most 52.4%, which leaves a
margin for later synthesis changes. The floorplan stops outside 51.5% to
52.4%, and ``scripts/check_floorplan.tcl`` judges the same figure.

After global placement ``flow/spares.tcl`` makes the planned groups: each
takes the free two-row position nearest its point, on whole sites, placed
FIRM, so that the detailed placement legalizes the other cells around it
and no later repair moves it. The count must equal the floorplan's, or the
stage stops.

15.4 Supplies, clocks and scan
------------------------------

The groups' supply pins are joined by ``global_connect`` before the spare
gates and ties are made dont_touch, because ``global_connect`` skips
dont_touch cells. The stage log counts the joined pins (2,584 with the
revision ties) and stops if any is left open. The spare flip-flops stay free
of dont_touch, since the tree builder stops on a dont_touch sink.

Each spare flip-flop's clock pin is joined, before the scan stitching and
the tree, to the clock port of the domain whose nearest register it is:
``clk_core`` for 56 groups, ``clk_modem`` for one and ``pclk`` for one
(``doc/spare_groups.rst``). The tree builder takes them as sinks of
that domain; they fall in its nominal group of the skew schedule and are
counted in its unintended skew, whose 0.6 ns limit is not eased.

The spares are in no scan chain: ``flow/scan_stitch.tcl`` skips
``spare_*`` in its selection and its count, and their scan input and enable
stay tied low. A metal-only change that uses a spare flip-flop stitches it
into its domain's chain.

15.5 Checks
-----------

``make spares`` (``scripts/check_spares.tcl``, one of the own checks) reads
the final database and reports each group's place, contents and flip-flop
clock, the worst reach from any standard cell to a group's centre, the
spare count and area, the scan chains traced from every ``scan_in`` port,
and each revision bit's ties and load. It fails when a group's contents,
ties, held inputs, supplies or fixed placement differ from the above, when a
standard cell lies more than 250 um from a group, when a required channel
holds no group, when a spare flip-flop is on a chain or the chains do not
hold every other scan flip-flop, and when a revision bit lacks either tie,
has not exactly one load on one tie, or has its ties more than four rows
and 20 um apart or more than four rows and 30 um from the load. Its bad
cases are a copy with the group removed whose loss breaks the reach, a copy
with a spare flip-flop stitched into chain 0, and a copy without the unused
tie of revision bit 1 (``make own-checks-bad``; the first and the last also
run on the placed database in CI).

15.6 Metal-only changes
-----------------------

A metal-only change is made by ``make metal`` (``flow/metal_eco.tcl``, flow
variant ``metal``) on a copy of the final database: connections are moved,
the wires of the touched nets are destroyed, the nets are routed again
incrementally, and antenna violations are mended by layer jumpers, or by
joining a spare group's diode, never by a new diode. The stage stops if any
cell is added, removed, resized, moved or turned. Its result is judged by
``make metal-signoff`` against the base's final database with ``[frozen]``
keeping ``base_layers``, ``pins`` and ``outline``. A buffer or hold fix in
such a change uses a spare buffer or delay cell. The integration notes,
section 10, describe the stage and the masks that it changes.
