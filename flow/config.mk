# ============================================================================
# config.mk  ORFS design configuration for winkle_tm
# ============================================================================

export PROJECT_DIR      := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         := $(PROJECT_DIR)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME      = winkle_tm
export DESIGN_NICKNAME  = winkle_tm
export PLATFORM         = ihp-sg13g2

# The package comes first because every unit imports it.
export VERILOG_FILES   ?= $(PROJECT_DIR)/rtl/wtm_pkg.sv \
                          $(filter-out %/wtm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS             = RM_IHPSG13_1P_512x64_c2_bm_bist \
                          RM_IHPSG13_2P_256x16_c2_bm_bist \
                          RM_IHPSG13_2P_256x32_c2_bm_bist
STDCELL_LIB             = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Also makes the SystemVerilog reader take every kit cell as a black box.
export ADDITIONAL_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Slow and fast corners in every OpenROAD stage, so that repair sees both.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES   = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES    = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES        = $(SLOW_LIB_FILES)

# Wire estimates in every stage, fitted to the extracted layout
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
# Synthesis aims at clk_core's period of the layout's grade (flow.mk).
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(CORE_PERIOD_NS) * 1000 }')

# The area script maps faster logic on this kit than the speed script.
export ABC_AREA               = 1

# Every register is mapped straight to a scan flop.
export DFF_LIB_FILE           = $(FLOW_DIR)/scan_flops.lib
export POST_SYNTH_TCL         = $(FLOW_DIR)/scan_connect.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A first outline only. floorplan.tcl replaces it with the fixed outline
# once the synthesis buffers are gone, and places the macros.
export CORE_UTILIZATION       = 40
export CORE_ASPECT_RATIO      = 0.625
export CORE_MARGIN            = 10

export REMOVE_ABC_BUFFERS     = 1
export MAKE_TRACKS            = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place.tcl
# Spare-cell groups and the revision ties' places (spares.tcl)
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/report_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most eight sinks. The tree builder picks its largest buffer
# unless told otherwise, and release 1.1 ended with 1,814 copies of
# sg13g2_buf_16 as leaf and branch buffers, the largest part of its clock
# power (runs/power_breakdown_1_1.rst). Leaf clusters now get
# sg13g2_buf_2, branches sg13g2_buf_8 and the root sg13g2_buf_16. Clock
# gates count as macro sinks to the builder and are clustered like
# registers. Trunk buffers every 300 um gave 1.9 ns of insertion on
# clk_core and 0.5 ns of spread on clk_modem at placement in release 1.1,
# against 2.1 ns and 0.7 ns at 200 um and 2.8 ns at 100 um. Only the root
# nets get a tree: each copied clock gate drives its few registers itself
# (clone_clock_gates.tcl).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 50 \
                                -distance_between_buffers 300 -root_buf sg13g2_buf_16 \
                                -buf_list {sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_2 \
                                -clk_nets {clk_core clk_modem pclk}

# Timing is repaired in the hook, once the macro branches are hung and the
# port delays count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SETUP_SLACK_MARGIN     = 0.1

# At 0.05 ns a few shift paths still missed hold by up to 30 ps once routed.
export HOLD_SLACK_MARGIN      = 0.1

# The layer figures match extraction on average (layer_rc.tcl), but one net
# in ten still extracts 29% or more away from its estimate
# (fit_layer_rc.py on run 07), so the design repair keeps 30% below the
# capacitance and slew limits.
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 30

# Stage summaries come from report_stage.tcl.
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/report_global_route.tcl

# Decap cells next to signal wires break the kit's Metal1 spacing.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/cut_resistance.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/report_final.tcl
