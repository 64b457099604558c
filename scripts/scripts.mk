# ============================================================================
# scripts.mk  The project's own measurements and their bad inputs
# ============================================================================

FLOW_RESULTS        ?= build/flow/results/ihp-sg13g2/winkle_tm/base
FLOW_LOGS           ?= build/flow/logs/ihp-sg13g2/winkle_tm/base
LAYOUT_RESULTS      ?= build/flow/results/ihp-sg13g2/winkle_tm/eco

SCRIPT_WORK         ?= build/scripts
PINRULE_WORK        ?= build/pinrule
SCRIPT_REPORTS      ?= build/reports
SCRIPT_THREADS      ?= 2
OPENROAD_SCRIPT      = openroad -no_init -no_splash -threads $(SCRIPT_THREADS) -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# SKEW_SPEF may name extracted parasitics, whose record must name SKEW_ODB.
# Left empty, the skew scripts read the sign-off run's SPEF of each corner,
# or extract a routed database as sign-off does when that is missing or
# the sign-off report names another database.
SIGNOFF_OUT         ?= build/signoff/winkle_tm
SKEW_ODB            ?= $(LAYOUT_RESULTS)/6_final.odb
SKEW_SPEF           ?=
HOLD_ODB            ?= $(LAYOUT_RESULTS)/6_final.odb
HOLD_STAGES         ?= cts=$(CTS_ODB) global_route=$(GRT_ODB) routed=$(FLOW_RESULTS)/6_final.odb
HOLD_REPAIRS        ?= cts=$(FLOW_LOGS)/4_1_cts.log global_route=$(FLOW_LOGS)/5_1_grt.log eco=flow/eco.tcl
HOLD_LAST_STAGE     ?= eco
FLOORPLAN_ODB       ?= $(FLOW_RESULTS)/2_floorplan.odb
FOUR_STATE_NETLISTS ?= $(FLOW_RESULTS)/1_synth.v $(LAYOUT_RESULTS)/6_final.v
SCAN_NETLIST        ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_CHAIN_TABLE    ?= $(LAYOUT_RESULTS)/scan_chains.tsv
PINRULE_ODB         ?= $(LAYOUT_RESULTS)/6_final.odb
KEEPOUT_ODB         ?= $(LAYOUT_RESULTS)/6_final.odb
SPEF_ODB            ?= $(LAYOUT_RESULTS)/6_final.odb
SPEF_FILES          ?= $(addprefix $(LAYOUT_RESULTS)/,6_final.spef 6_final_slow.spef 6_final_fast.spef)
SPARE_ODB           ?= $(LAYOUT_RESULTS)/6_final.odb
SPARE_CHAINS        ?= 1
SKEW_DOC            ?= doc/skew_schedule.rst
SKEW_RUN            ?= runs/skew_schedule.rst
HOLD_DOC            ?= doc/hold_buffers.rst

# The generated documents name the run and the commit of the layout.
RUN_NAME            ?=
RUN_COMMIT          ?= $(shell git rev-parse --short HEAD)

.PHONY: own-checks skew hold-budget four-state scan-shift pin-rule keepout-shapes spef-match
.PHONY: own-checks-bad skew-bad hold-budget-bad four-state-bad scan-shift-bad pin-rule-bad keepout-shapes-bad
.PHONY: spef-match-bad spef-signoff-bad
.PHONY: spares spares-placed spares-bad-reach spares-bad-chain spares-bad-revision spares-placed-bad
.PHONY: check-floorplan-spare-bad

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
# Every check runs even when an earlier one fails, and the failures are
# listed at the end.
own-checks:
	@failed=""; \
	for check in spef-match hold-budget skew four-state scan-shift pin-rule keepout-shapes chain-flop eco-chain-flop sdc-grade \
	             spares; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Both corners, the worst paths at the group edges, then the skew schedule
