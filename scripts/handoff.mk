# ============================================================================
# handoff.mk  Hand-off views of winkle_tm and their check
# ============================================================================

LAYOUT_RESULTS     ?= build/flow/results/ihp-sg13g2/winkle_tm/eco
HANDOFF_WORK       ?= build/handoff
HANDOFF_THREADS    ?= 4

HANDOFF_ODB         = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_SPEFS       = $(addprefix $(LAYOUT_RESULTS)/,6_final.spef 6_final_slow.spef 6_final_fast.spef)
HANDOFF_OPENROAD    = timeout 900 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA         = timeout 900 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_LIBS        = winkle_tm_slow_1p08V_125C.lib winkle_tm_typ_1p20V_25C.lib winkle_tm_fast_1p32V_m40C.lib
HANDOFF_SMALL       = winkle_tm.lef $(HANDOFF_LIBS) winkle_tm_func.sdc winkle_tm_shift.sdc

.PHONY: handoff handoff-commit check-views check-views-bad view-reference view-compare

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The views are made from the flow's ECO results as they stand, so that
# they can be built before sign-off runs. Nothing here rebuilds the flow.
handoff:
	LAYOUT_RESULTS=$(LAYOUT_RESULTS) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) VIEW_TOLERANCE=$(VIEW_TOLERANCE) scripts/handoff/build_views.sh

# Copies the small views over the committed ones, to be committed.
handoff-commit:
	@for file in $(HANDOFF_SMALL); do \
	  test -f $(HANDOFF_WORK)/$$file || { echo "handoff-commit: $(HANDOFF_WORK)/$$file does not exist"; exit 1; }; \
	done
	@mkdir -p handoff
	cp $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_SMALL)) handoff/

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------
# The models are nominal and were written with ideal edges at their clock
# pins. Sign-off derates every cell and net by 5% early and late, which
# moves a port's slack by up to 0.2 ns on the 4 ns of clock insertion
# (2.7 ns, and the port registers within 0.3 ns of the mean) and input
# logic that the specification allows. The slower edge of the clock
# drivers, which the models do not see, moved clk_core by 0.06 ns at the
# slow corner, and the wrapper counts each data port's driver in once more
# (about 0.01 ns). The sum, 0.27 ns, is rounded up.
VIEW_TOLERANCE     ?= 0.35
VIEW_LEF           ?= $(HANDOFF_WORK)/winkle_tm.lef
VIEW_LIBS          ?= $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LIBS))
VIEW_NETLIST       ?= $(HANDOFF_WORK)/winkle_tm.v
VIEW_POWER_NETLIST ?= $(HANDOFF_WORK)/winkle_tm_power.v
VIEW_FUNC_SDC      ?= $(HANDOFF_WORK)/winkle_tm_func.sdc
VIEW_FLAT          ?= $(HANDOFF_WORK)/check/flat
VIEW_CHECK         ?= $(HANDOFF_WORK)/check

check-views:
	@rm -rf $(VIEW_CHECK)
	@$(MAKE) --no-print-directory view-reference
	@$(MAKE) --no-print-directory view-compare

