# lmr_top flow

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

include $(TOP_ROOT)/tools/tools.mk
include $(TOP_ROOT)/flow/common/stamp.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

# Build folder
TOP_BUILD := $(abspath $(if $(BUILD),$(BUILD),build)/lmr_top)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_DONE := $(TOP_BUILD)/done
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/lmr_top/base
TOP_LOGS := $(TOP_BUILD)/logs

# Sources: the top's RTL with the partition as a black box
TOP_RTL_LISTS := $(TOP_ROOT)/rtl/common/files.f $(TOP_ROOT)/rtl/mod/files.f $(TOP_ROOT)/rtl/top/files.f
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell cat $(TOP_RTL_LISTS)))
TOP_SDC_FUNC := $(TOP_ROOT)/constraints/lmr_top_func.sdc
TOP_SDC_SHIFT := $(TOP_ROOT)/constraints/lmr_top_shift.sdc
TOP_CONFIG := $(TOP_FLOW_DIR)/config.mk
TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth/lmr_top.v

# The partition's abstract: LEF and Liberty at the slow and fast corners
TOP_MOD_LEF ?= $(MOD_VIEW_LEF)
TOP_MOD_LIB_SLOW ?= $(MOD_VIEW_LIB_SLOW)
TOP_MOD_LIB_FAST ?= $(MOD_VIEW_LIB_FAST)
TOP_MOD_GDS ?= $(MOD_FINAL)/lmr_mod.gds
TOP_MOD_VIEWS = $(TOP_MOD_LEF) $(TOP_MOD_LIB_SLOW) $(TOP_MOD_LIB_FAST)
# The partition's shift-mode views, which the hold repair in mode shift after routing reads
TOP_MOD_LIB_SHIFT_SLOW ?= $(MOD_VIEW_LIB_SHIFT_SLOW)
TOP_MOD_LIB_SHIFT_FAST ?= $(MOD_VIEW_LIB_SHIFT_FAST)
TOP_MOD_SHIFT_VIEWS = $(TOP_MOD_LIB_SHIFT_SLOW) $(TOP_MOD_LIB_SHIFT_FAST)

# Cells: the slow corner in every threshold, then the partition and the SRAMs, for synthesis.
# Without the partition's views yet, synthesis keeps it as a black box from its RTL's ports.
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SRAM_LIBS := $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x34.lib
TOP_SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(wildcard $(TOP_MOD_LIB_SLOW)) $(TOP_SRAM_LIBS)
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_COMMON_DIR ?= $(TOP_ROOT)/flow/common

# One call of the stock flow: a step's script with this design's settings
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base \
  DONT_USE_CELLS='$(TOP_DONT_USE)' LMR_COMMON_DIR=$(TOP_COMMON_DIR) TOP_DIR=$(TOP_ROOT) \
  TOP_TOOL_HOOKS=$(TOOLS_DIR)/top \
  TOP_NETLIST=$(TOP_SYNTH_NETLIST) MOD_LEF=$(TOP_MOD_LEF) \
  MOD_LIB_SLOW=$(TOP_MOD_LIB_SLOW) MOD_LIB_FAST=$(TOP_MOD_LIB_FAST) MOD_GDS=$(TOP_MOD_GDS) \
  MOD_LIB_SHIFT_SLOW=$(TOP_MOD_LIB_SHIFT_SLOW) MOD_LIB_SHIFT_FAST=$(TOP_MOD_LIB_SHIFT_FAST) \
  $(ORFS_TOOL_VARS)

# Write a stage's database and DEF into the build folder
define top_write_def
	LMR_ODB=$(TOP_RESULTS)/$(1).odb LMR_DEF=$(TOP_BUILD)/$(2).def \
	  $(PNR_RUN) $(TOP_ROOT)/flow/common/write_def.tcl > $(TOP_LOGS)/$(2)_def.log 2>&1
	cp $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2).odb
endef

