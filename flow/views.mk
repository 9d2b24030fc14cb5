# Hand-off views, their integrator check and the hand-off reports

VIEWS_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VIEWS_ROOT := $(abspath $(VIEWS_MK_DIR)/..)
VIEWS_SCRIPTS := $(VIEWS_MK_DIR)/views

ifndef TOOLS_DIR
include $(VIEWS_ROOT)/tools/tools.mk
endif
ifndef MOD_FLOW_DIR
include $(VIEWS_ROOT)/flow/lmr_mod/flow.mk
endif
ifndef TOP_FLOW_DIR
include $(VIEWS_ROOT)/flow/lmr_top/flow.mk
endif
ifndef CHECKS_DIR
include $(VIEWS_ROOT)/checks/checks.mk
endif

FLOW_HOME ?= /opt/orfs/flow
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_THREADS ?= $(TOOL_THREADS)

# Output folders: the views, their logs, and the committed copies
VIEWS_OUT ?= $(abspath $(if $(BUILD),$(BUILD),build)/views)
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_DOC ?= $(VIEWS_ROOT)/doc/views
VIEWS_REPORTS ?= $(VIEWS_ROOT)/doc/reports

# Final layouts of both levels, made first unless VIEWS_LAYOUTS is emptied
VIEWS_LAYOUTS ?= $(TOP_DONE)/final $(MOD_DONE)/final $(MOD_DONE)/views
VIEWS_TOP_ODB ?= $(TOP_BUILD)/final.odb
VIEWS_TOP_DEF ?= $(TOP_BUILD)/final/lmr_top.def
VIEWS_TOP_GDS ?= $(TOP_BUILD)/final/lmr_top.gds
VIEWS_MOD_ODB ?= $(MOD_FINAL)/lmr_mod.odb
VIEWS_MOD_GDS ?= $(MOD_FINAL)/lmr_mod.gds
VIEWS_MOD_LEF ?= $(MOD_VIEW_LEF)
VIEWS_MOD_LIB_SS ?= $(MOD_VIEW_LIB_SLOW)
VIEWS_MOD_LIB_FF ?= $(MOD_VIEW_LIB_FAST)
VIEWS_COPIES ?= u_mod0 u_mod1 u_mod2 u_mod3

# Cells, SRAMs and abstracts
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_SRAMS := fakeram_256x128 fakeram7_256x34
VIEWS_SRAM_LIBS := $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_LIB_DIR)/$(sram).lib)
VIEWS_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_LEFS = $(VIEWS_TECH_LEF) $(foreach vt,R L SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_PLATFORM)/lef/$(sram).lef) $(VIEWS_MOD_LEF)

# View files
VIEWS_GDS := $(VIEWS_OUT)/lmr_top.gds
VIEWS_LEF := $(VIEWS_OUT)/lmr_top.lef
VIEWS_TOP_NETLIST := $(VIEWS_OUT)/lmr_top.v
VIEWS_MOD_NETLIST := $(VIEWS_OUT)/lmr_mod.v
VIEWS_TOP_SPEF := $(VIEWS_OUT)/lmr_top_ss.spef
VIEWS_MOD_SPEF := $(VIEWS_OUT)/lmr_mod_ss.spef
VIEWS_SDC = $(VIEWS_OUT)/$(1)_$(2).sdc
VIEWS_LIB = $(VIEWS_OUT)/lmr_top$(if $(filter shift,$(1)),_shift)_$(2).lib
VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff

# Release mode (VIEWS_RELEASE=1): every file that names its source commit
# refuses a tree whose tracked files have local changes
VIEWS_RELEASE ?=
VIEWS_RELEASE_FLAG := $(if $(filter-out 0,$(VIEWS_RELEASE)),--release)

.PHONY: views views-release-tree views-inputs views-gds views-layout views-sdc views-lib views-publish \
  views-check views-check-bad views-reports views-report-gray-bus views-report-idle-power

# The steps run in order, since each reads the files of the one before
views:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) views-gds views-layout views-sdc views-lib views-publish; \
	echo "views: every view in $(VIEWS_OUT) took $$(( $$(date +%s) - start )) s"

# Refuse a tree with local changes before the long steps of a release
views-release-tree:
ifneq ($(VIEWS_RELEASE_FLAG),)
	@python3 $(VIEWS_SCRIPTS)/source_commit.py --release
endif