# Port slacks of the flat layout with the flow's extraction
view-reference:
	@for file in $(HANDOFF_ODB) $(HANDOFF_SPEFS); do \
	  test -f $$file || { echo "view-reference: $$file does not exist, so $(LAYOUT_RESULTS) holds no complete ECO result"; exit 1; }; \
	done
	@mkdir -p $(VIEW_FLAT)
	@status=0; \
	for corner in slow typ fast; do \
	  rm -f $(VIEW_FLAT)/$$corner.tsv; \
	  CHECK_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RESULTS=$(LAYOUT_RESULTS) \
	    CHECK_SLACKS=$(VIEW_FLAT)/$$corner.tsv \
	    $(HANDOFF_OPENROAD) scripts/handoff/port_slack.tcl > $(VIEW_FLAT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(port_slack|ERROR)' $(VIEW_FLAT)/$$corner.log || status=1; \
	done; \
	exit $$status

# Every view's ports and the abstract's blockages, then each corner's model
# in its wrapper against the flat layout. The slacks are compared only once
# the ports agree.
view-compare:
	@mkdir -p $(VIEW_CHECK)
	python3 scripts/handoff/check_ports.py --netlist $(VIEW_NETLIST) --power-netlist $(VIEW_POWER_NETLIST) \
	  --lef $(VIEW_LEF) --liberty $(VIEW_LIBS) --wrapper $(VIEW_CHECK)/winkle_tm_wrapper.v
	@HANDOFF_ODB=$(HANDOFF_ODB) CHECK_LEF=$(VIEW_LEF) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_abstract.tcl > $(VIEW_CHECK)/abstract.log 2>&1; \
	status=$$?; \
	grep -E '^(check_abstract|MISS|ERROR)' $(VIEW_CHECK)/abstract.log; \
	if grep -iE '(^|\[)warning' $(VIEW_CHECK)/abstract.log; then status=1; fi; \
	exit $$status
	@status=0; \
	set -- $(VIEW_LIBS); \
	for corner in slow typ fast; do \
	  rm -f $(VIEW_CHECK)/model_$$corner.tsv; \
	  CHECK_CORNER=$$corner CHECK_MODEL=$$1 CHECK_WRAPPER=$(VIEW_CHECK)/winkle_tm_wrapper.v \
	    HANDOFF_SDC=$(VIEW_FUNC_SDC) CHECK_REFERENCE=$(VIEW_FLAT)/$$corner.tsv \
	    CHECK_SLACKS=$(VIEW_CHECK)/model_$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff/model_slack.tcl > $(VIEW_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(model_slack|ERROR)' $(VIEW_CHECK)/model_$$corner.log || status=1; \
	  python3 scripts/handoff/compare_slack.py --corner $$corner --flat $(VIEW_FLAT)/$$corner.tsv \
	    --model $(VIEW_CHECK)/model_$$corner.tsv --tolerance $(VIEW_TOLERANCE) || status=1; \
	  shift; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: failed"; exit 1; fi; \
	echo "check-views: ports agree and every model is within $(VIEW_TOLERANCE) ns of the flat layout"

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------
# Each case damages a copy of one view, and view-compare must fail on it
# with the miss that the damage causes. check-views-bad passes only when
# every case is rejected so. The flat slacks are timed once for all cases.
VIEW_BAD = $(HANDOFF_WORK)/bad

check-views-bad:
	@rm -rf $(VIEW_BAD)
	@$(MAKE) --no-print-directory view-reference VIEW_FLAT=$(VIEW_BAD)/flat
	@set -- $(VIEW_LIBS); slow=$$1; typ=$$2; \
	python3 tests/cases/view_rename_port.py $(VIEW_LEF) $(VIEW_BAD)/rename_port/winkle_tm.lef && \
	python3 tests/cases/view_block_keepout.py $(VIEW_LEF) $(VIEW_BAD)/block_keepout/winkle_tm.lef && \
	python3 tests/cases/view_flip_direction.py $$typ $(VIEW_BAD)/flip_direction/$$(basename $$typ) && \
	python3 tests/cases/view_slow_arc.py $$slow $(VIEW_BAD)/slow_arc/$$(basename $$slow) || exit 1; \
	status=0; \
	for entry in "rename_port|VIEW_LEF=$(VIEW_BAD)/rename_port/winkle_tm.lef|^MISS  winkle_tm.lef lacks the port fr_ready" \
	             "block_keepout|VIEW_LEF=$(VIEW_BAD)/block_keepout/winkle_tm.lef|^MISS  winkle_tm.lef blocks Metal1 over the keep-out" \
	             "flip_direction|VIEW_LIBS=$$slow $(VIEW_BAD)/flip_direction/$$(basename $$typ) $$3|^MISS  sw_tready is input in" \
	             "slow_arc|VIEW_LIBS=$(VIEW_BAD)/slow_arc/$$(basename $$slow) $$typ $$3|^MISS  fr_valid setup: slack"; do \
	  name=$${entry%%|*}; rest=$${entry#*|}; setting=$${rest%%|*}; pattern=$${rest#*|}; \
	  log=$(VIEW_BAD)/$$name.log; \
	  if $(MAKE) --no-print-directory view-compare VIEW_FLAT=$(VIEW_BAD)/flat VIEW_CHECK=$(VIEW_BAD)/$$name \
	       "$$setting" > $$log 2>&1; then \
	    echo "$$name: the check accepted its bad view"; status=1; \
	  elif grep -q "$$pattern" $$log; then \
	    echo "$$name: rejected, as it must be ($$(grep -m 1 "$$pattern" $$log))"; \
	  else \
	    echo "$$name: failed without the expected miss, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
