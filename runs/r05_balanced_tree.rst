=====================================
Run 05: context fix and balanced tree
=====================================

Run 05 took RTL 249fe45 from synthesis to GDS with the clock balance of
commit 9483286. Two causes of the run 04 misses were removed.

The context loop's c3 drove the load enables of the 140 pending-update
flops from the 96-bit template compare, which cost 0.93 ns at sign-off. The
data registers now load in every c3, and only ``pending_valid`` and
``awaiting`` take the compare. Placed setup of clk_core went from -0.62 to
+0.67 ns.

The tree builder balanced its own delay model and left the clk_core
registers spread over 0.84 ns at placement: the gated branches arrive a gate
later, and the west half sits behind longer trunks. ``flow/clock_balance.tcl``
now pads every early branch with delay cells, as high in the tree as the
padding serves (630 cells), and the macro branches are padded 0.15 ns past
their targets for the shrink seen between placement and extraction.

The stage figures below are the flow's own reports at the slow corner (ns).
The final hold figures include the flow's extra 0.30 ns of hold uncertainty
at the SRAM clock pins, which sign-off does not apply.

==============  ============  ===========  ===========  ====================
Stage           clk_core WNS  clk_modem    Hold (flow)  Other
==============  ============  ===========  ===========  ====================
Placement       +0.670        +1.960       not timed    utilization 52.8%
Clock tree      +0.090        +1.340       +0.090       hold buffers 1.89%
Global route    +0.070        +0.650       +0.070       overflow 0
Final           +0.480        +0.500       -0.280       57.3%, 52,525 cells
==============  ============  ===========  ===========  ====================

The own checks (``make own-checks``) passed on the routed layout. The skew
figures are given below, with parasitics extracted by OpenRCX.

===============================  ===========  ===========  =========
Measure                          Slow         Fast         Limit
===============================  ===========  ===========  =========
clk_core insertion delay         1.918        0.917        2.7
clk_core unintended skew         0.541        0.515        0.6
clk_modem unintended skew        0.356        0.189        0.6
pclk unintended skew             0.184        0.084        0.6
sram_buf offset                  -0.750       -0.431       -0.8
sram_ctx offset                  -0.777       -0.443       -0.8
sram_list offset                 -0.035       -0.123       0.0
Worst port register to mean      0.185        0.122        0.3
===============================  ===========  ===========  =========

Run 04 had clk_core unintended skew at 0.781 ns slow and 0.646 ns fast.
Hold buffers are 2.50% of the standard-cell area and the starting
utilization is 51.79%. The four-state, scan shift and macro pin checks
passed.

A whole ``signoff run`` on this layout was stopped during its drc check,
which the run of the repaired layout repeats. Up to then it passed lock,
design, size, structure, placement, crossings, equiv, bench, grid, antenna,
parasitics, corners, coverage, constrained, exceptions, sdc, macros, routing,
lvs and mutants. Every item of slack, gatesim, power and ir passed, and
these checks failed only on their pending rows, which are now removed. IR
drop was 0.27% on VDD and 0.23% on VSS at 82.6 mW. Three checks stayed open:

* clocks: four clk_modem clock pins over the 150 ps slew limit at the
  typical corner (217 ps worst), all on one leaf net whose registers lie up
  to 1 mm apart.
* electrical: ``u_egress.u_buffer.u_channel_a.read_data[34]`` drives
  301.4 fF against 300 fF at the slow corner.
* rtl: 42 of 9,264 registers and 8 bit-mask pins of ``desc_ram`` are not
  matched. Synthesis widened the unpacked ``r_work`` array of the parser
  into 32-bit words and renamed its flops, and it folded register bits that
  only ever load ones (``a_bm[31:24]`` of the queue manager, bit 0 of two
  parser tuple bounds). Yosys equivalence and induction proofs, made for
  the diagnosis outside the repository, show the synthesized modules of the
  current RTL equal to those of the changed RTL after renaming. The RTL changes that remove the mismatch (a packed ``r_work``,
  the constant bits tied) are listed in the README and were not made in
  this run.

The repairs of the clock slew are in run 06.
