# ECO1 on release 1.1
# Included by the Makefile. The patches in eco/eco1/ change a copy of the RTL, the model and the testbench
# under build/, so the 1.1 sources and their build stay as they are.

ECO1 := $(DESIGN)_eco1
ECO1_DIR := build/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# The ECO's own make calls build the copy as their design, and read only the settings above.
ifneq ($(BUILD_DIR),$(ECO1_DIR))

.PHONY: eco1-sources

# Copy the 1.1 sources and apply the patches
# The copy is made again only when a source or a patch changes its content.
eco1-sources: $(ECO1_SRC)/applied.stamp

$(ECO1_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@$(STAMP) $@ "ECO1 sources" $(RTL_FILES) $(wildcard tb/* model/*.py tests/model/*.py) $(ECO1_PATCHES)

$(ECO1_SRC)/applied.stamp: $(ECO1_DIR)/sources.stamp
	@echo "eco1: copying rtl, tb and model to $(ECO1_SRC)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/model $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL
# The 1.1 synthesis rule runs on the copy, with the ECO's build folder as its own.
ECO1_SYNTH := $(ECO1_DIR)/synth.v
ECO1_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

.PHONY: eco1-synth
eco1-synth: eco1-sources
	$(ECO1_MAKE) synth

# Layout ECO on the release's routed design
# The ECO stage copies the changed registers' cones into 1.1's routed database, places and stitches the new
# cells with every 1.1 cell locked, repairs and routes only what changed, fills and extracts.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_ODB := $(ECO1_LAYOUT)/7_eco1.odb
ECO1_EDITS := $(ECO1_LAYOUT)/edits.tcl
ECO1_REGISTERS := eco/eco1/registers.txt
ECO1_START_ODB := $(LAYOUT_DIR)/6_eco.odb
ECO1_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: functional-eco
functional-eco: $(ECO1_ODB) $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v

$(ECO1_EDITS): $(ECO1_SYNTH) $(BUILD_DIR)/final.v $(ECO1_REGISTERS) scripts/eco_cones.py
	@mkdir -p $(ECO1_LAYOUT)
	python3 scripts/eco_cones.py --synth $(ECO1_SYNTH) --routed $(BUILD_DIR)/final.v \
	    $(addprefix --lef ,$(ECO1_CELL_LEFS)) $(addprefix --register ,$(shell cat $(ECO1_REGISTERS))) \
	    --out $@.partial
	mv $@.partial $@

$(ECO1_SYNTH): eco1-sources FORCE
	@$(ECO1_MAKE) synth

$(ECO1_LAYOUT)/7_eco1.stamp: $(ECO1_EDITS) $(ECO1_START_ODB) FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" eco/eco1/layout.tcl flow/setup.tcl flow/test_modes.tcl $(ECO1_EDITS) \
	    $(ECO1_START_ODB) $(LAYOUT_DIR)/6_eco.spef $(LAYOUT_DIR)/scan_chains.txt

$(ECO1_ODB): $(ECO1_LAYOUT)/7_eco1.stamp
	@mkdir -p $(ECO1_LAYOUT)/logs
	@echo "layout: functional ECO1"
	$(call pnr_run,eco/eco1/layout.tcl,FLOW_DIR=flow INPUT_ODB=$(abspath $(ECO1_START_ODB)) \
	    INPUT_SPEF=$(abspath $(LAYOUT_DIR)/6_eco.spef) INPUT_CHAINS=$(abspath $(LAYOUT_DIR)/scan_chains.txt) \
	    ECO_EDITS=$(abspath $(ECO1_EDITS)) ECO_RESULTS_DIR=$(abspath $(ECO1_LAYOUT)) CLOCK_TREE_BUILT=1,\
	    $(ECO1_LAYOUT)/logs/eco1.log,eco1)

$(ECO1_DIR)/final.def: $(ECO1_ODB)
	cp $(ECO1_LAYOUT)/7_eco1.def $@

$(ECO1_DIR)/final.v: $(ECO1_ODB)
	cp $(ECO1_LAYOUT)/7_eco1.v $@

# Hand-off views and reports of release 1.2, written by the 1.1 rules from the ECO's database
ECO1_VIEW_MAKE = $(ECO1_MAKE) ROUTED_ODB=$(ECO1_ODB) SCAN_CHAINS=$(ECO1_LAYOUT)/7_eco1_scan_chains.txt \
    PIN_DEF=$(ECO1_DIR)/final.def

.PHONY: eco1-views eco1-checks eco1-check-floorplan
# The capture view is written again from the ECO's capture constraints, which leave scan_en free.
ECO1_CAPTURE_SDC := eco/eco1/capture_scan_enable.sdc

eco1-views: functional-eco
	$(ECO1_VIEW_MAKE) views
	$(call pnr_views,flow/views_sdc.tcl,PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(ECO1_DIR)/views) \
	    DESIGN_TOP=$(DESIGN) INPUT_ODB=$(abspath $(ECO1_ODB)) SIGNOFF_MODE=capture \
	    VIEW_SDC=$(abspath $(ECO1_CAPTURE_SDC)) INPUT_SPEF=$(abspath $(ECO1_DIR)/views/$(DESIGN)_ss.spef),\
	    $(ECO1_LAYOUT)/logs/views_capture_scan_enable.log)

# Own checks of release 1.2
# The floorplan and scan check reads the ECO's routed DEF, since the ECO keeps 1.1's floorplan and placement.
ECO1_OWN_CHECKS := check-pins vt-mix rf-report m7-reserve scan-shift reset-x

eco1-checks: eco1-check-floorplan
	$(ECO1_VIEW_MAKE) $(ECO1_OWN_CHECKS)

eco1-check-floorplan: functional-eco
	@mkdir -p $(ECO1_LAYOUT)/logs
	$(call pnr_check,$(ECO1_DIR)/final.def,eco1)

# Equivalence of the ECO netlist with the patched RTL, by the 1.1 rule
.PHONY: eco1-equiv
eco1-equiv: functional-eco
	$(ECO1_MAKE) equiv EQUIV_NETLIST=$(ECO1_DIR)/final.v

# Equivalence of the ECO netlist with release 1.1
# The changed registers and the new one become free inputs of both netlists and the two changed outputs are
# removed, so the proof covers every other output and the next state of every other register. The scan
# chains are left out as in the check against the RTL: scan_out is removed and scan_en and test_mode are
# held at 0. Only a proved equivalence passes.
ECO1_RELEASE_NETLIST ?= $(BUILD_DIR)/final.v
ECO1_NETLIST ?= $(ECO1_DIR)/final.v
ECO1_EQUIV_DIR ?= $(ECO1_DIR)/equiv_release
ECO1_EQUIV_REGISTERS ?= u_csr.irq_state u_row_warp.beat_data[127]
ECO1_EQUIV_NEW_REGISTERS ?= u_row_warp.sweep_saturated
ECO1_EQUIV_OUTPUTS ?= irq coef_data[127]

include tools/eco1_equiv.mk

.PHONY: eco1-equiv-release
eco1-equiv-release:
	@echo "eco1: $(ECO1_NETLIST) against $(ECO1_RELEASE_NETLIST)"
	@for netlist in $(ECO1_RELEASE_NETLIST) $(ECO1_NETLIST); do \
	    test -s $$netlist || { echo "eco1: $$netlist is missing"; exit 1; }; \
	done
	rm -rf $(ECO1_EQUIV_DIR)
	mkdir -p $(ECO1_EQUIV_DIR)/in
	cp $(ECO1_RELEASE_NETLIST) $(ECO1_EQUIV_DIR)/in/release_final.v
	cp $(ECO1_NETLIST) $(ECO1_EQUIV_DIR)/in/eco_final.v
	python3 scripts/free_registers.py --top $(DESIGN) $(addprefix --liberty ,$(EQUIV_LIBS)) \
	    $(foreach register,$(ECO1_EQUIV_REGISTERS),--register '$(register)') \
	    $(foreach register,$(ECO1_EQUIV_NEW_REGISTERS),--new-register '$(register)') \
	    $(foreach port,$(ECO1_EQUIV_OUTPUTS) scan_out,--remove-output '$(port)') \
	    $(ECO1_EQUIV_DIR)/in/release_final.v $(ECO1_EQUIV_DIR)/in/release.v \
	    $(ECO1_EQUIV_DIR)/in/eco_final.v $(ECO1_EQUIV_DIR)/in/eco.v
	$(ECO1_EQUIV_COMMAND)

# The same proof on edited copies of the 1.1 netlist, each with the result that it must give
.PHONY: eco1-equiv-cases
eco1-equiv-cases:
	@echo "eco1: equivalence cases on copies of $(ECO1_RELEASE_NETLIST)"
	python3 tests/eco1_equiv_cases.py --netlist $(ECO1_RELEASE_NETLIST) --work $(ECO1_DIR)/equiv_cases

.PHONY: eco1-model

# Check the patched reference model
eco1-model: eco1-sources
	@echo "eco1: model checks on $(ECO1_SRC)/model"
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model

# Testbench on the patched sources
# ECO1_BENCH_RTL picks the RTL under the patched testbench, so that `make eco1-bench ECO1_BENCH_RTL=rtl`
# runs the new checks on the 1.1 RTL, where they must fail.
ECO1_BENCH_RTL ?= $(ECO1_SRC)/rtl
ECO1_BENCH_DIR ?= $(ECO1_DIR)/bench
ECO1_BENCH_SOURCES = $(ECO1_SRC)/tb/hsinchu_reg_tb.sv $(SIM_MODELS) -y $(ECO1_BENCH_RTL) +libext+.v

.PHONY: eco1-bench eco1-flag

# Run 1.1's list and the ECO's own test
eco1-bench: eco1-sources
	@echo "eco1: testbench runs on $(ECO1_BENCH_RTL)"
	BENCH_DIR=$(ECO1_BENCH_DIR) BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" \
	    BENCH_EXTRA_RUNS=$$'+test=eco1 +seed=1\n+test=eco1 +seed=2' tests/run_bench.sh

# Saturation flag bench
# The flag bench forces the reduction's flag inside the design, which the sign-off bench may not do, so its
# top and every reference into the design stay in tests/eco1/flag_tb.sv. It runs in the four-state simulator.
ECO1_FLAG_DIR ?= $(ECO1_DIR)/flag
ECO1_FLAG_RUNS := 1 2
ECO1_FLAG_SOURCES = tests/eco1/flag_tb.sv $(ECO1_SRC)/tb/hsinchu_reg_tb.sv $(SIM_MODELS) \
    $(addprefix $(ECO1_BENCH_RTL)/,$(notdir $(RTL_FILES)))

eco1-flag: eco1-sources
	@echo "eco1: flag bench on $(ECO1_BENCH_RTL)"
	@mkdir -p $(ECO1_FLAG_DIR)
	@failed=0; \
	for run in $(ECO1_FLAG_RUNS); do \
	    log=$(ECO1_FLAG_DIR)/run.flag_run=$$run.log; \
	    code=0; \
	    $(call sim_bench,$(ECO1_FLAG_SOURCES),hsinchu_reg_flag_tb,+test=flag_pair +flag_run=$$run +period_ns=0.741,$$log) \
	        || code=$$?; \
	    grep -E '\] flag: |RESULT\[20\] read' $$log || true; \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	        echo "PASS  flag_run=$$run"; \
	    else \
	        echo "FAIL  flag_run=$$run  $$(grep -m 1 'ERROR\|BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Sign-off runs of release 1.2
# CI holds the ECO to the function checks, as it does 1.1. make signoff runs the whole command on both
# releases, one after the other.
ECO1_SIGNOFF_CONFIG := signoff/$(ECO1).toml

.PHONY: signoff-function-eco1 eco1-scan-shift signoff-eco1 signoff-eco1-record
signoff-function-eco1: eco1-sources
	@echo "signoff: lock, design, bench, mutants and coverage of ECO1"
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function-eco1

eco1-scan-shift: functional-eco
	$(ECO1_VIEW_MAKE) scan-shift

signoff-eco1: eco1-views eco1-checks eco1-equiv-release
	@echo "signoff: every check on release 1.2, with the release bars"
	signoff run $(ECO1_SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full-eco1

signoff-eco1-record: eco1-views eco1-checks eco1-equiv-release
	@echo "signoff: every check on release 1.2, recording its figures"
	signoff run $(ECO1_SIGNOFF_CONFIG) --record -j $(SIGNOFF_FULL_JOBS) --out build/signoff/record-eco1

# Close-up of the ECO's cells and nets beside the routed picture
.PHONY: eco1-pictures
eco1-pictures: functional-eco
	@mkdir -p $(ECO1_LAYOUT)/logs
	awk '$$1 == "added" { print $$2 }' $(ECO1_LAYOUT)/7_eco1_cells.txt > $(ECO1_LAYOUT)/added_cells.txt
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_CELLS=$(ECO1_LAYOUT)/added_cells.txt \
	    PICTURE_NETS='*eco1_*' PICTURE_WIDTH_UM=60 PICTURE_PNG=$(ECO1_LAYOUT)/closeup.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO1_LAYOUT)/logs/picture_closeup.log 2>&1
	@grep '^picture' $(ECO1_LAYOUT)/logs/picture_closeup.log
	PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_PNG=$(ECO1_LAYOUT)/routed.png PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(ECO1_LAYOUT)/logs/picture_routed.log 2>&1
	convert $(ECO1_LAYOUT)/closeup.png -resize 800x -colors 64 runs/$(ECO1)_closeup.png
	convert $(ECO1_LAYOUT)/routed.png -resize 800x -colors 64 runs/$(ECO1)_routed.png

# Sign-off DRC windows that ECO1 changed, from the two releases' GDS, and which of them the draws on 1.2
# ran. ECO1_DRC_DRAWS names the folders of finished draws on 1.2's GDS (sign-off runs or --only drc).
ECO1_DRC_WINDOWS := $(ECO1_DIR)/eco1_drc_windows.txt
ECO1_DRC_DRAWS ?=
ECO1_DRC_SEED ?= 143
.PHONY: eco1-drc-windows eco1-drc-draws drc-window-cases
eco1-drc-windows: $(BUILD_DIR)/final.gds $(ECO1_DIR)/final.gds
	$(PYTHON_EXE) scripts/gds_change_windows.py $(BUILD_DIR)/final.gds $(ECO1_DIR)/final.gds \
	    --def $(ECO1_DIR)/final.def --write $(ECO1_DRC_WINDOWS) $(if $(ECO1_DRC_DRAWS),--draws $(ECO1_DRC_DRAWS))

# Draws of the sign-off DRC check on 1.2's GDS, kept only when they run changed windows not yet drawn
eco1-drc-draws:
	@test -s $(ECO1_DRC_WINDOWS) || { echo "Error: no $(ECO1_DRC_WINDOWS); run make eco1-drc-windows"; exit 1; }
	$(PYTHON_EXE) scripts/drc_draws.py --config $(ECO1_SIGNOFF_CONFIG) --def $(ECO1_DIR)/final.def \
	    --gds $(ECO1_DIR)/final.gds --want $(ECO1_DRC_WINDOWS) --target $$(wc -l < $(ECO1_DRC_WINDOWS)) \
	    $(if $(ECO1_DRC_DRAWS),--done $(ECO1_DRC_DRAWS)) --out build/drc-eco1 --first-seed $(ECO1_DRC_SEED) \
	    --log build/drc-eco1/draws.csv

# The window script's own cases, good and bad
drc-window-cases:
	$(PYTHON_EXE) tests/gds_change_windows_cases.py

endif
