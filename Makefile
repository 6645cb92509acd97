# Hsinchu-REG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := hsinchu_reg
LANES ?= 2

# Sources
RTL_FILES := $(sort $(wildcard rtl/*.v))
SIM_MODELS := sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_L.v

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM

# Results
BUILD_DIR := build/$(DESIGN)
SYNTH_DIR := $(BUILD_DIR)
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_THREADS ?= 8
LAYOUT_NETLIST ?= $(BUILD_DIR)/final.v
EQUIV_NETLIST ?= $(firstword $(wildcard $(LAYOUT_NETLIST)) $(SYNTH_NETLIST))

# Constraints
SIGNOFF_SDC := constraints/hsinchu_reg.sdc
FLOW_SDC := constraints/flow.sdc

# Settings the layout's scripts read
export PLATFORM_DIR
export DESIGN_TOP ?= $(DESIGN)
export DESIGN_NETLIST ?= $(SYNTH_NETLIST)
export DESIGN_SDC ?= $(FLOW_SDC)

STAMP := scripts/stamp.sh

.PHONY: all synth equiv lint bench model
all: synth

include tools/synth.mk
include $(wildcard tools/pnr.mk flow/layout.mk)
include flow/checks.mk

# Synthesis
# The stamp changes only when the RTL, the script, the constraints, LANES or the tool's version do.
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ "LANES=$(LANES) LIB_DIR=$(LIB_DIR) $$($(SYNTH_VERSION))" \
	    $(RTL_FILES) $(SYNTH_TOOL_INPUTS) $(FLOW_SDC) $(SIGNOFF_SDC)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "synth: $(DESIGN) with LANES = $(LANES)"
	$(SYNTH_COMMAND)
	@cat $(SYNTH_DIR)/synth_units.rpt

# Layout starts from the synthesized netlist
$(BUILD_DIR)/layout/1_floorplan.stamp: $(SYNTH_NETLIST)

# Equivalence of the last netlist with the RTL
equiv: $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(EQUIV_COMMAND)

# Lint
lint:
	@echo "lint: Verilator"
	verilator --lint-only --top-module $(DESIGN) scripts/lint.vlt $(RTL_FILES) $(SIM_MODELS)
	@echo "lint: chip rules"
	$(LINT_SYNTH_COMMAND)

# Reference model checks
model:
	python3 -m pytest -q tests/model

# Testbench
bench:
	tests/run_bench.sh

.PHONY: FORCE
FORCE:

# Unit benches
unit:
	tests/unit/run_reg_solver.sh
	tests/unit/run_datapath.sh
	tests/unit/run_frontend.sh
	tests/unit/run_reg_csr.sh

# Sign-off runs that CI holds the design to
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 6

signoff-function:
	@echo "signoff: lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

signoff-early: $(BUILD_DIR)/placed.def
	@echo "signoff: constraints and taps on the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

signoff-layout: $(BUILD_DIR)/final.def
	@echo "signoff: macros, grid, routing and slack on the routed design"
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack -j $(SIGNOFF_JOBS) --out build/signoff/layout

# Complete sign-off from the RTL: layout to GDS, hand-off views, the sign-off command and the own checks
# Failures here are the next work; signoff/pending lists what is known to miss.
signoff: route gds views own-checks
	@echo "signoff: every check on the routed design"
	signoff run $(SIGNOFF_CONFIG) -j 3 --out build/signoff/full

.PHONY: signoff signoff-function signoff-early signoff-layout ci

# Continuous integration
ci: model unit bench signoff-function route check-floorplan own-checks signoff-early signoff-layout
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_NETLIST)
	@echo "ci: all steps passed"
