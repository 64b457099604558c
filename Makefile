# ============================================================================
# Makefile  Winkle-TM build, checks and hand-off
# ============================================================================

SHELL           := /bin/bash
CONFIG          ?= signoff/winkle_tm.toml
CONFIG_130      ?= signoff/winkle_tm_130.toml
CHECK_CORES     ?= 8
SIGNOFF_OUT     ?= build/signoff/winkle_tm
SIGNOFF_OUT_130 ?= build/signoff/winkle_tm_130
SIGNOFF_FLAGS   ?=

include flow/flow.mk
include scripts/scripts.mk
include scripts/handoff.mk
include tests/formal/formal.mk

.PHONY: all ci ci-function ci-function-130 bench mutants coverage model signoff signoff-bad clean
.PHONY: full-buffer-race-bad ci-function-all ci-floorplan-bad ci-sdc-grade

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CHECK_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(CHECK_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(CHECK_CORES) --out build/signoff/coverage

# Protocol models, outside CI
model:
	$(MAKE) -C model

# The full_buffer run's check that its race gave both outcomes, on a copy of
# the bench that releases the read-out only after each probe, at the 130 MHz
# grade. The run must stop with the check's message.
RACE_BAD := build/race_bad
full-buffer-race-bad:
	@rm -rf $(RACE_BAD)
	@mkdir -p $(RACE_BAD)
	python3 tests/cases/full_buffer_late_release.py tb/winkle_tm_tb.sv $(RACE_BAD)/winkle_tm_tb.sv
	python3 -c "import json; d = json.load(open('design_130.json')); b = d['bench']; \
	  b['files'] = ['$(RACE_BAD)/winkle_tm_tb.sv' if f == 'tb/winkle_tm_tb.sv' else f for f in b['files']]; \
	  b['plusargs'] = ['+test=full_buffer']; json.dump(d, open('$(RACE_BAD)/design.json', 'w'), indent=1)"
	sed -e 's|^design *=.*|design  = "$(RACE_BAD)/design.json"|' $(CONFIG_130) > $(RACE_BAD)/winkle_tm_130.toml
	@if signoff run $(RACE_BAD)/winkle_tm_130.toml --only design,bench -j 2 --out $(RACE_BAD)/out \
	      > $(RACE_BAD)/run.log 2>&1; then \
	  echo "full-buffer-race-bad: the bench passed on a race that releases the read-out too late"; exit 1; \
	fi
	@grep -q "^BENCH FAIL full_buffer: bench: the plain race did not give both outcomes on the last free segments" \
	    $(RACE_BAD)/out/bench/run.test=full_buffer.log || \
	  { cat $(RACE_BAD)/run.log; echo "full-buffer-race-bad: the run failed without the check's message"; exit 1; }
	@echo "full-buffer-race-bad: the bench stops on a race that releases the read-out too late, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out build/signoff/function

# The 130 MHz grade runs the bench at 7.692 ns.
ci-function-130:
	signoff run signoff/winkle_tm_130.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) \
	  --out build/signoff/function_130

# The function runs of both grades and the bad case of the full_buffer
# race check run side by side, each with its own log, printed in turn; the
# target fails if any of them fails.
CI_CORES ?= 5
ci-function-all:
	@mkdir -p build/ci
	@status=0; \
	$(MAKE) --no-print-directory ci-function CHECK_CORES=$(CI_CORES) > build/ci/function.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory ci-function-130 CHECK_CORES=$(CI_CORES) > build/ci/function_130.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory full-buffer-race-bad > build/ci/race_bad.log 2>&1 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	cat build/ci/function.log build/ci/function_130.log build/ci/race_bad.log; \
	if [ $$status -ne 0 ]; then echo "ci: a function run or the race check's bad case failed"; fi; \
	exit $$status

