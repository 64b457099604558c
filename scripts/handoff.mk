# ============================================================================
# handoff.mk  Hand-off views of winkle_tm and their check
# ============================================================================

LAYOUT_RESULTS     ?= build/flow/results/ihp-sg13g2/winkle_tm/eco
HANDOFF_WORK       ?= build/handoff
HANDOFF_THREADS    ?= 4
HANDOFF_NOTES      ?= doc/release_notes.rst
HANDOFF_TARGET     ?= handoff
HANDOFF_SOURCE     ?= the routed layout that the flow's ECO stage writes

HANDOFF_ODB         = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_SPEF        = $(LAYOUT_RESULTS)/6_final.spef
HANDOFF_OPENROAD    = timeout 900 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA         = timeout 900 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS     = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS        = $(foreach view,$(HANDOFF_CORNERS),winkle_tm_$(view)_max.lib winkle_tm_$(view)_min.lib)
HANDOFF_GRADES      = 115mhz 130mhz
HANDOFF_SDCS        = $(foreach grade,$(HANDOFF_GRADES),winkle_tm_func_$(grade).sdc winkle_tm_shift_$(grade).sdc)
HANDOFF_SMALL       = winkle_tm.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-commit check-views check-views-bad view-reference view-compare

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The views are made from the flow's ECO results as they stand, so that
# they can be built before sign-off runs. Nothing here rebuilds the flow.
handoff:
	LAYOUT_RESULTS=$(LAYOUT_RESULTS) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_NOTES=$(HANDOFF_NOTES) HANDOFF_TARGET=$(HANDOFF_TARGET) HANDOFF_SOURCE="$(HANDOFF_SOURCE)" VIEW_OPTIMISM=$(VIEW_OPTIMISM) VIEW_PESSIMISM=$(VIEW_PESSIMISM) \
	  scripts/handoff/build_views.sh

