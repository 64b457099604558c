==================================
Run 03: first pass to GDS
==================================

1 Setup
=======

The RTL of commit b636a44 (4 classes) went through the whole flow: scan
stitching after placement, clock trees with the macro clock pins taken off
before the tree and hung near the root with delay pads to their group's
offset, timing repair at both corners after the tree, global and detailed
routing, fill and GDS. The flow scripts are those committed with this record.
Two passes were made. Pass a used the first hold margin, pass b the repaired
flow that the flow's log shows; both are reported from the flow's own final
report (``6_final_summary.rpt``), which reads the extracted SPEF at each
corner. The sign-off command has not yet completed a run on this layout.

2 Results
=========

The final report of each pass gives the figures below.

==============================  ===================  ===================
Figure                          Pass a               Pass b
==============================  ===================  ===================
Setup clk_core, slow            -1.600 / -117.25     -0.620 / -15.19
Setup clk_modem, slow           +1.380               +1.570
Setup pclk, slow                +8.020               +7.990
Hold clk_core, slow             -0.070 (1 endpoint)  -0.190 (156)
Hold clk_core, fast             -0.010 (3)           -0.030 (22)
Standard cells                  51,679               51,951
Standard-cell area (um2)        1,070,119            1,073,395
Hold buffers                    1,159 (1.77%)        1,587 (2.41%)
Final utilization               57.1%                57.2%
Global-route overflow           0                    0
Router violations at the end    0                    0
==============================  ===================  ===================

After the clock tree and before routing, setup was met in every group
(clk_core +0.10 ns). It fell to -0.34 ns at global route and further with
extracted parasitics, so the loss is in wires on the clk_core paths, and the
next work is to read those paths at global route.

The skew groups came out as below at the tree stage (``4_skew_schedule.rpt``),
against a mean register arrival of 2.000 ns slow and 1.069 ns fast.

==========  ===========  ==============  ==============
Group       Target (ns)  Slow (ns)       Fast (ns)
==========  ===========  ==============  ==============
sram_buf    -0.80        -0.79 to -0.84  -0.50 to -0.55
sram_ctx    -0.80        -0.83           -0.53
sram_list   0.00         -0.03 to +0.04  -0.14 to -0.19
==========  ===========  ==============  ==============

The project's skew script on the tree database (placement parasitics) found
clk_core's unintended skew at 0.778 ns slow and 0.640 ns fast, over the
0.6 ns limit, and one clk_modem port register 0.335 ns from the domain mean,
over 0.3 ns. Part of the fast-corner figure is the offsets themselves, which
shrink from -0.8 to about -0.53 ns there and count against the limit by the
review's definition.

3 Not checked
=============

The whole sign-off run (DRC, LVS, antenna, IR drop, power, equivalence and
crossings on the final netlist), the four-state and scan shift checks on the
final netlist, and the skew script on the routed database were not run to
completion in this pass.