# CI runs in two phases of groups side by side (scripts/ci_groups.sh),
# each group a make of its own with its own log, printed in turn: first
# the function runs, the formal proofs and probes, and the flow through
# placement; then the checks on the placed database. Run one after
# another they took 1,850 s on a clean clone of this machine; the
# placement chain alone takes about 700 s and the function runs about
# 500 s, so they overlap. The later checks run at 4 threads each.
CI_LATE_CORES ?= 4
ci:
	@MAKE="$(MAKE)" scripts/ci_groups.sh \
	  function "ci-function-all" \
	  formal "mutant-proofs mutant-proofs-bad claim-holders claim-holders-bad parser-stalls parser-stalls-bad" \
	  flow "place"
	@MAKE="$(MAKE)" scripts/ci_groups.sh \
	  floorplan "check-floorplan ci-floorplan-bad FLOW_CORES=$(CI_LATE_CORES)" \
	  early "signoff-early FLOW_CORES=$(CI_LATE_CORES)" \
	  early_130 "signoff-early-130 FLOW_CORES=$(CI_LATE_CORES)" \
	  spares "spares-placed spares-placed-bad id-read-bad" \
	  placement "placement-env" \
	  grade "ci-sdc-grade"
	@echo "ci: 21 passed, 0 failed"

# The bad-floorplan targets must fail, so their failure is what passes here.
ci-floorplan-bad:
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/flow/check_bad.log 2>&1; then \
	  echo "ci: the floorplan check accepted a macro inside the keep-out"; exit 1; \
	else \
	  echo "ci: the floorplan check rejects a macro inside the keep-out, as it must"; \
	fi
	@if $(MAKE) --no-print-directory check-floorplan-spare-bad > build/flow/check_spare_bad.log 2>&1; then \
	  echo "ci: the floorplan check accepted a database without its planned spare area"; exit 1; \
	elif grep -q "^FAIL  utilization .* no planned spare area" build/flow/check_spare_bad.log; then \
	  echo "ci: the floorplan check rejects a database without its planned spare area, as it must"; \
	else \
	  cat build/flow/check_spare_bad.log; echo "ci: the floorplan check failed without the expected miss"; exit 1; \
	fi

# The grade check of the constraints on the placed database, and its bad case
ci-sdc-grade: place
	$(MAKE) --no-print-directory sdc-grade GRADE_ODB=$(PLACED_ODB)
	$(MAKE) --no-print-directory sdc-grade-bad GRADE_ODB=$(PLACED_ODB)

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------
# Flow through the ECO stage, then the views, since sign-off compares the
# committed ones with them. The one layout is signed off at both speed
# grades, by two sign-off runs side by side, each with its own log. The
# view check follows them and reads the extraction of the 115 MHz run. The
# view check and the own checks run whatever the verdicts, and the target
# fails if a sign-off run or any check failed.
signoff: eco
	$(MAKE) --no-print-directory handoff
	@status=0; mkdir -p build/signoff; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(CHECK_CORES) --out $(SIGNOFF_OUT) \
	  > build/signoff/run_115.log 2>&1 & first=$$!; \
	signoff run $(CONFIG_130) $(SIGNOFF_FLAGS) -j $(CHECK_CORES) --out $(SIGNOFF_OUT_130) \
	  > build/signoff/run_130.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat build/signoff/run_115.log build/signoff/run_130.log; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run, the view check or an own check failed"; fi; \
	exit $$status

# A copy of the configuration whose design names a missing source, judged
# by the design check alone. make signoff must fail on it.
signoff-bad:
	@mkdir -p build/signoff_bad
	python3 -c "import json; d = json.load(open('design.json')); d['files'].append('rtl/wtm_missing.sv'); \
	  json.dump(d, open('build/signoff_bad/design.json', 'w'), indent=1)"
	sed -e 's|^design *=.*|design  = "build/signoff_bad/design.json"|' $(CONFIG) > build/signoff_bad/winkle_tm.toml
	@if $(MAKE) --no-print-directory signoff CONFIG=build/signoff_bad/winkle_tm.toml \
	      CONFIG_130=build/signoff_bad/winkle_tm.toml SIGNOFF_FLAGS="--only design" \
	      SIGNOFF_OUT=build/signoff_bad/out SIGNOFF_OUT_130=build/signoff_bad/out_130; then \
	  echo "signoff-bad: make signoff passed on a missing source"; exit 1; \
	else \
	  echo "signoff-bad: make signoff failed on a missing source, as it must"; \
	fi

