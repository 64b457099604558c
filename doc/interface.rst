=================================
Winkle-TM Interface Specification
=================================

1 Block
=======

Winkle-TM is the egress QoS scheduler of the packet and modem SoC of a
split-mount microwave radio. It takes Ethernet frames from the switch on a
64-bit AXI4-Stream, sorts them into ``NUM_CLASSES`` traffic classes (4 in this
build), replaces the IPv4 and IPv6 UDP headers of installed flows by a short
compressed header, stores the frames in a buffer of 256 segments of 64 bytes
and sends them to the modem framer on a 32-bit valid/ready interface. A
strict-priority and deficit round-robin scheduler with per-class shapers
chooses the next packet, and the shapers are charged by the cost of the
current modulation profile. An APB4 slave carries configuration, context
install and counters.

This document gives everything that is seen at the ports and registers. The
design behind them is described in the Winkle-TM Specification.

2 Ports
=======

The ports are listed below. Every functional output is driven by a register.
``SCAN_CHAINS`` is set in the package ``wtm_pkg`` and is 24 in this build.

==============  ===  ===========  =========  ==============================================
Name            Dir  Width        Clock      Description
==============  ===  ===========  =========  ==============================================
clk_core        in   1            clock      Core clock, chip clock generator
clk_modem       in   1            clock      Modem clock, modem symbol-rate synthesizer
pclk            in   1            clock      APB clock
rst_core_n      in   1            async      Core domain reset, active low
rst_modem_n     in   1            async      Modem domain reset, active low
rst_apb_n       in   1            async      APB domain reset, active low
sw_tdata        in   64           clk_core   Frame bytes, lane k on bits [8k+7:8k]
sw_tkeep        in   8            clk_core   Byte valid, one bit per lane
sw_tlast        in   1            clk_core   Last beat of a frame
sw_tuser        in   1            clk_core   Frame is bad, read on the last beat only
sw_tvalid       in   1            clk_core   Beat valid
sw_tready       out  1            clk_core   Block takes the beat
fr_data         out  32           clk_modem  Packet bytes, byte j on bits [8j+7:8j]
fr_keep         out  4            clk_modem  Byte valid, one bit per byte
fr_last         out  1            clk_modem  Last word of a packet
fr_error        out  1            clk_modem  Packet is aborted (abort word only)
fr_valid        out  1            clk_modem  Word valid
fr_ready        in   1            clk_modem  Framer takes the word
apb_psel        in   1            pclk       APB select
apb_penable     in   1            pclk       APB enable (access phase)
apb_pwrite      in   1            pclk       Write when high
apb_paddr       in   12           pclk       Byte address
apb_pwdata      in   32           pclk       Write data
apb_pstrb       in   4            pclk       Write byte strobes
apb_pprot       in   3            pclk       Not used
apb_prdata      out  32           pclk       Read data
apb_pready      out  1            pclk       Transfer ends
apb_pslverr     out  1            pclk       Transfer refused, core domain in reset
prof_valid      in   1            clk_modem  Profile value valid
prof_id         in   4            clk_modem  Profile identifier
prof_cost       in   16           clk_modem  Cost per byte, unsigned 8.8 fixed point
scan_en         in   1            static     Scan enable, 0 in mode func
scan_mode       in   1            static     Scan mode, 0 in mode func
scan_in         in   SCAN_CHAINS  shift      Scan chain inputs
scan_out        out  SCAN_CHAINS  shift      Scan chain outputs, tied 0 in the RTL
==============  ===  ===========  =========  ==============================================

In mode ``func`` the testbench holds ``scan_en``, ``scan_mode`` and ``scan_in``
at 0. The scan chains are stitched after placement, so ``scan_out`` is
constant 0 in RTL simulation. In the stitched netlist each ``scan_out`` bit
follows the last flip-flop of its chain, and in mode ``func`` it carries no
meaning.

3 Clocks and resets
===================

The three clocks are asynchronous to each other and have the frequencies
below in mode ``func``. ``clk_core`` comes in two speed grades, 115 MHz and
130 MHz, and every other clock is the same in both. In mode ``shift`` each
clock runs at 25 MHz.

=========  ===========  ==========  ========
Clock      Speed grade  Frequency   Period
=========  ===========  ==========  ========
clk_core   115 MHz      115.01 MHz  8.695 ns
clk_core   130 MHz      130.01 MHz  7.692 ns
clk_modem  both         100 MHz     10.0 ns
pclk       both         50 MHz      20.0 ns
=========  ===========  ==========  ========

The block behaves the same per core cycle at both grades, and every figure
of this document that is counted in core cycles keeps its count. What it
means in time or in bytes per second depends on the grade, and is given
beside it for both.

