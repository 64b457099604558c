# ============================================================================
# winkle_tm_metal_130.toml  Trial metal-only change, judged at 130 MHz
# ============================================================================
# The layout of make metal (flow/metal_eco.tcl, flow variant metal): the
# final layout with the revision field moved by connections alone. It is
# judged against the base's final database, whose cells, fill, pins and
# outline must be unchanged, and against its own RTL (scripts/metal_rtl.py).
# It is never released. Run by make metal-signoff, which points the files at
# the variant's results:
#   -D results=build/flow/results/ihp-sg13g2/winkle_tm/metal
#   -D base=build/flow/results/ihp-sg13g2/winkle_tm/metal
# with --only routing,antenna,drc,lvs,slack,equiv,rtl,frozen.

include = ["signoff/winkle_tm_130.limits.toml", "signoff/winkle_tm_block.toml"]
design  = "build/metal/design_130.json"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

# A metal-only change keeps the base layers (the same cells in the same
# places, fill included), the pins and the outline of the base.
[frozen]
start  = "build/flow/results/ihp-sg13g2/winkle_tm/eco/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change may alter Metal1 to Metal5 and their vias alone"
