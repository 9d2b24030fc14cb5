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

.PHONY: eco-cases-on-release eco-cases-seen-to-fail eco-trace eco-source

# Patched copy of rtl/ and tb/ for ECO 1: the link's fix and the bench cases
ECO_RTL_PATCH ?= $(ECO_DIR)/word_clock_stop/rtl.patch
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SOURCE_FILES := $(sort $(shell find $(ECO_ROOT)/rtl $(ECO_ROOT)/tb -type f 2>/dev/null))

$(eval $(call stamp_rule,$(ECO_BUILD)/stamps/source,$(ECO_SOURCE_FILES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH),,))

$(ECO_BUILD)/done/source: $(ECO_BUILD)/stamps/source
	@echo "== eco: release rtl/ and tb/ with $(notdir $(ECO_RTL_PATCH)) and $(notdir $(ECO_BENCH_PATCH)) in $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(@D)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_BENCH_PATCH)
	@touch $@

eco-source: $(ECO_BUILD)/done/source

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

# Run the top's bench on the patched copy in both simulators: the new run and every run of the
# release's tb/runs.txt, each of which must pass in both. The record keeps each case's result and
# the recovery of each word clock stop.
ECO_BENCH := $(ECO_BUILD)/bench

.PHONY: eco-cases

eco-cases: $(ECO_BUILD)/done/source
	@rm -rf $(ECO_BENCH)/logs
	@mkdir -p $(ECO_BENCH)
	@{ \
	echo "== eco: top bench on $(ECO_SOURCE) ($(notdir $(ECO_RTL_PATCH)), $(notdir $(ECO_BENCH_PATCH)))"; \
	status=0; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -I $(ECO_ROOT) -f tb/bench.mk bench \
	  RUNS= BUILD=$(ECO_BENCH) 2>&1 | tee $(ECO_BUILD)/cases_on_eco.log || status=$$?; \
	echo "bench took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	missed=0; \
	[ $$status -eq 0 ] || missed=1; \
	\
	echo "== eco: runs expected in both simulators"; \
	if ! grep -qx "+test=$(ECO_RUN)" $(ECO_SOURCE)/tb/runs.txt; then \
	  echo "MISSING: +test=$(ECO_RUN) is not in the patched tb/runs.txt"; missed=$$((missed + 1)); \
	fi; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  grep -qxF -- "$$line" $(ECO_SOURCE)/tb/runs.txt \
	    || { echo "MISSING: release run '$$line' is not in the patched tb/runs.txt"; missed=$$((missed + 1)); }; \
	done < $(ECO_ROOT)/tb/runs.txt; \
	runs=""; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  name=$$(echo "$$line" | tr -d '+' | tr ' =' '_-'); \
	  runs="$$runs $$name"; \
	  for simulator in verilator four-state; do \
	    if grep -qE "^$$simulator +$$name +PASS " $(ECO_BUILD)/cases_on_eco.log; then \
	      echo "pass: $$simulator $$name"; \
	    else \
	      echo "FAIL: $$simulator $$name"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done < $(ECO_SOURCE)/tb/runs.txt; \
	\
	echo "== eco: cases"; \
	printf '%-16s %-66s %-10s %s\n' run case verilator four-state; \
	for name in $$runs; do \
	  awk -v run=$$name ' \
	    FNR == 1 { simulator = (FILENAME ~ /verilator-test/) ? 1 : 2 } \
	    /^CASE .* \.\.\. (ok|FAILED)/ { \
	      if (!($$2 in seen)) { seen[$$2] = 1; order[++count] = $$2 } \
	      result[$$2, simulator] = ($$4 == "ok") ? "ok" : "FAILED" \
	    } \
	    END { \
	      bad = 0; \
	      for (i = 1; i <= count; i++) { \
	        c = order[i]; v = result[c, 1]; f = result[c, 2]; \
	        if (v == "") v = "missing"; \
	        if (f == "") f = "missing"; \
	        if (v != "ok" || f != "ok") bad++; \
	        printf "%-16s %-66s %-10s %s\n", run, c, v, f \
	      } \
	      if (count == 0) { printf "%-16s %-66s %-10s %s\n", run, "(no case found)", "missing", "missing"; bad++ } \
	      exit (bad > 0 ? 1 : 0) \
	    }' $(ECO_BENCH)/logs/verilator-$$name.log $(ECO_BENCH)/logs/four-state-$$name.log \
	    || missed=$$((missed + 1)); \
	done; \
	\
	echo "== eco: recovery after each word clock stop (core cycles from the clock's restart, or from the word reset's end)"; \
	for simulator in verilator four-state; do \
	  awk -v simulator=$$simulator ' \
	    /^CASE .* started/ { current = $$2 } \
	    /back in data mode/ { \
	      if (!match($$0, /link not back in data mode.*/)) match($$0, /back in data mode.*/); \
	      print "  " simulator ": " current ": " substr($$0, RSTART) \
	    }' \
	    $(ECO_BENCH)/logs/$$simulator-test-$(ECO_RUN).log 2>/dev/null || true; \
	done; \
	grep -E "^(ERROR|BENCH FAIL)" $(ECO_BENCH)/logs/*-test-*.log 2>/dev/null \
	  | sed "s|^$(ECO_BENCH)/logs/|  |" | head -40 || true; \
	\
	echo "$$missed failures, bench log $(ECO_BUILD)/cases_on_eco.log, run logs $(ECO_BENCH)/logs"; \
	if [ $$missed -eq 0 ]; then echo "ECO CASES PASS"; else echo "ECO CASES FAIL"; fi; \
	[ $$missed -eq 0 ]; \
	} 2>&1 | tee $(ECO_BUILD)/cases_on_eco.txt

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

include $(ECO_DIR)/lmr_top_eco1.mk
