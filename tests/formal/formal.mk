# ============================================================================
# formal.mk  Equivalence proofs of the surviving mutants
# ============================================================================

FORMAL_WORK ?= build/formal

.PHONY: mutant-proofs mutant-proofs-bad

# One line per mutant, PROVED, FAILED or UNDECIDED
mutant-proofs:
	@mkdir -p $(FORMAL_WORK)
	PROOF_CASE=good PROOF_WORK=$(FORMAL_WORK) yosys -q -c tests/formal/prove.tcl

# Each proof with a change that alters an output must end in a counterexample
mutant-proofs-bad:
	@mkdir -p $(FORMAL_WORK)
	PROOF_CASE=bad PROOF_WORK=$(FORMAL_WORK) yosys -q -c tests/formal/prove.tcl