# Report a stage's slack, size and the known risky paths
define top_report
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(2) \
	  LMR_STAGE=$(1) LMR_REPORT=$(TOP_BUILD)/$(2).rpt > $(TOP_LOGS)/$(2)_report.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/$(2)_report.log; exit 1; }
	@grep -E '^(setup|hold|cells|area)' $(TOP_BUILD)/$(2).rpt
endef

# Time a stage into the run log
TOP_TIMED = @start=$$(date +%s); echo "lmr_top: $(1)"; $(2); \
  echo "lmr_top: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/times.txt

# Files of the floorplan hooks
TOP_FLOORPLAN_FILES := $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,geometry.tcl floorplan.tcl \
  macro_place.tcl pin_place.tcl tapcell_post.tcl pdn.tcl) $(TOOLS_DIR)/top/settings.tcl \
  $(TOP_COMMON_DIR)/scan_swap.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-image top-check-views

top-check-views:
	@for view in $(TOP_MOD_VIEWS); do \
	  [ -f "$$view" ] || { echo "lmr_top: partition view $$view is missing (set TOP_MOD_LEF, TOP_MOD_LIB_SLOW, TOP_MOD_LIB_FAST)"; exit 1; }; \
	done
	@[ -n "$(strip $(TOP_MOD_VIEWS))" ] || { echo "lmr_top: no partition views given"; exit 1; }

# Synthesis, with the partition as a hardened macro
$(eval $(call stamp_rule,$(TOP_STAMPS)/synth,$(TOP_RTL_LISTS) $(TOP_RTL) $(TOP_SDC_FUNC) \
  $(TOOLS_DIR)/synth.tcl $(TOP_SYNTH_LIBS),$(TOP_SYNTH_DONT_USE) $(SYNTH_EXE) $(TOOL_THREADS),))

$(TOP_DONE)/synth: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_BUILD)/synth $(TOP_LOGS) $(@D)
	$(call TOP_TIMED,synthesis,cd $(TOP_ROOT) && SYNTH_TOP=lmr_top SYNTH_SOURCES="$(TOP_RTL)" \
	  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_BLACKBOXES=lmr_mod \
	  SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_NETLIST=$(TOP_SYNTH_NETLIST) SYNTH_REPORTS=$(TOP_BUILD)/synth \
	  SYNTH_STAGES=$(TOP_BUILD)/synth/stages SYNTH_HELD_INSTANCES='*.u_mux *.u_icg' \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIZE) > $(TOP_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/synth.log; exit 1; })
	cp $(TOP_BUILD)/synth/synth_stats $(TOP_BUILD)/synth_stats
	@cat $(TOP_BUILD)/synth_stats
	@touch $@

top-synth: $(TOP_DONE)/synth

# Floorplan: die from the partition outline, partitions and SRAMs, pins, taps, grid
$(eval $(call stamp_rule,$(TOP_STAMPS)/floorplan,$(TOP_SYNTH_NETLIST) $(TOP_FLOORPLAN_FILES) \
  $(TOP_SDC_FUNC) $(TOP_MOD_VIEWS),$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(TOP_DONE)/synth top-check-views))

$(TOP_DONE)/floorplan: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(@D)
	cp $(TOP_SYNTH_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(TOP_SDC_FUNC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call TOP_TIMED,floorplan,$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_LOGS)/floorplan.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/floorplan.log; exit 1; })
	$(call top_write_def,2_floorplan,floorplan)
	@touch $@

top-floorplan: $(TOP_DONE)/floorplan

# Placement: regions, port buffers, global placement, spare cells, repair, detailed placement
$(eval $(call stamp_rule,$(TOP_STAMPS)/place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,geometry.tcl place.tcl place_post.tcl place_repair.tcl \
  report.tcl) $(TOP_COMMON_DIR)/scan_stitch.tcl $(TOP_COMMON_DIR)/spares.tcl,$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(TOP_DONE)/floorplan))

$(TOP_DONE)/place: $(TOP_STAMPS)/place
	@mkdir -p $(@D)
	$(call TOP_TIMED,placement,$(TOP_ORFS) do-place > $(TOP_LOGS)/place.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/place.log; exit 1; })
	$(call top_write_def,3_place,placed)
	$(call top_report,3_place,placed)
	@touch $@

