# Simulation commands
# Included by flow/checks.mk.

POPPY ?= poppy
SIM_THREADS ?= 4

# Options for a gate-level netlist: cell timing off, and a time unit for cell models that set none
SIM_NETLIST_OPTIONS = -nospecify --timescale 1ns/1ps

# Run a testbench in four states: $(1) sources and options, $(2) top, $(3) plusargs, $(4) log file
# The simulator exits non-zero on $$fatal, so a failed check fails the recipe.
define sim_run
$(POPPY) sim $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) 2>&1 | tee $(4) | \
    { grep -E '^(scan|reset):|error' || true; }
endef

# Run a self-checking testbench: $(1) sources and options, $(2) top, $(3) plusargs, $(4) log file
# The whole output goes to the log, so the caller judges the run by its last line and the exit status.
define sim_bench
$(POPPY) sim $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
endef
