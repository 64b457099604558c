========================
Run 02: first placement
========================

1 Setup
=======

The first run of ``make place`` took the RTL as it stood after commit 6d4293f,
with the control units and top level that commit b636a44 then added, and
``NUM_CLASSES`` still at 8. Scan flops and clock gates were in, timing was read
at the slow corner with 5% OCV and the specification's uncertainties, and the
clocks were ideal. The planned macro offsets (-0.8 ns for the buffer and
context macros) were modelled as ideal clock latency on the macro clock pins,
in ``flow/macro_latency.sdc``, which the flow reads at placement only. The
sign-off SDC has no such latency.

2 Result
========

The die was sized from the synthesized cell area for a starting utilization
of 52% at 1.6 to 1, and the bank column fitted below the keep-out.

=============================  ============================
Figure                         Value
=============================  ============================
Synthesized cells              54,021 (11,229 buffers)
Cell area                      1.018 mm2 (0.925 without buffers)
Die                            2534.4 x 1583.8 um (1.600:1)
Keep-out                       312.2 um square, north-east
Starting utilization           51.8%
Placed utilization             52.9%
=============================  ============================

Placed setup slack per path group, from ``3_place_timing.rpt``:

=======================  =========  ========  ===============================================
Group                    WNS (ns)   TNS (ns)  Worst path
=======================  =========  ========  ===============================================
clk_core                 +0.19      0         32-bit class drop counter in the register block
clk_modem                +1.68      0         fr_ready to fr_data
pclk                     +8.70      0         apb_psel to apb_pslverr
recovery                 +3.29      0         core reset synchronizer to parser flops
crossing bounds          +4.27      0         FIFO entry to the read pointer
=======================  =========  ========  ===============================================

The macro offsets decide the read paths, as the table below shows.

==================================  =================  =============
Read path                           -0.8 ns offset     No offset
==================================  =================  =============
Buffer bank to channel register     +1.02              +0.22
Context macro to read register      +1.47              +0.67
Descriptor and link reads           +1.15              +1.15
Paths into bank and context pins    +6.40              +7.20
==================================  =================  =============

The bank read takes 6.78 ns from the macro clock (derated), 0.75 ns in the
2:1 mux and 0.56 ns of setup, as the budget in the specification expected.
7,528 tie cells were placed, one for each flop without reset. Run 03 shares
them. Not checked here: clock tree, routing, hold and the fast corner.
