# ============================================================================
# winkle_tm_block.toml  Implementation part of both sign-off configurations
# ============================================================================
# Included by signoff/winkle_tm.toml (clk_core at 115 MHz) and
# signoff/winkle_tm_130.toml (clk_core at 130 MHz). Both judge the one
# layout that the flow builds: its files, macros, scan, crossings, port
# drivers and hand-off views are the same at either speed grade.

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
reason = "APB request staging on the pclk side, loaded only when the request toggles and not reset, so its word holds until the core side has taken it or has seen the APB reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.read_stage"]
reason = "APB read data staging on the core side, loaded only when the acknowledge toggles and not reset, so its word holds until the pclk side has taken it or has seen the core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_profile.stage_id", "u_profile.stage_cost"]
reason = "profile identifier and cost staging on the modem side, loaded only when the request toggles and not reset, so its value holds until the core side has taken it or has seen the modem reset"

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
