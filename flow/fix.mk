# ============================================================================
# fix.mk  Functional ECO of the patched RTL on the released layout
# ============================================================================

FIX_PATCH     ?= eco/rtl.patch
FIX_WORK      ?= build/fix
FIX_EXPECTED  ?= eco/registers.txt
FIX_RTL        = $(FIX_WORK)/rtl
FIX_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/winkle_tm/fix
FIX_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/winkle_tm/fix
FIX_GDS        = $(FIX_RESULTS)/6_final.gds
FIX_LIBERTY    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib)

# The package comes first, as in config.mk. Files that the patch adds are
# read from its headers.
FIX_FILES      = $(sort $(notdir $(RTL_FILES)) \
                   $(notdir $(filter rtl/%.sv,$(shell sed -n 's|^+++ b/||p' $(FIX_PATCH) 2>/dev/null))))
FIX_VERILOG    = $(abspath $(FIX_RTL))/wtm_pkg.sv \
                 $(addprefix $(abspath $(FIX_RTL))/,$(filter-out wtm_pkg.sv,$(FIX_FILES)))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FIX_SYNTH_INPUTS    = $(FIX_PATCH) $(SYNTH_INPUTS) design.json
FIX_REGISTER_INPUTS = scripts/fix_cones.py $(FIX_EXPECTED)
FIX_ECO_INPUTS      = flow/fix.tcl flow/fix_repair.tcl flow/eco_route.tcl

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------
# The patch must apply without fuzz to a fresh copy of rtl/. The design
# description for sign-off names the patched copy.
FIX_COPY  = rm -rf $(FIX_RTL) && mkdir -p $(FIX_RTL) && cp rtl/*.sv $(FIX_RTL)/ && \
            patch -p1 -F 0 -N -s -d $(FIX_WORK) < $(FIX_PATCH) && \
            sed 's|"rtl/|"$(FIX_RTL)/|' design.json > $(FIX_WORK)/design.json
FIX_SYNTH = $(FIX_COPY) && $(ORFS) FLOW_VARIANT=fix VERILOG_FILES="$(FIX_VERILOG)"

# Registers whose next state differs between the released and the patched
# synthesis, which must be the list that comes with the patch.
FIX_REGISTERS = python3 scripts/fix_cones.py compare --old $(FLOW_RESULTS)/1_synth.v \
                  --new $(FIX_RESULTS)/1_synth.v --liberty $(FIX_LIBERTY) \
                  --work $(FIX_RESULTS)/compare --out $(FIX_RESULTS)/changed_registers.txt && \
                python3 scripts/fix_cones.py expect --found $(FIX_RESULTS)/changed_registers.txt \
                  --expected $(FIX_EXPECTED) && \
                python3 scripts/fix_cones.py cones --old $(FLOW_RESULTS)/1_synth.v \
                  --new $(FIX_RESULTS)/1_synth.v --liberty $(FIX_LIBERTY) \
                  --changed $(FIX_RESULTS)/changed_registers.txt --out $(FIX_RESULTS)/fix_cones.tcl

# The cone copy starts from the released layout and writes 6_0_fix.odb,
# and fix_repair.tcl repairs the new cells and writes 6_1_fill.odb.
FIX_SETUP = mkdir -p $(FIX_RESULTS) && \
            rm -f $(FIX_RESULTS)/6_0_fix.odb $(FIX_RESULTS)/6_1_fill.odb && \
            cp $(ECO_RESULTS)/6_final.odb $(FIX_RESULTS)/6_0_release.odb && \
            cp $(ECO_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_0_release.sdc && \
            cp $(ECO_RESULTS)/scan_chains.tsv $(FIX_RESULTS)/scan_chains.tsv && \
            $(ORFS) FLOW_VARIANT=fix RUN_LOG_NAME_STEM=6_0_fix \
              RUN_SCRIPT=$(abspath flow/fix.tcl) run && \
            test -f $(FIX_RESULTS)/6_0_fix.odb && \
            $(ORFS) FLOW_VARIANT=fix RUN_LOG_NAME_STEM=6_0_repair \
              RUN_SCRIPT=$(abspath flow/fix_repair.tcl) run && \
            test -f $(FIX_RESULTS)/6_1_fill.odb && \
            cp $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_final.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: fix fix-rtl fix-synth fix-registers fix-registers-bad

# The patched RTL and its design description alone, for the function checks
fix-rtl:
	$(FIX_COPY)


fix-synth: eco
	$(call run_stage,fix_synth,$(FIX_SYNTH_INPUTS),$(FLOW_STAMPS)/eco,do-yosys-canonicalize do-yosys do-1_synth,$(FIX_RESULTS)/1_synth.v,$(FIX_SYNTH))

fix-registers: fix-synth
	$(call run_stage,fix_registers,$(FIX_REGISTER_INPUTS),$(FLOW_STAMPS)/synth $(FLOW_STAMPS)/fix_synth,,$(FIX_RESULTS)/fix_cones.tcl,$(FIX_REGISTERS))

fix: fix-registers
	$(call run_stage,fix_eco,$(FIX_ECO_INPUTS),$(FLOW_STAMPS)/eco $(FLOW_STAMPS)/fix_registers,,$(FIX_RESULTS)/6_1_fill.odb,$(FIX_SETUP))
	$(call run_stage,fix_report,$(REPORT_INPUTS),$(FLOW_STAMPS)/fix_eco,FLOW_VARIANT=fix do-6_report,$(FIX_REPORTS)/6_final_summary.rpt)
	$(call run_stage,fix_gds,,$(FLOW_STAMPS)/fix_eco,FLOW_VARIANT=fix do-gds,$(FIX_GDS))

# A register list that names one register more than the patch changes must
# be refused, on the comparison that make fix made.
fix-registers-bad:
	@test -f $(FIX_RESULTS)/changed_registers.txt || \
	  { echo "fix-registers-bad: $(FIX_RESULTS)/changed_registers.txt does not exist (make fix)"; exit 1; }
	@if python3 scripts/fix_cones.py expect --found $(FIX_RESULTS)/changed_registers.txt \
	     --expected tests/cases/fix_registers_extra.txt > $(FIX_RESULTS)/expect_bad.log 2>&1; then \
	  echo "fix-registers-bad: the register check accepted a wrong list"; exit 1; \
	elif grep -q "^MISS  u_ingress.admission.available\[0\] is listed" $(FIX_RESULTS)/expect_bad.log; then \
	  echo "fix-registers-bad: rejected, as it must be ($$(grep -m1 '^MISS' $(FIX_RESULTS)/expect_bad.log))"; \
	else \
	  echo "fix-registers-bad: failed without the expected miss, see $(FIX_RESULTS)/expect_bad.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Views and own checks of the ECO layout
# ----------------------------------------------------------------------------
# The release is the ECO layout, so its views, the view check and the own
# checks run on it and on its sign-off run. They write the generated
# documents after those of the released layout.
FIX_HANDOFF = build/handoff_fix
FIX_SOURCE  = the layout of the functional ECO that make fix writes
FIX_CHECKS  = LAYOUT_RESULTS=$(FIX_RESULTS) SIGNOFF_OUT=$(FIX_SIGNOFF_OUT) \
              SCRIPT_REPORTS=build/reports_fix SCRIPT_WORK=build/scripts_fix \
              HOLD_STAGES="cts=$(CTS_ODB) global_route=$(GRT_ODB) routed=$(FLOW_RESULTS)/6_final.odb eco=$(ECO_RESULTS)/6_final.odb" \
              HOLD_REPAIRS="$(HOLD_REPAIRS) fix=flow/fix_repair.tcl" HOLD_LAST_STAGE=fix \
              FOUR_STATE_NETLISTS="$(FIX_RESULTS)/1_synth.v $(FIX_RESULTS)/6_final.v"

.PHONY: handoff-fix check-views-fix own-checks-fix own-checks-bad-fix

handoff-fix: fix
	$(MAKE) --no-print-directory handoff LAYOUT_RESULTS=$(FIX_RESULTS) HANDOFF_WORK=$(FIX_HANDOFF) \
	  HANDOFF_TARGET=handoff-fix HANDOFF_SOURCE="$(FIX_SOURCE)"

check-views-fix:
	$(MAKE) --no-print-directory check-views LAYOUT_RESULTS=$(FIX_RESULTS) HANDOFF_WORK=$(FIX_HANDOFF) \
	  VIEW_SIGNOFF=$(FIX_SIGNOFF_OUT)

own-checks-fix:
	$(MAKE) --no-print-directory own-checks $(FIX_CHECKS)

# The bad inputs of every own check, made from the ECO layout
own-checks-bad-fix:
	$(MAKE) --no-print-directory own-checks-bad $(FIX_CHECKS)

# Single own checks of the ECO layout, for the faults of its sign-off
.PHONY: four-state-fix scan-shift-fix pin-rule-fix keepout-shapes-fix skew-fix hold-budget-fix
.PHONY: spef-match-fix chain-flop-fix eco-chain-flop-fix

four-state-fix scan-shift-fix pin-rule-fix keepout-shapes-fix skew-fix hold-budget-fix spef-match-fix chain-flop-fix \
eco-chain-flop-fix:
	$(MAKE) --no-print-directory $(@:-fix=) $(FIX_CHECKS)
