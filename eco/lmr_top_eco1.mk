# ECO 1 of lmr_top: the word clock stop fix on the routed top of release 1.3

ECO1 := $(ECO_BUILD)/lmr_top
ECO1_STAMPS := $(ECO1)/stamps
ECO1_DONE := $(ECO1)/done
ECO1_LOGS := $(ECO1)/logs
ECO1_RTL = $(patsubst $(TOP_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))
ECO1_SYNTH_NETLIST := $(ECO1)/synth/lmr_top.v

.PHONY: eco1-synth eco1-edits eco1-route eco1-final eco1-image

# Synthesize the patched RTL with the top's own settings
$(eval $(call stamp_rule,$(ECO1_STAMPS)/synth,$(ECO_BUILD)/stamps/source $(TOP_SDC_FUNC) \
  $(TOOLS_DIR)/synth.tcl $(TOP_SYNTH_LIBS),$(TOP_SYNTH_DONT_USE) $(SYNTH_EXE) $(TOOL_THREADS),$(ECO_BUILD)/done/source))

$(ECO1_DONE)/synth: $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1)/synth $(ECO1_LOGS) $(@D)
	@echo "eco1: synthesis of the patched RTL"
	cd $(TOP_ROOT) && SYNTH_TOP=lmr_top SYNTH_SOURCES="$(ECO1_RTL)" \
	  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_BLACKBOXES=lmr_mod \
	  SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) SYNTH_REPORTS=$(ECO1)/synth \
	  SYNTH_STAGES=$(ECO1)/synth/stages SYNTH_HELD_INSTANCES='*.u_mux *.u_icg' \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIZE) > $(ECO1_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/synth.log; exit 1; }
	@cat $(ECO1)/synth/synth_stats
	@touch $@

eco1-synth: $(ECO1_DONE)/synth

# The stock flow's steps on the ECO's own copy of the results
ECO1_VARIANT := eco1
ECO1_RESULTS := $(ECO1)/orfs/results/asap7/lmr_top/$(ECO1_VARIANT)
ECO1_ORFS = $(subst WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base,WORK_HOME=$(ECO1)/orfs FLOW_VARIANT=$(ECO1_VARIANT),$(TOP_ORFS))

ECO1_START := $(TOP_RESULTS)/6_final.odb
ECO1_EDITS := $(ECO1)/edits.tsv
ECO1_CHANGES := $(ECO1)/changes.tsv
ECO1_SCRIPT := $(ECO_DIR)/lmr_top_eco1.tcl

define eco1_timed
	@start=$$(date +%s); echo "eco1: $(1)"; $(2); \
	  echo "eco1: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_LOGS)/times.txt
endef

# Work out the change of logic on a copy of release 1.3's final database. Scan pins and
# scan outputs are left as they are, since the synthesized netlist has no scan.
$(eval $(call stamp_rule,$(ECO1_STAMPS)/edits,$(ECO1_SYNTH_NETLIST) $(ECO1_START) $(ECO_NETLIST_DIFF) \
  $(TOP_MOD_VIEWS),$(ORFS_TOOL_VARS),$(ECO1_DONE)/synth $(TOP_DONE)/final))

$(ECO1_DONE)/edits: $(ECO1_STAMPS)/edits
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1)/orfs/logs/asap7/lmr_top/$(ECO1_VARIANT) $(@D)
	$(call eco1_timed,change of logic,$(ECO1_ORFS) run RUN_SCRIPT=$(ECO_NETLIST_DIFF) RUN_LOG_NAME_STEM=eco1_edits \
	  ECO_START=$(ECO1_START) ECO_NETLIST=$(ECO1_SYNTH_NETLIST) ECO_EDITS=$(ECO1_EDITS) \
	  ECO_SKIP_PINS='SI SE' ECO_SKIP_PORTS='scan_out*' > $(ECO1_LOGS)/edits.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/edits.log; exit 1; })
	@grep '^eco:' $(ECO1_LOGS)/edits.log
	@cat $(ECO1_EDITS)
	@touch $@

eco1-edits: $(ECO1_DONE)/edits

# Make the edits on the routed database: new cells placed with every other cell held, touched
# nets routed again, fill
$(eval $(call stamp_rule,$(ECO1_STAMPS)/route,$(ECO1_EDITS) $(ECO1_START) $(TOP_RESULTS)/6_final.sdc \
  $(ECO1_SCRIPT) $(TOP_FLOW_DIR)/modes.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT),$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(ECO1_DONE)/edits))

$(ECO1_DONE)/route: $(ECO1_STAMPS)/route
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(call eco1_timed,edits and routing,$(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_SCRIPT) RUN_LOG_NAME_STEM=eco1_route \
	  ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_EDITS) ECO_REPORT=$(ECO1_CHANGES) \
	  > $(ECO1_LOGS)/route.log 2>&1 || { tail -30 $(ECO1_LOGS)/route.log; exit 1; })
	@grep '^eco:' $(ECO1_LOGS)/route.log
	@touch $@

eco1-route: $(ECO1_DONE)/route

# Final database, report, DEF and GDS, by the flow's own last steps
$(eval $(call stamp_rule,$(ECO1_STAMPS)/final,$(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.sdc \
  $(TOP_CONFIG) $(TOP_MOD_GDS),$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(ECO1_DONE)/route))

$(ECO1_DONE)/final: $(ECO1_STAMPS)/final
	@mkdir -p $(@D)
	$(call eco1_timed,final,$(ECO1_ORFS) do-finish do-gds > $(ECO1_LOGS)/final.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/final.log; exit 1; })
	LMR_ODB=$(ECO1_RESULTS)/6_final.odb LMR_DEF=$(ECO1)/final.def \
	  $(PNR_RUN) $(TOP_ROOT)/flow/common/write_def.tcl > $(ECO1_LOGS)/final_def.log 2>&1
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final.odb
	mkdir -p $(ECO1)/final
	cp $(ECO1)/final.def $(ECO1)/final/lmr_top.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final/lmr_top.gds
	$(ECO1_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_final \
	  LMR_STAGE=6_final LMR_REPORT=$(ECO1)/final.rpt > $(ECO1_LOGS)/final_report.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/final_report.log; exit 1; }
	@grep -E '^(setup|hold|cells|area)' $(ECO1)/final.rpt
	@touch $@

eco1-final: $(ECO1_DONE)/final

# Picture of the final layout
eco1-image: $(ECO1_DONE)/final
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LMR_DEF=$(ECO1)/final.def \
	  LMR_LEFS="$(TOP_MOD_LEF)" LMR_IMAGE=$(ECO1)/final.png \
	  openroad -no_init -threads $(TOOL_THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(ECO1_LOGS)/image.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/image.log; exit 1; }
	@echo "eco1: picture $(ECO1)/final.png"

