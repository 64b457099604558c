# ============================================================================
# Makefile  Winkle-TM build, checks and hand-off
# ============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/winkle_tm.toml
CHECK_CORES ?= 8

include flow/flow.mk
include scripts/scripts.mk

.PHONY: all ci ci-function bench mutants coverage model signoff clean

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

# The bad-floorplan target must fail, so its failure is what passes here.
ci: ci-function place check-floorplan signoff-early
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/flow/check_bad.log 2>&1; then \
	  echo "ci: the floorplan check accepted a macro inside the keep-out"; exit 1; \
	else \
	  echo "ci: the floorplan check rejects a macro inside the keep-out, as it must"; \
	fi
	@echo "ci: 5 passed, 0 failed"

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------
# The own checks run whatever the verdict, and their misses are listed in
# signoff/pending beside the command's.
signoff: eco
	-signoff run $(CONFIG) -j $(CHECK_CORES) --out build/signoff/winkle_tm
	$(MAKE) --no-print-directory own-checks

clean:
	rm -rf build/flow build/signoff build/model