clean:
	rm -rf build/flow build/signoff build/model

# ----------------------------------------------------------------------------
# Trial metal-only change
# ----------------------------------------------------------------------------
# The layout of make metal judged at both grades against the base's final
# database and the trial's own RTL, then an ID read over APB on its netlist.
# The bench is not run on it: its model reads the base's revision.
METAL_SIGNOFF_ONLY = routing,antenna,drc,lvs,slack,equiv,rtl,frozen
METAL_VARS = -D results=$(METAL_RESULTS) -D base=$(METAL_RESULTS)
METAL_ID  ?= 57544D02
.PHONY: metal-signoff id-read-bad
metal-signoff: metal
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/winkle_tm_metal.toml $(METAL_VARS) --only $(METAL_SIGNOFF_ONLY) -j $(CHECK_CORES) \
	  --out build/signoff/metal > build/signoff/metal_115.log 2>&1 & first=$$!; \
	signoff run signoff/winkle_tm_metal_130.toml $(METAL_VARS) --only $(METAL_SIGNOFF_ONLY) -j $(CHECK_CORES) \
	  --out build/signoff/metal_130 > build/signoff/metal_130.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat build/signoff/metal_115.log build/signoff/metal_130.log; \
	scripts/id_read.sh $(METAL_RESULTS)/6_final.v $(METAL_ID) build/scripts/id_read_metal || status=1; \
	if [ $$status -ne 0 ]; then echo "metal-signoff: a trial sign-off run or the ID read failed"; fi; \
	exit $$status

# The ID read on the base's synthesized netlist, expecting the trial's
# revision: it must fail with the value that the base reads.
id-read-bad:
	@if scripts/id_read.sh $(FLOW_RESULTS)/1_synth.v $(METAL_ID) build/scripts/id_read_bad > build/scripts/id_read_bad.log 2>&1; then \
	  echo "id-read-bad: the ID read accepted the base's revision as $(METAL_ID)"; exit 1; \
	fi
	@grep -q "^id_read_tb: FAIL ID reads 0x57544d01" build/scripts/id_read_bad.log || \
	  { cat build/scripts/id_read_bad.log; echo "id-read-bad: failed without the expected miss"; exit 1; }
	@echo "id-read-bad: the ID read rejects the base's revision 0x01 against $(METAL_ID), as it must"

# ----------------------------------------------------------------------------
# Repeatability of detailed placement
# ----------------------------------------------------------------------------
# The detailed placement step run four times on the placed design's resized
# database, side by side. placement-env gives three of the runs one unread
# environment variable of different lengths and fails when a database
# differs (in CI). placement-env-same gives all four the same environment.
# placement-env-bad runs the step with the tool's optimize_mirroring, which
# flow/detail_place.tcl leaves out, and passes only when the probe fails on
# it; whether it does follows the tool's environment-dependent result, so
# it is not in CI.
.PHONY: placement-env placement-env-same placement-env-bad
placement-env: place
	tests/probes/placement_env.sh $(FLOW_WORK) build/probes/placement_env
placement-env-same: place
	tests/probes/placement_env.sh $(FLOW_WORK) build/probes/placement_env_same --same
placement-env-bad: place
	@if tests/probes/placement_env.sh $(FLOW_WORK) build/probes/placement_env_bad --mirroring; then \
	  echo "placement-env-bad: the probe passed with the tool's mirroring"; exit 1; \
	else echo "placement-env-bad: the probe failed with the tool's mirroring, as it should"; fi
