# ECO3 on release 1.3
# Included by the Makefile after eco/eco2.mk. The patches in eco/eco3/ change a copy of 1.2's patched sources
# (RTL, testbench and unit benches) under build/. The layout stage gives the changed registers their new
# cones on 1.3's routed design and pads the clock-domain crossings that miss hold in the test modes.

ECO3 := $(DESIGN)_eco3
ECO3_DIR := build/$(ECO3)
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_SYNTH := $(ECO3_DIR)/synth.v
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_ODB := $(ECO3_LAYOUT)/7_eco3.odb
ECO3_SPEF := $(ECO3_LAYOUT)/7_eco3.spef
ECO3_EDITS := $(ECO3_LAYOUT)/edits.tcl
ECO3_REGISTERS := eco/eco3/registers.txt
ECO3_CHAINS := $(ECO3_LAYOUT)/7_eco3_scan_chains.txt
ECO3_VIEWS := $(ECO3_DIR)/views
ECO3_CHECKS := $(ECO3_DIR)/checks
ECO3_SPARES := $(ECO3_VIEWS)/$(DESIGN)_spares.txt
ECO3_SIGNOFF_CONFIG := signoff/$(ECO3).toml
ECO3_CELL_MODELS := $(ECO3_CHECKS)/cells_L.v $(ECO3_CHECKS)/cells_SL.v $(ECO3_CHECKS)/cells_R.v

# The 1.1 rules, run on the ECO3 build folder with 1.4's sources and all three flavours
ECO3_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO3_DIR) RTL_FILES="$(ECO3_RTL_FILES)"
ECO3_VIEW_MAKE = $(ECO3_MAKE) ROUTED_ODB=$(ECO3_ODB) SCAN_CHAINS=$(ECO3_CHAINS) PIN_DEF=$(ECO3_DIR)/final.def \
    GDS_LEFS="$(ECO2_LEFS)" GDS_LIBRARIES="$(ECO2_GDS_LIBRARIES)" CELL_MODELS="$(ECO3_CELL_MODELS)" \
    RESET_NETLIST=$(ECO3_DIR)/final.v CELL_FLAVOURS="$(ECO2_FLAVOURS)"

ifeq ($(filter $(BUILD_DIR),$(ECO1_DIR) $(ECO2_DIR) $(ECO3_DIR)),)

.PHONY: eco3-sources eco3-model eco3-vt-mix eco3-reset-x eco3-unit eco3-bench eco3-synth eco3 eco3-views eco3-checks eco3-check-floorplan \
    eco3-scan-shift eco3-equiv signoff-function-eco3 signoff-slack-eco3 signoff-routing-eco3 signoff-eco3 \
    signoff-eco3-record eco3-pictures

# Copy the sources, then apply 1.2's patches and 1.4's
# The copy is made again only when a source or a patch changes its content.
eco3-sources: $(ECO3_SRC)/applied.stamp

