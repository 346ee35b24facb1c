# simulator command lines for the project's own bench runs

VERILATOR ?= verilator
POPPY     ?= poppy
SIM_JOBS  ?= 2

# two-state build as sign-off makes it, plus the project's time unit
# $(1) top module, $(2) build folder, $(3) sources
sim_build = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module $(1) --Mdir $(2) -o sim \
  -j $(SIM_JOBS) --build-jobs $(SIM_JOBS) $(3)

# $(1) build folder, $(2) plusargs
sim_exec = $(1)/sim $(2)

# random start state for every register and memory, as gate simulation uses
sim_exec_random = $(1)/sim +verilator+rand+reset+2 +verilator+seed+$(3) $(2)

# four-state compile and run in one call
# $(1) top module, $(2) sources, $(3) plusargs, $(4) seed
sim_four_state = $(POPPY) sim --timescale 1ns/1ps --top $(1) --threads 1 \
  --build-threads $(SIM_JOBS) --seed $(4) $(2) $(3)