# Refuse to start without the final layouts, or with a top built on older
# partition views, and record the layouts' sums, which the manifest checks
VIEWS_SOURCES = $(VIEWS_TOP_ODB) $(VIEWS_TOP_DEF) $(VIEWS_TOP_GDS) $(VIEWS_MOD_ODB) $(VIEWS_MOD_GDS) \
  $(VIEWS_MOD_LEF) $(VIEWS_MOD_LIB_SS) $(VIEWS_MOD_LIB_FF)

views-inputs: views-release-tree | $(VIEWS_LAYOUTS)
	@for file in $(VIEWS_SOURCES); do \
	  [ -s $$file ] || { echo "views: FAIL, no final layout file $$file"; exit 1; }; \
	done
	@for file in $(VIEWS_MOD_GDS) $(VIEWS_MOD_LEF) $(VIEWS_MOD_LIB_SS) $(VIEWS_MOD_LIB_FF); do \
	  [ $(VIEWS_TOP_ODB) -nt $$file ] || { echo "views: FAIL, the top's layout is older than $$file"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS) $(VIEWS_WORK)
	@sha256sum $(VIEWS_SOURCES) > $(VIEWS_WORK)/layouts.sha256

# Time one step into its log, and show the log's end on failure
define views_step
	@echo "views: $(1)"
	@start=$$(date +%s); status=0; ( $(2) ) > $(VIEWS_LOGS)/$(3).log 2>&1 || status=$$?; \
	  grep -E '^views( sdc)?: ' $(VIEWS_LOGS)/$(3).log | grep -v PASS || true; \
	  echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(VIEWS_LOGS)/$(3).log; exit $$status; fi
endef

# GDS: the flow's merged layout, checked and written again by KLayout
views-gds: views-inputs
	$(call views_step,GDS,python3 $(VIEWS_SCRIPTS)/gds.py --top-gds $(VIEWS_TOP_GDS) --top lmr_top \
	  --block lmr_mod=$(VIEWS_MOD_GDS):$(words $(VIEWS_COPIES)) \
	  $(foreach sram,$(VIEWS_SRAMS),--macro $(sram):4) --out $(VIEWS_GDS),gds)

# Netlists and parasitics of both levels, and the top's abstract. The kit's
# extraction rules hold one corner, so the fast corner's SPEF is a copy.
VIEWS_LAYOUT_RUN = VIEW_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules $(PNR_RUN) $(VIEWS_SCRIPTS)/layout.tcl

views-layout: views-inputs
	$(call views_step,netlist parasitics and LEF of lmr_top,VIEW_ODB=$(VIEWS_TOP_ODB) \
	  VIEW_NETLIST=$(VIEWS_TOP_NETLIST) VIEW_SPEF=$(VIEWS_TOP_SPEF) VIEW_LEF=$(VIEWS_LEF) $(VIEWS_LAYOUT_RUN),layout_top)
	$(call views_step,netlist and parasitics of lmr_mod,VIEW_ODB=$(VIEWS_MOD_ODB) \
	  VIEW_NETLIST=$(VIEWS_MOD_NETLIST) VIEW_SPEF=$(VIEWS_MOD_SPEF) VIEW_LEF= $(VIEWS_LAYOUT_RUN),layout_mod)
	sed -i '1s/^# generated-by: .*/# lmr_top abstract, generated by flow\/views\/layout.tcl (make views)/' $(VIEWS_LEF)
	cp $(VIEWS_TOP_SPEF) $(VIEWS_OUT)/lmr_top_ff.spef
	cp $(VIEWS_MOD_SPEF) $(VIEWS_OUT)/lmr_mod_ff.spef

# Constraints of each level and mode with the values of the sign-off procedures written
# out, each read back in a fresh session and compared
VIEWS_SDC_CONTEXT_TOP = VIEW_TOP=lmr_top VIEW_NETLIST=$(VIEWS_TOP_NETLIST) VIEW_SPEF=$(VIEWS_TOP_SPEF) \
  VIEW_LEFS='$(VIEWS_LEFS)' VIEW_LIBS_SLOW='$(call VIEWS_CELL_LIBS,SS) $(VIEWS_MOD_LIB_SS) $(VIEWS_SRAM_LIBS)' \
  VIEW_LIBS_FAST='$(call VIEWS_CELL_LIBS,FF) $(VIEWS_MOD_LIB_FF) $(VIEWS_SRAM_LIBS)'
