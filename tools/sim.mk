# ============================================================================
# sim.mk : simulator command lines for the gate-level benches
# ============================================================================
ifndef SIM_TOOL
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Four-state gate-level run
# ----------------------------------------------------------------------------
# $(call gate_sim,LIST,TOP,SEED): LIST holds source paths only, and its
# folder holds the bench's generated includes. Kit models run without
# their specify blocks, so the netlists simulate with zero delay from X.
# The simulator runs the power-off bench five times slower on 8 threads than
# on 4, so its runs keep 4 whatever the layout tools take.
SIM_THREADS    ?= 4
GATE_SIM_FLAGS := -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

gate_sim = $(SIM_TOOL) sim -f $(1) +incdir+$(dir $(1)) --top $(2) --seed $(3) $(GATE_SIM_FLAGS)
