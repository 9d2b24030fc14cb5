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

-include checks/checks.mk
include checks/mutants/mutants.mk
include flow/views.mk

.PHONY: help ci ci-signoff-mod ci-signoff-top ci-flow ci-early signoff bench model clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench runs in both simulators"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     hand-off views of both levels"
	@echo "make views views-reports VIEWS_RELEASE=1   views and reports stamped from a commit without local changes"
	@echo "make mutants-equivalence   proofs that the surviving mutants listed in tb/README.rst are equivalent"
	@echo "make eco-final ECO_NAME=N ECO_START=F   an engineering change of rtl/ on a routed top database (eco/eco.mk)"

# Checks on every landing
# The two sign-off runs go side by side with the partition's flow
ci:
	$(MAKE) -j 3 ci-signoff-mod ci-signoff-top ci-flow
	$(MAKE) ci-early

ci-signoff-mod:
	@echo "== sign-off: lock, design, bench, coverage and mutants of lmr_mod"
	signoff run signoff/lmr_mod.toml --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_lmr_mod

ci-signoff-top:
	@echo "== sign-off: lock, design, bench, coverage and mutants of lmr_top"
	signoff run signoff/lmr_top.toml --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/signoff/ci_lmr_top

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

# Every level to GDS, then sign-off of the partition and the top, and the
# project's own checks on their layouts, each to its end, with one verdict. SIGNOFF_ARGS adds options to
# every sign-off run, such as --release for a release's bars, or --record to write
# the runs' figures.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) mod-final mod-views mod-image
	$(MAKE) top-final top-image TOP_IMAGE_STAGE=final
	@status=0; \
	signoff run signoff/lmr_mod.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/lmr_top.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

bench:
	$(MAKE) -f tb/bench.mk bench

# Protocol models, outside CI
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/lmr_mod $(BUILD)/lmr_top $(BUILD)/signoff
