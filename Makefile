# ============================================================================
# Makefile  Winkle-TM build, checks and hand-off
# ============================================================================

SHELL         := /bin/bash
CONFIG        ?= signoff/winkle_tm.toml
FIX_CONFIG    ?= signoff/winkle_tm_fix.toml
FIX_SIGNOFF_OUT ?= build/signoff/winkle_tm_fix
CHECK_CORES   ?= 8
SIGNOFF_OUT   ?= build/signoff/winkle_tm
SIGNOFF_FLAGS ?=

include flow/flow.mk
include scripts/scripts.mk
include scripts/handoff.mk
include tests/formal/formal.mk
include flow/fix.mk

.PHONY: all ci ci-function ci-fix-function signoff-base bench mutants coverage model signoff signoff-bad clean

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

# The bench, coverage and mutants of the functional ECO run on the patched
# copy of the RTL.
ci-fix-function: fix-rtl
	signoff run $(FIX_CONFIG) --only lock,design,bench,mutants -j $(CHECK_CORES) --out build/signoff/fix_function

# The bad-floorplan target must fail, so its failure is what passes here.
ci: ci-function ci-fix-function mutant-proofs mutant-proofs-bad claim-holders claim-holders-bad parser-stalls \
    parser-stalls-bad place check-floorplan signoff-early
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/flow/check_bad.log 2>&1; then \
	  echo "ci: the floorplan check accepted a macro inside the keep-out"; exit 1; \
	else \
	  echo "ci: the floorplan check rejects a macro inside the keep-out, as it must"; \
	fi
	@echo "ci: 12 passed, 0 failed"

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------
# The release is the functional ECO, so make signoff builds the released
# layout, applies the ECO and builds the hand-off views from the ECO layout,
# since sign-off compares the committed ones with them. The view check
# follows the sign-off run, whose extraction it reads. The view check and
# the own checks run whatever the verdict, and the target fails if the
# sign-off run or any check failed.
signoff: fix handoff-fix
	@status=0; \
	signoff run $(FIX_CONFIG) $(SIGNOFF_FLAGS) -j $(CHECK_CORES) --out $(FIX_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-views-fix || status=1; \
	$(MAKE) --no-print-directory own-checks-fix || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off, the view check or an own check failed"; fi; \
	exit $$status

# The released layout of the frozen RTL under its own configuration, which
# stays OPEN on the rows of signoff/pending. Its views are built into
# build/handoff and are not committed.
signoff-base: eco handoff
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(CHECK_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-base: sign-off, the view check or an own check failed"; fi; \
	exit $$status

# A copy of the configuration whose design names a missing source, judged
# by the design check alone. make signoff must fail on it.
signoff-bad: fix-rtl
	@mkdir -p build/signoff_bad
	python3 -c "import json; d = json.load(open('$(FIX_WORK)/design.json')); d['files'].append('rtl/wtm_missing.sv'); \
	  json.dump(d, open('build/signoff_bad/design.json', 'w'), indent=1)"
	sed -e 's|^design *=.*|design  = "build/signoff_bad/design.json"|' $(FIX_CONFIG) > build/signoff_bad/winkle_tm_fix.toml
	@if $(MAKE) --no-print-directory signoff FIX_CONFIG=build/signoff_bad/winkle_tm_fix.toml \
	      SIGNOFF_FLAGS="--only design" FIX_SIGNOFF_OUT=build/signoff_bad/out; then \
	  echo "signoff-bad: make signoff passed on a missing source"; exit 1; \
	else \
	  echo "signoff-bad: make signoff failed on a missing source, as it must"; \
	fi

clean:
	rm -rf build/flow build/signoff build/model
