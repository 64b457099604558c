# ============================================================================
# winkle_tm_130.toml  Sign-off configuration for winkle_tm, clk_core at 130 MHz
# ============================================================================
# The same layout as signoff/winkle_tm.toml, judged at the 130 MHz grade.
# The faults of the own checks do not depend on the grade and are run by
# that configuration's release run alone.

include = ["signoff/winkle_tm_130.limits.toml", "signoff/winkle_tm_block.toml"]
design  = "design_130.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# CORE_PERIOD_NS gives both modes clk_core's period of the 130 MHz grade, and
# with it every bound of one core period (constraints/func.sdc and
# shift.sdc). Shift mode clocks every domain at 25 MHz whatever the grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

# ----------------------------------------------------------------------------
# Workload power, typical corner
# ----------------------------------------------------------------------------
# Release 1.2's budgets of 64 and 35 mW at 115 MHz, scaled by 130/115:
# the same energy per core cycle.
[[goal]]
figure = "power_mw"
max    = 72

[[goal]]
figure = "clock_power_mw"
max    = 39.5