# tables. A run that cannot report leaves no file, so the tables cannot be
# made from an old one. The tables count hold buffers from the hold-budget
# list, which is made first unless its record names this database.
skew:
	@mkdir -p $(SCRIPT_REPORTS)
	@if ! python3 scripts/spef_match.py check --database $(SKEW_ODB) $(SCRIPT_REPORTS)/hold_buffers.tsv > /dev/null; then \
	  $(MAKE) --no-print-directory hold-budget || true; \
	fi
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(SCRIPT_REPORTS)/skew_$$corner.tsv; \
	  SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SIGNOFF=$(SIGNOFF_OUT) SKEW_CORNER=$$corner \
	    SKEW_REPORTS=$(SCRIPT_REPORTS) $(OPENROAD_SCRIPT) scripts/clock_skew.tcl || status=1; \
	done; \
	for view in slow_func fast_func fast_shift; do \
	  rm -f $(SCRIPT_REPORTS)/skew_paths_$$view.tsv; \
	  SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SIGNOFF=$(SIGNOFF_OUT) SKEW_CORNER=$${view%_*} \
	    SKEW_MODE=$${view#*_} SKEW_REPORTS=$(SCRIPT_REPORTS) $(OPENROAD_SCRIPT) scripts/skew_paths.tcl || status=1; \
	done; \
	python3 scripts/skew_table.py --reports $(SCRIPT_REPORTS) --hold-buffers $(SCRIPT_REPORTS)/hold_buffers.tsv \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --doc $(SKEW_DOC) --runs $(SKEW_RUN) || status=1; \
	exit $$status

# The budget is judged first, and the report is written whatever the
# verdict, from a list that this run made.
hold-budget:
	@mkdir -p $(SCRIPT_REPORTS)
	@rm -f $(SCRIPT_REPORTS)/hold_buffers.tsv $(SCRIPT_REPORTS)/hold_buffers.tsv.database
	@status=0; \
	HOLD_ODB=$(HOLD_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) HOLD_LOGS=$(FLOW_LOGS) HOLD_STAGES="$(HOLD_STAGES)" \
	  HOLD_LAST_STAGE=$(HOLD_LAST_STAGE) \
	  HOLD_REPORTS=$(SCRIPT_REPORTS) $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl || status=1; \
	python3 scripts/hold_table.py --buffers $(SCRIPT_REPORTS)/hold_buffers.tsv \
	  $(addprefix --stage ,$(HOLD_STAGES)) $(addprefix --repair ,$(HOLD_REPAIRS)) \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --doc $(HOLD_DOC) || status=1; \
	exit $$status

four-state:
	@status=0; \
	for netlist in $(FOUR_STATE_NETLISTS); do \
	  scripts/four_state.sh $$netlist $(SCRIPT_WORK)/four_state/$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_TABLE) $(SCRIPT_WORK)/scan_shift

pin-rule:
	PINRULE_ODB=$(PINRULE_ODB) $(OPENROAD_SCRIPT) scripts/macro_pin_reset.tcl

# Every shape in the process-monitor keep-out, by layer
keepout-shapes:
	KEEPOUT_ODB=$(KEEPOUT_ODB) $(OPENROAD_SCRIPT) scripts/keepout_shapes.tcl

# Spare groups, reach, scan chains and revision field of the final layout
spares:
	@mkdir -p $(SCRIPT_REPORTS)
	SPARE_ODB=$(SPARE_ODB) SPARE_REPORT=$(SCRIPT_REPORTS)/spares.txt $(OPENROAD_SCRIPT) scripts/check_spares.tcl

# The same on the placed database, whose chains are not stitched yet (CI)
spares-placed:
	SPARE_ODB=$(PLACED_ODB) SPARE_CHAINS=0 $(OPENROAD_SCRIPT) scripts/check_spares.tcl

# The flow's extractions and the sign-off run against the layout's checksum
spef-match:
	python3 scripts/spef_match.py check --database $(SPEF_ODB) $(SPEF_FILES)
	python3 scripts/spef_match.py check-signoff --signoff $(SIGNOFF_OUT) --database $(SPEF_ODB)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each target damages a copy of the flow's result and must fail.
