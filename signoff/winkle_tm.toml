# ============================================================================
# winkle_tm.toml  Sign-off configuration for winkle_tm
# ============================================================================

include = "signoff/winkle_tm.limits.toml"
design  = "design.json"

[vars]
base    = "build/flow/results/ihp-sg13g2/winkle_tm/base"
results = "build/flow/results/ihp-sg13g2/winkle_tm/eco"
layout  = "6_final"

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------
# 1_synth.v is the synthesized netlist once the scan enable is tied to
# every scan flop. The chains are stitched at the start of clock tree
# synthesis. The layout is the routed database after its repairs (flow
# variant eco).
[files]
synth = "$base/1_synth.v"
odb   = "$results/$layout.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Kit macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are mapped in synthesis and the chains are stitched after placement, and both are compared with scan off"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the bridge ignores the protection type, registers are word aligned, and a transfer opens on apb_psel alone"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_fifo.write_gray", "u_egress.u_framer.read_gray"]
stages = 4
reason = "egress FIFO write and read pointers in Gray code, four stages so that the peer-reset flag always arrives first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_profile.request", "u_profile.acknowledge"]
stages = 4
reason = "request and acknowledge toggles of the APB bridge and the profile handshake, four stages for the same reason"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.held", "u_modem_reset.held", "u_apb_reset.held"]
stages = 2
reason = "each domain's local reset, seen by the other domains only as a synchronous clear (peer in reset)"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.u_fifo.g_entry*"]
reason = "egress FIFO words, read on the modem side only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.stage_write", "u_apb_bridge.stage_address", "u_apb_bridge.stage_wdata", "u_apb_bridge.stage_strobe"]
reason = "APB request held on the pclk side until its toggle has been acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.read_stage"]
reason = "APB read data held on the core side until the pclk side has seen the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_profile.stage_id", "u_profile.stage_cost"]
reason = "profile identifier and cost held on the modem side until the core side acknowledges the request toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_modem_n", "rst_apb_n"]
modes  = ["func"]
reason = "raw resets, asserted asynchronously and released through a two-stage wtm_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_modem_n", "rst_apb_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each raw reset reaches its flops directly. The tester holds every reset inactive while shifting"

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------
# Clocks, resets and scan ports are driven like every other input.
[[timing.port]]
name    = "clk_*"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "pclk"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "rst_*"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "scan_*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Shift mode keeps the functional budgets, and the tester takes 16 ns of
# the 40 ns period on each side of the scan ports.
[[timing.port]]
name      = "sw_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "fr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "prof_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]
load_ff   = 10

# ----------------------------------------------------------------------------
# Workload power, typical corner
# ----------------------------------------------------------------------------
# Power budget of the block from release 1.2 on
[[goal]]
figure = "power_mw"
max    = 64

# 63% of the clock power of release 1.1
[[goal]]
figure = "clock_power_mw"
max    = 35

# ----------------------------------------------------------------------------
# Faults of the own layout checks
# ----------------------------------------------------------------------------
# Each damages the routed layout or its netlist in place, and the own check
# must then fail with the line given. Each takes a copy of the build and
# minutes of simulation or database work, so they run at a release.
[[fault]]
name    = "cut_control_reset"
build   = "python3 tests/cases/cut_control_reset.py --port fr_valid build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v"
command = "make four-state"
says    = "four_state_tb: fr_valid is x"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v", "build/flow/results/ihp-sg13g2/winkle_tm/base/1_synth.v"]
release = true

[[fault]]
name    = "break_scan_chain"
build   = "python3 tests/cases/break_scan_chain.py --chain 0 build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v"
command = "make scan-shift"
says    = "scan_shift_tb: chain 0 gave"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.v", "build/flow/results/ihp-sg13g2/winkle_tm/eco/scan_chains.tsv"]
release = true

[[fault]]
name    = "reset_pin_register"
build   = "PINRULE_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/reset_pin_register.tcl"
command = "make pin-rule"
says    = "MISS  u_egress.u_buffer.buf_ram0.sram A_ADDR[0] driven by"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
release = true

[[fault]]
name    = "keepout_shape"
build   = "KEEPOUT_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/keepout_shape.tcl"
command = "make keepout-shapes"
says    = "MISS  signal wire of keepout_intruder_net Metal2"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
release = true

# The skew, hold-budget and extraction-checksum checks, and both chain-flop
# checks. The skew and hold-budget checks read the stage databases that the
# hold-buffer count compares. The checksum fault runs the flow's half of
# make spef-match: the other half reads the sign-off run's own output, which
# a copy made during a run does not hold.
[[fault]]
name    = "late_port_register"
build   = "SKEW_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/late_port_register.tcl"
command = "make skew"
says    = "MISS  pclk port register u_apb_bridge.apb_pready"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/winkle_tm/base/4_cts.odb", "build/flow/results/ihp-sg13g2/winkle_tm/base/5_1_grt.odb",
           "build/flow/results/ihp-sg13g2/winkle_tm/base/6_final.odb", "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb",
           "build/flow/logs/ihp-sg13g2/winkle_tm/base/4_1_cts.log", "build/flow/logs/ihp-sg13g2/winkle_tm/base/5_1_grt.log"]
release = true

[[fault]]
name    = "excess_hold_repair"
build   = "HOLD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/excess_hold_repair.tcl"
command = "make hold-budget"
says    = "MISS  hold-buffer area"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/winkle_tm/base/4_cts.odb", "build/flow/results/ihp-sg13g2/winkle_tm/base/5_1_grt.odb",
           "build/flow/results/ihp-sg13g2/winkle_tm/base/6_final.odb", "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb",
           "build/flow/logs/ihp-sg13g2/winkle_tm/base/4_1_cts.log", "build/flow/logs/ihp-sg13g2/winkle_tm/base/5_1_grt.log"]
release = true

[[fault]]
name    = "moved_cell"
build   = "SPEF_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/moved_cell.tcl"
command = "python3 scripts/spef_match.py check --database build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.spef build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final_slow.spef build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final_fast.spef"
says    = "was extracted from"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb", "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.spef", "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final_slow.spef",
           "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final_fast.spef"]
release = true

[[fault]]
name    = "first_endpoint_rule"
build   = "python3 tests/cases/first_endpoint_rule.py constraints/shift.sdc constraints/shift.sdc"
command = "make chain-flop"
says    = "STA-2200"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
release = true

[[fault]]
name    = "eco_first_endpoint_rule"
build   = "python3 tests/cases/first_endpoint_rule.py flow/eco.tcl flow/eco.tcl"
command = "make eco-chain-flop"
says    = "changes what the ECO rule writes"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
release = true

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Built by make handoff from the ECO layout and its extraction. The
# committed copies in handoff/ must equal them.
[[rebuilt]]
committed = "handoff/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "build/handoff/*.sdc"