VIEWS_SDC_CONTEXT_MOD = VIEW_TOP=lmr_mod VIEW_NETLIST=$(VIEWS_MOD_NETLIST) VIEW_SPEF=$(VIEWS_MOD_SPEF) \
  VIEW_LEFS='$(filter-out $(VIEWS_MOD_LEF),$(VIEWS_LEFS))' VIEW_LIBS_SLOW='$(call VIEWS_CELL_LIBS,SS)' \
  VIEW_LIBS_FAST='$(call VIEWS_CELL_LIBS,FF)'
VIEWS_SDC_RUN = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/sdc.tcl

define views_sdc_rule
views-sdc: views-sdc-$(1)-$(2)
.PHONY: views-sdc-$(1)-$(2)
views-sdc-$(1)-$(2): views-inputs
	$$(call views_step,constraints of $(1) in mode $(2),$$(VIEWS_SDC_CONTEXT_$(3)) \
	  VIEW_SDC=$$(VIEWS_ROOT)/constraints/$(1)_$(2).sdc VIEW_OUT=$$(VIEWS_WORK)/$(1)_$(2).raw.sdc $$(VIEWS_SDC_RUN),sdc_$(1)_$(2))
	python3 $$(VIEWS_SCRIPTS)/sdc_compact.py compact --raw $$(VIEWS_WORK)/$(1)_$(2).raw.sdc \
	  --ports $$(VIEWS_WORK)/$(1)_$(2).raw.sdc.ports --out $$(call VIEWS_SDC,$(1),$(2)) \
	  --title "$(1) constraints, mode $(2)" --source constraints/$(1)_$(2).sdc $$(VIEWS_RELEASE_FLAG)
	$$(call views_step,reading back the constraints of $(1) in mode $(2),$$(VIEWS_SDC_CONTEXT_$(3)) \
	  VIEW_SDC=$$(call VIEWS_SDC,$(1),$(2)) VIEW_OUT=$$(VIEWS_WORK)/$(1)_$(2).readback.sdc $$(VIEWS_SDC_RUN),sdc_$(1)_$(2)_readback)
	python3 $$(VIEWS_SCRIPTS)/sdc_compact.py compare --raw $$(VIEWS_WORK)/$(1)_$(2).raw.sdc \
	  --readback $$(VIEWS_WORK)/$(1)_$(2).readback.sdc
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,lmr_top,$(mode),TOP)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,lmr_mod,$(mode),MOD)))

# Liberty of lmr_top: one session for each corner and mode, flat through the
# partitions with the parasitics of the top and of each copy, from the written
# constraints without their driving cells
VIEWS_FLAT_ENV = CHECK_THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) \
  CHECK_NETLISTS='$(VIEWS_MOD_NETLIST) $(VIEWS_TOP_NETLIST)' CHECK_TOP=lmr_top \
  CHECK_TOP_SPEF_PATTERN=$(VIEWS_TOP_SPEF) CHECK_COPIES='$(VIEWS_COPIES)' CHECK_COPY_SPEF_PATTERN=$(VIEWS_MOD_SPEF) \
  CHECK_COPY_SDC=$(VIEWS_ROOT)/constraints/lmr_mod_crossings.sdc CHECK_MACRO_LIBS='$(VIEWS_SRAM_LIBS)'
VIEWS_KIT_CORNER = $(if $(filter ss,$(1)),SS,FF)

define views_lib_rule
views-lib: views-lib-$(1)-$(2)
.PHONY: views-lib-$(1)-$(2)
views-lib-$(1)-$(2): views-inputs
	sed '/^set_driving_cell/d' $$(call VIEWS_SDC,lmr_top,$(1)) > $$(VIEWS_WORK)/lmr_top_$(1)_model.sdc
	$$(call views_step,Liberty of lmr_top in mode $(1) at $(2),$$(VIEWS_FLAT_ENV) VIEW_SESSION=$$(CHECKS_DIR)/timing_session.tcl \
	  CHECK_CORNER=$$(call VIEWS_KIT_CORNER,$(2)) CHECK_MODE=$(1) CHECK_SDC=$$(VIEWS_WORK)/lmr_top_$(1)_model.sdc \
	  CHECK_TOP_SPEF=$$(VIEWS_TOP_SPEF) CHECK_COPY_SPEF=$$(VIEWS_MOD_SPEF) \
	  VIEW_LIBRARY=lmr_top$(if $(filter shift,$(1)),_shift)_$(2) VIEW_LIB=$$(call VIEWS_LIB,$(1),$(2)) \
	  $$(PNR_RUN) $$(VIEWS_SCRIPTS)/timing_model.tcl,lib_$(1)_$(2))
	@grep -q '^views: PASS' $$(VIEWS_LOGS)/lib_$(1)_$(2).log || { echo "views: FAIL, no model in mode $(1) at $(2)"; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_lib_rule,$(mode),$(corner)))))

