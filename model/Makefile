# ============================================================================
# Makefile  Murphi protocol model checks
# ============================================================================

BUILD   := ../build/model
THREADS := 2
TIMEOUT := 300
MODELS  := compression context_loop
RUNS    := $(MODELS:%=run-%)

# Deadlock is checked by each model's liveness property, because the clock
# rule and the frame arrivals are always enabled.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off

.PHONY: all $(RUNS)
.SECONDARY:
.DELETE_ON_ERROR:
.NOTPARALLEL:

all: $(RUNS)

# ============================================================================
# Checker generation
# ============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

# The checker exits non-zero on an error, and timeout gives 124.
$(RUNS): run-%: $(BUILD)/%
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: $$(grep 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
