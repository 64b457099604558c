# ============================================================================
# flow.mk  Implementation targets for winkle_tm
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_WORK   ?= build/flow
FLOW_CORES  ?= 8

# clk_core's period at which the one layout is built and closed: the
# 130 MHz grade. The constraints read it (constraints/func.sdc), and it is
# part of every stage's input hash below. Each sign-off configuration sets
# its own grade in its modes.
export CORE_PERIOD_NS ?= 7.692

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/winkle_tm/base
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/winkle_tm/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/winkle_tm/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb
CTS_ODB      = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB      = $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB   = $(FLOW_RESULTS)/5_route.odb
FINAL_GDS    = $(FLOW_RESULTS)/6_final.gds
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/winkle_tm/eco
ECO_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/winkle_tm/eco
ECO_GDS      = $(ECO_RESULTS)/6_final.gds

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(FLOW_WORK)) \
       NUM_CORES=$(FLOW_CORES)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS      = $(RTL_FILES) flow/config.mk flow/synth_keep.tcl flow/scan_flops.lib \
                    flow/scan_connect.tcl constraints/func.sdc
FLOORPLAN_INPUTS  = flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/layer_rc.tcl flow/spare_grid.tcl
PLACE_INPUTS      = flow/place.tcl flow/detail_place.tcl flow/pins.tcl flow/pins_release_1_3_1.tcl flow/macro_latency.sdc flow/skew_schedule.tsv \
                    flow/report_place.tcl flow/spares.tcl flow/spare_grid.tcl
CTS_INPUTS        = flow/cts_prepare.tcl flow/share_ties.tcl flow/scan_stitch.tcl \
                    flow/clone_clock_gates.tcl flow/cts_finish.tcl flow/clock_fanout.tcl \
                    flow/clock_estimate.tcl flow/clock_detour.tcl flow/clock_balance.tcl \
                    flow/skew_schedule.tcl flow/skew_schedule.tsv flow/flow.sdc
GRT_INPUTS        = flow/global_route.tcl flow/report_global_route.tcl
ROUTE_INPUTS      =
FINAL_INPUTS      = flow/cut_resistance.tcl
ECO_INPUTS        = flow/eco_extract.tcl flow/eco_balance.tcl flow/eco_route.tcl flow/eco.tcl flow/late_capture.tcl \
                    flow/clock_balance.tcl flow/cut_resistance.tcl

# The summaries change no layout, so no stage that does is stamped with
# them. A change reruns the final report of the ECO result alone. The
# earlier stages' summaries are redone only when their stage runs again.
REPORT_INPUTS     = flow/report_final.tcl flow/report_stage.tcl scripts/spef_match.py

# A stage runs again when the content of its inputs or of the stage before
# it changes. File dates are not looked at, so a fresh checkout or a touch
# reruns nothing.
#   $(1) stage  $(2) inputs  $(3) earlier stamp  $(4) ORFS targets  $(5) result
#   $(6) command in place of the plain flow call, if any
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { echo $(2) $(CORE_PERIOD_NS); cat $(2) $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ -f $(FLOW_STAMPS)/$(1) ] && \
	   [ "$$(cat $(FLOW_STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(5)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(if $(6),$(6),$(ORFS)) $(4) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route final eco

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),,do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_STAMPS)/synth,do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_STAMPS)/floorplan,do-place,$(PLACED_ODB))

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_STAMPS)/place,do-cts,$(CTS_ODB))

# Global routing is a stage of its own, so that congestion and timing can
# be judged before the detailed router runs.
grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(FLOW_STAMPS)/cts,do-5_1_grt,$(GRT_ODB))

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(FLOW_STAMPS)/grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTED_ODB))

# The GDS is streamed from the results folder, where the KLayout technology
# file finds the LEF views.
final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(FLOW_STAMPS)/route,do-final do-gds,$(FINAL_GDS))

