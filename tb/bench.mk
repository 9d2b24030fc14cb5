# Testbench runs
#
# make -f tb/bench.mk bench          Verilator and the four-state simulator
# make -f tb/bench.mk bench-all      both, and the four-state simulator from a random start
# make -f tb/bench.mk bench RUNS=ring

include tools/tools.mk

RUNS ?=

BUILD ?= build/tb

bench:
	BUILD=$(BUILD) SIM_RUN='$(SIM_RUN)' SIM_RUN_RANDOM='$(SIM_RUN_RANDOM)' tb/run_bench.sh both $(RUNS)

bench-all:
	BUILD=$(BUILD) SIM_RUN='$(SIM_RUN)' SIM_RUN_RANDOM='$(SIM_RUN_RANDOM)' tb/run_bench.sh all $(RUNS)

.PHONY: bench bench-all