top-place: $(TOP_DONE)/place

# Clock tree, with timing repair against the port budgets of the built tree
$(eval $(call stamp_rule,$(TOP_STAMPS)/cts,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,cts.tcl repair.tcl modes.tcl report.tcl) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  $(TOOLS_DIR)/hooks/cts.tcl,\
  $(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(TOP_DONE)/place))

$(TOP_DONE)/cts: $(TOP_STAMPS)/cts
	@mkdir -p $(@D)
	$(call TOP_TIMED,clock tree,$(TOP_ORFS) do-cts > $(TOP_LOGS)/cts.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/cts.log; exit 1; })
	$(call top_write_def,4_cts,cts)
	$(call top_report,4_cts,cts)
	@touch $@

top-cts: $(TOP_DONE)/cts

# Routing
$(eval $(call stamp_rule,$(TOP_STAMPS)/route,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
  $(TOP_CONFIG) $(addprefix $(TOP_FLOW_DIR)/,modes.tcl grt_pre.tcl route_post.tcl hold_surplus.tcl shift_hold.tcl report.tcl) \
  $(TOP_SDC_SHIFT) $(TOP_MOD_SHIFT_VIEWS) $(TOOLS_DIR)/hooks/route.tcl,$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(TOP_DONE)/cts))

$(TOP_DONE)/route: $(TOP_STAMPS)/route
	@mkdir -p $(@D)
	$(call TOP_TIMED,global route,$(TOP_ORFS) do-5_1_grt > $(TOP_LOGS)/grt.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/grt.log; exit 1; })
	$(call top_write_def,5_1_grt,grt)
	$(call TOP_TIMED,detailed route,$(TOP_ORFS) do-5_2_route \
	  > $(TOP_LOGS)/route.log 2>&1 || { tail -30 $(TOP_LOGS)/route.log; exit 1; })
	$(call TOP_TIMED,hold repair in mode shift,$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=shift_hold > $(TOP_LOGS)/route_shift_hold.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/route_shift_hold.log; exit 1; })
	@grep '^shift hold:' $(TOP_LOGS)/route_shift_hold.log
	$(call TOP_TIMED,fill,$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(TOP_LOGS)/route_fill.log 2>&1 || { tail -30 $(TOP_LOGS)/route_fill.log; exit 1; })
	$(call top_write_def,5_route,routed)
	$(call top_report,5_route,routed)
	@touch $@

top-route: $(TOP_DONE)/route

# Final database, report and GDS
$(eval $(call stamp_rule,$(TOP_STAMPS)/final,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
  $(TOP_CONFIG) $(TOP_MOD_GDS),$(TOP_DONT_USE) $(ORFS_TOOL_VARS),$(TOP_DONE)/route))

$(TOP_DONE)/final: $(TOP_STAMPS)/final
	@mkdir -p $(@D)
	$(call TOP_TIMED,final,$(TOP_ORFS) do-finish do-gds > $(TOP_LOGS)/final.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/final.log; exit 1; })
	$(call top_write_def,6_final,final)
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_BUILD)/final.def $(TOP_BUILD)/final/lmr_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/lmr_top.gds
	@touch $@

top-final: $(TOP_DONE)/final

# Picture of the latest layout (TOP_IMAGE_STAGE: floorplan, placed, cts, routed or final)
TOP_IMAGE_STAGE ?= placed
top-image:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LMR_DEF=$(TOP_BUILD)/$(TOP_IMAGE_STAGE).def \
	  LMR_LEFS="$(TOP_MOD_LEF)" LMR_IMAGE=$(TOP_BUILD)/$(TOP_IMAGE_STAGE).png \
	  openroad -no_init -threads $(TOOL_THREADS) -exit $(TOP_FLOW_DIR)/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/image.log; exit 1; }
	@echo "lmr_top: picture $(TOP_BUILD)/$(TOP_IMAGE_STAGE).png"
	@echo "lmr_top: spare clusters $(TOP_BUILD)/$(TOP_IMAGE_STAGE)_spares.png"