# Repairs on the routed database, in a flow variant of its own: the clock
# balance on the extraction (eco_balance.tcl), a second extraction, and
# the repairs of eco.tcl, which writes 6_1_fill.odb. Each extraction must
# carry the record of the database that the next step reads. The typical
# corner is loaded for the clock-pin slew limit.
ECO_SPEFS = $(addprefix $(ECO_RESULTS)/,6_0_eco_typ.spef 6_0_eco_slow.spef 6_0_eco_fast.spef)
ECO_SETUP = mkdir -p $(ECO_RESULTS) && rm -f $(ECO_RESULTS)/6_0_eco.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb && \
            cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_route.odb && \
            cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_route.sdc && \
            cp $(FLOW_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv && \
            rm -f $(ECO_RESULTS)/6_0_eco_*.spef $(ECO_RESULTS)/6_0_eco_*.spef.database && \
            $(ORFS) FLOW_VARIANT=eco ECO_DATABASE=6_0_route RUN_LOG_NAME_STEM=6_0_extract_route \
              RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run && \
            python3 scripts/spef_match.py check --database $(ECO_RESULTS)/6_0_route.odb $(ECO_SPEFS) && \
            $(ORFS) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=6_0_balance \
              RUN_SCRIPT=$(abspath flow/eco_balance.tcl) run && \
            test -f $(ECO_RESULTS)/6_0_eco.odb && \
            rm -f $(ECO_RESULTS)/6_0_eco_*.spef $(ECO_RESULTS)/6_0_eco_*.spef.database && \
            $(ORFS) FLOW_VARIANT=eco ECO_DATABASE=6_0_eco RUN_LOG_NAME_STEM=6_0_extract \
              RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run && \
            python3 scripts/spef_match.py check --database $(ECO_RESULTS)/6_0_eco.odb $(ECO_SPEFS) && \
            $(ORFS) FLOW_VARIANT=eco CORNERS="slow fast typ" RUN_LOG_NAME_STEM=6_0_eco \
              RUN_SCRIPT=$(abspath flow/eco.tcl) run && \
            test -f $(ECO_RESULTS)/6_1_fill.odb && \
            cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb && \
            cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_eco.sdc

# A second round on the result of eco.tcl, extracted again: late capture
# clocks for the setup ends that routing left at or near zero, on the exact
# slack (eco_late.tcl). It writes 6_1_fill.odb again from 6_1_eco.odb, so a
# rerun of this round alone starts from the same database.
ECO_LATE_INPUTS = flow/eco_late.tcl flow/late_capture.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/cut_resistance.tcl
ECO_LATE_SETUP  = rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc && \
            rm -f $(ECO_RESULTS)/6_0_eco_*.spef $(ECO_RESULTS)/6_0_eco_*.spef.database && \
            $(ORFS) FLOW_VARIANT=eco ECO_DATABASE=6_1_eco RUN_LOG_NAME_STEM=6_1_extract \
              RUN_SCRIPT=$(abspath flow/eco_extract.tcl) run && \
            python3 scripts/spef_match.py check --database $(ECO_RESULTS)/6_1_eco.odb $(ECO_SPEFS) && \
            $(ORFS) FLOW_VARIANT=eco CORNERS="slow fast typ" RUN_LOG_NAME_STEM=6_1_late \
              RUN_SCRIPT=$(abspath flow/eco_late.tcl) run && \
            test -f $(ECO_RESULTS)/6_1_fill.odb && \
            cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# The final report writes 6_final.odb from 6_1_fill.odb (the same bytes
# again when it was rerun on run 08) and extracts it. The GDS is streamed
# from the DEF that it writes, and is stamped by the repairs alone.
eco: final
	$(call run_stage,eco,$(ECO_INPUTS),$(FLOW_STAMPS)/final,,$(ECO_RESULTS)/6_1_eco.odb,$(ECO_SETUP))
	$(call run_stage,eco_late,$(ECO_LATE_INPUTS),$(FLOW_STAMPS)/eco,,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_LATE_SETUP))
	$(call run_stage,eco_report,$(REPORT_INPUTS),$(FLOW_STAMPS)/eco_late,FLOW_VARIANT=eco do-6_report,$(ECO_REPORTS)/6_final_summary.rpt)
	$(call run_stage,eco_gds,,$(FLOW_STAMPS)/eco_late,FLOW_VARIANT=eco do-gds,$(ECO_GDS))

# ----------------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad signoff-early signoff-early-130

