# Engineering changes on copies of the frozen design

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)
ECO_BUILD ?= $(abspath $(or $(BUILD),build))/eco
ECO_CASES := $(ECO_BUILD)/cases
ECO_TRACE := $(ECO_BUILD)/trace

# Word clock stopped outside idle (C-3): the bench patch, its run, and the cases that the
# release RTL fails
ECO_BENCH_PATCH ?= $(ECO_DIR)/word_clock_stop/bench.patch
ECO_RUN ?= wclk_stop
ECO_EXPECTED_FAILURES ?= word_clock_stop_in_search word_clock_stop_in_check \
  word_clock_stop_waiting_for_sdm word_clock_stop_waiting_for_sdm_module_0 \
  word_clock_stop_in_data_mode word_clock_stop_in_check_word_reset

.PHONY: eco-cases-on-release eco-cases-seen-to-fail eco-trace

# Copy the release RTL and bench into a folder, and apply only the bench patch
define eco_copy
	@echo "== eco: release rtl/ and tb/ with $(notdir $(ECO_BENCH_PATCH)) in $(1)"
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(1)/
	patch -p1 -s -d $(1) < $(ECO_BENCH_PATCH)
endef

# Run the new cases on the release RTL in both simulators, and name each failed case
eco-cases-on-release:
	$(call eco_copy,$(ECO_CASES))
	@status=0; \
	$(MAKE) --no-print-directory -C $(ECO_CASES) -I $(ECO_ROOT) -f tb/bench.mk bench \
	  RUNS='$(ECO_RUN)' BUILD=$(ECO_CASES)/build || status=$$?; \
	echo "== eco: failed cases and their errors"; \
	grep -E "^(CASE .* FAILED|ERROR)" $(ECO_CASES)/build/logs/*-test-$(ECO_RUN).log \
	  | sed "s|^$(ECO_CASES)/build/logs/||" || echo "none"; \
	exit $$status

# Expect every listed case to fail on the release RTL in both simulators, and keep the record
eco-cases-seen-to-fail:
	@mkdir -p $(ECO_BUILD)
	@{ \
	status=0; \
	$(MAKE) --no-print-directory eco-cases-on-release > $(ECO_BUILD)/cases_on_release.log 2>&1 || status=$$?; \
	missed=0; \
	if [ $$status -eq 0 ]; then echo "NOT seen to fail: the run passed"; missed=1; fi; \
	for simulator in verilator four-state; do \
	  log=$(ECO_CASES)/build/logs/$$simulator-test-$(ECO_RUN).log; \
	  for name in $(ECO_EXPECTED_FAILURES); do \
	    if grep -q "^CASE $$name \.\.\. FAILED" $$log 2>/dev/null; then \
	      echo "seen to fail: $$simulator $$name"; \
	    else \
	      echo "NOT seen to fail: $$simulator $$name"; \
	      missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	grep -E "^(ERROR|BENCH)" $(ECO_CASES)/build/logs/verilator-test-$(ECO_RUN).log | sed 's/^/  verilator: /' || true; \
	echo "$$missed expected failures not seen, log $(ECO_BUILD)/cases_on_release.log"; \
	[ $$missed -eq 0 ]; \
	} 2>&1 | tee $(ECO_BUILD)/seen_to_fail.txt

# Trace the stops on the release RTL with a probe of the link state and the elastic buffers
eco-trace:
	$(call eco_copy,$(ECO_TRACE)/copy)
	@echo "== eco: building the traced bench in $(ECO_TRACE)/verilator"
	cd $(ECO_TRACE)/copy && verilator --binary --timing -j 4 -Wno-fatal -Mdir $(ECO_TRACE)/verilator \
	  -f rtl/common/files.f -f rtl/mod/files.f -f rtl/top/files.f -f tb/files.f \
	  $(ECO_DIR)/word_clock_stop/trace_probe.sv --top-module lmr_tb > $(ECO_TRACE)/build.log 2>&1
	$(ECO_TRACE)/verilator/Vlmr_tb +test=$(ECO_RUN) +period_ns=1 > $(ECO_TRACE)/trace.log 2>&1 || true
	@grep -q "^BENCH" $(ECO_TRACE)/trace.log || { echo "the traced run did not finish, see $(ECO_TRACE)/trace.log"; exit 1; }
	@echo "== eco: $$(grep -c '^TRACE' $(ECO_TRACE)/trace.log) trace lines in $(ECO_TRACE)/trace.log"
