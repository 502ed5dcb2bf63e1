# ============================================================================
# sim.mk : simulator commands for the checks
# ============================================================================

SIM_EXE     := $(or $(shell command -v poppy),poppy)
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 3600
SIM_SEED    ?= 1

# Four states from X. Timing paths and checks of the cell models are off, so
# a gate netlist runs at zero delay, and the timescale covers the files that
# set none (netlists, project models).
# sim_cmd: testbench, sources, defines, plusargs (name=value), log
sim_cmd = { timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
  --timescale 1ns/1ps -nospecify $(addprefix -D,$(3)) $(2) $(addprefix +,$(4)) > $(5) 2>&1 \
  || { tail -20 $(5); echo "FAIL: simulation of $(1) stopped, see $(5)"; false; }; }
