# Tool commands and settings

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Programs
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
TOOL_THREADS ?= 8

# Synthesis: the shared script, run with SYNTH_* variables in its environment
SYNTHESIZE = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Reference for the equivalence check, from the same sources as synthesis
# (REF_TOP, REF_SOURCES, REF_REMOVE_PORTS, REF_OUT in the environment)
WRITE_REFERENCE = $(SYNTH_EXE) ref --threads $(TOOL_THREADS) --top $$REF_TOP \
  $$(for port in $$REF_REMOVE_PORTS; do printf -- '--remove-port %s ' $$port; done) \
  --findings $$REF_OUT.findings -o $$REF_OUT $$REF_SOURCES

# Equivalence check of one job file
CHECK_EQUIVALENCE = $(EQUIV_EXE) --config

# Layout: a script in a session of its own
PNR_RUN = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit

# ORFS steps run on the layout tool with the flow's thread count, and the
# hooks in tools/hooks/ add the tool's own settings of each stage
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
  LMR_TOOL_HOOKS=$(TOOLS_DIR)/hooks

# Equivalence of a layout netlist with a golden design (tools/equivalence.sh)
EQUIVALENCE = TOOL_THREADS=$(TOOL_THREADS) $(TOOLS_DIR)/equivalence.sh

# Warnings of the layout tool's timer for a constraint that names nothing
PNR_UNMATCHED_PATTERN = not found\.|does nothing|there is no clock

# The top Makefile's name for the partition's equivalence target
.PHONY: mod-eqcheck
mod-eqcheck: mod-equivalence

# Four-state simulation of a bench: the top module name follows, then sources and plusargs
SIM_RUN = $(SIM_EXE) sim --threads 1 --top
SIM_RUN_RANDOM = $(SIM_EXE) sim --threads 1 --two-state=random:7 --two-state-module dut --top

# Four-state run of one bench for the project's checks (SIM_FILES, SIM_TOP,
# SIM_SEED and SIM_PLUSARGS in the environment)
SIM_FOUR_STATE = $(SIM_EXE) sim --threads 1 -f $$SIM_FILES --top $$SIM_TOP --seed $$SIM_SEED $$SIM_PLUSARGS

# Edits that take a routed design to a new netlist, worked out by the layout tool
ECO_NETLIST_DIFF = $(TOOLS_DIR)/eco/netlist_diff.tcl
