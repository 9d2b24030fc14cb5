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
-include tb/tb.mk

.PHONY: help ci ci-signoff ci-flow ci-early signoff model views clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     testbench runs in both simulators"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     hand-off views of both levels"

# Checks on every landing
ci: ci-signoff ci-flow ci-early

ci-signoff:
	@echo "== sign-off: lock, design, bench and mutants of both levels"
	signoff lock
	signoff run signoff/lmr_mod.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_lmr_mod
	signoff run signoff/lmr_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_lmr_top

ci-flow: mod-place mod-equivalence mod-floorplan-check

ci-early: mod-place top-synth
	@echo "== sign-off: early checks of both levels"
	signoff run signoff/lmr_mod.toml --early $(MOD_PLACED_DEF) --out $(BUILD)/signoff/early_lmr_mod
	signoff run signoff/lmr_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/early_lmr_top

# Protocol models, outside CI
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/lmr_mod $(BUILD)/lmr_top $(BUILD)/signoff