# Copies the small views over the committed ones, to be committed. A
# committed model or SDC that the build no longer writes is removed, since
# sign-off compares every committed one with a built one.
handoff-commit:
	@for file in $(HANDOFF_SMALL); do \
	  test -f $(HANDOFF_WORK)/$$file || { echo "handoff-commit: $(HANDOFF_WORK)/$$file does not exist"; exit 1; }; \
	done
	@mkdir -p handoff
	rm -f $(filter-out $(addprefix handoff/,$(HANDOFF_LIBS)),$(wildcard handoff/*.lib))
	rm -f $(filter-out $(addprefix handoff/,$(HANDOFF_SDCS)),$(wildcard handoff/*.sdc))
	cp $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_SMALL)) handoff/

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------
# The specification lets a model read a port's slack worse than the flat
# layout, and better by at most 20 ps. Both bounds hold for every arc
# class: input setup, input hold, and the late and the early arrival of
# the clock-to-output arcs.
#
# The bound on pessimism follows from the fit of the arcs. Every setup and
# hold value and both clock-to-output tables of each arc, the late one in
# the maximum model and the early one in the minimum model, are moved onto
# the flat timing at the drivers, loads and derates of the hand-off
# constraints, so a model differs from the flat layout only by what the
# fit leaves:
#   Liberty values carry 5 decimals, so each is rounded by up to 0.005 ps.
#   The slack files carry 4 decimals, which puts up to 0.1 ps on the
#   difference of two slacks.
#   The fit reads the flow's typical extraction with the corner's scale in
#   the header, as sign-off writes the extraction that this check reads,
#   so the two files differ only in their date line.
# The sum stays below 0.11 ps and is rounded up to 1 ps. A model that is
# more pessimistic than that was not fitted to this layout.
VIEW_OPTIMISM      ?= 0.020
VIEW_PESSIMISM     ?= 0.001
VIEW_LEF           ?= $(HANDOFF_WORK)/winkle_tm.lef
VIEW_LIBS          ?= $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LIBS))
VIEW_NETLIST       ?= $(HANDOFF_WORK)/winkle_tm.v
VIEW_POWER_NETLIST ?= $(HANDOFF_WORK)/winkle_tm_power.v

# The models are checked at 130 MHz, the grade at which the layout is
# closed and the models are fitted. The flat reference reads
# constraints/func.sdc at the CORE_PERIOD_NS that flow/flow.mk exports,
# which must then be 7.692 as well.
VIEW_FUNC_SDC      ?= $(HANDOFF_WORK)/winkle_tm_func_130mhz.sdc
VIEW_FLAT          ?= $(HANDOFF_WORK)/check/flat
VIEW_CHECK         ?= $(HANDOFF_WORK)/check
VIEW_SIGNOFF       ?= $(SIGNOFF_OUT)
SPEF_MATCH         ?= scripts/spef_match.py

check-views:
	@rm -rf $(VIEW_CHECK)
	@$(MAKE) --no-print-directory view-reference
	@$(MAKE) --no-print-directory view-compare

# Port slacks of the flat layout. Sign-off's extraction is read when its
# run holds one, and only once spef_match.py has found the layout's
# checksum among the inputs of that run.
view-reference:
	@test -f $(HANDOFF_ODB) || \
	  { echo "view-reference: $(HANDOFF_ODB) does not exist, so $(LAYOUT_RESULTS) holds no complete ECO result"; exit 1; }
	@mkdir -p $(VIEW_FLAT)
	@status=0; \
	signoff_spef=""; \
	if ls $(VIEW_SIGNOFF)/parasitics/*.spef > /dev/null 2>&1; then \
	  python3 $(SPEF_MATCH) check-signoff --signoff $(VIEW_SIGNOFF) --database $(HANDOFF_ODB) || exit 1; \
	  signoff_spef=$(VIEW_SIGNOFF)/parasitics; \
	  echo "view-reference: sign-off's extraction in $$signoff_spef"; \
	else \
	  test -f $(HANDOFF_SPEF) || \
	    { echo "view-reference: $(HANDOFF_SPEF) does not exist, and $(VIEW_SIGNOFF) holds no extraction"; exit 1; }; \
	  echo "view-reference: $(VIEW_SIGNOFF) holds no sign-off extraction, so the flow's is read"; \
	fi; \
	for entry in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${entry%%:*}; \
	  spef=""; \
	  if [ -n "$$signoff_spef" ]; then \
	    spef=$$signoff_spef/$${entry#*:}.spef; \
	    test -f $$spef || { echo "view-reference: $$spef does not exist"; exit 1; }; \
	  fi; \
	  rm -f $(VIEW_FLAT)/$$corner.tsv; \
	  CHECK_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RESULTS=$(LAYOUT_RESULTS) CHECK_SPEF=$$spef \
	    CHECK_SLACKS=$(VIEW_FLAT)/$$corner.tsv \
	    $(HANDOFF_OPENROAD) scripts/handoff/port_slack.tcl > $(VIEW_FLAT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(port_slack|ERROR)' $(VIEW_FLAT)/$$corner.log || status=1; \
	done; \
	exit $$status

# Every view's ports, the pairing of each corner's maximum and minimum
# model and the abstract's blockages, then each corner's pair in its
# wrapper against the flat layout. The slacks are compared only once the
# ports agree.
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
	  CHECK_CORNER=$$corner CHECK_MODEL_MAX=$$1 CHECK_MODEL_MIN=$$2 CHECK_WRAPPER=$(VIEW_CHECK)/winkle_tm_wrapper.v \
	    HANDOFF_SDC=$(VIEW_FUNC_SDC) CHECK_REFERENCE=$(VIEW_FLAT)/$$corner.tsv \
	    CHECK_SLACKS=$(VIEW_CHECK)/model_$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff/model_slack.tcl > $(VIEW_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(model_slack|ERROR)' $(VIEW_CHECK)/model_$$corner.log || status=1; \
	  python3 scripts/handoff/compare_slack.py --corner $$corner --flat $(VIEW_FLAT)/$$corner.tsv \
	    --model $(VIEW_CHECK)/model_$$corner.tsv --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) || status=1; \
	  shift 2; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: failed"; exit 1; fi; \
	echo "check-views: ports agree and no arc class of any model is more than $(VIEW_OPTIMISM) ns optimistic or $(VIEW_PESSIMISM) ns pessimistic"

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------
# Each case damages a copy of one view, or of both models of one corner
# where a wrong fit would give both the same error, and view-compare must
# fail on it with the miss that the damage causes. check-views-bad passes
# only when every case is rejected so. The flat slacks are timed once for
# all cases.
VIEW_BAD = $(HANDOFF_WORK)/bad

check-views-bad:
	@rm -rf $(VIEW_BAD)
	@$(MAKE) --no-print-directory view-reference VIEW_FLAT=$(VIEW_BAD)/flat
	@set -- $(VIEW_LIBS); slow_max=$$1; slow_min=$$2; typ_max=$$3; typ_min=$$4; fast_max=$$5; fast_min=$$6; \
	bad() { echo $(VIEW_BAD)/$$1/$$(basename $$2); }; \
	python3 tests/cases/view_rename_port.py $(VIEW_LEF) $(VIEW_BAD)/rename_port/winkle_tm.lef && \
	python3 tests/cases/view_block_keepout.py $(VIEW_LEF) $(VIEW_BAD)/block_keepout/winkle_tm.lef && \
	python3 tests/cases/view_flip_direction.py $$typ_max $$(bad flip_direction $$typ_max) && \
	python3 tests/cases/view_early_hold.py $$slow_max $$(bad lone_hold $$slow_max) && \
	python3 tests/cases/view_early_hold.py --check setup $$slow_max $$(bad early_setup $$slow_max) && \
	python3 tests/cases/view_early_hold.py --check setup $$slow_min $$(bad early_setup $$slow_min) && \
	python3 tests/cases/view_early_hold.py $$fast_max $$(bad early_hold $$fast_max) && \
	python3 tests/cases/view_early_hold.py $$fast_min $$(bad early_hold $$fast_min) && \
	python3 tests/cases/view_slow_arc.py $$slow_max $$(bad slow_arc $$slow_max) && \
	python3 tests/cases/view_fast_output.py $$slow_max $$(bad fast_output $$slow_max) && \
	python3 tests/cases/view_slow_arc.py --delay 0.050 $$fast_min $$(bad late_early_output $$fast_min) && \
	python3 tests/cases/view_slow_arc.py --delay 0.500 $$slow_min $$(bad crossed_output $$slow_min) || exit 1; \
	status=0; \
	for entry in "rename_port|VIEW_LEF=$(VIEW_BAD)/rename_port/winkle_tm.lef|^MISS  winkle_tm.lef lacks the port fr_ready" \
	             "block_keepout|VIEW_LEF=$(VIEW_BAD)/block_keepout/winkle_tm.lef|^MISS  winkle_tm.lef blocks Metal1 over the keep-out" \
	             "flip_direction|VIEW_LIBS=$$slow_max $$slow_min $$(bad flip_direction $$typ_max) $$typ_min $$fast_max $$fast_min|^MISS  sw_tready is input in" \
	             "lone_hold|VIEW_LIBS=$$(bad lone_hold $$slow_max) $$slow_min $$typ_max $$typ_min $$fast_max $$fast_min|^MISS  .* differ in line .* (pin sw_tvalid)" \
	             "early_setup|VIEW_LIBS=$$(bad early_setup $$slow_max) $$(bad early_setup $$slow_min) $$typ_max $$typ_min $$fast_max $$fast_min|^MISS  sw_tvalid setup: slack .* optimistic" \
	             "early_hold|VIEW_LIBS=$$slow_max $$slow_min $$typ_max $$typ_min $$(bad early_hold $$fast_max) $$(bad early_hold $$fast_min)|^MISS  sw_tvalid hold: slack .* optimistic" \
	             "slow_arc|VIEW_LIBS=$$(bad slow_arc $$slow_max) $$slow_min $$typ_max $$typ_min $$fast_max $$fast_min|^MISS  fr_valid setup, clock-to-output late: slack .* pessimistic" \
	             "fast_output|VIEW_LIBS=$$(bad fast_output $$slow_max) $$slow_min $$typ_max $$typ_min $$fast_max $$fast_min|^MISS  fr_valid setup, clock-to-output late: slack .* optimistic" \
	             "late_early_output|VIEW_LIBS=$$slow_max $$slow_min $$typ_max $$typ_min $$fast_max $$(bad late_early_output $$fast_min)|^MISS  fr_valid hold, clock-to-output early: slack .* optimistic" \
	             "crossed_output|VIEW_LIBS=$$slow_max $$(bad crossed_output $$slow_min) $$typ_max $$typ_min $$fast_max $$fast_min|^MISS  fr_valid: the cell_rise delays of .* do not lie below"; do \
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
