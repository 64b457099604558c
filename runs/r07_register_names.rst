=========================================
Run 07: register names and sign-off ECO
=========================================

Run 07 took RTL 5eab668 from synthesis to GDS. That commit packs the
parser's ``r_work`` array and ties the constant mask bits of ``desc_ram``,
so that the sign-off rtl check can match every register of the netlist by
name (run 06 left 42 unmatched). The flow is that of run 05 with two
changes made during the run.

* Global routing first ended with three gcells over the context loop one
  track over capacity on Metal3 and Metal5 after 30 iterations. Metal3 now
  keeps 55% of its tracks for global routing (commit 7a9a5b4), and global
  routing ended with no overflow.
* The first sign-off run on the routed layout failed setup by 0.363 ns at
  the slow corner (10 endpoints, ``pending_id`` through the context
  command's load enable into ``pending_template``) and shift hold by
  0.050 ns on one ``scan_in`` path, while the flow's final report read
  +0.18 ns. The flow extracts with the platform's rules and no via
  resistance. The ECO stage now extracts in a session of its own with the
  kit's rules, the cut resistances of the kit's technology LEF and the
  capacitance scaled by 1.12 and 0.88 (``flow/eco_extract.tcl``), which
  reproduced sign-off's -0.363 ns exactly. It then resizes three cells for
  setup (+0.076 ns) and adds 57 hold buffers, with sign-off's hold
  uncertainty at the macro clock pins and the shift-mode hold of the scan
  inputs.

A first version of that extraction ran in the ECO session itself, and the
detailed router then refused the wires of untouched nets (DRT-1010,
non-orthogonal wire), so it was moved to its own session.

The stage figures of the flow's own reports at the slow corner are given
below (ns).

==============  ============  ===========  ==================
Stage           clk_core WNS  clk_modem    Other
==============  ============  ===========  ==================
Placement       +0.670        +1.550       utilization 52.8%
Clock tree      +0.120        +0.790       hold met
Global route    +0.140        +0.320       overflow 0
Final           +0.180        +0.730       52,545 cells
==============  ============  ===========  ==================

The whole ``signoff run --record`` on the repaired layout (flow commit
10f76bb) ended SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record were not applicable. The main figures are given below
and in ``runs/signoff.csv``.

==========================================  ===================================================
Item                                        Result
==========================================  ===================================================
Setup, worst over modes and corners         +0.055 ns, func slow, drop class into a drop counter
Hold, worst over modes and corners          +0.014 ns, fast, occupancy into a scan input
Clock-pin slew, typical                     143.4 ps, at most 150 ps
Capacitance, slow                           no pin over its limit
IR drop                                     VDD 0.26%, VSS 0.20%
Power, workload run, typical corner         83.5 mW
Coverage of lines and branches              97.8% and 97.8%
rtl and equiv                               pass, every register matched
DRC, LVS, antenna                           pass (862 deck rules; 148,202 instances compared)
==========================================  ===================================================

The own checks (``make own-checks``) passed the hold-buffer area (2.68%),
the starting utilization (51.79%), four-state, scan shift and the macro pin
rule, and failed the skew check on one figure. The unintended skew of
clk_core is 0.759 ns at the slow corner against 0.6 ns (0.550 ns at the
fast corner). The latest registers are the compressor's gated hold
registers in the south-west (2.32 ns), which have no delay cell above them,
and the earliest are the egress FIFO's (1.57 ns). At the clock-tree stage
the balance script had estimated the domain between 1.85 and 2.25 ns, so
extraction moved regions by up to 0.2 ns against each other. The offsets
came out at -0.789 (sram_buf), -0.708 (sram_ctx) and -0.030 ns (sram_list)
at the slow corner, and the port registers within 0.276 ns of the mean.

