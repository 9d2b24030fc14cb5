# Equivalence of surviving mutants with the design

MUTANTS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MUTANTS_ROOT := $(abspath $(MUTANTS_DIR)/../..)
MUTANTS_BUILD ?= $(MUTANTS_ROOT)/build/mutants
MUTANTS_SECONDS ?= 600

# Survivors proved to change no output, each as tb/README.rst describes
MUTANTS_PROVED := wait_stop queue_reset matched_words pointer_sync_bit repair_start reset_seen_scheduler \
  reset_seen_transmitter

.PHONY: mutants-equivalence mutants-selftest

# Run every proof, and fail if any of them does not hold
mutants-equivalence:
	@cd $(MUTANTS_ROOT) && failed=0; \
	for variant in $(MUTANTS_PROVED); do \
	  $(MUTANTS_DIR)/equivalence.sh $$variant $(MUTANTS_BUILD)/$$variant $(MUTANTS_SECONDS) || failed=$$((failed + 1)); \
	done; \
	echo "mutant equivalence: $$failed of $(words $(MUTANTS_PROVED)) proofs failed"; \
	[ $$failed -eq 0 ]

# The same change one writer state later, and the pointer synchronizer's mutant with seven word
# clock edges in a core cycle, are not equivalent, and the proofs must say so. The repair's proof
# must fail once its receiver takes SWEEP_REQ during a repair.
mutants-selftest:
	@$(MUTANTS_ROOT)/checks/expect_failure.sh $(MUTANTS_BUILD)/selftest \
	  "mutant equivalence, the write count in the wait for the reader to start" "NOT EQUIVALENT, wait_start" \
	    "cd $(MUTANTS_ROOT) && $(MUTANTS_DIR)/equivalence.sh wait_start $(MUTANTS_BUILD)/wait_start $(MUTANTS_SECONDS)" \
	  "mutant equivalence, the pointer synchronizer with a fast word clock" "NOT EQUIVALENT, pointer_sync_bit_fast" \
	    "cd $(MUTANTS_ROOT) && $(MUTANTS_DIR)/equivalence.sh pointer_sync_bit_fast $(MUTANTS_BUILD)/pointer_sync_bit_fast $(MUTANTS_SECONDS)" \
	  "mutant equivalence, the repair's start with SWEEP_REQ taken during a repair" "NOT EQUIVALENT, repair_start_unguarded" \
	    "cd $(MUTANTS_ROOT) && $(MUTANTS_DIR)/equivalence.sh repair_start_unguarded $(MUTANTS_BUILD)/repair_start_unguarded $(MUTANTS_SECONDS)"
