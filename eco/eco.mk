# Engineering change on the routed top: the stages that serve any change of logic
#
# An ECO starts from a released top's final database (ECO_START, with its .sdc
# beside it) and the changed RTL in rtl/. It resynthesizes the top with the
# flow's own settings, works out the change of logic against the start with
# the layout tool's own netlist update on a copy (tools/eco/), makes the edits
# on the start itself with every other cell held (eco/apply_edits.tcl), and
# runs the flow's final steps and the GDS. Each change gets its own name, its
# own folder build/eco/ECO_NAME and its own sign-off configuration with a
# [frozen] table on the start. No change is open: these targets are outside
# `make signoff` and CI. The change of record, ECO 1 of release 1.4, is kept in
# eco/word_clock_stop/ and runs/lmr_top_eco1.rst.
#
#   make eco-final ECO_NAME=eco2 ECO_START=path/to/6_final.odb

ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)
ECO_NAME ?= eco
ECO_BUILD ?= $(abspath $(or $(BUILD),build))/eco
ECO_OUT := $(ECO_BUILD)/$(ECO_NAME)
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_DONE := $(ECO_OUT)/done
ECO_LOGS := $(ECO_OUT)/logs
ECO_SYNTH_NETLIST := $(ECO_OUT)/synth/lmr_top.v

# The start: by default the top's own final database in this build folder
ECO_START ?= $(TOP_RESULTS)/6_final.odb
ECO_START_SDC ?= $(basename $(ECO_START)).sdc

.PHONY: eco-synth eco-edits eco-route eco-final eco-image

# Synthesize rtl/ with the top's own settings
$(eval $(call stamp_rule,$(ECO_STAMPS)/synth,$(TOP_RTL_LISTS) $(TOP_RTL) $(TOP_SDC_FUNC) \
  $(TOOLS_DIR)/synth.tcl $(TOP_SYNTH_LIBS),$(TOP_SYNTH_DONT_USE) $(SYNTH_EXE) $(TOOL_THREADS),))

$(ECO_DONE)/synth: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_OUT)/synth $(ECO_LOGS) $(@D)
	@echo "$(ECO_NAME): synthesis of rtl/"
	cd $(TOP_ROOT) && SYNTH_TOP=lmr_top SYNTH_SOURCES="$(TOP_RTL)" \
	  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_BLACKBOXES=lmr_mod \
	  SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_REPORTS=$(ECO_OUT)/synth \
	  SYNTH_STAGES=$(ECO_OUT)/synth/stages SYNTH_HELD_INSTANCES='*.u_mux *.u_icg' \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIZE) > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@cat $(ECO_OUT)/synth/synth_stats
	@touch $@

eco-synth: $(ECO_DONE)/synth

# The stock flow's steps on the change's own copy of the results
ECO_RESULTS := $(ECO_OUT)/orfs/results/asap7/lmr_top/$(ECO_NAME)
ECO_ORFS = $(subst WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base,WORK_HOME=$(ECO_OUT)/orfs FLOW_VARIANT=$(ECO_NAME),$(TOP_ORFS))
ECO_EDITS := $(ECO_OUT)/edits.tsv
ECO_CHANGES := $(ECO_OUT)/changes.tsv
ECO_SCRIPT := $(ECO_DIR)/apply_edits.tcl

define eco_timed
	@start=$$(date +%s); echo "$(ECO_NAME): $(1)"; $(2); \
	  echo "$(ECO_NAME): $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# Work out the change of logic on a copy of the start. Scan pins and scan
# outputs are left as they are, since the synthesized netlist has no scan.
$(eval $(call stamp_rule,$(ECO_STAMPS)/edits,$(ECO_SYNTH_NETLIST) $(ECO_START) $(ECO_NETLIST_DIFF) \
  $(TOP_MOD_VIEWS),$(ORFS_TOOL_VARS),$(ECO_DONE)/synth))

$(ECO_DONE)/edits: $(ECO_STAMPS)/edits
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_OUT)/orfs/logs/asap7/lmr_top/$(ECO_NAME) $(@D)
	$(call eco_timed,change of logic,$(ECO_ORFS) run RUN_SCRIPT=$(ECO_NETLIST_DIFF) RUN_LOG_NAME_STEM=$(ECO_NAME)_edits \
	  ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_SYNTH_NETLIST) ECO_EDITS=$(ECO_EDITS) \
	  ECO_SKIP_PINS='SI SE' ECO_SKIP_PORTS='scan_out*' > $(ECO_LOGS)/edits.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/edits.log; exit 1; })
	@grep '^eco:' $(ECO_LOGS)/edits.log
	@cat $(ECO_EDITS)
	@touch $@

eco-edits: $(ECO_DONE)/edits

# Make the edits on the routed database: new cells placed with every other cell
# held, touched nets routed again, fill
$(eval $(call stamp_rule,$(ECO_STAMPS)/route,$(ECO_EDITS) $(ECO_START) $(ECO_START_SDC) \
  $(ECO_SCRIPT) $(TOP_FLOW_DIR)/modes.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),$(ECO_NAME) $(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(ECO_DONE)/edits))

$(ECO_DONE)/route: $(ECO_STAMPS)/route
	@mkdir -p $(@D)
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	$(call eco_timed,edits and routing,$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(ECO_NAME)_route \
	  ECO_NAME=$(ECO_NAME) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_REPORT=$(ECO_CHANGES) \
	  > $(ECO_LOGS)/route.log 2>&1 || { tail -30 $(ECO_LOGS)/route.log; exit 1; })
	@grep '^eco:' $(ECO_LOGS)/route.log
	@touch $@

eco-route: $(ECO_DONE)/route

# Final database, report, DEF and GDS, by the flow's own last steps
$(eval $(call stamp_rule,$(ECO_STAMPS)/final,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
  $(TOP_CONFIG) $(TOP_MOD_GDS),$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(ECO_DONE)/route))

$(ECO_DONE)/final: $(ECO_STAMPS)/final
	@mkdir -p $(@D)
	$(call eco_timed,final,$(ECO_ORFS) do-finish do-gds > $(ECO_LOGS)/final.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/final.log; exit 1; })
	LMR_ODB=$(ECO_RESULTS)/6_final.odb LMR_DEF=$(ECO_OUT)/final.def \
	  $(PNR_RUN) $(TOP_ROOT)/flow/common/write_def.tcl > $(ECO_LOGS)/final_def.log 2>&1
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	mkdir -p $(ECO_OUT)/final
	cp $(ECO_OUT)/final.def $(ECO_OUT)/final/lmr_top.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final/lmr_top.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_final \
	  LMR_STAGE=6_final LMR_REPORT=$(ECO_OUT)/final.rpt > $(ECO_LOGS)/final_report.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/final_report.log; exit 1; }
	@grep -E '^(setup|hold|cells|area)' $(ECO_OUT)/final.rpt
	@touch $@

eco-final: $(ECO_DONE)/final

# Picture of the final layout
eco-image: $(ECO_DONE)/final
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LMR_DEF=$(ECO_OUT)/final.def \
	  LMR_LEFS="$(TOP_MOD_LEF)" LMR_IMAGE=$(ECO_OUT)/final.png \
	  openroad -no_init -threads $(TOOL_THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(ECO_LOGS)/image.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/image.log; exit 1; }
	@echo "$(ECO_NAME): picture $(ECO_OUT)/final.png"
