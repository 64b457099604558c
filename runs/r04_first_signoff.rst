================================
Run 04: first whole sign-off run
================================

``signoff run signoff/winkle_tm.toml`` ran once on the layout of run 03b
(RTL b636a44, both modes, slow, typical and fast corners). Its verdict was
FAIL. The checks came out as below.

=========================================================  ===============================================
Result                                                     Checks
=========================================================  ===============================================
Passed                                                     lock, design, bench, coverage, size, equiv,
                                                           structure, crossings, placement, macros,
                                                           routing, antenna, drc, lvs, corners,
                                                           parasitics, sdc, exceptions, goals
Failed                                                     gatesim, rtl, grid, slack, clocks, electrical,
                                                           constrained
Could not run                                              mutants (baseline, fixed since in fc16d08),
                                                           power and ir (need gatesim), record
=========================================================  ===============================================

The timing figures of the run are given below (ns).

========================  ========  ========  ========
Mode and check            Slow      Typical   Fast
========================  ========  ========  ========
func setup                -1.274    +2.793    +3.869
func hold                 -0.178    -0.076    -0.022
shift setup               -10.511   -9.309    -8.620
========================  ========  ========  ========

Clock latency was 1.849 ns, clock skew 0.591 ns and port skew 0.264 ns
(the command's own figures). The sign-off extraction reads clk_core setup
0.65 ns worse than the flow's final report (-0.620 ns), so the flow's
parasitics are optimistic and the next closure run should judge paths with
the sign-off figure. The shift-mode setup miss lies on the scan port paths,
whose 16 ns tester budget on each side of a 40 ns period is not yet met
through the chain ends. The gate simulation failed on every run because the
netlist still carried the compressor's variable EtherType select; it has not
been rerun since the fix. Not yet traced: the rtl items (registers, macros),
the grid item (pins), and the electrical misses.

A second run on the same RTL, after the flow fixes now committed (wire
capacitance fitted to the extraction, repair margins, clock-tree fanout and
supply connection), passed grid and constrained as well. It left func setup
at -0.930 ns (85 endpoints, slow corner), met func hold at every corner
(+0.007 ns fast), met shift setup (+2.62 ns), and missed shift hold on the
scan_in paths by 0.086 ns, three clock pins at 411 ps of slew and one pin
at 303 fF. Gate simulation stopped because the bench requires scan_out to be
0 in mode func, which a stitched netlist does not give, so power and IR drop
still could not run.
