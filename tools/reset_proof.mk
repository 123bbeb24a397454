# formal proof that the unit assertions stay silent before the first reset of their clock domain: make reset-proof
# the proofs run one after another, each on two solver processes

RESET_PROOF_DIR ?= $(BUILD_DIR)/reset_proof
RESET_PROOF_TIMEOUT_S ?= 600
RESET_PROOF_OPTIONS ?=

.PHONY: reset-proof
reset-proof:
	python3 $(PROJECT_DIR)/scripts/reset_proof.py --work $(RESET_PROOF_DIR) \
		--timeout $(RESET_PROOF_TIMEOUT_S) $(RESET_PROOF_OPTIONS)
