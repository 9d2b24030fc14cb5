# Equivalence of surviving mutants with the design

MUTANTS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MUTANTS_ROOT := $(abspath $(MUTANTS_DIR)/../..)
MUTANTS_BUILD ?= $(MUTANTS_ROOT)/build/mutants
MUTANTS_SECONDS ?= 600

.PHONY: mutants-equivalence mutants-selftest

# The elastic buffer's write count while the writer waits for the reader to stop
mutants-equivalence:
	@cd $(MUTANTS_ROOT) && $(MUTANTS_DIR)/equivalence.sh wait_stop $(MUTANTS_BUILD)/wait_stop $(MUTANTS_SECONDS)

# The same change one writer state later is not equivalent, and the proof must say so
mutants-selftest:
	@$(MUTANTS_ROOT)/checks/expect_failure.sh $(MUTANTS_BUILD)/selftest \
	  "mutant equivalence, the write count in the wait for the reader to start" "NOT EQUIVALENT, wait_start" \
	    "cd $(MUTANTS_ROOT) && $(MUTANTS_DIR)/equivalence.sh wait_start $(MUTANTS_BUILD)/wait_start $(MUTANTS_SECONDS)"
