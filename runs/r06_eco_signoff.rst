===============================
Run 06: ECO stage and sign-off
===============================

Run 06 is the layout of run 05 after the ECO stage of commit 82081e3 (RTL
249fe45). The stage found four clk_modem clock pins over 145 ps of slew at
the typical corner, all on ``clknet_5_30_0_clk_modem_regs``, whose registers
lay up to 1 mm apart. It gave the lone western register and the three
framer registers a buffer each, locked every other cell, and routed three
nets again. The flow's final report was unchanged by it (clk_core setup
+0.48 ns at the slow corner).

A first version of the stage also ran a general ``repair_design`` for
capacitance. Its fanout repairs, where antenna diodes counted as loads, put
a ``sg13g2_buf_1`` on a net of 0.29 pF and cost 1.33 ns of setup, so that
step was taken out before this run.

The whole ``signoff run --record`` on this layout ended OPEN: 27 checks
passed, and rtl and electrical stayed open on their pending rows. The
figures are in ``runs/signoff.csv``, and the main ones are given below.

==========================================  ===================================================
Item                                        Result
==========================================  ===================================================
Setup, worst over modes and corners         +0.125 ns, func slow, egress FIFO settle to a gate
Hold, worst over modes and corners          +0.026 ns, fast, compressor hold register scan in
Clock-pin slew, typical                     133.5 ps, at most 150 ps
Port skew, func slow                        clk_core 0.195, clk_modem 0.188, pclk 0.069 ns
IR drop                                     VDD 0.27%, VSS 0.23%
Power, workload run, typical corner         82.65 mW
DRC, LVS, antenna                           pass (862 deck rules; 148,934 instances compared)
Gate simulation                             every run on both netlists passes
Capacitance, slow                           301.4 fF at read_data[34] of channel A (open)
rtl                                         42 registers and 8 mask pins unmatched (open)
==========================================  ===================================================

The own checks passed on this layout: clk_core unintended skew 0.541 ns
slow and 0.515 ns fast, offsets -0.751 (sram_buf), -0.778 (sram_ctx) and
-0.036 ns (sram_list) at the slow corner, hold buffers 2.50% of the cell
area, four-state, scan shift and the macro pin rule.
