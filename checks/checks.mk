# Project checks beside sign-off

CHECKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_CALLER := $(firstword $(MAKEFILE_LIST))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
ifndef TOOLS_DIR
include $(CHECKS_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 4

# Layouts: the sign-off's netlists and parasitics of each level (% is the corner)
CHECKS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
CHECKS_MOD_NETLIST ?= $(CHECKS_SIGNOFF)/lmr_mod/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/lmr_top/layout/final.v
CHECKS_MOD_SPEF ?= $(CHECKS_SIGNOFF)/lmr_mod/parasitics/%.spef
CHECKS_TOP_SPEF ?= $(CHECKS_SIGNOFF)/lmr_top/parasitics/%.spef
CHECKS_TOP_DEF ?= $(CHECKS_ROOT)/build/lmr_top/final/lmr_top.def
CHECKS_MOD_LEF ?= $(CHECKS_ROOT)/build/lmr_mod/views/lmr_mod.lef
CHECKS_MOD_LIB_SS ?= $(CHECKS_ROOT)/build/lmr_mod/views/lmr_mod_slow.lib
CHECKS_MOD_LIB_FF ?= $(CHECKS_ROOT)/build/lmr_mod/views/lmr_mod_fast.lib
CHECKS_COPIES ?= u_mod0 u_mod1 u_mod2 u_mod3

# Constraints of each mode, and the partition's exceptions read into each copy
CHECKS_MOD_SDC_FUNC ?= $(CHECKS_ROOT)/constraints/lmr_mod_func.sdc
CHECKS_MOD_SDC_SHIFT ?= $(CHECKS_ROOT)/constraints/lmr_mod_shift.sdc
CHECKS_TOP_SDC_FUNC ?= $(CHECKS_ROOT)/constraints/lmr_top_func.sdc
CHECKS_TOP_SDC_SHIFT ?= $(CHECKS_ROOT)/constraints/lmr_top_shift.sdc
CHECKS_COPY_SDC ?= $(CHECKS_ROOT)/constraints/lmr_mod_crossings.sdc
CHECKS_MACRO_LIBS ?= $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_256x34.lib
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeram7_256x34.lef

# Sources of the four-state run and of the workload
# RTL and bench of the layouts of record: the project's own, or a patched copy
CHECKS_SOURCE ?= $(CHECKS_ROOT)
CHECKS_SOURCE_DONE ?=
CHECKS_RTL_LISTS := $(CHECKS_SOURCE)/rtl/common/files.f $(CHECKS_SOURCE)/rtl/mod/files.f $(CHECKS_SOURCE)/rtl/top/files.f
CHECKS_MOD_RTL_LISTS := $(CHECKS_SOURCE)/rtl/common/files.f $(CHECKS_SOURCE)/rtl/mod/files.f
CHECKS_SRAM_MODELS := $(CHECKS_ROOT)/tb/models/fakeram_256x128.v $(CHECKS_ROOT)/tb/models/fakeram7_256x34.v
CHECKS_BENCH_FILES ?= $(CHECKS_SOURCE)/tb/lmr_tb_pkg.sv $(CHECKS_SOURCE)/tb/lmr_tb.sv $(CHECKS_SRAM_MODELS)
CHECKS_XCHECK_SEEDS ?= 1 2 3

# The specification's targets (ps, percent, um)
CHECKS_CORE_INSERTION := 600
CHECKS_CORE_SKEW := 100
CHECKS_WORD_INSERTION := 350
CHECKS_WORD_SKEW := 80
CHECKS_GRAY_DELAY := 700
CHECKS_GRAY_SPREAD := 250
CHECKS_IDLE_LIMIT := 15
CHECKS_SLVT_LIMIT := 25
CHECKS_BLOCK_ASPECT := 4.0 0.4
CHECKS_CHANNEL := 12

# Session inputs of a flat run and of the partition alone
CHECKS_FLAT_ENV = CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
  CHECK_NETLISTS='$(CHECKS_MOD_NETLIST) $(CHECKS_TOP_NETLIST)' CHECK_TOP=lmr_top \
  CHECK_TOP_SPEF_PATTERN=$(CHECKS_TOP_SPEF) CHECK_COPIES='$(CHECKS_COPIES)' CHECK_COPY_SPEF_PATTERN=$(CHECKS_MOD_SPEF) \
  CHECK_COPY_SDC=$(CHECKS_COPY_SDC) CHECK_MACRO_LIBS='$(CHECKS_MACRO_LIBS)'
CHECKS_MOD_ENV = CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
  CHECK_NETLISTS=$(CHECKS_MOD_NETLIST) CHECK_TOP=lmr_mod CHECK_TOP_SPEF_PATTERN=$(CHECKS_MOD_SPEF) \
  CHECK_COPIES= CHECK_COPY_SPEF_PATTERN= CHECK_COPY_SDC= CHECK_MACRO_LIBS=
CHECKS_CLOCK_ENV = CHECK_CORE_CLOCK=core_clk CHECK_CORE_INSERTION=$(CHECKS_CORE_INSERTION) \
  CHECK_CORE_SKEW=$(CHECKS_CORE_SKEW) CHECK_WORD_CLOCKS='wclk0 wclk1 wclk2 wclk3' CHECK_WORD_PIN=wclk \
  CHECK_WORD_INSERTION=$(CHECKS_WORD_INSERTION) CHECK_WORD_SKEW=$(CHECKS_WORD_SKEW) CHECK_INSERTION_CORNERS=SS
CHECKS_GRAY_ENV = CHECK_GRAY_FROM='*write_gray*' CHECK_GRAY_TO='*u_sync_write_pointer.meta*' \
  CHECK_GRAY_DELAY=$(CHECKS_GRAY_DELAY) CHECK_GRAY_SPREAD=$(CHECKS_GRAY_SPREAD)

CHECKS_ALL := xcheck scan flat-timing clock-tree gray-bus idle-power slvt block-floorplan clock-slew shift-hold

.PHONY: checks checks-selftest $(addprefix checks-,$(CHECKS_ALL))

# Every check, each to its end, then one verdict. The checks run in three
# streams side by side (CHECKS_STREAMS, one quoted list each), each session at
# CHECKS_THREADS threads: in run C5 one after another they took about 110
# minutes, the idle-power check alone 42. Each stream's output goes to its log
# under $(CHECKS_BUILD)/streams and is shown when all have ended.
CHECKS_STREAMS ?= "idle-power" "clock-slew clock-tree block-floorplan slvt" \
  "flat-timing scan gray-bus xcheck shift-hold"
checks:
	@listed=$$(for stream in $(CHECKS_STREAMS); do echo $$stream; done | tr ' ' '\n' | sort | tr '\n' ' '); \
	all=$$(echo $(CHECKS_ALL) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$listed" != "$$all" ]; then echo "checks: FAIL, the streams list '$$listed', not every check '$$all'"; exit 1; fi
	@mkdir -p $(CHECKS_BUILD)/streams
	@rm -f $(CHECKS_BUILD)/streams/*
	@n=0; for stream in $(CHECKS_STREAMS); do \
	  n=$$((n + 1)); \
	  ( for check in $$stream; do \
	      echo "== checks: $$check"; start=$$(date +%s); \
	      if $(MAKE) --no-print-directory -f $(CHECKS_CALLER) checks-$$check; then \
	        echo "== checks: $$check passed in $$(( $$(date +%s) - start )) s"; \
	      else \
	        echo "== checks: $$check FAILED in $$(( $$(date +%s) - start )) s"; echo $$check >> $(CHECKS_BUILD)/streams/failed; \
	      fi; \
	    done ) > $(CHECKS_BUILD)/streams/$$n.log 2>&1 & \
	done; \
	wait; \
	cat $(CHECKS_BUILD)/streams/[0-9]*.log; \
	if [ -s $(CHECKS_BUILD)/streams/failed ]; then echo "checks: FAIL:" $$(cat $(CHECKS_BUILD)/streams/failed); exit 1; fi; \
	echo "checks: PASS, every check"

# Control outputs known after reset, in four states, at both levels; the
# simulator's command comes from tools/tools.mk
checks-xcheck checks-selftest: export XCHECK_SIM = $(SIM_FOUR_STATE)

checks-xcheck: | $(CHECKS_SOURCE_DONE)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@ls $(CHECKS_ROOT)/tb/models/*.v > $(CHECKS_BUILD)/xcheck/models.f
	@cd $(CHECKS_SOURCE) && for seed in $(CHECKS_XCHECK_SEEDS); do \
	  for phy in unknown random; do \
	    $(CHECKS_DIR)/xcheck.sh xcheck_top_tb $$seed $$phy $(CHECKS_BUILD)/xcheck \
	      $(CHECKS_RTL_LISTS) $(CHECKS_BUILD)/xcheck/models.f || exit 1; \
	  done; \
	  $(CHECKS_DIR)/xcheck.sh xcheck_mod_tb $$seed random $(CHECKS_BUILD)/xcheck \
	    $(CHECKS_MOD_RTL_LISTS) $(CHECKS_BUILD)/xcheck/models.f || exit 1; \
	done

# Scan shift through every chain of each level's netlist
checks-scan:
	@CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_DIR)/scan_shift.sh lmr_mod 8 $(CHECKS_BUILD)/scan_mod $(CHECKS_MOD_NETLIST)
	@CHECK_THREADS=$(CHECKS_THREADS) CHECK_SRAM_MODELS='$(CHECKS_SRAM_MODELS)' $(CHECKS_DIR)/scan_shift.sh lmr_top 40 $(CHECKS_BUILD)/scan_top \
	  $(CHECKS_MOD_NETLIST) $(CHECKS_TOP_NETLIST)

# Setup and hold across the hierarchy, in each mode at the slow and the fast corner. The
# top's constraints are first resolved on its own netlist, with the partitions as their
# views, so that its port budgets count from the clock as the top's sign-off reads it.
checks-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(CHECKS_TOP_SDC_FUNC) || echo $(CHECKS_TOP_SDC_SHIFT)); \
	  for corner in SS FF; do \
	    budgets=$(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.sdc; \
	    lib=$$([ $$corner = SS ] && echo $(CHECKS_MOD_LIB_SS) || echo $(CHECKS_MOD_LIB_FF)); \
	    echo "top_budgets: lmr_top in mode $$mode at $$corner, log $(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.log"; \
	    mkdir -p $(CHECKS_BUILD)/flat; \
	    if ! CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_TOP=lmr_top CHECK_SDC=$$sdc CHECK_BUDGET_SDC=$$budgets \
	      CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TOP_SPEF=$(subst %,$$corner,$(CHECKS_TOP_SPEF)) \
	      CHECK_BLOCK_LIB=$$lib CHECK_MACRO_LIBS='$(CHECKS_MACRO_LIBS)' CHECK_LEFS='$(CHECKS_LEFS) $(CHECKS_MOD_LEF)' \
	      FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_DIR)/top_budgets.tcl \
	      > $(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.log 2>&1 \
	      || ! grep -q '^top budgets: PASS' $(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.log; then \
	      grep '^top budgets:' $(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.log || tail -5 $(CHECKS_BUILD)/flat/budgets_$${mode}_$$corner.log; \
	      echo "top_budgets: FAIL in mode $$mode at $$corner"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(CHECKS_FLAT_ENV) CHECK_REPORT=$(CHECKS_BUILD)/flat/paths_$${mode}_$$corner.rpt CHECK_PORT_DELAYS=$$budgets \
	      $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/flat_timing.tcl $(CHECKS_BUILD)/flat/timing_$${mode}_$$corner.log \
	      $$corner $$mode $$sdc || failed=$$((failed + 1)); \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Clock insertion and skew across the hierarchy
checks-clock-tree:
	@failed=0; \
	for corner in SS FF; do \
	  $(CHECKS_FLAT_ENV) $(CHECKS_CLOCK_ENV) $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/clock_tree.tcl \
	    $(CHECKS_BUILD)/flat/clock_tree_$$corner.log $$corner func $(CHECKS_TOP_SDC_FUNC) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Gray pointer buses, in the partition alone and flat
checks-gray-bus:
	@failed=0; \
	for corner in SS FF; do \
	  $(CHECKS_MOD_ENV) $(CHECKS_GRAY_ENV) $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/gray_bus.tcl \
	    $(CHECKS_BUILD)/mod/gray_bus_$$corner.log $$corner func $(CHECKS_MOD_SDC_FUNC) || failed=$$((failed + 1)); \
	  $(CHECKS_FLAT_ENV) $(CHECKS_GRAY_ENV) $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/gray_bus.tcl \
	    $(CHECKS_BUILD)/flat/gray_bus_$$corner.log $$corner func $(CHECKS_TOP_SDC_FUNC) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Standard-cell power in link idle against full load, from the workload
checks-idle-power: | $(CHECKS_SOURCE_DONE)
	@$(CHECKS_FLAT_ENV) CHECK_SCOPE=power_window/tb/dut CHECK_IDLE_LIMIT=$(CHECKS_IDLE_LIMIT) CHECK_ANNOTATED=95 \
	  CHECK_BENCH_FILES="$(CHECKS_BENCH_FILES)" CHECK_SDC_FUNC=$(CHECKS_TOP_SDC_FUNC) \
	  $(CHECKS_DIR)/idle_power.sh $(CHECKS_BUILD)/power $(CHECKS_MOD_NETLIST) $(CHECKS_TOP_NETLIST)

# SLVT share of the cells
checks-slvt:
	@$(CHECKS_DIR)/slvt_share.py --partition $(CHECKS_MOD_NETLIST) --top $(CHECKS_TOP_NETLIST) \
	  --copies $(words $(CHECKS_COPIES)) --limit $(CHECKS_SLVT_LIMIT)

# Block outline and channels; the partition's own floorplan is held by scripts/check_floorplan.tcl
checks-block-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_LEFS="$(CHECKS_LEFS) $(CHECKS_MOD_LEF)" CHECK_DEF=$(CHECKS_TOP_DEF) CHECK_PARTITION=lmr_mod \
	  CHECK_COPIES=$(words $(CHECKS_COPIES)) CHECK_ASPECT="$(CHECKS_BLOCK_ASPECT)" CHECK_CHANNEL=$(CHECKS_CHANNEL) \
	  openroad -no_init -exit $(CHECKS_DIR)/block_floorplan.tcl > $(CHECKS_BUILD)/block_floorplan.log 2>&1 || true
	@grep '^block floorplan:' $(CHECKS_BUILD)/block_floorplan.log || true
	@grep -q '^block floorplan: PASS' $(CHECKS_BUILD)/block_floorplan.log

# Clock-path slew against the constraints' limits, at each level in each mode and corner
checks-clock-slew:
	@failed=0; \
	$(CHECKS_MOD_ENV) $(CHECKS_DIR)/clock_slew.sh $(CHECKS_BUILD)/mod \
	  func=$(CHECKS_MOD_SDC_FUNC) shift=$(CHECKS_MOD_SDC_SHIFT) || failed=$$((failed + 1)); \
	$(CHECKS_FLAT_ENV) $(CHECKS_DIR)/clock_slew.sh $(CHECKS_BUILD)/flat \
	  func=$(CHECKS_TOP_SDC_FUNC) shift=$(CHECKS_TOP_SDC_SHIFT) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Hold cuts of mode shift against the scan chains, in the partition alone and
# flat; the corner only picks the cells, since the proof reads no delay
checks-shift-hold:
	@failed=0; \
	$(CHECKS_MOD_ENV) $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/shift_hold_proof.tcl \
	  $(CHECKS_BUILD)/mod/shift_hold.log FF shift $(CHECKS_MOD_SDC_SHIFT) || failed=$$((failed + 1)); \
	grep '^shift hold:' $(CHECKS_BUILD)/mod/shift_hold.log || true; \
	$(CHECKS_FLAT_ENV) $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/shift_hold_proof.tcl \
	  $(CHECKS_BUILD)/flat/shift_hold.log FF shift $(CHECKS_TOP_SDC_SHIFT) || failed=$$((failed + 1)); \
	grep '^shift hold:' $(CHECKS_BUILD)/flat/shift_hold.log || true; \
	[ $$failed -eq 0 ]

# Each check on its bad input under tests/cases/checks, where it must fail
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_CASE_ENV = CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
  CHECK_NETLISTS='$(CHECKS_SELFTEST)/timing/lmr_mod.v $(CHECKS_SELFTEST)/timing/lmr_top.v' CHECK_TOP=lmr_top \
  CHECK_TOP_SPEF_PATTERN=$(CHECKS_SELFTEST)/timing/lmr_top.spef CHECK_COPIES='u_mod0 u_mod1' \
  CHECK_COPY_SPEF_PATTERN=$(CHECKS_SELFTEST)/timing/lmr_mod.spef \
  CHECK_COPY_SDC=$(CHECKS_SELFTEST)/timing/lmr_mod_copy.sdc CHECK_MACRO_LIBS=
CHECKS_CASE_SDC = $(CHECKS_SELFTEST)/timing/lmr_top.sdc

checks-selftest:
	@rm -rf $(CHECKS_SELFTEST)
	@mkdir -p $(CHECKS_SELFTEST)
	@python3 $(CHECKS_CASES)/timing_case.py $(CHECKS_SELFTEST)/timing
	@$(CHECKS_DIR)/expect_failure.sh $(CHECKS_SELFTEST) \
	  "xcheck, flit_valid without reset" "XCHECK unknown flit_valid" \
	    "cd $(CHECKS_ROOT) && $(CHECKS_DIR)/xcheck.sh xcheck_top_tb 1 unknown \
	       $(CHECKS_SELFTEST)/xcheck $(CHECKS_CASES)/xcheck_unreset/files.f" \
	  "scan, a flop's scan enable tied low" "SCAN chain 7 FAILS" \
	    "$(CHECKS_DIR)/scan_shift.sh lmr_mod 8 $(CHECKS_SELFTEST)/scan_enable $(CHECKS_CASES)/scan_enable_low/lmr_mod.v" \
	  "scan, a chain input left open" "chain 6: scan_in.6. drives no chain" \
	    "$(CHECKS_DIR)/scan_shift.sh lmr_mod 8 $(CHECKS_SELFTEST)/scan_open $(CHECKS_CASES)/scan_input_open/lmr_mod.v" \
	  "scan, a spare flop put on the scan clock and on no chain" "scan trace: 1 scan flops are on no chain" \
	    "$(CHECKS_DIR)/scan_shift.sh lmr_mod 8 $(CHECKS_SELFTEST)/scan_spare $(CHECKS_CASES)/scan_spare_clocked/lmr_mod.v" \
	  "flat timing, a long path inside each copy" "flat timing: FAIL func SS" \
	    "$(CHECKS_CASE_ENV) CHECK_REPORT=$(CHECKS_SELFTEST)/timing/paths.rpt $(CHECKS_DIR)/timing_run.sh \
	       $(CHECKS_DIR)/flat_timing.tcl $(CHECKS_SELFTEST)/timing/flat_timing.log SS func $(CHECKS_CASE_SDC)" \
	  "clock tree, long clock chains in each copy" "clock tree: core_clk insertion .* MISSES" \
	    "$(CHECKS_CASE_ENV) $(CHECKS_CLOCK_ENV) CHECK_WORD_CLOCKS='wclk0 wclk1' $(CHECKS_DIR)/timing_run.sh \
	       $(CHECKS_DIR)/clock_tree.tcl $(CHECKS_SELFTEST)/timing/clock_tree.log SS func $(CHECKS_CASE_SDC)" \
	  "gray bus, one bit behind a buffer chain" "gray bus: u_mod0 at SS.* MISSES" \
	    "$(CHECKS_CASE_ENV) $(CHECKS_GRAY_ENV) $(CHECKS_DIR)/timing_run.sh \
	       $(CHECKS_DIR)/gray_bus.tcl $(CHECKS_SELFTEST)/timing/gray_bus.log SS func $(CHECKS_CASE_SDC)" \
	  "clock slew, the case's constraints with a 20 ps clock-path limit" "over the limit of 20 ps" \
	    "$(CHECKS_CASE_ENV) CHECK_SLEW_CORNERS=SS $(CHECKS_DIR)/clock_slew.sh $(CHECKS_SELFTEST)/clock_slew_tight \
	       func=$(CHECKS_CASES)/clock_slew_tight/lmr_top.sdc" \
	  "clock slew, the case's constraints without a clock-path limit" "has no clock-path slew limit" \
	    "mkdir -p $(CHECKS_SELFTEST)/clock_slew_unlimited && \
	     sed '/-clock_path/d' $(CHECKS_CASE_SDC) > $(CHECKS_SELFTEST)/clock_slew_unlimited/lmr_top.sdc && \
	     $(CHECKS_CASE_ENV) CHECK_SLEW_CORNERS=SS $(CHECKS_DIR)/clock_slew.sh $(CHECKS_SELFTEST)/clock_slew_unlimited \
	       func=$(CHECKS_SELFTEST)/clock_slew_unlimited/lmr_top.sdc" \
	  "idle power, every pin as busy in idle as at full load" "ratio 100.0% \\(limit" \
	    "$(CHECKS_CASE_ENV) CHECK_POWER=1 CHECK_SCOPE=tb/dut CHECK_IDLE_LIMIT=$(CHECKS_IDLE_LIMIT) CHECK_ANNOTATED=95 \
	       CHECK_BUSY_VCD=$(CHECKS_SELFTEST)/timing/busy.vcd CHECK_IDLE_VCD=$(CHECKS_SELFTEST)/timing/idle.vcd \
	       $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/idle_power.tcl $(CHECKS_SELFTEST)/timing/idle_power.log TT func \
	       $(CHECKS_CASE_SDC)" \
	  "slvt, three of four partition cells in SLVT" "slvt: FAIL" \
	    "$(CHECKS_DIR)/slvt_share.py --partition $(CHECKS_CASES)/slvt_over/lmr_mod.v --top $(CHECKS_CASES)/slvt_over/lmr_top.v" \
	  "shift hold, a cut by cell over a scan input" "pin SI of scan flop u_sync.q" \
	    "python3 $(CHECKS_CASES)/shift_hold_scan_input/shift_hold_case.py $(CHECKS_SELFTEST)/shift_hold && \
	     CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) CHECK_NETLISTS=$(CHECKS_SELFTEST)/shift_hold/lmr_mod.v \
	       CHECK_TOP=lmr_mod CHECK_TOP_SPEF_PATTERN=$(CHECKS_SELFTEST)/shift_hold/lmr_mod.spef CHECK_COPIES= \
	       CHECK_COPY_SPEF_PATTERN= CHECK_COPY_SDC= CHECK_MACRO_LIBS= $(CHECKS_DIR)/timing_run.sh \
	       $(CHECKS_DIR)/shift_hold_proof.tcl $(CHECKS_SELFTEST)/shift_hold/shift_hold.log FF shift \
	       $(CHECKS_CASES)/shift_hold_scan_input/lmr_mod_shift.sdc; \
	     status=\$$?; grep '^shift hold:' $(CHECKS_SELFTEST)/shift_hold/shift_hold.log; exit \$$status" \
	  "shift timing, a clock gate whose SE an OR holds at 1" "timing session: FAIL, 1 of 2 scan inputs have no hold check" \
	    "python3 $(CHECKS_CASES)/shift_gate_held/shift_gate_case.py $(CHECKS_SELFTEST)/shift_gate && \
	     CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) CHECK_NETLISTS=$(CHECKS_SELFTEST)/shift_gate/lmr_mod.v \
	       CHECK_TOP=lmr_mod CHECK_TOP_SPEF_PATTERN=$(CHECKS_SELFTEST)/shift_gate/lmr_mod.spef CHECK_COPIES= \
	       CHECK_COPY_SPEF_PATTERN= CHECK_COPY_SDC= CHECK_MACRO_LIBS= CHECK_REPORT=$(CHECKS_SELFTEST)/shift_gate/paths.rpt \
	       $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/flat_timing.tcl $(CHECKS_SELFTEST)/shift_gate/flat_timing.log SS shift \
	       $(CHECKS_CASES)/shift_gate_held/lmr_mod_shift.sdc" \
	  "shift timing, a spare flop put on the scan clock with its scan input tied" "timing session: FAIL, 1 of 2 scan inputs have no hold check" \
	    "python3 $(CHECKS_CASES)/shift_spare_clocked/shift_spare_case.py $(CHECKS_SELFTEST)/shift_spare && \
	     CHECK_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) CHECK_NETLISTS=$(CHECKS_SELFTEST)/shift_spare/lmr_mod.v \
	       CHECK_TOP=lmr_mod CHECK_TOP_SPEF_PATTERN=$(CHECKS_SELFTEST)/shift_spare/lmr_mod.spef CHECK_COPIES= \
	       CHECK_COPY_SPEF_PATTERN= CHECK_COPY_SDC= CHECK_MACRO_LIBS= CHECK_REPORT=$(CHECKS_SELFTEST)/shift_spare/paths.rpt \
	       $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/flat_timing.tcl $(CHECKS_SELFTEST)/shift_spare/flat_timing.log SS shift \
	       $(CHECKS_CASES)/shift_spare_clocked/lmr_mod_shift.sdc" \
	  "block floorplan, a 2:1 die with 20 um channels" "MISSES channel u_mod0 to u_mod1 20.00" \
	    "CHECK_LEFS='$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECKS_CASES)/floorplan_wide/lmr_mod.lef' \
	       CHECK_DEF=$(CHECKS_CASES)/floorplan_wide/lmr_top.def CHECK_PARTITION=lmr_mod CHECK_COPIES=4 \
	       CHECK_ASPECT='$(CHECKS_BLOCK_ASPECT)' CHECK_CHANNEL=$(CHECKS_CHANNEL) \
	       openroad -no_init -exit $(CHECKS_DIR)/block_floorplan.tcl"