Each reset is active low, takes effect as soon as it is asserted, and is
released into its own domain through a two-stage synchronizer. The three
resets can be asserted and released independently. A reset must be held low
for at least 80 ns, so that the other two domains see it, and every clock must
run while any reset is asserted. A clock may also stop and start again while
no reset is asserted. A bound counted in cycles of one clock then holds only
while the other clocks run. Power-up is a reset of all three domains. What a
reset of one domain alone does at the ports is given in section 13.

4 Switch interface
==================

A beat is taken on a rising edge of ``clk_core`` at which ``sw_tvalid`` and
``sw_tready`` are both high. The switch must follow the AXI4-Stream rules, so
a beat that is offered is held until it is taken.

Byte i of a frame is carried on beat i/8 in lane i mod 8, that is on
``sw_tdata[8*(i%8)+7 : 8*(i%8)]``. ``sw_tkeep`` is all ones on every beat but
the last, and on the last beat it is contiguous from lane 0 with at least one
bit set. Lanes whose ``sw_tkeep`` bit is 0 are ignored. The length of a frame
is the number of its bytes, and frames carry no FCS. ``sw_tuser`` is read on
the last beat only.

``sw_tready`` can fall between any two beats. It never falls for lack of
buffer, because a frame that finds no buffer is taken and dropped
(section 6). It is low while the core domain is in reset.

Into free buffer the block takes back-to-back 64-byte frames at one frame per
8 ``clk_core`` cycles, which is one frame per 69.56 ns (920.1 MB/s) at
115 MHz and per 61.54 ns (1040.0 MB/s) at 130 MHz. The testbench measures
this as ``FIGURE ingress_frame_cycles``, the number of core cycles per frame
over a burst of back-to-back 64-byte frames, counted from the first beat of
the first frame to the last beat of the last, and the figure must be at most
8.0.

5 Frame formats
===============

5.1 Header fields
-----------------

The parser reads the fields below. Offsets are byte numbers within the frame,
and multi-byte fields are big-endian. L is the offset of the layer-3 header.

=====================  ===========================================================
Field                  Where and how it is read
=====================  ===========================================================
EtherType              Bytes 12 and 13
VLAN tag               EtherType 0x8100 or 0x88A8 at bytes 12 and 13 starts a
                       4-byte tag, and a second tag may follow at bytes 16 to 19
PCP                    Bits [7:5] of byte 14, the first byte of the outer tag's TCI
L                      14 untagged, 18 with one tag, 22 with two tags
Layer-3 type           The EtherType at bytes L-2 and L-1 gives IPv4 (0x0800),
                       IPv6 (0x86DD) or other. A third tag makes the frame other.
IPv4 DSCP              Bits [7:2] of byte L+1
IPv4 IHL               Bits [3:0] of byte L
IPv4 protocol          Byte L+9
IPv4 MF                Bit 5 of byte L+6
IPv4 fragment offset   Bits [4:0] of byte L+6 and byte L+7
IPv6 DSCP              Bits [3:0] of byte L followed by bits [7:6] of byte L+1
IPv6 next header       Byte L+6
=====================  ===========================================================

An IPv4 frame is compressible when IHL is 5, the protocol is 17, MF is 0 and
the fragment offset is 0. An IPv6 frame is compressible when its next header
is 17. In both cases the frame must also reach the end of the template region
(section 5.4). A double-tagged IPv6 frame of 64 or 65 bytes, for example, is
not compressible.

5.2 Traffic class
-----------------

Each frame is given a class by the first rule below that applies. The maps are
the registers ``DSCP_MAP0`` to ``DSCP_MAP7``, ``PCP_MAP`` and
``DEFAULT_CLASS`` (section 11). A mapped value of ``NUM_CLASSES`` or more is
taken as ``NUM_CLASSES`` - 1.

==========================  ==============================
Frame                       Class
==========================  ==============================
IPv4 or IPv6                DSCP map entry of its DSCP
Other, with at least a tag  PCP map entry of the outer PCP
Other, untagged             DEFAULT_CLASS
==========================  ==============================

5.3 Flow index
--------------

A compressible frame has a 9-bit flow index, computed from a 16-bit hash
h16. h16 is the XOR of 0x0011 and of the big-endian 16-bit words of the
frame bytes below, each word being two consecutive bytes starting at an even
distance from L.

======  ==================  ==========================================
Frame   Bytes               Words
======  ==================  ==========================================
IPv4    L+12 to L+23        Source and destination address, source
                            and destination port (6 words)
IPv6    L+8 to L+43         Source and destination address, source
                            and destination port (18 words)
======  ==================  ==========================================

