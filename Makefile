# Poitiers-D2D build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

# Tool commands and the flow's stages
include tools/tools.mk
include flow/lmr_mod/flow.mk
-include flow/lmr_top/flow.mk
include eco/eco.mk

# The top's layout of record is release 1.3's final database with ECO 1, whose RTL and bench
# are the patched copies in the ECO's source folder
TOP_SIGNOFF_NAME ?= lmr_top_eco1
CHECKS_TOP_NETLIST ?= $(CURDIR)/build/signoff/$(TOP_SIGNOFF_NAME)/layout/final.v
CHECKS_TOP_SPEF ?= $(CURDIR)/build/signoff/$(TOP_SIGNOFF_NAME)/parasitics/%.spef
CHECKS_TOP_DEF ?= $(ECO1)/final/lmr_top.def
CHECKS_SOURCE ?= $(ECO_SOURCE)
CHECKS_SOURCE_DONE ?= $(ECO_BUILD)/done/source
VIEWS_LAYOUTS ?= $(ECO1_DONE)/final $(MOD_DONE)/final $(MOD_DONE)/views
VIEWS_TOP_ODB ?= $(ECO1)/final.odb
VIEWS_TOP_DEF ?= $(ECO1)/final/lmr_top.def
VIEWS_TOP_GDS ?= $(ECO1)/final/lmr_top.gds

-include checks/checks.mk
include checks/mutants/mutants.mk
include flow/views.mk

.PHONY: help ci ci-signoff-mod ci-signoff-top ci-signoff-eco ci-flow ci-early signoff bench model clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench runs in both simulators"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     hand-off views of both levels"
	@echo "make views views-reports VIEWS_RELEASE=1   views and reports stamped from a commit without local changes"
	@echo "make mutants-equivalence   proof that the surviving partition mutant is equivalent"
	@echo "make eco-cases-on-release   ECO bench cases on the release RTL (eco-cases-seen-to-fail expects them to fail)"
	@echo "make eco-cases   the top bench on the patched ECO copy, every run in both simulators"

# Checks on every landing
# The three sign-off runs go side by side with the partition's flow
ci:
	$(MAKE) -j 4 ci-signoff-mod ci-signoff-top ci-signoff-eco ci-flow
	$(MAKE) ci-early

ci-signoff-mod:
	@echo "== sign-off: lock, design, bench, coverage and mutants of lmr_mod"
	signoff run signoff/lmr_mod.toml --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_lmr_mod

ci-signoff-top:
	@echo "== sign-off: lock, design, bench, coverage and mutants of lmr_top"
	signoff run signoff/lmr_top.toml --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_lmr_top

ci-signoff-eco: eco-source
	@echo "== sign-off: lock, design and bench of lmr_top with ECO 1"
	signoff run signoff/lmr_top_eco1.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_lmr_top_eco1

# Partition flow through placement, its checks and the equivalence of its netlist
ci-flow:
	$(MAKE) -j1 mod-ci

# Early sign-off of both levels: the partition's placed layout, the top's netlist
ci-early:
	$(MAKE) -j1 mod-views MOD_VIEW_STAGE=placed MOD_VIEW_AFTER=place
	$(MAKE) -j1 top-synth
	@echo "== sign-off: early checks of both levels"
	signoff run signoff/lmr_mod.toml --early $(MOD_PLACED_DEF) --out $(BUILD)/signoff/early_lmr_mod
	signoff run signoff/lmr_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/early_lmr_top

# Every level to GDS, ECO 1 included, then sign-off of the partition, the top of
# release 1.3 and the top with ECO 1, and the project's own checks on the
# layouts of record, each to its end, with one verdict. SIGNOFF_ARGS adds options to
# every sign-off run, such as --release for a release's bars, or --record to write
# the runs' figures.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) mod-final mod-views mod-image
	$(MAKE) top-final top-image TOP_IMAGE_STAGE=final
	$(MAKE) eco1-final eco1-image
	@status=0; \
	signoff run signoff/lmr_mod.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/lmr_top.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/lmr_top_eco1.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

bench:
	$(MAKE) -f tb/bench.mk bench

# Protocol models, outside CI
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/lmr_mod $(BUILD)/lmr_top $(BUILD)/signoff