# Manifest of every view, and the committed copies of the small ones
views-publish:
	@sha256sum --quiet -c $(VIEWS_WORK)/layouts.sha256 \
	  || { echo "views: FAIL, the final layouts changed while the views were written"; exit 1; }
	python3 $(VIEWS_SCRIPTS)/publish.py --views $(VIEWS_OUT) --doc $(VIEWS_DOC) --limit 2000000 \
	  --sources $(VIEWS_WORK)/layouts.sha256 $(VIEWS_RELEASE_FLAG)

# Integrator check: the block by its LEF and Liberty in a wrapper, against
# flat timing of the final layout, in each mode at each corner
VIEWS_CHECK_OUT ?= $(VIEWS_OUT)/check
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_LIB_SS ?= $(call VIEWS_LIB,func,ss)
VIEWS_CHECK_LIB_FF ?= $(call VIEWS_LIB,func,ff)
VIEWS_CHECK_SHIFT_LIB_SS ?= $(call VIEWS_LIB,shift,ss)
VIEWS_CHECK_SHIFT_LIB_FF ?= $(call VIEWS_LIB,shift,ff)
# Mode func: the model may read a port's slack 5 ps above flat timing (half
# the hold uncertainty) for table interpolation, and 30 ps below it (the setup
# uncertainty), since it pairs the latest data with the earliest clock where a
# port reaches registers of different clock arrival
VIEWS_CHECK_OPTIMISTIC ?= 5
VIEWS_CHECK_PESSIMISTIC ?= 30
# Mode shift: 5 ps each way for the interpolation, half the hold uncertainty
# of scan_clk as in mode func. The 30 ps for merged arcs does not apply here,
# because every scan input reaches one chain head and every scan or offset
# output leaves one register, so each arc is one path. On the views of
# release 1.2 the check read at most 1.7 ps above and 0.9 ps below flat timing.
VIEWS_CHECK_SHIFT_OPTIMISTIC ?= 5
VIEWS_CHECK_SHIFT_PESSIMISTIC ?= 5
VIEWS_CHECK_RUN = VIEW_TECH_LEF=$(VIEWS_TECH_LEF) VIEW_DEF=$(VIEWS_TOP_DEF) $(VIEWS_SCRIPTS)/check.sh
VIEWS_CHECK_FUNC = $(VIEWS_FLAT_ENV) VIEW_OPTIMISTIC=$(VIEWS_CHECK_OPTIMISTIC) VIEW_PESSIMISTIC=$(VIEWS_CHECK_PESSIMISTIC) \
  $(VIEWS_CHECK_RUN)
VIEWS_CHECK_SHIFT = $(VIEWS_FLAT_ENV) VIEW_OPTIMISTIC=$(VIEWS_CHECK_SHIFT_OPTIMISTIC) \
  VIEW_PESSIMISTIC=$(VIEWS_CHECK_SHIFT_PESSIMISTIC) $(VIEWS_CHECK_RUN)

# Both modes run to their end, then one verdict
views-check:
	@status=0; \
	$(VIEWS_CHECK_FUNC) $(VIEWS_CHECK_OUT)/func func $(call VIEWS_SDC,lmr_top,func) \
	  $(VIEWS_CHECK_LEF) SS=$(VIEWS_CHECK_LIB_SS) FF=$(VIEWS_CHECK_LIB_FF) || status=1; \
	$(VIEWS_CHECK_SHIFT) $(VIEWS_CHECK_OUT)/shift shift $(call VIEWS_SDC,lmr_top,shift) \
	  $(VIEWS_CHECK_LEF) SS=$(VIEWS_CHECK_SHIFT_LIB_SS) FF=$(VIEWS_CHECK_SHIFT_LIB_FF) || status=1; \
	if [ $$status -ne 0 ]; then echo "views check: FAIL"; exit 1; fi; \
	echo "views check: PASS in modes func and shift at SS and FF"

# The same check on a Liberty of the wrong corner in each mode and on a LEF
# with one pin moved, each of which must fail. They share the flat references
# of views-check.
VIEWS_BAD := $(VIEWS_CHECK_OUT)/bad

