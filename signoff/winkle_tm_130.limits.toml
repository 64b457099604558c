# Winkle-TM sign-off limits, 130 MHz grade of clk_core, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static, per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1, TopMetal2

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692                  # 130 MHz grade
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_modem"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.40]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_modem"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Port budgets, functional mode
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "prof_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the workload run of the bench
[[goal]]
figure = "bench_ingress_frame_cycles"
max = 8.0

[[goal]]
figure = "bench_egress_words_per_cycle"
min = 1.0

# Outline, fixed at RTL freeze: 1.6:1 at a starting utilization of 52%
# of the frozen RTL's cells and macros (die 3.806e6 um2 at freeze)
[[goal]]
figure = "die_area_um2"
max = 3.81e6
