# ============================================================================
# winkle_tm.toml  Sign-off configuration for winkle_tm, clk_core at 115 MHz
# ============================================================================

include = ["signoff/winkle_tm.limits.toml", "signoff/winkle_tm_block.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# CORE_PERIOD_NS gives both modes clk_core's period of the 115 MHz grade, and
# with it every bound of one core period (constraints/func.sdc and
# shift.sdc). Shift mode clocks every domain at 25 MHz whatever the grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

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

# The spare check (make spares): a copy without the spare group whose loss
# breaks the 250 um reach, and one without the unused tie of revision bit 1.
[[fault]]
name    = "spare_group_removed"
build   = "SPARE_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/spare_group_removed.tcl"
command = "make spares"
says    = "MISS  reach:"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
release = true

[[fault]]
name    = "revision_tie_removed"
build   = "SPARE_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb BAD_ODB=build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/revision_tie_removed.tcl"
command = "make spares"
says    = "MISS  revision bit 1 has no tie_hi cell"
needs   = ["build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"]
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