$(ECO3_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO3_DIR)
	@$(STAMP) $@ "ECO3 sources" $(RTL_FILES) $(SIM_MODELS) $(wildcard tb/* model/*.py tests/model/*.py tests/unit/*) \
	    $(wildcard tests/cases/frontend/*) $(ECO1_PATCHES) $(ECO3_PATCHES)

$(ECO3_SRC)/applied.stamp: $(ECO3_DIR)/sources.stamp
	@echo "eco3: copying rtl, tb, model, sim and the unit benches to $(ECO3_SRC)"
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/tests/cases
	cp -r rtl tb model sim $(ECO3_SRC)/
	cp -r tests/model tests/unit $(ECO3_SRC)/tests/
	cp -r tests/cases/frontend $(ECO3_SRC)/tests/cases/
	@for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do \
	    echo "eco3: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	touch $@

# Reference model checks of the patched copy
eco3-model: eco3-sources
	@echo "eco3: model checks on $(ECO3_SRC)/model"
	cd $(ECO3_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model

# Unit benches of the patched copy: control and status, and the front end at one, two and three lanes
eco3-unit: eco3-sources
	@echo "eco3: unit benches on $(ECO3_SRC)"
	BUILD_DIR=$(abspath $(ECO3_DIR))/unit/reg_csr $(ECO3_SRC)/tests/unit/run_reg_csr.sh
	BUILD_DIR=$(abspath $(ECO3_DIR))/unit/frontend $(ECO3_SRC)/tests/unit/run_frontend.sh all

# Row spacing of the patched front end at every width from 90 to 640 pixels, at one to three lanes
# About five minutes on four cores, so it stays out of CI.
.PHONY: eco3-unit-sweep
eco3-unit-sweep: eco3-sources
	@echo "eco3: front-end width sweep on $(ECO3_SRC)"
	BUILD_DIR=$(abspath $(ECO3_DIR))/unit/sweep $(ECO3_SRC)/tests/unit/run_frontend.sh sweep

# ROW_SPAN at the ports at three lanes, on a copy of the patched sources with the bench widened
.PHONY: eco3-ports-three-lanes
ECO3_PORT_FRAMES := 370x64 630x64 630x480

eco3-ports-three-lanes: eco3-sources
	tests/run_ports_three_lanes.sh $(ECO3_SRC) $(ECO3_DIR)/ports3 $(ECO3_PORT_FRAMES)

# Top-level testbench on the patched sources: 1.1's list, 1.2's test and the resend after a fabric reset
ECO3_BENCH_RTL ?= $(ECO3_SRC)/rtl
ECO3_BENCH_DIR ?= $(ECO3_DIR)/bench
ECO3_BENCH_SOURCES = $(ECO3_SRC)/tb/hsinchu_reg_tb.sv $(SIM_MODELS) -y $(ECO3_BENCH_RTL) +libext+.v

eco3-bench: eco3-sources
	@echo "eco3: testbench runs on $(ECO3_BENCH_RTL)"
	BENCH_DIR=$(ECO3_BENCH_DIR) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" \
	    BENCH_EXTRA_RUNS=$$'+test=eco1 +seed=1\n+test=reset_resend +seed=1' tests/run_bench.sh

# The patched strip at one and two lanes against the strip as laid out
# The memory wrapper stays a black box. The cases prove a copy whose completion buffer is built at two lanes
# too, and pass only when that proof ends unequal.
ECO3_STRIP_EQUIV := $(ECO3_DIR)/strip_equiv
ECO3_STRIP_PROOF = scripts/module_equiv.sh rtl/reg_ref_strip.v $(1) reg_ref_strip LANES=$(2) $(3) rtl/reg_sram_256x128.v

.PHONY: eco3-strip-equiv eco3-strip-equiv-cases
eco3-strip-equiv: eco3-sources scripts/module_equiv.sh
	$(call ECO3_STRIP_PROOF,$(ECO3_SRC)/rtl/reg_ref_strip.v,1,$(ECO3_STRIP_EQUIV)/lanes1)
	$(call ECO3_STRIP_PROOF,$(ECO3_SRC)/rtl/reg_ref_strip.v,2,$(ECO3_STRIP_EQUIV)/lanes2)

eco3-strip-equiv-cases: eco3-sources scripts/module_equiv.sh
	@mkdir -p $(ECO3_STRIP_EQUIV)/wrong
	sed -e 's/if (LANES > 2) begin : g_forward$$/if (LANES > 1) begin : g_forward/' \
	    -e 's/SOURCES = (LANES > 2) ? 9 : 7;/SOURCES = (LANES > 1) ? 9 : 7;/' \
	    $(ECO3_SRC)/rtl/reg_ref_strip.v > $(ECO3_STRIP_EQUIV)/wrong/reg_ref_strip.v
	@test "$$(grep -c 'LANES > 1' $(ECO3_STRIP_EQUIV)/wrong/reg_ref_strip.v)" -eq 2 || \
	    { echo "eco3: the wrong strip did not get both edits"; exit 1; }
	@status=0; $(call ECO3_STRIP_PROOF,$(ECO3_STRIP_EQUIV)/wrong/reg_ref_strip.v,2,$(ECO3_STRIP_EQUIV)/wrong) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco3: pass, the proof found the strip with the completion buffer at two lanes unequal"; \
	else echo "eco3: FAIL, the proof of the strip with the completion buffer at two lanes ended with $$status, not 1"; exit 1; fi

# Synthesis of the patched RTL by 1.1's script
eco3-synth: eco3-sources
	$(ECO3_MAKE) synth

$(ECO3_SYNTH): eco3-sources FORCE
	@$(ECO3_MAKE) synth

# Layout ECO on release 1.3's routed design
# The cones of the registers in eco/eco3/registers.txt are copied from the patched RTL's netlist. The stage
# places them with every 1.3 cell locked, pads the crossings that miss hold in the test modes, routes only
# what changed and extracts as sign-off does.
ECO3_CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

eco3: $(ECO3_ODB) $(ECO3_DIR)/final.def $(ECO3_DIR)/final.v

$(ECO3_EDITS): $(ECO3_SYNTH) $(ECO2_DIR)/final.v $(ECO3_REGISTERS) scripts/eco_cones.py
	@mkdir -p $(ECO3_LAYOUT)
	python3 scripts/eco_cones.py --synth $(ECO3_SYNTH) --routed $(ECO2_DIR)/final.v --prefix eco3 \
	    $(addprefix --lef ,$(ECO3_CELL_LEFS)) $(addprefix --register ,$(shell grep -v '^#' $(ECO3_REGISTERS))) \
	    --out $@.partial
	mv $@.partial $@

$(ECO3_LAYOUT)/7_eco3.stamp: $(ECO3_EDITS) $(ECO2_ODB) FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" eco/eco3/layout.tcl eco/eco2/rvt.tcl eco/eco2/extract.tcl flow/setup.tcl \
	    flow/test_modes.tcl $(SIGNOFF_SDC) $(ECO3_EDITS) $(ECO2_ODB) $(ECO2_SPEF) $(ECO2_CHAINS)

$(ECO3_ODB): $(ECO3_LAYOUT)/7_eco3.stamp
	@mkdir -p $(ECO3_LAYOUT)/logs
	@echo "layout: ECO3"
	$(call pnr_run,eco/eco3/layout.tcl,FLOW_DIR=flow INPUT_ODB=$(abspath $(ECO2_ODB)) \
	    INPUT_SPEF=$(abspath $(ECO2_SPEF)) INPUT_CHAINS=$(abspath $(ECO2_CHAINS)) \
	    ECO_EDITS=$(abspath $(ECO3_EDITS)) ECO_RESULTS_DIR=$(abspath $(ECO3_LAYOUT)) \
	    RESULTS_DIR=$(abspath $(ECO3_LAYOUT)) CLOCK_TREE_BUILT=1,\
	    $(ECO3_LAYOUT)/logs/eco3.log,eco3|liberty)

$(ECO3_DIR)/final.def: $(ECO3_ODB)
	cp $(ECO3_LAYOUT)/7_eco3.def $@

$(ECO3_DIR)/final.v: $(ECO3_ODB)
	cp $(ECO3_LAYOUT)/7_eco3.v $@

$(ECO3_SPEF) $(ECO3_CHAINS): $(ECO3_ODB) ;

# GDS with the cells of all three flavours
$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.def scripts/gds_merge.py
	@mkdir -p $(ECO3_LAYOUT)/logs
	@echo "layout: GDS of $<"
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO2_LEFS)) $(addprefix --gds ,$(ECO2_GDS_LIBRARIES)) --empty fakeram_256x128 \
	    --out $@ 2>&1 | tee $(ECO3_LAYOUT)/logs/gds.log | { grep -E '^gds' || true; }

# Hand-off views, each corner and each mode in a session of its own, by 1.3's view scripts
ECO3_VIEW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(ECO3_VIEWS)) DESIGN_TOP=$(DESIGN) \
    INPUT_ODB=$(abspath $(ECO3_ODB)) FLOW_DIR=flow
ECO3_VIEW_FILES := $(ECO3_VIEWS)/$(DESIGN).lef $(ECO3_VIEWS)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(ECO3_VIEWS)/$(DESIGN)_$(corner).lib) \
    $(foreach mode,func shift capture,$(ECO3_VIEWS)/$(DESIGN)_$(mode).sdc)

$(ECO3_VIEWS)/$(DESIGN)_%.lib: $(ECO3_ODB) $(ECO3_SPEF) $(ECO2_MODEL_SDC) eco/eco2/views.tcl flow/views.tcl
	@mkdir -p $(ECO3_VIEWS) $(ECO3_LAYOUT)/logs
	@echo "views: $* corner of 1.4"
	$(call pnr_views,eco/eco2/views.tcl,$(ECO3_VIEW_SETTINGS) VIEW_CORNER=$* VIEW_SDC=$(abspath $(ECO2_MODEL_SDC)) \
	    VIEW_SPEF=$(abspath $(ECO3_SPEF)),$(ECO3_LAYOUT)/logs/views_$*.log)

$(ECO3_VIEWS)/$(DESIGN)_%.spef: $(ECO3_VIEWS)/$(DESIGN)_%.lib ;

# The capture view comes from the capture constraints that leave scan_en free
ECO3_MODE_SDC = $(if $(filter capture,$(1)),$(ECO1_CAPTURE_SDC),$(SIGNOFF_SDC))

$(ECO3_VIEWS)/$(DESIGN)_%.sdc: $(ECO3_ODB) $(ECO3_VIEWS)/$(DESIGN)_ss.lib $(SIGNOFF_SDC) $(ECO1_CAPTURE_SDC) \
    eco/eco2/views_sdc.tcl flow/views_sdc.tcl
	@echo "views: $* constraints of 1.4"
	$(call pnr_views,eco/eco2/views_sdc.tcl,$(ECO3_VIEW_SETTINGS) SIGNOFF_MODE=$* \
	    VIEW_SDC=$(abspath $(call ECO3_MODE_SDC,$*)) INPUT_SPEF=$(abspath $(ECO3_VIEWS)/$(DESIGN)_ss.spef),\
	    $(ECO3_LAYOUT)/logs/views_$*.log)

$(ECO3_VIEWS)/$(DESIGN).lef: $(ECO3_ODB) flow/abstract.tcl
	@mkdir -p $(ECO3_VIEWS) $(ECO3_LAYOUT)/logs
	@echo "views: abstract of 1.4"
	$(call pnr_views,flow/abstract.tcl,$(ECO3_VIEW_SETTINGS),$(ECO3_LAYOUT)/logs/views_abstract.log)

$(ECO3_VIEWS)/$(DESIGN).v: $(ECO3_DIR)/final.v
	@mkdir -p $(ECO3_VIEWS)
	cp $< $@

# The spare list is written by the spare check, which must pass first
$(ECO3_SPARES): $(ECO3_DIR)/final.def scripts/check_spares.py
	$(MAKE) --no-print-directory check-spares ECO2_DEF=$(ECO3_DIR)/final.def ECO2_SPARE_LIST=$@

# The chain list is the stage's; the list view is written once the chain check with the spares passes
ECO3_SCAN_CHECK = python3 scripts/check_scan_chains.py --netlist $(ECO3_DIR)/final.v --chains $(ECO3_CHAINS) \
    $(addprefix --lef ,$(ECO2_LEFS)) --top $(DESIGN) --spares $(ECO3_SPARES)

$(ECO3_VIEWS)/$(DESIGN)_scan_chains.txt: $(ECO3_DIR)/final.v $(ECO3_CHAINS) $(ECO3_SPARES) scripts/check_scan_chains.py
	@mkdir -p $(ECO3_CHECKS)
	@echo "views: scan chains of 1.4"
	$(ECO3_SCAN_CHECK) --test-mode $(SCAN_TEST_MODE) --view $@ 2>&1 | tee $(ECO3_CHECKS)/scan_view.log

eco3-views: $(ECO3_DIR)/final.gds $(ECO3_VIEW_FILES) $(ECO3_SPARES) $(ECO3_VIEWS)/$(DESIGN)_scan_chains.txt
	$(ECO3_VIEW_MAKE) rf-report clock-report pin-report unit-report
	@echo "views: every view of $(ECO3_ODB) written"

# Own checks of release 1.4, by 1.3's rules
$(ECO3_CHECKS)/cells_%.v: $(CHECKS_DIR)/cells_%.v
	@mkdir -p $(ECO3_CHECKS)
	cp $< $@

ECO3_OWN_CHECKS := check-pins vt-mix rf-report m7-reserve reset-x

eco3-checks: eco3-check-floorplan eco3-scan-shift
	$(MAKE) --no-print-directory check-spares ECO2_DEF=$(ECO3_DIR)/final.def ECO2_SPARE_LIST=$(ECO3_SPARES)
	$(ECO3_VIEW_MAKE) $(ECO3_OWN_CHECKS)

# Single own checks of 1.4, for CI, which runs them one at a time
eco3-vt-mix: $(ECO3_DIR)/final.def
	$(ECO3_VIEW_MAKE) vt-mix

eco3-reset-x: $(ECO3_DIR)/final.v $(ECO3_CELL_MODELS)
	$(ECO3_VIEW_MAKE) reset-x

eco3-check-floorplan: $(ECO3_DIR)/final.def
	@mkdir -p $(ECO3_LAYOUT)/logs
	CELL_FLAVOURS="$(ECO2_FLAVOURS)" SPARE_PATTERN='spare_*' $(call pnr_check,$(ECO3_DIR)/final.def,eco3)

eco3-scan-shift: $(ECO3_DIR)/final.v $(ECO3_CHAINS) $(ECO3_CELL_MODELS) $(ECO3_SPARES) scripts/check_scan_chains.py
	@mkdir -p $(ECO3_CHECKS)
	@echo "checks: scan shift through $(ECO3_DIR)/final.v"
	$(call sim_run,$(SIM_NETLIST_OPTIONS) $(ECO3_CELL_MODELS) $(SIM_MODELS) $(ECO3_DIR)/final.v tests/scan/scan_shift_tb.sv,\
	    scan_shift_tb,+chains=$(ECO3_CHAINS),$(ECO3_CHECKS)/scan_shift.log)
	@echo "checks: chain list $(ECO3_CHAINS) against $(ECO3_DIR)/final.v, with the spares"
	$(ECO3_SCAN_CHECK) 2>&1 | tee $(ECO3_CHECKS)/scan_chains.log

# Equivalence of the ECO3 netlist with the patched RTL, by the 1.1 rule on 1.4's synthesis with all three
# flavours read
eco3-equiv: $(ECO3_DIR)/final.v
	$(ECO3_MAKE) equiv EQUIV_NETLIST=$(ECO3_DIR)/final.v EQUIV_LIBS="$(ECO2_EQUIV_LIBS)" \
	    EQUIV_DIR=$(abspath $(ECO3_DIR))/equiv

# The stage's added cells and nets, close up, and the routed die of 1.4
eco3-pictures: $(ECO3_ODB)
	@mkdir -p $(ECO3_LAYOUT)/logs
	awk '$$1 == "added" { print $$2 }' $(ECO3_LAYOUT)/7_eco3_cells.txt > $(ECO3_LAYOUT)/added_cells.txt
	CELL_FLAVOURS="$(ECO2_FLAVOURS)" PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO3_DIR)/final.def \
	    PICTURE_CELLS=$(ECO3_LAYOUT)/added_cells.txt PICTURE_NETS='*eco3_*' PICTURE_WIDTH_UM=300 PICTURE_WHOLE=1 \
	    PICTURE_PNG=$(ECO3_LAYOUT)/added.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO3_LAYOUT)/logs/picture_added.log 2>&1
	@grep '^picture' $(ECO3_LAYOUT)/logs/picture_added.log
	convert $(ECO3_LAYOUT)/added.png -resize 800x -colors 64 runs/$(ECO3)_added.png

# Sign-off runs of release 1.4
# CI runs the function checks and the routed design's checks in two halves, as for 1.1.
signoff-slack-eco3: $(ECO3_DIR)/final.def
	@echo "signoff: placement, macros, grid and slack on release 1.4"
	signoff run $(ECO3_SIGNOFF_CONFIG) --only placement,macros,grid,slack -j $(SIGNOFF_JOBS) --out build/signoff/layout-eco3

signoff-routing-eco3: $(ECO3_DIR)/final.def
	@echo "signoff: routing of release 1.4"
	signoff run $(ECO3_SIGNOFF_CONFIG) --only routing -j $(SIGNOFF_JOBS) --out build/signoff/routing-eco3

signoff-function-eco3: eco3-sources
	@echo "signoff: lock, design, bench, mutants and coverage of ECO3"
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function-eco3

# The frozen check compares 1.4 with its start, 1.3's routed DEF, which no other prerequisite writes.
signoff-eco3: eco3-views eco3-checks eco3-equiv $(ECO2_DIR)/final.def
	@echo "signoff: every check on release 1.4, with the release bars"
	signoff run $(ECO3_SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full-eco3

signoff-eco3-record: eco3-views eco3-checks eco3-equiv $(ECO2_DIR)/final.def
	@echo "signoff: every check on release 1.4, recording its figures"
	signoff run $(ECO3_SIGNOFF_CONFIG) --record -j $(SIGNOFF_FULL_JOBS) --out build/signoff/record-eco3

endif