views-check-bad:
	@mkdir -p $(VIEWS_BAD)
	@python3 $(VIEWS_SCRIPTS)/move_pin.py $(VIEWS_LEF) $(VIEWS_BAD)/moved_pin.lef
	@$(CHECKS_DIR)/expect_failure.sh $(VIEWS_BAD) \
	  "views check, the fast Liberty given as the slow one in mode func" "views check: FAIL at SS in mode func" \
	    "VIEW_REFERENCES=$(VIEWS_CHECK_OUT)/func $(VIEWS_CHECK_FUNC) $(VIEWS_BAD)/corner func \
	       $(call VIEWS_SDC,lmr_top,func) $(VIEWS_LEF) SS=$(VIEWS_CHECK_LIB_FF)" \
	  "views check, the fast Liberty given as the slow one in mode shift" "views check: FAIL at SS in mode shift" \
	    "VIEW_REFERENCES=$(VIEWS_CHECK_OUT)/shift $(VIEWS_CHECK_SHIFT) $(VIEWS_BAD)/shift_corner shift \
	       $(call VIEWS_SDC,lmr_top,shift) $(VIEWS_LEF) SS=$(VIEWS_CHECK_SHIFT_LIB_FF)" \
	  "views check, a LEF with one pin moved" "views check: FAIL, pin .* moved" \
	    "VIEW_REFERENCES=$(VIEWS_CHECK_OUT)/func $(VIEWS_CHECK_FUNC) $(VIEWS_BAD)/pin func \
	       $(call VIEWS_SDC,lmr_top,func) $(VIEWS_BAD)/moved_pin.lef SS=$(VIEWS_CHECK_LIB_SS)"

# Reports from the views' netlists and parasitics, written into doc/reports
VIEWS_REPORT_WORK := $(VIEWS_OUT)/reports
VIEWS_REPORT_INPUTS = $(VIEWS_TOP_NETLIST) $(VIEWS_MOD_NETLIST) $(VIEWS_TOP_SPEF) $(VIEWS_MOD_SPEF)

views-reports: views-report-gray-bus views-report-idle-power

views-report-gray-bus: views-release-tree
	@mkdir -p $(VIEWS_REPORT_WORK)
	@failed=0; \
	for corner in SS FF; do \
	  $(VIEWS_FLAT_ENV) $(CHECKS_GRAY_ENV) CHECK_GRAY_REPORT=$(VIEWS_REPORT_WORK)/gray_bus_$$corner.txt \
	    $(CHECKS_DIR)/timing_run.sh $(CHECKS_DIR)/gray_bus.tcl $(VIEWS_REPORT_WORK)/gray_bus_$$corner.log \
	    $$corner func $(call VIEWS_SDC,lmr_top,func) || failed=1; \
	done; \
	python3 $(VIEWS_ROOT)/scripts/hand_off_report.py gray-bus --out $(VIEWS_REPORTS)/gray_bus.txt \
	  --target views-report-gray-bus --run $(VIEWS_REPORT_WORK) --inputs $(VIEWS_REPORT_INPUTS) \
	  --fragments $(VIEWS_REPORT_WORK)/gray_bus_SS.txt $(VIEWS_REPORT_WORK)/gray_bus_FF.txt $(VIEWS_RELEASE_FLAG) || failed=1; \
	[ $$failed -eq 0 ]

views-report-idle-power: views-release-tree | $(CHECKS_SOURCE_DONE)
	@mkdir -p $(VIEWS_REPORT_WORK)
	@status=0; $(VIEWS_FLAT_ENV) CHECK_SCOPE=power_window/tb/dut CHECK_IDLE_LIMIT=$(CHECKS_IDLE_LIMIT) CHECK_ANNOTATED=95 \
	  CHECK_BENCH_FILES="$(CHECKS_BENCH_FILES)" CHECK_SDC_FUNC=$(call VIEWS_SDC,lmr_top,func) \
	  CHECK_POWER_REPORT=$(VIEWS_REPORT_WORK)/idle_power.txt \
	  $(CHECKS_DIR)/idle_power.sh $(VIEWS_REPORT_WORK)/power $(VIEWS_MOD_NETLIST) $(VIEWS_TOP_NETLIST) || status=$$?; \
	python3 $(VIEWS_ROOT)/scripts/hand_off_report.py idle-power --out $(VIEWS_REPORTS)/idle_power.txt \
	  --target views-report-idle-power --run $(VIEWS_REPORT_WORK) --inputs $(VIEWS_REPORT_INPUTS) \
	  --fragment $(VIEWS_REPORT_WORK)/idle_power.txt $(VIEWS_RELEASE_FLAG) || status=1; \
	exit $$status
