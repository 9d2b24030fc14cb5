# lmr_mod flow

MOD_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MOD_ROOT := $(abspath $(MOD_FLOW_DIR)/../..)

include $(MOD_ROOT)/tools/tools.mk
include $(MOD_ROOT)/flow/common/stamp.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

# Build folder: BUILD is the root of all levels, MOD_BUILD this level's own
MOD_BUILD ?= $(abspath $(if $(BUILD),$(BUILD),build)/lmr_mod)
MOD_STAMPS := $(MOD_BUILD)/stamps
MOD_DONE := $(MOD_BUILD)/done
MOD_RESULTS := $(MOD_BUILD)/orfs/results/asap7/lmr_mod/base
MOD_LOGS := $(MOD_BUILD)/logs
MOD_REPORTS := $(MOD_BUILD)/reports

# Files that other levels and sign-off read
MOD_SYNTH_NETLIST := $(MOD_BUILD)/synth/lmr_mod.v
MOD_PLACED_DEF := $(MOD_BUILD)/placed.def
MOD_FINAL := $(MOD_BUILD)/final
MOD_VIEWS := $(MOD_BUILD)/views
MOD_VIEW_LEF := $(MOD_VIEWS)/lmr_mod.lef
MOD_VIEW_LIB_SLOW := $(MOD_VIEWS)/lmr_mod_slow.lib
MOD_VIEW_LIB_FAST := $(MOD_VIEWS)/lmr_mod_fast.lib
MOD_VIEW_LIB_TYPICAL := $(MOD_VIEWS)/lmr_mod_typical.lib
MOD_VIEW_LIB_SHIFT_SLOW := $(MOD_VIEWS)/lmr_mod_shift_slow.lib
MOD_VIEW_LIB_SHIFT_FAST := $(MOD_VIEWS)/lmr_mod_shift_fast.lib
MOD_VIEW_LIB_SHIFT_TYPICAL := $(MOD_VIEWS)/lmr_mod_shift_typical.lib