The flow index is h16[8:0] XOR {2'b00, h16[15:9]}. A frame that is not
compressible has flow index 0, which has no effect at the ports.

As an example, an IPv4 frame from 192.168.1.10 port 5000 to 10.0.0.1 port
6000 gives h16 = 0xCF4A and flow index 0x12D (301).

5.4 Template region
-------------------

The template region R is 12 bytes of a compressible frame, placed as below.

======  ============  ============================================================
Frame   R             Contents
======  ============  ============================================================
IPv4    L+12 to L+23  Source address, destination address, source port,
                      destination port
IPv6    L+32 to L+43  Low 64 bits of the destination address, source port,
                      destination port
======  ============  ============================================================

A flow's 96-bit template is compared with R byte by byte, with template[95:88]
against the first byte of R and template[7:0] against the last.

5.5 Compressed frame
--------------------

A frame is compressed when ``CTRL.COMPRESS_EN`` is 1, the frame is accepted
(section 6), it is compressible, its flow is valid, and R equals the flow's
template. Any other frame is stored and sent unchanged, and its flow's context
is not touched.

A compressed frame differs from the frame taken in two places only:

- The EtherType at bytes L-2 and L-1 is replaced by ``CTRL.COMP_ETYPE``, with
  bits [15:8] in byte L-2.
- The 12 bytes of R are replaced by a 6-byte header, and every byte after R
  moves 6 bytes earlier.

Every other byte, the IP length and checksum fields included, passes
unchanged. The compressed length is the length minus 6. The 6-byte header is
laid out as follows, starting at the first byte of R.

======  =================  =================================================
Byte    Contents           Meaning
======  =================  =================================================
R+0     id[15:8]           id[15] is 1 for IPv6, id[14:9] is 0
R+1     id[7:0]            id[8:0] is the flow index
R+2     sequence[31:24]    The flow's stored sequence number, all 32 bits
R+3     sequence[23:16]
R+4     sequence[15:8]
R+5     sequence[7:0]
======  =================  =================================================

For a single-tagged IPv4 frame of n bytes, for example, bytes 0 to 15 pass
unchanged, bytes 16 and 17 carry ``COMP_ETYPE``, bytes 18 to 29 pass
unchanged, bytes 30 to 35 carry the header, and bytes 36 to n-7 carry the
frame's bytes 42 to n-1.

5.6 Flow context
----------------

Each of the 512 flows has a context of a 96-bit template, a 32-bit sequence
number and a valid bit. An install (section 12) sets all three. When a frame
is compressed, its header carries the stored sequence number, and the stored
number then becomes that number plus 1, modulo 2^32.

For each flow, the accepted compressed frames therefore carry consecutive
sequence numbers, starting at the installed value, in the order in which the
frames were taken from the switch. A dropped frame and a frame sent
unchanged use no number. Two flows that share a flow index share one context,
so a frame whose R differs from the installed template is sent unchanged.

The context of a compressible frame is read while the frame is still being
taken, before its accept or drop decision. When the frame is then dropped, for
any cause of section 6, the stored sequence number of its flow stays as it
was, and the next compressed frame of the flow carries the number that the
dropped frame would have carried. The dropped frame is counted once under its
cause and in neither ``RX_FRAMES`` nor ``COMPRESSED``.

6 Admission and buffer
======================

The accept or drop decision for a frame is made when its last beat is taken.
A dropped frame is dropped whole and counted once, under the first cause in
the list below that applies. It never reaches the framer and uses no
sequence number.

========  ========================================  ===========================
Priority  Cause                                     Counted in
========  ========================================  ===========================
1         First frame after a core reset            RX_DROPS
          (section 13.1)
2         Length below 64 bytes                     RX_DROPS
3         Length above 1536 bytes                   RX_DROPS
4         sw_tuser high on the last beat            RX_DROPS
5         Class over its buffer limit               CLASS_DROPS of the class
6         No buffer                                 CLASS_DROPS of the class
========  ========================================  ===========================

An accepted frame is counted in ``RX_FRAMES``, and a compressed one also in
``COMPRESSED``. Its stored length is its compressed length if it is
compressed and its length otherwise.

Buffer is claimed by the uncompressed size. At beats 0, 8, 16 and so on of
every frame, up to beat 184, one segment is claimed from the segments that are
neither in use nor claimed. A frame of n bytes therefore makes ceil(n/64)
claims, at most 24. Runts, frames with ``sw_tuser`` and frames that are too
long claim as well, because their drop causes are known only at the last beat.
A claim that finds no such segment marks the frame as having no buffer, and
the frame makes no further claim. A frame passes the class limit when the
class occupancy plus its claims is at most ``CLASS_LIMIT``.

An accepted frame adds its claims to the occupancy of its class. It uses
ceil(m/64) segments, where m is its stored length, and its unused claims are
returned to the free segments and to the occupancy when it has been written.
The claims of a dropped frame are all returned. The segments of a packet are
returned while it is read out of the buffer for the framer, at most one per
core cycle (8.695 ns at 115 MHz, 7.692 ns at 130 MHz). Each segment but the
first is returned once its last word has been read, and the first segment,
which holds the packet's descriptor, once the whole packet has been read.
The occupancy of a class is read in ``CLASS_STATE``. The sum of the
occupancies never exceeds 256, and every occupancy is 0 once all packets
have been sent.

A frame holds its claims until the block has written it, after the frames
taken before it. It then returns the claims that it does not use, or all of
them when it is dropped. The return comes some cycles after the frame's last
beat has been taken, once the frame and those before it have passed the
segmenter, and its cycle is not fixed at the ports. When a frame claims, at
most the four frames taken last before it can still hold claims. Frames sent
unchanged use every claim.

A claim is served from the segments that are free at the start of its cycle.
A segment released by the read-out, or a claim returned, in the same cycle is
free from the next cycle. A claim that meets the release or the return of the
last free segment therefore fails, and the release or return still takes
effect.

The cycles of these returns and releases are not seen at the ports. A frame
that finds room only once claims held by the four frames before it have been
returned, or only once segments of a packet in read-out have been released, is
accepted or dropped for no buffer (free). A frame that passes its class limit
only once claims of its class have been returned is accepted or dropped for
the limit (free). Either way the frame is counted once, and a dropped frame
uses no sequence number. Runts taken just before a longer frame, for example,
can hold the last free segments when the longer frame claims.

7 Scheduling and shaping
========================

A class is eligible when it has a packet queued and, if its
``CLASS_CONFIG.SHAPED`` is 1, its token bucket is at least 0. The next packet
is chosen when the read-out of the previous one ends, and a packet is never
interrupted. No packet is chosen while the modem domain is in reset.

Eligible classes with ``CLASS_CONFIG.STRICT`` = 1 are served first, the
highest class index first. The classes with ``STRICT`` = 0 share what remains
by deficit round robin, visited in rising class index, starting with class 0
after a core reset. Each has a deficit in bytes, which is 0 while its queue is
empty. A visited class adds ``CLASS_QUANTUM`` to its deficit and sends head
packets while the head's stored length is at most the deficit, subtracting
each length. Over n rounds in which a class stays eligible and has packets
queued, it sends between n x ``QUANTUM`` - 1536 and n x ``QUANTUM`` + 1536
bytes. What a class passed over by its shaper does with its deficit is free.

Packets of one class leave in the order in which their frames were taken.
Between classes the order is free within the rules above.

The bucket of a class is signed, in units of 1/256 byte, and holds 4096
bytes after a core reset. When a packet of the class is chosen, the bucket
loses its charge in bytes, (stored length x cost) >> 8, before the next
choice. The cost is the current profile's cost (section 9). The buckets run
and are charged whether or not ``SHAPED`` is set.

``CLASS_RATE`` is a gain per core cycle, so one setting shapes 13% faster at
the 130 MHz grade than at 115 MHz, and software must set the rates for the
grade at which the block runs. At a cost of 1.0 (0x0100) a ``CLASS_RATE`` of
r shapes a class to r / 256 bytes per core cycle, so 256 is 1 byte per
cycle. The rates are given below.

=====================================  ===========  ===========
Figure                                 115 MHz      130 MHz
=====================================  ===========  ===========
Rate of a CLASS_RATE of 1              0.4493 MB/s  0.5078 MB/s
Rate of a CLASS_RATE of 256            115.01 MB/s  130.01 MB/s
Rate of a CLASS_RATE of 0xFFFF         29,442 MB/s  33,281 MB/s
CLASS_RATE for 312.5 MB/s (2.5 Gb/s)   696          615
=====================================  ===========  ===========

The ceiling of a bucket is ``CLASS_BURST`` bytes, or 0x7FFFF bytes when bit 19
of ``CLASS_BURST`` is set. In every core cycle a bucket that stands at or
above its ceiling, and is not charged in that cycle, is set to the ceiling.
Any other bucket gains ``CLASS_RATE`` units, less the charge in a charge
cycle, but never falls below -2^19 bytes. A bucket can therefore stand above
its ceiling by less than 2 x ``CLASS_RATE`` units for one cycle, and a
charge in that cycle is taken from that value.

8 Framer interface
==================

A word is taken on a rising edge of ``clk_modem`` at which ``fr_valid`` and
``fr_ready`` are both high. Once ``fr_valid`` is high it stays high and every
framer output holds its value until the word is taken. The only exception is
a modem reset, which drops ``fr_valid`` at once (section 13.2). ``fr_valid``
can be low between two words of one packet.

Each packet carries the stored frame in byte order, with byte j of a word on
``fr_data[8j+7:8j]``. ``fr_keep`` is all ones on every word but the last, and on
the last word it is contiguous from bit 0 with at least one bit set.
``fr_data`` bytes whose ``fr_keep`` bit is 0 carry no data and are not
specified. ``fr_last`` is high on the last word and ``fr_error`` is low on
every word of a packet.

The abort word ends a packet that cannot be finished, and is also sent once
after every modem reset. It has ``fr_last`` = 1, ``fr_error`` = 1,
``fr_keep`` = 0 and ``fr_data`` = 0, and carries no byte.

The block sends one word per ``clk_modem`` cycle while ``fr_ready`` is high and
it has a packet to send. The testbench measures this as ``FIGURE
egress_words_per_cycle``, the words taken divided by the ``clk_modem`` cycles
in which ``fr_ready`` is high and its model has an eligible packet queued or a
packet partly sent. A packet counts as queued from 500 ns after its last beat
has been taken. The figure must be at least 1.0, and the testbench prints
the number of cycles counted beside it.

9 Profile interface
===================

Every ``clk_modem`` cycle with ``prof_valid`` high carries a profile value,
``prof_id`` and ``prof_cost``. The cost is an unsigned 8.8 fixed-point number
of cost units per byte, so 0x0100 is 1.0. The modem side keeps the latest
value and sends it to the core domain. A value that arrives while an earlier
one is being sent is sent next, and values that arrive faster than that can
be skipped, but the latest value always arrives.

A value arrives at the core within 64 ``clk_core`` cycles of its
``prof_valid``, which is 556.5 ns at 115 MHz and 492.3 ns at 130 MHz. It is
then read in the ``PROFILE`` register, ``STATUS.PROFILE_SEEN`` is 1, and
every packet chosen afterwards is charged with its cost. ``prof_id`` has no
effect beyond the register.

10 APB interface
================

The APB port is an APB4 slave with a 12-bit byte address and 32-bit data.
Only word addresses are decoded, so ``apb_paddr[1:0]`` is ignored. An access
takes several ``pclk`` cycles, because it is carried out in the core domain,
and ``apb_pready`` is low until the answer is ready. A transfer ends within 16
``pclk`` cycles, counted from its setup cycle to the cycle with
``apb_pready``, both included. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` come from registers.

The bridge starts an access on any cycle in which ``apb_psel`` is high and no
access is in progress, whether or not ``apb_penable`` is already high. It
serves one access at a time.

``apb_pslverr`` is 1 only for an access refused because the core domain is in
reset (section 13.1), and ``apb_prdata`` has no meaning in that case.
``apb_prdata`` changes only at the end of a read that is served, and holds its
data until the next one. Unmapped addresses read 0 and ignore writes without
an error. Unused bits read 0. ``apb_pprot`` is not used.

Writes to RW registers honour ``apb_pstrb``, byte by byte. A write to
``STATUS`` or ``CTX_COMMAND`` takes the whole word, whatever ``apb_pstrb``
holds. Writes to RO registers are ignored, and no read changes any state.

A configuration write applies to every frame whose first beat is taken after
the write's transfer has ended. A frame that has started before may see the
old or the new value of each field. A write to ``CLASS_QUANTUM``,
``CLASS_RATE``, ``CLASS_BURST`` or ``CLASS_CONFIG`` applies no later than the
first choice of a packet after the transfer has ended.

11 Registers
============

11.1 Global registers
---------------------

The global registers are listed below. Every register and counter is reset by
a core reset alone.

======  =============  ======  ===========  ===========================================
Offset  Name           Access  Reset        Fields
======  =============  ======  ===========  ===========================================
0x000   ID             RO      0x5754_4D01  Block identifier: [31:8] 0x5754_4D, [7:0]
                                            metal revision (0x01)
0x004   CTRL           RW      0x88B5_0000  [0] COMPRESS_EN, [31:16] COMP_ETYPE
0x008   STATUS         RO/W1C  0x0000_0001  [0] DRAIN_DONE, [1] EPOCH, [2]
                                            SUSPEND_REJECT (W1C), [3] CTX_BUSY,
                                            [4] PROFILE_SEEN
0x00C   PROFILE        RO      0x0000_0100  [15:0] cost, [19:16] id
0x010   DEFAULT_CLASS  RW      0x0000_0000  [3:0] class of untagged other frames
0x014   PCP_MAP        RW      0x0000_0000  Class of PCP p in [4p+3:4p]
0x020   DSCP_MAP0      RW      0x0000_0000  Class of DSCP d in register d/8, at
                                            bits [4(d%8)+3:4(d%8)]
0x024   DSCP_MAP1      RW      0x0000_0000  As DSCP_MAP0
0x028   DSCP_MAP2      RW      0x0000_0000  As DSCP_MAP0
0x02C   DSCP_MAP3      RW      0x0000_0000  As DSCP_MAP0
0x030   DSCP_MAP4      RW      0x0000_0000  As DSCP_MAP0
0x034   DSCP_MAP5      RW      0x0000_0000  As DSCP_MAP0
0x038   DSCP_MAP6      RW      0x0000_0000  As DSCP_MAP0
0x03C   DSCP_MAP7      RW      0x0000_0000  As DSCP_MAP0
0x040   CTX_TEMPLATE0  RW      0x0000_0000  template[31:0], staging
0x044   CTX_TEMPLATE1  RW      0x0000_0000  template[63:32], staging
0x048   CTX_TEMPLATE2  RW      0x0000_0000  template[95:64], staging
0x04C   CTX_SEQUENCE   RW      0x0000_0000  sequence[31:0], staging
0x050   CTX_COMMAND    W       0x0000_0000  [8:0] flow, [17:16] operation, reads 0
0x054   CTX_STATE      RO      0x0000_0000  [0] valid bit of the last flow read back
0x060   RX_FRAMES      RO      0x0000_0000  Frames accepted
0x064   RX_DROPS       RO      0x0000_0000  Frames dropped for resync, length or
                                            sw_tuser
0x068   COMPRESSED     RO      0x0000_0000  Frames compressed
0x06C   MODEM_DROPS    RO      0x0000_0000  Packets dropped by a modem reset
======  =============  ======  ===========  ===========================================

ID[7:0] is the metal revision. Each of its bits is driven by a tie-high or a
tie-low cell of its own (``wtm_metal_revision``, Specification, section 15),
so a metal-only change of the layout can change it without a new base. The
base layout of release 1.4 reads 0x01, and ID reads 0x5754_4D01. ID[31:8]
does not change.

11.2 Class registers
--------------------

Each class c from 0 to ``NUM_CLASSES`` - 1 has the eight registers below at
0x100 + 0x20 x c plus the offset given. Addresses of classes that do not exist
are unmapped.

======  ===============  ======  ===========  ==========================================
Offset  Name             Access  Reset        Fields
======  ===============  ======  ===========  ==========================================
0x00    CLASS_LIMIT      RW      0x0000_0100  [8:0] buffer limit in segments
0x04    CLASS_QUANTUM    RW      0x0000_0600  [11:0] quantum in bytes
0x08    CLASS_RATE       RW      0x0000_0000  [15:0] bucket gain per core cycle, in
                                              1/256 byte (section 7)
0x0C    CLASS_BURST      RW      0x0000_1000  [19:0] bucket ceiling in bytes
                                              (section 7)
0x10    CLASS_CONFIG     RW      0x0000_0000  [0] STRICT, [1] SHAPED
0x14    CLASS_TX_FRAMES  RO      0x0000_0000  Packets whose last word has been read
                                              out of the buffer for the egress
                                              FIFO (section 13.2)
0x18    CLASS_DROPS      RO      0x0000_0000  Frames dropped for the class limit or no
                                              buffer, and packets dropped by a modem
                                              reset
0x1C    CLASS_STATE      RO      0x0000_0000  [8:0] occupancy in segments, [24:16]
                                              packets queued, the one being read out
                                              included
======  ===============  ======  ===========  ==========================================

The counters are 32 bits wide and wrap. A counter read at the time of an event
returns the value before or after it.

11.3 Status and command fields
------------------------------

The ``STATUS`` fields have the meanings below.

==============  ================================================================
Field           Meaning
==============  ================================================================
DRAIN_DONE      1 when no frame compressed in the epoch before the current one
                is left in the block. A frame has left when the framer has
                taken its last word, or when a reset has dropped it. It reads
                1 within 16 core cycles after the last such frame has left.
                A packet that a modem reset drops during its read-out has
                left within 64 core cycles, plus one core cycle for each 8
                bytes of the packet, after rst_modem_n falls.
EPOCH           The current epoch, flipped by every suspend that is carried out
SUSPEND_REJECT  Set when a suspend is refused because DRAIN_DONE is 0, and
                cleared by writing 1. It is set no later than the cycle in
                which CTX_BUSY falls after the refused suspend.
CTX_BUSY        1 from a CTX_COMMAND write with a nonzero operation until the
                command has been carried out
PROFILE_SEEN    1 once a profile value has arrived since the last core reset
==============  ================================================================

``CTX_COMMAND`` starts one of the operations below on the flow in bits [8:0].
A write while ``CTX_BUSY`` is 1 is ignored, and so is operation 0.

=========  ==========  ====================================================
Operation  Name        Effect
=========  ==========  ====================================================
1          install     Writes the staging template and sequence into the
                       flow's context and sets its valid bit
2          read back   Loads the flow's template and sequence into the
                       staging registers and its valid bit into CTX_STATE
3          suspend     Clears the flow's valid bit and flips EPOCH, or is
                       refused when DRAIN_DONE is 0 as it is carried out
=========  ==========  ====================================================

12 Context commands and template replacement
============================================

A flow is installed by writing ``CTX_TEMPLATE0`` to ``CTX_TEMPLATE2`` and
``CTX_SEQUENCE``, then ``CTX_COMMAND`` with operation 1. The first byte of R
is ``CTX_TEMPLATE2[31:24]``, the fifth is ``CTX_TEMPLATE1[31:24]``, the ninth
is ``CTX_TEMPLATE0[31:24]`` and the last is ``CTX_TEMPLATE0[7:0]``. Software
waits for ``CTX_BUSY`` to read 0 before the next command, and before it reads
the staging registers after a read back. While ``CTX_BUSY`` is 1, writes to
``CTX_TEMPLATE0`` to ``CTX_TEMPLATE2``, ``CTX_SEQUENCE`` and ``CTX_COMMAND``
are ignored. Every frame whose first beat is taken after ``CTX_BUSY`` has
fallen sees the result of the command.

A frame is in flight at a command when its first beat is taken before
``CTX_BUSY`` falls and its last beat less than 16 core cycles before the setup
phase of the command's write. A frame in flight sees the context before or
after the command (free), and every earlier frame sees it before.

A read back returns the stored context. For a flow that has frames in flight
it returns the sequence number before or after any of them.

A template that is in use is replaced in the steps below, so that no frame
compressed with the old template reaches the far end after the far end has
been given the new one:

1. Software writes a suspend for the flow while ``DRAIN_DONE`` is 1. The flow
   becomes invalid, so its frames are sent unchanged, and ``EPOCH`` flips.
2. Software waits until ``DRAIN_DONE`` reads 1 again. Every frame compressed
   before the suspend, of any flow, has then left the block.
3. Software sends the far end's update as a frame through the block and
   waits for the far end to acknowledge it. An update sent by another path
   could overtake an old frame that the framer has taken but the far end has
   not yet received.
4. Software installs the new template and sequence, which makes the flow
   valid again. An install made before the acknowledgement could let a new
   compressed frame in another class overtake the update.

A suspend is refused when ``DRAIN_DONE`` is 0 at the time it is carried out,
a few cycles after its write. It then changes neither the valid bit nor
``EPOCH`` and sets ``SUSPEND_REJECT``. ``DRAIN_DONE`` falls only when a
suspend is carried out, so a suspend written after ``DRAIN_DONE`` has read 1
is never refused. A suspend written while ``DRAIN_DONE`` reads 0 is refused,
or is carried out if the last old frame leaves before it (free).

13 Resets of one domain
=======================

13.1 Core reset
---------------

A core reset alone has the effects below at each interface.

=========  ===================================================================
Interface  Effect
=========  ===================================================================
Switch     sw_tready falls as soon as rst_core_n falls and stays low until the
           core domain has left reset. A frame cut by the reset is lost
           without a count. After the reset every beat up to and including
           the first beat with sw_tlast is discarded and counted as one drop
           in RX_DROPS, because the switch may have been in the middle of a
           frame. The first frame after every core reset, power-up included,
           is therefore dropped even when the switch was idle.
Framer     A packet of which the framer has taken at least one word but not
           the last is ended by the abort word. A word already offered on the
           framer outputs is first held until it is taken, and the words
           before the abort word are the packet's own. A packet completed
           before the modem side has seen the reset is complete and good.
           Packets not started within 3 clk_modem cycles after rst_core_n
           falls are not sent.
APB        An access ends with apb_pslverr = 1 and no wait state while the
           pclk side sees the core in reset, which is from at most 3 pclk
           cycles after rst_core_n falls until at most 8 pclk cycles after it
           rises. A write refused so has no effect. An access in flight when
           the reset begins ends with its normal answer or with apb_pslverr.
           An access that starts during an APB reset, or within 5 pclk
           cycles after rst_apb_n rises, may first wait.
Profile    The modem side keeps the latest value, also one that arrives
           during the reset, and sends it again within 64 clk_core cycles
           (556.5 ns at 115 MHz, 492.3 ns at 130 MHz) after rst_core_n
           rises. Until then PROFILE reads 0x0000_0100 and PROFILE_SEEN
           reads 0. A modem side that holds no value, because no
           prof_valid has come since its last reset, sends nothing, and
           these reset values stay until the next prof_valid.
=========  ===================================================================

Inside the block every register takes its reset value. Every queue is emptied
and every segment freed, so every packet still in the buffer is lost without
a count. Every flow becomes invalid, ``EPOCH`` is 0 and ``DRAIN_DONE`` is 1.

13.2 Modem reset
----------------

A modem reset alone has the effects below at each interface.

=========  ===================================================================
Interface  Effect
=========  ===================================================================
Framer     fr_valid falls as soon as rst_modem_n falls, without fr_last, and
           stays low during the reset. fr_ready is ignored. After the reset
           the first word offered is the abort word, and every later packet
           starts at its first word.
Profile    prof_valid is ignored during the reset. The modem side's latest
           value is cleared, and the core keeps the cost it had. A value
           whose transfer to the core had not ended can be lost.
Switch     No effect. Frames are taken, admitted and queued as usual.
APB        No effect. The registers keep their values.
=========  ===================================================================

The egress FIFO between the domains is emptied. The packet that is being read
out of the buffer when the core side sees the reset is dropped and counted in
``MODEM_DROPS`` and in the ``CLASS_DROPS`` of its class, unless its last word
has already been read. ``MODEM_DROPS`` therefore grows by at most 1 for each
modem reset. A packet whose last word had been read is lost if the framer had
not taken it in full, and stays counted in ``CLASS_TX_FRAMES``. Each lost
packet is one that the framer had not taken in full when ``rst_modem_n`` fell.
No packet is chosen until the core side sees the modem domain leave reset.
Every other queued packet stays in the buffer unchanged and is sent whole
after the abort word.

13.3 APB reset
--------------

An APB reset alone resets only the pclk side of the bridge. During the reset
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no access is
taken. An access in flight is lost, and a write in flight takes effect whole
or not at all. The switch, framer and profile interfaces, and every register,
are not affected.

13.4 First transfer after a reset
---------------------------------

A transfer offered in the first cycle after a reset ends has the outcome
below.

===============  ==============================================================
Reset, port      Outcome
===============  ==============================================================
Core, switch     The beat waits for sw_tready and is then taken, as part of the
                 frame that the resync rule discards
Core, APB        The access ends with apb_pslverr, or is served normally when it
                 starts 8 or more pclk cycles after rst_core_n rises
Modem, framer    Nothing is taken until the abort word is offered
Modem, profile   A value offered in the first 3 clk_modem cycles after
                 rst_modem_n rises may be ignored, and later ones are taken
APB, APB         The access waits with apb_pready low until the bridge has left
                 reset, and is then served, or refused with apb_pslverr while
                 the pclk side sees the core in reset
===============  ==============================================================

14 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
below. Where the order is free, either outcome is correct.

=======================  =============================================================
Requests                 Outcome
=======================  =============================================================
Bank write and read      Of a segment write and a segment read for one buffer bank
                         in the same cycle, the write is done first and the read
                         one cycle later. Only the read latency changes, and the egress
                         rate of section 8 still holds.
Two-port macro           A port-B read of the address that port A writes in the same
                         cycle, in the link or descriptor memory, waits one cycle
                         and returns the new word.
Enqueue and pop          Queue operations are carried out one at a time, and an
                         enqueue completes before any other starts, so a pop sees
                         the class queue either before or after an enqueue, never
                         between its writes. A pop reads the next field of the head
                         descriptor only after the head packet has been read out in
                         full, and a read still in flight when that field is written
                         returns the written value. Every packet is sent exactly
                         once, in order within its class.
Write back and read      The write back of a flow's updated context takes the macro
                         port in its cycle, and a read due in that cycle waits one
                         cycle. A read of a flow whose update is still pending takes
                         the pending value. The sequence rule of section 5.6 holds.
Write back and install   The install wins. It replaces the stored context and the
                         pending update of the flow. A frame of the flow in flight
                         at the install (section 12) is compressed with the old
                         context or with the new one (free), and the first frame
                         compressed with the new context carries the installed
                         sequence number.
Suspend and frame        A frame of the flow in flight at a suspend (section 12) is
                         either compressed in the old epoch, and counted by
                         DRAIN_DONE, or sent unchanged (free).
Suspend during drain     A suspend carried out while DRAIN_DONE is 0 is refused
                         and sets SUSPEND_REJECT (section 12).
Command while busy       A write to CTX_COMMAND or to a staging register while
                         CTX_BUSY is 1 is ignored without a flag (section 12).
Flag set and clear       A suspend refused in the cycle of a write that clears
                         SUSPEND_REJECT leaves it set.
Counter and read         A read in the cycle of a count returns the value before or
                         after it (free).
Claim and release        A claim is served from the segments that are free at the
                         start of its cycle. A release by the read-out or a return of
                         claims in the same cycle takes effect, and its segment can be
                         claimed from the next cycle (section 6).
Claims on last segments  Whether a frame finds room when the last free segments are
                         held by claims of the four frames before it, or are being
                         released by the read-out, is free. The frame is accepted,
                         or dropped and counted in the CLASS_DROPS of its class
                         (section 6).
Drop after context read  The stored sequence number of the flow does not change, and
                         the frame is counted only under its drop cause (section 5.6).
Limit below occupancy    A CLASS_LIMIT written below the occupancy of its class
                         removes no queued packet. Frames of the class are dropped
                         until the occupancy has fallen far enough.
Configuration write      Applies as stated in section 10.
APB in core reset        Ends with apb_pslverr and has no effect (section 13.1).
Profile in core reset    Kept by the modem side and sent after the reset (section
                         13.1).
Profile in a transfer    The newest value is sent when the transfer in progress
                         ends (section 9).
Modem reset in packet    The framer sees fr_valid fall without fr_last, then the
                         abort word as the first word after the reset. The framer
                         must treat the cut packet as aborted (section 13.2).
Core reset in frame      The switch sees sw_tready fall. It may go on offering the
                         rest of the frame after the reset, which is discarded up to
                         and including its sw_tlast (section 13.1).
Core reset in packet     The framer gets the abort word after the words already
                         sent (section 13.1).
APB reset in access      The access is lost, and a write takes effect whole or not
                         at all (section 13.3).
=======================  =============================================================