# own-checks-bad passes only when every one of them fails on the miss
# that its damage causes, not on some other miss or an error.
own-checks-bad:
	@mkdir -p $(SCRIPT_WORK)
	@status=0; \
	for entry in "skew-bad|^MISS  pclk port register u_apb_bridge.apb_pready" \
	             "hold-budget-bad|^MISS  hold-buffer area" \
	             "four-state-bad|^four_state_tb: fr_valid is x" \
	             "scan-shift-bad|^scan_shift_tb: chain 0 gave" \
	             "pin-rule-bad|^MISS  u_egress.u_buffer.buf_ram0.sram A_ADDR\[0\] driven by" \
	             "keepout-shapes-bad|^MISS  signal wire of keepout_intruder_net Metal2" \
	             "spef-match-bad|^MISS  .*6_final_slow.spef was extracted from" \
	             "spef-signoff-bad|^MISS  .*parasitics was extracted from" \
	             "chain-flop-bad|STA-2200.*get_property object is null" \
	             "eco-chain-flop-bad|^MISS  a diode ahead of the chain flop of .* changes what the ECO rule writes" \
	             "sdc-grade-literal|^MISS  130 MHz func: set_max_delay .* is 8\.695" \
	             "spares-bad-reach|^MISS  reach: .* from the nearest group, over 250 um" \
	             "spares-bad-chain|^MISS  chain from scan_in\[0\] holds the spare flip-flop spare_g00_flop" \
	             "spares-bad-revision|^MISS  revision bit 1 has no tie_hi cell"; do \
	  target=$${entry%%|*}; \
	  pattern=$${entry#*|}; \
	  log=$(SCRIPT_WORK)/$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    echo "$$target: the check accepted its bad input"; status=1; \
	  elif grep -q "$$pattern" $$log; then \
	    echo "$$target: rejected, as it must be ($$(grep -m 1 "$$pattern" $$log))"; \
	  else \
	    echo "$$target: failed without the expected miss, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy with the spare group removed whose loss breaks the reach, one with
# a spare flip-flop stitched into chain 0, and one without the unused tie of
# revision bit 1. SPARE_CHAINS=0 lets the first and last run on the placed
# database in CI.
spares-bad-reach:
	@mkdir -p $(SCRIPT_WORK)/spares_bad
	@rm -f $(SCRIPT_WORK)/spares_bad/group_removed.odb
	SPARE_ODB=$(SPARE_ODB) BAD_ODB=$(SCRIPT_WORK)/spares_bad/group_removed.odb \
	  $(OPENROAD_SCRIPT) tests/cases/spare_group_removed.tcl
	SPARE_ODB=$(SCRIPT_WORK)/spares_bad/group_removed.odb SPARE_CHAINS=$(SPARE_CHAINS) \
	  $(OPENROAD_SCRIPT) scripts/check_spares.tcl

spares-bad-chain:
	@mkdir -p $(SCRIPT_WORK)/spares_bad
	@rm -f $(SCRIPT_WORK)/spares_bad/spare_in_chain.odb
	SPARE_ODB=$(SPARE_ODB) BAD_ODB=$(SCRIPT_WORK)/spares_bad/spare_in_chain.odb \
	  $(OPENROAD_SCRIPT) tests/cases/spare_in_chain.tcl
	SPARE_ODB=$(SCRIPT_WORK)/spares_bad/spare_in_chain.odb $(OPENROAD_SCRIPT) scripts/check_spares.tcl

spares-bad-revision:
	@mkdir -p $(SCRIPT_WORK)/spares_bad
	@rm -f $(SCRIPT_WORK)/spares_bad/revision_tie_removed.odb
	SPARE_ODB=$(SPARE_ODB) BAD_ODB=$(SCRIPT_WORK)/spares_bad/revision_tie_removed.odb \
	  $(OPENROAD_SCRIPT) tests/cases/revision_tie_removed.tcl
	SPARE_ODB=$(SCRIPT_WORK)/spares_bad/revision_tie_removed.odb SPARE_CHAINS=$(SPARE_CHAINS) \
	  $(OPENROAD_SCRIPT) scripts/check_spares.tcl

# CI: the placed check and its two bad cases that need no chains, each bad
# case seen to fail with its own miss.
spares-placed-bad:
	@status=0; mkdir -p $(SCRIPT_WORK); \
	for entry in "spares-bad-reach|^MISS  reach: .* from the nearest group, over 250 um" \
	             "spares-bad-revision|^MISS  revision bit 1 has no tie_hi cell"; do \
	  target=$${entry%%|*}; pattern=$${entry#*|}; log=$(SCRIPT_WORK)/$$target.placed.log; \
	  if $(MAKE) --no-print-directory $$target SPARE_ODB=$(PLACED_ODB) SPARE_CHAINS=0 > $$log 2>&1; then \
	    echo "$$target: the check accepted its bad input"; status=1; \
	  elif grep -q "$$pattern" $$log; then \
	    echo "$$target: rejected, as it must be ($$(grep -m 1 "$$pattern" $$log))"; \
	  else \
	    cat $$log; echo "$$target: failed without the expected miss, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

skew-bad:
	@mkdir -p $(SCRIPT_WORK)/skew_bad
	SKEW_ODB=$(SKEW_ODB) BAD_ODB=$(SCRIPT_WORK)/skew_bad/late_port_register.odb \
	  $(OPENROAD_SCRIPT) tests/cases/late_port_register.tcl
	SKEW_ODB=$(SCRIPT_WORK)/skew_bad/late_port_register.odb SKEW_CORNER=slow \
	  SKEW_REPORTS=$(SCRIPT_WORK)/skew_bad $(OPENROAD_SCRIPT) scripts/clock_skew.tcl

hold-budget-bad:
	@rm -rf $(SCRIPT_WORK)/hold_bad
	@mkdir -p $(SCRIPT_WORK)/hold_bad/logs
	cp $(FLOW_LOGS)/*.log $(SCRIPT_WORK)/hold_bad/logs/
	HOLD_ODB=$(HOLD_ODB) BAD_ODB=$(SCRIPT_WORK)/hold_bad/excess_hold_repair.odb \
	  $(OPENROAD_SCRIPT) tests/cases/excess_hold_repair.tcl > $(SCRIPT_WORK)/hold_bad/logs/excess_hold_repair.log 2>&1
	HOLD_ODB=$(SCRIPT_WORK)/hold_bad/excess_hold_repair.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	  HOLD_LOGS=$(SCRIPT_WORK)/hold_bad/logs HOLD_STAGES="$(HOLD_STAGES)" HOLD_REPORTS=$(SCRIPT_WORK)/hold_bad \
	  $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl

four-state-bad:
	python3 tests/cases/cut_control_reset.py --port fr_valid $(lastword $(FOUR_STATE_NETLISTS)) \
	  $(SCRIPT_WORK)/four_state_bad/cut_control_reset.v
	scripts/four_state.sh $(SCRIPT_WORK)/four_state_bad/cut_control_reset.v $(SCRIPT_WORK)/four_state_bad

scan-shift-bad:
	python3 tests/cases/break_scan_chain.py --chain 0 $(SCAN_NETLIST) \
	  $(SCRIPT_WORK)/scan_shift_bad/break_scan_chain.v
	scripts/scan_shift.sh $(SCRIPT_WORK)/scan_shift_bad/break_scan_chain.v $(SCAN_CHAIN_TABLE) \
	  $(SCRIPT_WORK)/scan_shift_bad

pin-rule-bad:
	@mkdir -p $(PINRULE_WORK)
	@rm -f $(PINRULE_WORK)/reset_pin_register.odb
	PINRULE_ODB=$(PINRULE_ODB) BAD_ODB=$(PINRULE_WORK)/reset_pin_register.odb \
	  $(OPENROAD_SCRIPT) tests/cases/reset_pin_register.tcl
	PINRULE_ODB=$(PINRULE_WORK)/reset_pin_register.odb $(OPENROAD_SCRIPT) scripts/macro_pin_reset.tcl

keepout-shapes-bad:
	@mkdir -p $(SCRIPT_WORK)/keepout_bad
	@rm -f $(SCRIPT_WORK)/keepout_bad/keepout_shape.odb
	KEEPOUT_ODB=$(KEEPOUT_ODB) BAD_ODB=$(SCRIPT_WORK)/keepout_bad/keepout_shape.odb \
	  $(OPENROAD_SCRIPT) tests/cases/keepout_shape.tcl
	KEEPOUT_ODB=$(SCRIPT_WORK)/keepout_bad/keepout_shape.odb $(OPENROAD_SCRIPT) scripts/keepout_shapes.tcl

spef-match-bad:
	@mkdir -p $(SCRIPT_WORK)/spef_bad
	@rm -f $(SCRIPT_WORK)/spef_bad/moved_cell.odb
	SPEF_ODB=$(SPEF_ODB) BAD_ODB=$(SCRIPT_WORK)/spef_bad/moved_cell.odb $(OPENROAD_SCRIPT) tests/cases/moved_cell.tcl
	python3 scripts/spef_match.py check --database $(SCRIPT_WORK)/spef_bad/moved_cell.odb $(SPEF_FILES)

spef-signoff-bad:
	@mkdir -p $(SCRIPT_WORK)/spef_signoff_bad
	@rm -f $(SCRIPT_WORK)/spef_signoff_bad/moved_cell.odb
	SPEF_ODB=$(SPEF_ODB) BAD_ODB=$(SCRIPT_WORK)/spef_signoff_bad/moved_cell.odb \
	  $(OPENROAD_SCRIPT) tests/cases/moved_cell.tcl
	python3 scripts/spef_match.py check-signoff --signoff $(SIGNOFF_OUT) \
	  --database $(SCRIPT_WORK)/spef_signoff_bad/moved_cell.odb

# ----------------------------------------------------------------------------
# Chain flop of a scan input behind an antenna diode
# ----------------------------------------------------------------------------
# The chains are stitched when the clock tree is built, so the case needs a
# database from that stage on; it runs on the layout. The shift constraints time each scan input against the clock of its chain
# flop, the first endpoint of its fan-out with a clock pin. The case puts an
# antenna diode ahead of the flop among the endpoints of CHAIN_PORT in a
# copy of CHAIN_ODB, and the constraints written on the copy must equal
# those written on the database itself. chain-flop-bad runs it with a copy
# of the constraints that takes the first endpoint, the rule before this
# one, which must fail.
CHAIN_ODB  ?= $(LAYOUT_RESULTS)/6_final.odb
CHAIN_PORT ?= scan_in[0]
CHAIN_SDC  ?= constraints/shift.sdc
CHAIN_WORK ?= $(SCRIPT_WORK)/chain_flop

.PHONY: chain-flop chain-flop-bad

chain-flop:
	@rm -rf $(CHAIN_WORK) && mkdir -p $(CHAIN_WORK)
	CHAIN_ODB=$(CHAIN_ODB) BAD_ODB=$(CHAIN_WORK)/diode_before_flop.odb CHAIN_PORT='$(CHAIN_PORT)' \
	  $(OPENROAD_SCRIPT) tests/cases/diode_before_flop.tcl
	LOAD_ODB=$(CHAIN_ODB) LOAD_SDC=$(CHAIN_SDC) LOAD_OUT=$(CHAIN_WORK)/plain.sdc \
	  $(OPENROAD_SCRIPT) tests/load_sdc.tcl
	LOAD_ODB=$(CHAIN_WORK)/diode_before_flop.odb LOAD_SDC=$(CHAIN_SDC) LOAD_OUT=$(CHAIN_WORK)/diode.sdc \
	  $(OPENROAD_SCRIPT) tests/load_sdc.tcl
	@if ! grep -F 'get_ports {$(CHAIN_PORT)}' $(CHAIN_WORK)/plain.sdc | grep -q '^set_input_delay '; then \
	  echo "MISS  $(CHAIN_PORT) has no input delay in the constraints of $(CHAIN_ODB)"; exit 1; \
	fi
	@if ! cmp -s $(CHAIN_WORK)/plain.sdc $(CHAIN_WORK)/diode.sdc; then \
	  echo "MISS  a diode ahead of the chain flop of $(CHAIN_PORT) changes the written constraints:"; \
	  diff $(CHAIN_WORK)/plain.sdc $(CHAIN_WORK)/diode.sdc | head -n 8; exit 1; \
	fi
	@echo "chain-flop: with a diode ahead of its chain flop, $(CHAIN_PORT) keeps its constraints ($(notdir $(CHAIN_ODB)))"

chain-flop-bad:
	@mkdir -p $(SCRIPT_WORK)/chain_flop_bad
	python3 tests/cases/first_endpoint_rule.py constraints/shift.sdc \
	  $(SCRIPT_WORK)/chain_flop_bad/first_endpoint.sdc
	$(MAKE) --no-print-directory chain-flop CHAIN_SDC=$(SCRIPT_WORK)/chain_flop_bad/first_endpoint.sdc \
	  CHAIN_WORK=$(SCRIPT_WORK)/chain_flop_bad/work

# The ECO stage repairs hold with the same rule, written in its own lines
# of flow/eco.tcl. eco-chain-flop runs those lines on the database and on
# the copy with the diode, over the flow's constraints, and the two must
# write the same constraints. eco-chain-flop-bad runs a copy of the stage
# script with the first-endpoint rule, which must fail.
ECO_SCRIPT     ?= flow/eco.tcl
ECO_CHAIN_WORK ?= $(SCRIPT_WORK)/eco_chain_flop

.PHONY: eco-chain-flop eco-chain-flop-bad

eco-chain-flop:
	@rm -rf $(ECO_CHAIN_WORK) && mkdir -p $(ECO_CHAIN_WORK)
	CHAIN_ODB=$(CHAIN_ODB) BAD_ODB=$(ECO_CHAIN_WORK)/diode_before_flop.odb CHAIN_PORT='$(CHAIN_PORT)' \
	  $(OPENROAD_SCRIPT) tests/cases/diode_before_flop.tcl
	for copy in plain diode; do \
	  odb=$(CHAIN_ODB); [ $$copy = diode ] && odb=$(ECO_CHAIN_WORK)/diode_before_flop.odb; \
	  PROJECT_DIR=$(CURDIR) LOAD_ODB=$$odb LOAD_SDC=flow/flow.sdc ECO_SCRIPT=$(ECO_SCRIPT) \
	    LOAD_OUT=$(ECO_CHAIN_WORK)/$$copy.sdc $(OPENROAD_SCRIPT) tests/eco_scan_rule.tcl || exit 1; \
	done
	@if ! grep -F 'get_ports {$(CHAIN_PORT)}' $(ECO_CHAIN_WORK)/plain.sdc | grep -q '^set_input_delay 0.0000 .* -min '; then \
	  echo "MISS  the ECO rule gives $(CHAIN_PORT) no minimum input delay on $(CHAIN_ODB)"; exit 1; \
	fi
	@if ! cmp -s $(ECO_CHAIN_WORK)/plain.sdc $(ECO_CHAIN_WORK)/diode.sdc; then \
	  echo "MISS  a diode ahead of the chain flop of $(CHAIN_PORT) changes what the ECO rule writes:"; \
	  diff $(ECO_CHAIN_WORK)/plain.sdc $(ECO_CHAIN_WORK)/diode.sdc | head -n 8; exit 1; \
	fi
	@echo "eco-chain-flop: with a diode ahead of its chain flop, the ECO rule keeps the constraints of $(CHAIN_PORT) ($(notdir $(CHAIN_ODB)))"

eco-chain-flop-bad:
	@mkdir -p $(SCRIPT_WORK)/eco_chain_flop_bad
	python3 tests/cases/first_endpoint_rule.py flow/eco.tcl $(SCRIPT_WORK)/eco_chain_flop_bad/eco.tcl
	$(MAKE) --no-print-directory eco-chain-flop ECO_SCRIPT=$(SCRIPT_WORK)/eco_chain_flop_bad/eco.tcl \
	  ECO_CHAIN_WORK=$(SCRIPT_WORK)/eco_chain_flop_bad/work

# ----------------------------------------------------------------------------
# Core period of each speed grade
# ----------------------------------------------------------------------------
# Each mode's constraints are read on the layout at 115 and 130 MHz, each
# in a session of its own, and written back. clk_core of mode func and
# every set_max_delay of both modes must carry the grade's period, and the
# constraints must refuse to load without CORE_PERIOD_NS. sdc-grade-bad
# runs the check on a copy of the functional constraints that bounds the
# raw resets by 8.695 ns, which must be missed at 130 MHz.
SDC_FUNC   ?= constraints/func.sdc
SDC_SHIFT  ?= constraints/shift.sdc
GRADE_ODB  ?= $(LAYOUT_RESULTS)/6_final.odb
GRADE_WORK ?= build/sdc_grade

.PHONY: sdc-grade sdc-grade-literal sdc-grade-bad

sdc-grade:
	python3 scripts/sdc_grade.py --odb $(GRADE_ODB) --func $(SDC_FUNC) --shift $(SDC_SHIFT) \
	  --work $(GRADE_WORK) --threads 2

# Fails by design: the grade check on the damaged copy
sdc-grade-literal:
	@rm -rf $(GRADE_WORK)/bad && mkdir -p $(GRADE_WORK)/bad
	python3 tests/cases/sdc_grade_literal_bound.py constraints/func.sdc $(GRADE_WORK)/bad/func.sdc
	$(MAKE) --no-print-directory sdc-grade SDC_FUNC=$(GRADE_WORK)/bad/func.sdc GRADE_WORK=$(GRADE_WORK)/bad/work

sdc-grade-bad:
	@mkdir -p $(GRADE_WORK)
	@log=$(GRADE_WORK)/sdc_grade_bad.log; \
	pattern='^MISS  130 MHz func: set_max_delay .* is 8\.695'; \
	if $(MAKE) --no-print-directory sdc-grade-literal > $$log 2>&1; then \
	  echo "sdc-grade-bad: the check accepted a bound left at 8.695 ns"; exit 1; \
	elif grep -q "$$pattern" $$log; then \
	  echo "sdc-grade-bad: rejected, as it must be ($$(grep -m 1 "$$pattern" $$log))"; \
	else \
	  echo "sdc-grade-bad: failed without the expected miss, see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
.PHONY: layout-picture
layout-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(LAYOUT_RESULTS)/6_final.gds runs/layout.png \
	  --marks $(SCRIPT_REPORTS)/spares.txt

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------
# POWER_SIGNOFF is a sign-off output folder with the power check, and
# POWER_ODB the database that run judged. The tree-stage estimate reads the
# gate duties of flow/gate_duty.tsv, measured on release 1.1.
POWER_SIGNOFF       ?= $(SIGNOFF_OUT)
POWER_ODB           ?= $(LAYOUT_RESULTS)/6_final.odb
POWER_RUN           ?= the layout of commit $(RUN_COMMIT) and its sign-off power run
POWER_DOC           ?= $(SCRIPT_REPORTS)/clock_power.rst
GATE_DUTY           ?= $(SCRIPT_REPORTS)/gate_duty.tsv
STAGE_ODB           ?= $(FLOW_RESULTS)/4_cts.odb
STAGE_SDC           ?= $(FLOW_RESULTS)/4_cts.sdc
STAGE_REPORT        ?= $(SCRIPT_REPORTS)/clock_power_stage.txt

.PHONY: clock-power clock-power-bad clock-power-total-bad clock-power-stage clock-power-stage-bad

clock-power:
	python3 scripts/clock_power.py --signoff $(POWER_SIGNOFF) --database $(POWER_ODB) --run "$(POWER_RUN)" \
	  --rst $(POWER_DOC) --tsv $(SCRIPT_REPORTS)/clock_power.tsv --gate-duty $(GATE_DUTY) \
	  --work $(SCRIPT_WORK)/clock_power --threads $(SCRIPT_THREADS)

# A clock AND gate planted in one clock net of a copy of the layout
clock-power-bad:
	@mkdir -p $(SCRIPT_WORK)/clock_power_bad
	@rm -f $(SCRIPT_WORK)/clock_power_bad/clock_power_unknown.odb
	POWER_ODB=$(POWER_ODB) BAD_ODB=$(SCRIPT_WORK)/clock_power_bad/clock_power_unknown.odb \
	  $(OPENROAD_SCRIPT) tests/cases/clock_power_unknown.tcl
	@if python3 scripts/clock_power.py --signoff $(POWER_SIGNOFF) \
	      --database $(SCRIPT_WORK)/clock_power_bad/clock_power_unknown.odb --run "a planted clock AND gate" \
	      --rst $(SCRIPT_WORK)/clock_power_bad/clock_power.rst --tsv $(SCRIPT_WORK)/clock_power_bad/clock_power.tsv \
	      --gate-duty $(SCRIPT_WORK)/clock_power_bad/gate_duty.tsv --work $(SCRIPT_WORK)/clock_power_bad/work \
	      --threads $(SCRIPT_THREADS) > $(SCRIPT_WORK)/clock_power_bad/log 2>&1; then \
	  echo "clock-power-bad: the breakdown classified a planted AND gate"; exit 1; \
	elif grep -q "cannot classify the clock network" $(SCRIPT_WORK)/clock_power_bad/log; then \
	  echo "clock-power-bad: rejected, as it must be"; \
	else \
	  echo "clock-power-bad: failed without the expected message, see $(SCRIPT_WORK)/clock_power_bad/log"; exit 1; \
	fi

# A copy of the sign-off run with power_mw raised by 2%
clock-power-total-bad:
	@mkdir -p $(SCRIPT_WORK)/clock_power_total_bad
	python3 tests/cases/clock_power_total.py $(POWER_SIGNOFF) $(SCRIPT_WORK)/clock_power_total_bad/signoff
	@if python3 scripts/clock_power.py --signoff $(SCRIPT_WORK)/clock_power_total_bad/signoff --database $(POWER_ODB) \
	      --run "a raised power_mw" --rst $(SCRIPT_WORK)/clock_power_total_bad/clock_power.rst \
	      --tsv $(SCRIPT_WORK)/clock_power_total_bad/clock_power.tsv \
	      --gate-duty $(SCRIPT_WORK)/clock_power_total_bad/gate_duty.tsv \
	      --work $(SCRIPT_WORK)/clock_power_total_bad/work --threads $(SCRIPT_THREADS) \
	      > $(SCRIPT_WORK)/clock_power_total_bad/log 2>&1; then \
	  echo "clock-power-total-bad: the breakdown accepted a sum 2% off"; exit 1; \
	elif grep -q "at most 1%" $(SCRIPT_WORK)/clock_power_total_bad/log; then \
	  echo "clock-power-total-bad: rejected, as it must be"; \
	else \
	  echo "clock-power-total-bad: failed without the expected message, see $(SCRIPT_WORK)/clock_power_total_bad/log"; exit 1; \
	fi

clock-power-stage:
	@mkdir -p $(dir $(STAGE_REPORT))
	STAGE_ODB=$(STAGE_ODB) STAGE_SDC=$(STAGE_SDC) CLOCK_POWER_REPORT=$(STAGE_REPORT) \
	  $(OPENROAD_SCRIPT) tests/cases/clock_power_stage_session.tcl

# A gate table with one gate left out
clock-power-stage-bad:
	@mkdir -p $(SCRIPT_WORK)/clock_power_stage_bad
	python3 tests/cases/clock_power_missing_gate.py flow/gate_duty.tsv $(SCRIPT_WORK)/clock_power_stage_bad/gate_duty.tsv
	@if STAGE_ODB=$(STAGE_ODB) STAGE_SDC=$(STAGE_SDC) CLOCK_POWER_DUTY=$(SCRIPT_WORK)/clock_power_stage_bad/gate_duty.tsv \
	      CLOCK_POWER_REPORT=$(SCRIPT_WORK)/clock_power_stage_bad/report.txt \
	      $(OPENROAD_SCRIPT) tests/cases/clock_power_stage_session.tcl > $(SCRIPT_WORK)/clock_power_stage_bad/log 2>&1; then \
	  echo "clock-power-stage-bad: the estimate ran without a gate's duty"; exit 1; \
	elif grep -q "clock gates are not in" $(SCRIPT_WORK)/clock_power_stage_bad/log; then \
	  echo "clock-power-stage-bad: rejected, as it must be"; \
	else \
	  echo "clock-power-stage-bad: failed without the expected message, see $(SCRIPT_WORK)/clock_power_stage_bad/log"; exit 1; \
	fi
