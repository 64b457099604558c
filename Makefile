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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(CHECK_CORES) --out build/signoff/function

# The 130 MHz grade runs the bench at 7.692 ns. Its open rows are in
# signoff/pending.
ci-function-130:
	signoff run signoff/winkle_tm_130.toml --only lock,design,bench,mutants -j $(CHECK_CORES) \
	  --out build/signoff/function_130

# The bad-floorplan target must fail, so its failure is what passes here.
ci: ci-function ci-function-130 mutant-proofs mutant-proofs-bad claim-holders claim-holders-bad \
    parser-stalls parser-stalls-bad place check-floorplan signoff-early signoff-early-130
	$(MAKE) --no-print-directory sdc-grade GRADE_ODB=$(PLACED_ODB)
	$(MAKE) --no-print-directory sdc-grade-bad GRADE_ODB=$(PLACED_ODB)
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/flow/check_bad.log 2>&1; then \
	  echo "ci: the floorplan check accepted a macro inside the keep-out"; exit 1; \
	else \
	  echo "ci: the floorplan check rejects a macro inside the keep-out, as it must"; \
	fi
	@echo "ci: 15 passed, 0 failed"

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
