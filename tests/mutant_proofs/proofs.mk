# Mutant proofs

.PHONY: mutant-proofs mutant-proofs-sanity

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS := booth_sign midpoint_gate
MUTANT_PROOF_FLAGS ?=

# Prove each surviving mutant equal to the lane at its outputs
mutant-proofs:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
		python3 tests/mutant_proofs/run_proof.py --build $(MUTANT_PROOF_DIR) $(MUTANT_PROOF_FLAGS) $$proof || status=1; \
	done; \
	exit $$status

# Run each proof on a mutant that does change the outputs, which must end in a counterexample
mutant-proofs-sanity:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
		python3 tests/mutant_proofs/run_proof.py --build $(MUTANT_PROOF_DIR) $(MUTANT_PROOF_FLAGS) --sanity $$proof || status=1; \
	done; \
	exit $$status