check-floorplan: place
	CHECK_ODB=$(PLACED_ODB) \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# Moves buf_ram0 into the keep-out in a copy of the placed database. The
# check must reject the copy, so this target fails by design.
check-floorplan-bad: place
	@mkdir -p $(FLOW_WORK)/bad
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_WORK)/bad/3_place_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/macro_in_keepout.tcl
	CHECK_ODB=$(FLOW_WORK)/bad/3_place_bad.odb \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

signoff-early: place
	signoff run signoff/winkle_tm.toml --early $(PLACED_ODB) -j $(FLOW_CORES) \
	  --out build/signoff/winkle_tm.early

signoff-early-130: place
	signoff run signoff/winkle_tm_130.toml --early $(PLACED_ODB) -j $(FLOW_CORES) \
	  --out build/signoff/winkle_tm_130.early

# ----------------------------------------------------------------------------
# Metal-only change (trial)
# ----------------------------------------------------------------------------
# A metal-only change of the final layout, in a flow variant of its own
# (metal): metal_eco.tcl moves connections on a copy of the ECO stage's
# final database and routes the touched nets again; the final report and the
# GDS follow as for the ECO stage. The change made here moves the revision
# field to METAL_REVISION. Its RTL is a copy of rtl/ with that revision
# (scripts/metal_rtl.py), synthesized in the same variant for the
# equivalence check. The base's database and views are only read.
METAL_REVISION ?= 0x02
METAL_WORK      = build/metal
METAL_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/winkle_tm/metal
METAL_INPUTS    = flow/metal_eco.tcl scripts/metal_rtl.py
METAL_SETUP     = mkdir -p $(METAL_RESULTS) && rm -f $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_final.* && \
                  cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_0_base.odb && \
                  cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_base.sdc && \
                  $(ORFS) FLOW_VARIANT=metal METAL_REVISION=$(METAL_REVISION) RUN_LOG_NAME_STEM=6_0_metal \
                    RUN_SCRIPT=$(abspath flow/metal_eco.tcl) run && \
                  test -f $(METAL_RESULTS)/6_1_fill.odb
METAL_SYNTH     = python3 scripts/metal_rtl.py --revision $(METAL_REVISION) $(METAL_WORK) && \
                  $(ORFS) FLOW_VARIANT=metal \
                    VERILOG_FILES="$(abspath $(METAL_WORK)/rtl/wtm_pkg.sv) $$(ls $(abspath $(METAL_WORK))/rtl/*.sv | grep -v /wtm_pkg.sv | LC_ALL=C sort | tr '\n' ' ')" \
                    do-yosys-canonicalize do-yosys do-1_synth

.PHONY: metal
metal: eco
	@echo "$(METAL_REVISION)" > $(FLOW_STAMPS)/metal_revision.txt
	$(call run_stage,metal_synth,$(SYNTH_INPUTS) scripts/metal_rtl.py $(FLOW_STAMPS)/metal_revision.txt,,,$(METAL_RESULTS)/1_synth.v,$(METAL_SYNTH))
	$(call run_stage,metal,$(METAL_INPUTS) $(FLOW_STAMPS)/metal_revision.txt,$(FLOW_STAMPS)/eco_late,,$(METAL_RESULTS)/6_1_fill.odb,$(METAL_SETUP))
	$(call run_stage,metal_report,$(REPORT_INPUTS),$(FLOW_STAMPS)/metal,FLOW_VARIANT=metal do-6_report,$(FLOW_WORK)/reports/ihp-sg13g2/winkle_tm/metal/6_final_summary.rpt)
	$(call run_stage,metal_gds,,$(FLOW_STAMPS)/metal_report,FLOW_VARIANT=metal do-gds,$(METAL_RESULTS)/6_final.gds)

# Deletes the floorplan's record of the planned spare area in a copy of the
# placed database, as a floorplan that measured the utilization before the
# spares existed would leave it. The check must reject the copy, so this
# target fails by design.
.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: place
	@mkdir -p $(FLOW_WORK)/bad
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_WORK)/bad/3_place_unplanned.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_area_unplanned.tcl
	CHECK_ODB=$(FLOW_WORK)/bad/3_place_unplanned.odb \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl
