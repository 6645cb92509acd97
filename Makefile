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
include eco/eco1.mk
include eco/eco2_own.mk eco/eco2_checks.mk eco/eco2_equiv.mk eco/eco2.mk
include eco/eco3.mk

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

# The routed design's checks run as two commands. In one command the routing check started only after all
# six timing runs had started, and no more than three of those ran at once, at three cores and at eight
# alike (runs/ci_time.rst). Run with -j 2 to have both halves side by side.
signoff-layout: signoff-slack signoff-routing

signoff-slack: $(BUILD_DIR)/final.def
	@echo "signoff: placement, macros, grid and slack on the routed design"
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,slack -j $(SIGNOFF_JOBS) --out build/signoff/layout

signoff-routing: $(BUILD_DIR)/final.def
	@echo "signoff: routing of the routed design"
	signoff run $(SIGNOFF_CONFIG) --only routing -j $(SIGNOFF_JOBS) --out build/signoff/routing

# Complete sign-off from the RTL of release 1.4: the layout of 1.1 to GDS with its ECO stage, ECO1, ECO2 and
# ECO3 on it in turn, 1.4's hand-off views, its own checks and the sign-off command under the release bars,
# which hold the main figures to runs/signoff.csv. Failures here are the next work; signoff/pending lists
# what is known to miss. signoff-release-1.1, signoff-eco1 and signoff-eco2 remain for the earlier releases.
SIGNOFF_FULL_JOBS ?= 4

signoff:
	$(MAKE) --no-print-directory signoff-eco3

signoff-release-1.1: eco gds views own-checks
	@echo "signoff: every check on the routed design, with the release bars"
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full

# The same run without the release bars, writing its main figures to runs/signoff.csv
# A release compares its figures with that record, so a change that moves them is recorded here first.
signoff-record: eco gds views own-checks
	@echo "signoff: every check on the routed design, recording its figures"
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_FULL_JOBS) --out build/signoff/record

.PHONY: signoff signoff-release-1.1 signoff-record signoff-function signoff-early signoff-layout signoff-slack signoff-routing ci ci-steps

# Continuous integration
# The steps form one graph that make runs at most five at a time. Each step is a make call of its own,
# timed by scripts/ci_step.sh, and the table at the end lists the steps by duration with the critical
# path marked. The thread counts below keep the steps that can run together within 15 cores.
CI_TIMES := build/ci/steps.tsv
CI_OWN_CHECKS := check-floorplan check-pins vt-mix rf-report m7-reserve scan-shift reset-x
# Of the earlier ECOs, CI builds only what release 1.4's layout stands on: ECO1's sources, synthesis and
# stage, and ECO2's stage. Their own checks, proofs and cases stay in the tree and ran in CI at 7b5684f.
CI_ECO1_STEPS := eco1-sources eco1-synth functional-eco
CI_ECO2_STEPS := eco2
CI_ECO3_STEPS := eco3-sources eco3-model eco3-unit eco3-strip-equiv eco3-strip-equiv-cases eco3-ports-three-lanes \
    eco3-bench eco3-flag signoff-function-eco3 eco3-synth eco3 signoff-slack-eco3 signoff-routing-eco3 eco3-equiv \
    eco3-check-floorplan spare-cases scan-spare-cases eco3-scan-shift eco3-vt-mix eco3-reset-x
CI_STEPS := model unit bench signoff-function synth floorplan pdn place cts route eco signoff-early \
    equiv $(CI_OWN_CHECKS) $(CI_ECO1_STEPS) $(CI_ECO2_STEPS) $(CI_ECO3_STEPS)

# Targets and settings of the steps whose make call differs from the step's name
CI_TARGET_floorplan := $(LAYOUT_DIR)/1_floorplan.odb
CI_TARGET_pdn := floorplan
CI_SETTINGS_signoff-function := SIGNOFF_JOBS=5
CI_SETTINGS_signoff-early := SIGNOFF_JOBS=2
CI_SETTINGS_equiv := EQUIV_NETLIST=$(LAYOUT_NETLIST) EQUIV_THREADS=4

