# sequential equivalence of each clock-gated unit against its own version at the release 1.3 baseline.
# two proofs run at a time, each with two engines, so four threads.
PROOF_JOBS = 2
PROOF_BASELINE = 2bd9e5c

.PHONY: gating-proof gating-proof-test
gating-proof:
	python3 tests/proofs/gate_proof.py --baseline $(PROOF_BASELINE) --jobs $(PROOF_JOBS) --out build/proofs/units

# changes to the baseline units: a correct hand-made gate must prove, and a gate or load that misses
# a condition must fail with a counterexample, also through each cut of the SRAM and list words
gating-proof-test:
	python3 tests/proofs/gate_proof.py --baseline $(PROOF_BASELINE) --jobs $(PROOF_JOBS) --out build/proofs/faults --faults
