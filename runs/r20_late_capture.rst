===========================================
Run 20: late capture clocks close 130 MHz
===========================================

Run 20 is the layout of run 18 with one more step in the ECO stage (commit
a32afaa). It was built by ``make eco FLOW_CORES=8`` in a second checkout
of that commit in the development tree, from the same routed database as
run 18, whose stages up to the final report the release run of run 18
(run 19) rebuilt byte for byte from a fresh clone (the final database
has the same SHA-256 sum, b2cb6f39...). Its results were then copied into
the development checkout, where ``make eco`` found every stage's inputs
unchanged.

1 Cause
=======

After the sizing passes of run 18, the last misses at 130 MHz ran from the
parser's ``hdr_template`` registers through the 96-bit template compare
into ``result_compress`` and ``compressed``. The path keeps one-size cells
(``a22oi_1`` on 75 fF, ``nand4_1`` on 45 and 94 fF) that the resizer would
not buffer, and it is launched 0.2 ns after the mean of clk_core and
captured near the mean: a launch at 2.303 ns against a capture at 1.915 ns
at the slow corner, late derate included. The domain's latest register
arrives 0.33 ns after these capture registers, so they can be clocked
later without widening the spread of the domain.

2 Change
========

After the two setup passes, ``flow/eco.tcl`` lists every setup end within
0.3 ns of zero on the ECO stage's parasitics and puts an ``sg13g2_buf_1``
(about 0.15 ns at the slow corner) in front of its register's clock pin when

* the register's clock still arrives at least 0.2 ns before the domain's
  latest register,
* every path that the register launches keeps 0.2 ns of setup slack, and
* its own hold slack is at least 0.1 ns (the buffer adds about 0.06 ns at
  the fast corner, and the hold repair that follows mends the rest).

The window was 0.03 ns in a first try, which left no candidate because the
ECO stage's parasitics read the misses at +0.151 ns, and 0.2 ns in a
second, which missed ``result_compress[0]`` by 1 ps once routed (-0.001 ns).
At 0.3 ns, 16 registers got the later edge: ``result_compress[0]`` to
``[3]``, ``compressed``, ``pending_match``, ``pending_sequence[30]`` and
``[31]``, seven bits of ``read_hi``, one bank read register and
``reg_rdata[8]``. The stage then inserted 32 hold buffers, and 175 cells
were new or changed.

3 Result
========

The flow's final report of the ECO result reads the figures below at the
slow corner, on its own extraction, against run 18.

======================  ===========  ===========
Figure                  Run 18       Run 20
======================  ===========  ===========
Setup, clk_core (slow)  -0.004 ns    +0.059 ns
Setup misses            2            0
Hold, clk_core (fast)   +0.064 ns    +0.072 ns
Standard cells          1,032,550    1,032,666
                        um2          um2
Hold buffers            1.87%        1.87%
======================  ===========  ===========

The sign-off figures of this layout at both grades come from
``signoff run --record`` on both configurations (``runs/signoff.csv``) and
are given in the README: setup +0.059 ns at 130 MHz and +0.910 ns at
115 MHz, hold +0.072 ns, power 64.3 and 58.3 mW. A further run of
``signoff/winkle_tm_130.toml`` with every group except the bench, coverage,
mutants and DRC passed 24 checks, among them slack, clocks, electrical,
equiv, rtl, crossings, lvs, antenna, ir, power and rebuilt (views equal to
the committed ones). Gate-level simulation passed every run but
``full_buffer`` (open by ``signoff/pending``), and goals reported an error
only because the bench, which measures the throughput figures, was left
out of that run. ``make skew`` and ``make hold-budget`` passed on the
sign-off run's parasitics: offsets -0.820 and -0.849 ns, clk_core
unintended skew 0.416 ns slow and 0.543 ns fast, hold buffers 1.87%. ``make own-checks`` passed on run 20 (388 s), and
``make own-checks-bad`` rejected each of its eleven bad inputs (295 s). Run 20 has had no release run: a fresh-clone ``make signoff`` of
commit a32afaa or later was not started in this session, because it takes
about 2.3 hours and would not have ended before the session's end.