ci:
	@rm -f $(CI_TIMES)
	$(MAKE) --no-print-directory -j 5 -Oline ci-steps || { python3 scripts/ci_times.py $(CI_TIMES); false; }
	@python3 scripts/ci_times.py $(CI_TIMES)
	@echo "ci: all steps passed"

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Function checks, one after another
ci-step-unit: ci-step-model
ci-step-bench: ci-step-unit
ci-step-signoff-function: ci-step-bench

# Layout stages
ci-step-floorplan: ci-step-synth
ci-step-pdn: ci-step-floorplan
ci-step-place: ci-step-pdn
ci-step-cts: ci-step-place
ci-step-route: ci-step-cts
ci-step-eco: ci-step-route

# Early sign-off on the placed design, beside the clock tree and routing
ci-step-signoff-early: ci-step-place

# Equivalence and own checks of 1.1's routed design
# The equivalence check and the own checks wait for the function checks to free their cores, and the own
# checks run one at a time, since the scan and reset simulations share the cell models they make.
ci-step-equiv: ci-step-eco ci-step-signoff-function
ci-step-check-floorplan: ci-step-equiv
ci-step-check-pins: ci-step-check-floorplan
ci-step-vt-mix: ci-step-check-pins
ci-step-rf-report: ci-step-vt-mix
ci-step-m7-reserve: ci-step-rf-report
ci-step-scan-shift: ci-step-m7-reserve
ci-step-reset-x: ci-step-scan-shift

# ECO1 and ECO2: ECO1's synthesis follows 1.1's, and each layout stage waits for the one before
ci-step-eco1-sources: ci-step-model
ci-step-eco1-synth: ci-step-synth ci-step-eco1-sources
ci-step-functional-eco: ci-step-eco ci-step-eco1-synth
ci-step-eco2: ci-step-functional-eco

# ECO3: its model, unit benches, testbench and flag bench follow 1.1's function checks, its synthesis
# follows ECO1's, and its layout stage waits for ECO2's. Sign-off's layout checks run on 1.4, the release, in
# two halves side by side, and its own checks and proofs follow one at a time, since the scan and reset
# simulations share the cell models that they make.
ci-step-eco3-sources: ci-step-eco1-sources
ci-step-eco3-model: ci-step-eco3-sources
ci-step-eco3-unit: ci-step-unit ci-step-eco3-model
ci-step-eco3-strip-equiv: ci-step-eco3-unit
ci-step-eco3-strip-equiv-cases: ci-step-eco3-strip-equiv
ci-step-eco3-ports-three-lanes: ci-step-eco3-strip-equiv-cases
ci-step-eco3-bench: ci-step-bench ci-step-eco3-unit
ci-step-eco3-flag: ci-step-eco3-bench
ci-step-signoff-function-eco3: ci-step-signoff-function ci-step-eco3-flag
ci-step-eco3-synth: ci-step-eco1-synth ci-step-eco3-sources
ci-step-eco3: ci-step-eco2 ci-step-eco3-synth
ci-step-signoff-slack-eco3: ci-step-eco3
ci-step-signoff-routing-eco3: ci-step-eco3
ci-step-eco3-equiv: ci-step-eco3 ci-step-equiv
ci-step-eco3-check-floorplan: ci-step-eco3 ci-step-reset-x
ci-step-spare-cases: ci-step-eco3-check-floorplan
ci-step-scan-spare-cases: ci-step-spare-cases
ci-step-eco3-scan-shift: ci-step-scan-spare-cases
ci-step-eco3-vt-mix: ci-step-eco3-scan-shift
ci-step-eco3-reset-x: ci-step-eco3-vt-mix
CI_TARGET_eco3-flag := eco1-flag
CI_SETTINGS_eco3-flag := ECO1_BENCH_RTL=$(ECO3_SRC)/rtl ECO1_FLAG_DIR=$(ECO3_DIR)/flag
CI_SETTINGS_signoff-function-eco3 := SIGNOFF_JOBS=5
CI_SETTINGS_signoff-slack-eco3 := SIGNOFF_JOBS=4
CI_SETTINGS_signoff-routing-eco3 := SIGNOFF_JOBS=4
CI_SETTINGS_eco3-equiv := EQUIV_THREADS=4

# Run one step as a make call of its own
ci-step-%:
	@scripts/ci_step.sh $(CI_TIMES) $* $(MAKE) --no-print-directory $(or $(CI_TARGET_$*),$*) $(CI_SETTINGS_$*)
