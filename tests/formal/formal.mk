# ============================================================================
# formal.mk  Equivalence proofs of the surviving mutants
# ============================================================================

FORMAL_WORK ?= build/formal

.PHONY: mutant-proofs mutant-proofs-bad claim-holders claim-holders-bad

# One line per mutant, PROVED, FAILED or UNDECIDED
mutant-proofs:
	@mkdir -p $(FORMAL_WORK)
	PROOF_CASE=good PROOF_WORK=$(FORMAL_WORK) yosys -q -c tests/formal/prove.tcl

# Each proof with a change that alters an output must end in a counterexample
mutant-proofs-bad:
	@mkdir -p $(FORMAL_WORK)
	PROOF_CASE=bad PROOF_WORK=$(FORMAL_WORK) yosys -q -c tests/formal/prove.tcl

# ----------------------------------------------------------------------------
# Frames holding claims
# ----------------------------------------------------------------------------
# At most four frames hold claims when a frame claims (interface
# specification, section 6), proved by k-induction on the parser with free
# inputs. The bad case lets the parser keep five frames open and must end in
# a counterexample.
HOLDERS_WORK = $(FORMAL_WORK)/claim_holders

claim-holders:
	@rm -rf $(HOLDERS_WORK) && mkdir -p $(HOLDERS_WORK)
	cp tests/formal/claim_holders.sv tests/formal/claim_holders.sby rtl/wtm_pkg.sv rtl/wtm_parser.sv \
	  rtl/wtm_clock_gate.sv $(HOLDERS_WORK)/
	printf 'module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);\n  assign GCLK = CLK;\nendmodule\n' \
	  > $(HOLDERS_WORK)/gate_cell.sv
	cd $(HOLDERS_WORK) && timeout 600 sby -f claim_holders.sby prove > prove.log 2>&1 || { tail -n 5 prove.log; exit 1; }
	@grep -q "successful proof by k-induction" $(HOLDERS_WORK)/claim_holders_prove/logfile.txt
	@echo "claim-holders: PROVED, at most four frames hold claims at a claim"

claim-holders-bad:
	@rm -rf $(HOLDERS_WORK)_bad && mkdir -p $(HOLDERS_WORK)_bad
	cp tests/formal/claim_holders.sv tests/formal/claim_holders.sby rtl/wtm_pkg.sv rtl/wtm_clock_gate.sv $(HOLDERS_WORK)_bad/
	sed 's/localparam int          OPEN_FRAMES = 4;/localparam int          OPEN_FRAMES = 5;/' rtl/wtm_parser.sv \
	  > $(HOLDERS_WORK)_bad/wtm_parser.sv
	@grep -q "OPEN_FRAMES = 5;" $(HOLDERS_WORK)_bad/wtm_parser.sv
	printf 'module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);\n  assign GCLK = CLK;\nendmodule\n' \
	  > $(HOLDERS_WORK)_bad/gate_cell.sv
	@cd $(HOLDERS_WORK)_bad && if timeout 600 sby -f claim_holders.sby bad > bad.log 2>&1; then \
	  echo "claim-holders-bad: five open frames passed"; exit 1; fi
	@grep -q "counterexample trace" $(HOLDERS_WORK)_bad/claim_holders_bad/logfile.txt || \
	  { echo "claim-holders-bad: failed without a counterexample"; exit 1; }
	@echo "claim-holders-bad: five open frames rejected, as they must be ($$(grep -m1 'failed assertion' $(HOLDERS_WORK)_bad/claim_holders_bad/logfile.txt | sed 's/.*summary: *//'))"

# ----------------------------------------------------------------------------
# Stage-A holds of the parser in the bench (mutant 104)
# ----------------------------------------------------------------------------
# A measurement, not a proof: the runs of the bench on the RTL with
# probes bound in (tests/probes/parser_stalls.sh). parser-stalls-bad
# holds stage B at the last beats of long frames and must report exposed
# holds.
PROBE_WORK = build/probes/parser_stalls

.PHONY: parser-stalls parser-stalls-bad

parser-stalls:
	tests/probes/parser_stalls.sh design.json $(PROBE_WORK)

parser-stalls-bad:
	@if tests/probes/parser_stalls.sh design.json $(PROBE_WORK)_bad --force-stall \
	    > $(PROBE_WORK)_bad.log 2>&1; then \
	  echo "parser-stalls-bad: forced stalls gave no exposed hold"; exit 1; \
	fi
	@grep -q "^EXPOSED" $(PROBE_WORK)_bad.log || \
	  { echo "parser-stalls-bad: failed without exposed holds, see $(PROBE_WORK)_bad.log"; tail -n 5 $(PROBE_WORK)_bad.log; exit 1; }
	@echo "parser-stalls-bad: forced stalls rejected, as they must be ($$(grep -m 1 '^EXPOSED' $(PROBE_WORK)_bad.log))"

# ----------------------------------------------------------------------------
# Exposed stage-A holds of the ingress unit (mutant 104)
# ----------------------------------------------------------------------------
# wtm_ingress under legal inputs, with enq_ready low for at most four
# cycles in a row while enq_valid is high. ingress-holds is a bounded run,
# ingress-holds-bad allows 40 cycles and must end in a counterexample, and
# ingress-holds-prove runs PDR until the time limit.
# None of them is part of ci.
HOLDS_WORK        = $(FORMAL_WORK)/ingress_holds
HOLDS_DEPTH      ?= 28
HOLDS_BMC_LIMIT  ?= 1200
HOLDS_PROVE_LIMIT ?= 1800

.PHONY: ingress-holds ingress-holds-bad ingress-holds-prove

ingress-holds:
	HOLDS_DEPTH=$(HOLDS_DEPTH) HOLDS_LIMIT=$(HOLDS_BMC_LIMIT) \
	  tests/formal/ingress_holds/ingress_holds.sh bmc rtl $(HOLDS_WORK)/bmc

ingress-holds-bad:
	tests/formal/ingress_holds/ingress_holds.sh bad rtl $(HOLDS_WORK)/bad

ingress-holds-prove:
	HOLDS_LIMIT=$(HOLDS_PROVE_LIMIT) tests/formal/ingress_holds/ingress_holds.sh prove rtl $(HOLDS_WORK)/prove
