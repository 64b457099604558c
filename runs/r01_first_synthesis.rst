=======================================
Run 01: first synthesis and class count
=======================================

1 Purpose
=========

The first synthesis of the full RTL sets ``NUM_CLASSES``, the parameter that
moves the size most. The plan counts about 31,000 cells after scan insertion.

2 Setup
=======

The flow's synthesis stage (``make synth``) was run on the RTL of commit
8fa177a with ``NUM_CLASSES`` set to 4, 8 and 12 in a copy of ``wtm_pkg.sv``.
Every register is mapped straight to a scan flop (``sg13g2_sdfrbpq_1``), so the
counts are after scan insertion. Synthesis buffers are counted apart, because
the flow removes them before placement.

3 Result
========

The cell counts are given below (``synth_stat.txt`` of each run, eight macros
included).

===========  ===========  ========  =================  ==========  ==============
Classes      All cells    Buffers   Without buffers    Scan flops  Area (um2)
===========  ===========  ========  =================  ==========  ==============
4            46,039       9,386     36,653             9,006       1,949,632
8            54,541       11,420    43,121             9,914       2,081,340
12           103,710      54,397    49,313             10,822      2,568,782
===========  ===========  ========  =================  ==========  ==============

The area includes the 1,054,402 um2 of the eight macros. At 12 classes the
area script of ABC inserted many more buffers, which the placer removes again.

4 Decision
==========

No setting reaches the planned 31,000 cells. Four classes come nearest
(36,653 cells, 18% over), so the build uses ``NUM_CLASSES`` = 4. The excess is
mostly flip-flops without reset in the ingress unit (the 16-beat holding
FIFO, the 512-bit context valid array and the free-segment bitmaps), which
serve the function and were kept. The sign-off size bar (1.5 times the
specification's 62,000-cell ceiling) is far away.

Not checked here: timing and routability of the 8- and 12-class builds.