# Sources
MOD_RTL_LISTS := $(MOD_ROOT)/rtl/common/files.f $(MOD_ROOT)/rtl/mod/files.f
MOD_RTL = $(addprefix $(MOD_ROOT)/,$(shell cat $(MOD_RTL_LISTS)))
MOD_SDC_FUNC := $(MOD_ROOT)/constraints/lmr_mod_func.sdc
MOD_SDC_SHIFT := $(MOD_ROOT)/constraints/lmr_mod_shift.sdc
MOD_SDC_ALL := $(MOD_SDC_FUNC) $(MOD_SDC_SHIFT) $(MOD_ROOT)/constraints/lmr_mod_crossings.sdc
MOD_CONFIG := $(MOD_FLOW_DIR)/config.mk
MOD_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Cells: the slow corner in every threshold, and the fast corner for views
MOD_LIB_DIR := $(MOD_PLATFORM)/lib/NLDM
MOD_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(MOD_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
MOD_FAST_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(MOD_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
MOD_TYPICAL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(MOD_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
MOD_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
MOD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# One call of the stock flow: its steps' scripts with this design's settings
MOD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MOD_CONFIG) WORK_HOME=$(MOD_BUILD)/orfs FLOW_VARIANT=base \
  DONT_USE_CELLS='$(MOD_DONT_USE)' LMR_COMMON_DIR=$(MOD_ROOT)/flow/common \
  $(ORFS_TOOL_VARS) \
  DIE_AREA="$$(sed -n 's/^DIE_AREA=//p' $(MOD_BUILD)/outline.env)" \
  CORE_AREA="$$(sed -n 's/^CORE_AREA=//p' $(MOD_BUILD)/outline.env)"

# From the clock tree on, repair at the slow and the fast corner together
MOD_ORFS_CORNERS = $(MOD_ORFS) CORNERS='slow fast'

# Run one stage's steps into its log, timed, and show the log's end on failure
define mod_stage
	@mkdir -p $(MOD_LOGS) $(MOD_DONE)
	@echo "lmr_mod: $(1)"
	@start=$$(date +%s); status=0; $(2) > $(MOD_LOGS)/$(3).log 2>&1 || status=$$?; \
	  echo "lmr_mod: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(MOD_LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -30 $(MOD_LOGS)/$(3).log; exit $$status; fi
endef

# Keep a stage's database, and write its DEF, in the build folder
define mod_keep
	LMR_ODB=$(MOD_RESULTS)/$(1).odb LMR_DEF=$(MOD_BUILD)/$(2).def \
	  $(PNR_RUN) $(MOD_ROOT)/flow/common/write_def.tcl > $(MOD_LOGS)/$(subst /,_,$(2))_def.log 2>&1
	cp $(MOD_RESULTS)/$(1).odb $(MOD_BUILD)/$(2).odb
endef

.PHONY: mod-synth mod-floorplan mod-global mod-place mod-cts mod-route mod-final mod-views \
  mod-check mod-floorplan-check mod-floorplan-check-bad mod-equivalence mod-ci mod-timing mod-image

# Synthesis
$(eval $(call stamp_rule,$(MOD_STAMPS)/synth,$(MOD_RTL_LISTS) $(MOD_RTL) $(MOD_SDC_ALL) \
  $(TOOLS_DIR)/synth.tcl $(MOD_SLOW_LIBS),$(MOD_SYNTH_DONT_USE) $(SYNTH_EXE) $(TOOL_THREADS)))

$(MOD_DONE)/synth: $(MOD_STAMPS)/synth
	@mkdir -p $(MOD_BUILD)/synth
	$(call mod_stage,synthesis,cd $(MOD_ROOT) && SYNTH_TOP=lmr_mod SYNTH_SOURCES="$(MOD_RTL)" \
	  SYNTH_LIBS="$(MOD_SLOW_LIBS)" SYNTH_DONT_USE='$(MOD_SYNTH_DONT_USE)' SYNTH_SDC=$(MOD_SDC_FUNC) \
	  SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_NETLIST=$(MOD_SYNTH_NETLIST) SYNTH_REPORTS=$(MOD_BUILD)/synth \
	  SYNTH_STAGES=$(MOD_BUILD)/synth/stages SYNTH_HELD_INSTANCES='*.u_mux *.u_icg' \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIZE),synth)
	@if grep -Eq 'nothing is named|names nothing' $(MOD_LOGS)/synth.log; then \
	  echo "lmr_mod: FAIL a constraint names nothing in synthesis:"; \
	  grep -E 'nothing is named|names nothing' $(MOD_LOGS)/synth.log | head -5; exit 1; fi
	cp $(MOD_BUILD)/synth/synth_stats $(MOD_BUILD)/synth_stats
	@cat $(MOD_BUILD)/synth_stats
	@touch $@

mod-synth: $(MOD_DONE)/synth

# Floorplan: outline from the synthesized area, pins, taps, grid, scan swap
$(eval $(call stamp_rule,$(MOD_STAMPS)/floorplan,$(MOD_SYNTH_NETLIST) $(MOD_BUILD)/synth_stats \
  $(MOD_CONFIG) $(MOD_FLOW_DIR)/outline.tcl $(MOD_FLOW_DIR)/pins.tcl $(MOD_FLOW_DIR)/pdn.tcl \
  $(MOD_ROOT)/flow/common/edge_pins.tcl $(MOD_ROOT)/flow/common/scan_swap.tcl $(MOD_SDC_ALL),\
  $(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/synth))

$(MOD_DONE)/floorplan: $(MOD_STAMPS)/floorplan
	@mkdir -p $(MOD_RESULTS) $(MOD_LOGS)
	tclsh $(MOD_FLOW_DIR)/outline.tcl $(MOD_BUILD)/synth_stats $(MOD_BUILD)/outline.env
	cp $(MOD_SYNTH_NETLIST) $(MOD_RESULTS)/1_2_yosys.v
	echo "source $(MOD_SDC_FUNC)" > $(MOD_RESULTS)/1_2_yosys.sdc
	$(call mod_stage,floorplan,$(MOD_ORFS) do-1_synth do-floorplan,floorplan)
	$(call mod_keep,2_floorplan,floorplan)
	@touch $@

mod-floorplan: $(MOD_DONE)/floorplan

# Global placement, with the scan chains stitched and the spare cells placed after it
$(eval $(call stamp_rule,$(MOD_STAMPS)/global,$(MOD_RESULTS)/2_floorplan.odb $(MOD_RESULTS)/2_floorplan.sdc \
  $(MOD_CONFIG) $(MOD_FLOW_DIR)/place_post.tcl $(MOD_ROOT)/flow/common/scan_stitch.tcl \
  $(MOD_ROOT)/flow/common/spares.tcl,$(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/floorplan))

$(MOD_DONE)/global: $(MOD_STAMPS)/global
	$(call mod_stage,global placement,$(MOD_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global)
	$(call mod_keep,3_3_place_gp,global)
	@touch $@

mod-global: $(MOD_DONE)/global

# Repair and detailed placement, then the checks that a placed design must pass
$(eval $(call stamp_rule,$(MOD_STAMPS)/place,$(MOD_RESULTS)/3_3_place_gp.odb $(MOD_CONFIG) $(MOD_SDC_ALL) \
  $(MOD_ROOT)/flow/common/check_design.tcl,$(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/global))

$(MOD_DONE)/place: $(MOD_STAMPS)/place
	$(call mod_stage,placement,$(MOD_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,place)
	$(call mod_keep,3_place,placed)
	$(MAKE) --no-print-directory -f $(MOD_FLOW_DIR)/flow.mk MOD_BUILD=$(MOD_BUILD) mod-check MOD_CHECK_STAGE=placed
	@touch $@

mod-place: $(MOD_DONE)/place

# Clock tree, with setup and hold repair at both corners after it
$(eval $(call stamp_rule,$(MOD_STAMPS)/cts,$(MOD_RESULTS)/3_place.odb $(MOD_RESULTS)/3_place.sdc $(MOD_CONFIG) \
  $(MOD_FLOW_DIR)/cts.tcl $(MOD_FLOW_DIR)/post_cts.tcl $(MOD_FLOW_DIR)/scan_clock_drivers.tcl $(MOD_ROOT)/flow/common/port_buffers.tcl $(TOOLS_DIR)/hooks/cts.tcl $(MOD_SDC_ALL),\
  $(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/place))

$(MOD_DONE)/cts: $(MOD_STAMPS)/cts
	$(call mod_stage,clock tree,$(MOD_ORFS_CORNERS) do-cts,cts)
	$(call mod_keep,4_cts,cts)
	@touch $@

mod-cts: $(MOD_DONE)/cts

# Global and detailed routing on M2 to M5
$(eval $(call stamp_rule,$(MOD_STAMPS)/route,$(MOD_RESULTS)/4_cts.odb $(MOD_RESULTS)/4_cts.sdc $(MOD_CONFIG) \
  $(MOD_FLOW_DIR)/global_route.tcl $(MOD_FLOW_DIR)/detail_route_post.tcl $(MOD_FLOW_DIR)/shift_hold.tcl \
  $(TOOLS_DIR)/hooks/route.tcl $(MOD_SDC_ALL),\
  $(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/cts))

MOD_SHIFT_HOLD = LMR_ODB=$(MOD_RESULTS)/5_2_route.odb LMR_SLOW_LIBS="$(MOD_SLOW_LIBS)" \
  LMR_FAST_LIBS="$(MOD_FAST_LIBS)" LMR_RC_TCL=$(MOD_PLATFORM)/setRC.tcl LMR_DONT_USE='$(MOD_DONT_USE)' \
  LMR_RCX_RULES=$(MOD_PLATFORM)/rcx_patterns.rules LMR_SHIFT_SDC=$(MOD_SDC_SHIFT) \
  LMR_TOOL_HOOKS=$(TOOLS_DIR)/hooks LMR_HOLD_MARGIN=5 \
  $(PNR_RUN) $(MOD_FLOW_DIR)/shift_hold.tcl

$(MOD_DONE)/route: $(MOD_STAMPS)/route
	$(call mod_stage,routing,$(MOD_ORFS_CORNERS) do-5_1_grt do-5_2_route,route)
	$(call mod_stage,hold repair in mode shift,$(MOD_SHIFT_HOLD),route_shift_hold)
	@grep '^shift hold:' $(MOD_LOGS)/route_shift_hold.log
	$(call mod_stage,fill,$(MOD_ORFS_CORNERS) do-5_3_fillcell do-5_route do-5_route.sdc,route_fill)
	$(call mod_keep,5_route,routed)
	@touch $@

mod-route: $(MOD_DONE)/route

# Final report, GDS and the files that sign-off reads
$(eval $(call stamp_rule,$(MOD_STAMPS)/final,$(MOD_RESULTS)/5_route.odb $(MOD_RESULTS)/5_route.sdc $(MOD_CONFIG),\
  $(MOD_DONT_USE) $(ORFS_TOOL_VARS),$(MOD_DONE)/route))

$(MOD_DONE)/final: $(MOD_STAMPS)/final
	$(call mod_stage,final report and GDS,$(MOD_ORFS_CORNERS) do-finish do-gds,final)
	@mkdir -p $(MOD_FINAL)
	$(call mod_keep,6_final,final/lmr_mod)
	cp $(MOD_RESULTS)/6_final.gds $(MOD_FINAL)/lmr_mod.gds
	cp $(MOD_RESULTS)/6_final.v $(MOD_FINAL)/lmr_mod.v
	-cp $(MOD_RESULTS)/6_final.spef $(MOD_FINAL)/lmr_mod.spef
	@touch $@

mod-final: $(MOD_DONE)/final

# Abstract views for the top level: LEF, and Liberty at the slow, the fast and
# the typical corner in modes func and shift, each from a session with that
# corner alone and from the mode's constraints without their driving cells,
# which a model would count in
MOD_VIEW_STAGE ?= final/lmr_mod
MOD_VIEW_AFTER ?= final
MOD_VIEW_SPEF = $(if $(filter final/lmr_mod,$(MOD_VIEW_STAGE)),$(MOD_FINAL)/lmr_mod.spef)
MOD_VIEW_SDC_FUNC := $(MOD_VIEWS)/lmr_mod_views.sdc
MOD_VIEW_SDC_SHIFT := $(MOD_VIEWS)/lmr_mod_shift_views.sdc
MOD_VIEW_RUN = LMR_ODB=$(MOD_BUILD)/$(MOD_VIEW_STAGE).odb \
  LMR_SPEF=$(MOD_VIEW_SPEF) \
  LMR_RC_TCL=$(MOD_PLATFORM)/setRC.tcl LMR_SCAN_EN_FREE=1 \
  LMR_CLOCK_TREE_BUILT=$(if $(filter placed floorplan global,$(MOD_VIEW_STAGE)),0,1) \
  $(PNR_RUN) $(MOD_ROOT)/flow/common/write_views.tcl

$(eval $(call stamp_rule,$(MOD_STAMPS)/views,$(MOD_BUILD)/$(MOD_VIEW_STAGE).odb $(MOD_SDC_ALL) \
  $(MOD_ROOT)/flow/common/write_views.tcl,$(MOD_VIEW_STAGE) $(ORFS_TOOL_VARS),$(MOD_DONE)/$(MOD_VIEW_AFTER)))

$(MOD_DONE)/views: $(MOD_STAMPS)/views
	@mkdir -p $(MOD_VIEWS)
	sed '/set_driving_cell/d' $(MOD_SDC_FUNC) > $(MOD_VIEW_SDC_FUNC)
	sed '/set_driving_cell/d' $(MOD_SDC_SHIFT) > $(MOD_VIEW_SDC_SHIFT)
	cp $(MOD_ROOT)/constraints/lmr_mod_crossings.sdc $(MOD_VIEWS)/
	$(call mod_stage,slow view,LMR_VIEW_CORNER=slow LMR_VIEW_LIBS="$(MOD_SLOW_LIBS)" LMR_VIEW_SDC=$(MOD_VIEW_SDC_FUNC) \
	  LMR_VIEW_LIB=$(MOD_VIEW_LIB_SLOW) LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_slow.insertion LMR_VIEW_LEF=$(MOD_VIEW_LEF) $(MOD_VIEW_RUN),views_slow)
	$(call mod_stage,fast view,LMR_VIEW_CORNER=fast LMR_VIEW_LIBS="$(MOD_FAST_LIBS)" LMR_VIEW_SDC=$(MOD_VIEW_SDC_FUNC) \
	  LMR_VIEW_LIB=$(MOD_VIEW_LIB_FAST) LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_fast.insertion $(MOD_VIEW_RUN),views_fast)
	$(call mod_stage,typical view,LMR_VIEW_CORNER=typical LMR_VIEW_LIBS="$(MOD_TYPICAL_LIBS)" LMR_VIEW_SDC=$(MOD_VIEW_SDC_FUNC) \
	  LMR_VIEW_LIB=$(MOD_VIEW_LIB_TYPICAL) LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_typical.insertion $(MOD_VIEW_RUN),views_typical)
	$(call mod_stage,slow view in mode shift,LMR_VIEW_MODE=shift LMR_VIEW_CORNER=slow LMR_VIEW_LIBS="$(MOD_SLOW_LIBS)" \
	  LMR_VIEW_SDC=$(MOD_VIEW_SDC_SHIFT) LMR_VIEW_LIB=$(MOD_VIEW_LIB_SHIFT_SLOW) \
	  LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_shift_slow.insertion $(MOD_VIEW_RUN),views_shift_slow)
	$(call mod_stage,fast view in mode shift,LMR_VIEW_MODE=shift LMR_VIEW_CORNER=fast LMR_VIEW_LIBS="$(MOD_FAST_LIBS)" \
	  LMR_VIEW_SDC=$(MOD_VIEW_SDC_SHIFT) LMR_VIEW_LIB=$(MOD_VIEW_LIB_SHIFT_FAST) \
	  LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_shift_fast.insertion $(MOD_VIEW_RUN),views_shift_fast)
	$(call mod_stage,typical view in mode shift,LMR_VIEW_MODE=shift LMR_VIEW_CORNER=typical LMR_VIEW_LIBS="$(MOD_TYPICAL_LIBS)" \
	  LMR_VIEW_SDC=$(MOD_VIEW_SDC_SHIFT) LMR_VIEW_LIB=$(MOD_VIEW_LIB_SHIFT_TYPICAL) \
	  LMR_VIEW_INSERTION=$(MOD_VIEWS)/lmr_mod_shift_typical.insertion $(MOD_VIEW_RUN),views_shift_typical)
	@echo "$(MOD_VIEW_STAGE)" > $(MOD_VIEWS)/source_stage
	@touch $@

mod-views: $(MOD_DONE)/views

# Checks of a placed design: every endpoint constrained and every constraint
# matching something in both modes, macros legal, supplies connected
MOD_CHECK_STAGE ?= placed
MOD_CHECK_RUN = LMR_ODB=$(MOD_BUILD)/$(MOD_CHECK_STAGE).odb LMR_LIBS="$(MOD_SLOW_LIBS)" \
  LMR_REPORTS=$(MOD_REPORTS)/$(MOD_CHECK_STAGE) LMR_RC_TCL=$(MOD_PLATFORM)/setRC.tcl \
  $(PNR_RUN) $(MOD_ROOT)/flow/common/check_design.tcl

mod-check:
	@mkdir -p $(MOD_LOGS) $(MOD_REPORTS)
	@for mode in func shift; do \
	  echo "lmr_mod: checks in mode $$mode on $(MOD_CHECK_STAGE)"; \
	  log=$(MOD_LOGS)/check_$(MOD_CHECK_STAGE)_$$mode.log; status=0; \
	  LMR_MODE=$$mode LMR_SDC=$(MOD_ROOT)/constraints/lmr_mod_$$mode.sdc $(MOD_CHECK_RUN) > $$log 2>&1 || status=$$?; \
	  grep -E '^check:|^(wns|tns|worst slack)' $$log || true; \
	  if grep -Eq '$(PNR_UNMATCHED_PATTERN)' $$log; then \
	    echo "check: FAIL a constraint of mode $$mode names nothing:"; \
	    grep -E '$(PNR_UNMATCHED_PATTERN)' $$log | head -5; status=1; \
	  fi; \
	  if [ $$status -ne 0 ]; then tail -5 $$log; exit 1; fi; \
	done
	@echo "lmr_mod: checks passed on $(MOD_CHECK_STAGE)"

# Floorplan and scan targets of the placed design, and the same check on a
# bad floorplan, which must fail
MOD_FLOORPLAN_CHECK = CHECK_TARGETS=$(MOD_FLOW_DIR)/floorplan_targets.tcl \
  $(PNR_RUN) $(MOD_ROOT)/scripts/check_floorplan.tcl
MOD_BAD_CASE := $(MOD_ROOT)/tests/cases/check_floorplan

mod-floorplan-check: $(MOD_DONE)/place
	@mkdir -p $(MOD_LOGS)
	@status=0; CHECK_DB=$(MOD_BUILD)/$(MOD_CHECK_STAGE).odb \
	  CHECK_MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(MOD_CONFIG)) \
	  $(MOD_FLOORPLAN_CHECK) > $(MOD_LOGS)/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check_floorplan:' $(MOD_LOGS)/check_floorplan.log || tail -5 $(MOD_LOGS)/check_floorplan.log; \
	  exit $$status
	@$(MAKE) --no-print-directory -f $(MOD_FLOW_DIR)/flow.mk MOD_BUILD=$(MOD_BUILD) mod-floorplan-check-bad

mod-floorplan-check-bad:
	@mkdir -p $(MOD_LOGS)
	@echo "lmr_mod: floorplan check on $(MOD_BAD_CASE)/bad_floorplan.def, which must fail"
	@status=0; CHECK_DEF=$(MOD_BAD_CASE)/bad_floorplan.def CHECK_MAX_ROUTING_LAYER=M7 \
	  CHECK_LEFS="$(MOD_PLATFORM)/lef/asap7_tech_1x_201209.lef $(MOD_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  $(MOD_FLOORPLAN_CHECK) > $(MOD_LOGS)/check_floorplan_bad.log 2>&1 || status=$$?; \
	  grep '^check_floorplan:' $(MOD_LOGS)/check_floorplan_bad.log || true; \
	  if [ $$status -eq 1 ] && grep -q 'check_floorplan: FAIL' $(MOD_LOGS)/check_floorplan_bad.log; then \
	    echo "lmr_mod: the bad floorplan failed the check, as it must"; \
	  else echo "lmr_mod: the bad floorplan was not caught (exit $$status)"; exit 1; fi

# Equivalence: the RTL with the synthesized netlist (its stages as hints),
# then that netlist with the placed one after scan stitching, with scan_en
# held at 0 and the scan outputs removed from both
MOD_EQ_CLOCKS := wclk core_clk scan_clk

mod-equivalence: $(MOD_DONE)/place
	@mkdir -p $(MOD_LOGS) $(MOD_BUILD)/equivalence
	LMR_ODB=$(MOD_BUILD)/$(MOD_CHECK_STAGE).odb LMR_NETLIST=$(MOD_BUILD)/$(MOD_CHECK_STAGE).v \
	  $(PNR_RUN) $(MOD_ROOT)/flow/common/write_netlist.tcl > $(MOD_LOGS)/netlist.log 2>&1
	$(call mod_stage,equivalence of the RTL and the synthesized netlist,$(EQUIVALENCE) \
	  $(MOD_BUILD)/equivalence/synth lmr_mod $(MOD_SYNTH_NETLIST) $(MOD_BUILD)/synth/stages \
	  "rtl:$(MOD_RTL)" "$(MOD_SLOW_LIBS)" "$(MOD_EQ_CLOCKS)" "scan_en=0" "scan_out",equivalence_synth)
	@grep '^equivalence:' $(MOD_LOGS)/equivalence_synth.log
	$(call mod_stage,equivalence of the synthesized and the $(MOD_CHECK_STAGE) netlist,$(EQUIVALENCE) \
	  $(MOD_BUILD)/equivalence/layout lmr_mod $(MOD_BUILD)/$(MOD_CHECK_STAGE).v "" \
	  "netlist:$(MOD_SYNTH_NETLIST)" "$(MOD_SLOW_LIBS)" "$(MOD_EQ_CLOCKS)" "scan_en=0" "scan_out",equivalence_layout)
	@grep '^equivalence:' $(MOD_LOGS)/equivalence_layout.log

# Continuous integration of this level: through placement with its checks,
# the floorplan check and the equivalence
mod-ci:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(MOD_FLOW_DIR)/flow.mk MOD_BUILD=$(MOD_BUILD) \
	  mod-place mod-floorplan-check mod-equivalence || status=$$?; \
	echo "lmr_mod: continuous integration took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Timing of a stage at both corners in both modes, for the run records:
# estimated wires before routing, extracted ones after it
MOD_TIMING_STAGE ?= placed
MOD_TIMING_ROUTED = $(filter routed final/lmr_mod,$(MOD_TIMING_STAGE))

mod-timing:
	@mkdir -p $(MOD_REPORTS) $(MOD_LOGS)
	@for mode in func shift; do \
	  report=$(MOD_REPORTS)/timing_$(subst /,_,$(MOD_TIMING_STAGE))_$$mode.txt; status=0; \
	  LMR_ODB=$(MOD_BUILD)/$(MOD_TIMING_STAGE).odb LMR_SLOW_LIBS="$(MOD_SLOW_LIBS)" LMR_FAST_LIBS="$(MOD_FAST_LIBS)" \
	    LMR_SDC=$(MOD_ROOT)/constraints/lmr_mod_$$mode.sdc LMR_RC_TCL=$(MOD_PLATFORM)/setRC.tcl \
	    LMR_CLOCK_TREE_BUILT=$(if $(filter placed floorplan global,$(MOD_TIMING_STAGE)),0,1) \
	    LMR_RCX_RULES=$(if $(MOD_TIMING_ROUTED),$(MOD_PLATFORM)/rcx_patterns.rules) LMR_REPORT=$$report \
	    $(PNR_RUN) $(MOD_ROOT)/flow/common/report_timing.tcl > $(MOD_LOGS)/timing_$$mode.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $(MOD_LOGS)/timing_$$mode.log; exit 1; fi; \
	  echo "lmr_mod: $(MOD_TIMING_STAGE), mode $$mode"; head -4 $$report; \
	done

# Picture of a stage's layout, drawn by the open timer's viewer from the DEF
MOD_IMAGE_STAGE ?= final/lmr_mod

mod-image:
	@mkdir -p $(MOD_LOGS)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LMR_DEF=$(MOD_BUILD)/$(MOD_IMAGE_STAGE).def \
	  LMR_IMAGE=$(MOD_BUILD)/$(MOD_IMAGE_STAGE).png \
	  openroad -no_init -threads $(TOOL_THREADS) -exit $(MOD_FLOW_DIR)/image.tcl > $(MOD_LOGS)/image.log 2>&1 \
	  || { tail -20 $(MOD_LOGS)/image.log; exit 1; }
	@echo "lmr_mod: picture $(MOD_BUILD)/$(MOD_IMAGE_STAGE).png"
	@echo "lmr_mod: spare clusters $(MOD_BUILD)/$(MOD_IMAGE_STAGE)_spares.png"
