# ECO2 on release 1.2
# Included by the Makefile after eco/eco1.mk. ECO2 changes no function, so 1.3 takes 1.2's patched sources,
# synthesis and testbench, and its own files are the layout stage, the views and the checks of 1.3.

ECO2 := $(DESIGN)_eco2
ECO2_DIR := build/$(ECO2)
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_ODB := $(ECO2_LAYOUT)/7_eco2.odb
ECO2_SPEF := $(ECO2_LAYOUT)/7_eco2.spef
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_CHAINS := $(ECO1_LAYOUT)/7_eco1_scan_chains.txt
ECO2_SPARES := $(ECO2_VIEWS)/$(DESIGN)_spares.txt
ECO2_FLAVOURS := R L SL
ECO2_SIGNOFF_CONFIG := signoff/$(ECO2).toml
ECO2_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(ECO2_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ECO2_GDS_LIBRARIES := $(foreach flavour,$(ECO2_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ECO2_CELL_MODELS := $(ECO2_CHECKS)/cells_L.v $(ECO2_CHECKS)/cells_SL.v $(ECO2_CHECKS)/cells_R.v

# The 1.1 rules, run on the ECO2 build folder with 1.2's sources and all three flavours
ECO2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
    ROUTED_ODB=$(ECO2_ODB) SCAN_CHAINS=$(ECO2_CHAINS) PIN_DEF=$(ECO2_DIR)/final.def \
    GDS_LEFS="$(ECO2_LEFS)" GDS_LIBRARIES="$(ECO2_GDS_LIBRARIES)" CELL_MODELS="$(ECO2_CELL_MODELS)" \
    RESET_NETLIST=$(ECO2_DIR)/final.v CELL_FLAVOURS="$(ECO2_FLAVOURS)"

ifeq ($(filter $(BUILD_DIR),$(ECO1_DIR) $(ECO2_DIR)),)

.PHONY: eco2 eco2-views eco2-checks eco2-check-floorplan eco2-scan-shift eco2-leakage eco2-hold-buffers eco2-equiv \
    eco2-frozen-write signoff-eco2 signoff-eco2-record

# Layout ECO on release 1.2's routed design
# The stage places the spare groups, swaps thresholds, downsizes and removes surplus hold buffers with
# every 1.2 cell locked in place, routes only the nets whose pins changed, fills and extracts.
eco2: $(ECO2_ODB) $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v

$(ECO2_LAYOUT)/7_eco2.stamp: $(ECO1_ODB) FORCE
	@mkdir -p $(ECO2_LAYOUT)
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" eco/eco2/layout.tcl eco/eco2/rvt.tcl eco/eco2/extract.tcl flow/setup.tcl flow/test_modes.tcl \
	    $(ECO1_ODB) $(ECO1_LAYOUT)/7_eco1.spef $(ECO2_CHAINS)

$(ECO2_ODB): $(ECO2_LAYOUT)/7_eco2.stamp
	@mkdir -p $(ECO2_LAYOUT)/logs
	@echo "layout: ECO2"
	$(call pnr_run,eco/eco2/layout.tcl,FLOW_DIR=flow INPUT_ODB=$(abspath $(ECO1_ODB)) \
	    INPUT_SPEF=$(abspath $(ECO1_LAYOUT)/7_eco1.spef) INPUT_CHAINS=$(abspath $(ECO2_CHAINS)) \
	    ECO_RESULTS_DIR=$(abspath $(ECO2_LAYOUT)) RESULTS_DIR=$(abspath $(ECO2_LAYOUT)) CLOCK_TREE_BUILT=1,\
	    $(ECO2_LAYOUT)/logs/eco2.log,eco2|liberty)

$(ECO2_DIR)/final.def: $(ECO2_ODB)
	cp $(ECO2_LAYOUT)/7_eco2.def $@

$(ECO2_DIR)/final.v: $(ECO2_ODB)
	cp $(ECO2_LAYOUT)/7_eco2.v $@

$(ECO2_LAYOUT)/7_eco2.spef: $(ECO2_ODB) ;

# GDS with the cells of all three flavours
$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def scripts/gds_merge.py
	@mkdir -p $(ECO2_LAYOUT)/logs
	@echo "layout: GDS of $<"
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO2_LEFS)) $(addprefix --gds ,$(ECO2_GDS_LIBRARIES)) --empty fakeram_256x128 \
	    --out $@ 2>&1 | tee $(ECO2_LAYOUT)/logs/gds.log | { grep -E '^gds' || true; }

# Hand-off views
# Each corner's timing view and each mode's constraints come from a session that reads the RVT view of
# that corner ahead of the release's script, and stops if any cell has no timing view.
ECO2_VIEW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(ECO2_VIEWS)) DESIGN_TOP=$(DESIGN) \
    INPUT_ODB=$(abspath $(ECO2_ODB)) FLOW_DIR=flow
ECO2_MODEL_SDC := $(LAYOUT_DIR)/model_sdc/flow.sdc
ECO2_VIEW_FILES := $(ECO2_VIEWS)/$(DESIGN).lef $(ECO2_VIEWS)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/$(DESIGN)_$(corner).lib) \
    $(foreach mode,func shift,$(ECO2_VIEWS)/$(DESIGN)_$(mode).sdc) $(ECO2_VIEWS)/$(DESIGN)_capture.sdc

# The parasitics are the stage's own extraction (eco/eco2/extract.tcl, OpenROAD with the platform's via
# resistances, as sign-off extracts). The kit's rules have one corner, so the three corners' SPEF files hold
# the same wires.
$(ECO2_VIEWS)/$(DESIGN)_%.lib: $(ECO2_ODB) $(ECO2_SPEF) $(ECO2_MODEL_SDC) eco/eco2/views.tcl flow/views.tcl
	@mkdir -p $(ECO2_VIEWS) $(ECO2_LAYOUT)/logs
	@echo "views: $* corner of 1.3"
	$(call pnr_views,eco/eco2/views.tcl,$(ECO2_VIEW_SETTINGS) VIEW_CORNER=$* VIEW_SDC=$(abspath $(ECO2_MODEL_SDC)) \
	    VIEW_SPEF=$(abspath $(ECO2_SPEF)),\
	    $(ECO2_LAYOUT)/logs/views_$*.log)

$(ECO2_VIEWS)/$(DESIGN)_%.spef: $(ECO2_VIEWS)/$(DESIGN)_%.lib ;

# The capture view comes from 1.2's capture constraints, which leave scan_en free
$(ECO2_VIEWS)/$(DESIGN)_func.sdc $(ECO2_VIEWS)/$(DESIGN)_shift.sdc: $(ECO2_VIEWS)/$(DESIGN)_%.sdc: $(ECO2_ODB) \
    $(ECO2_VIEWS)/$(DESIGN)_ss.lib $(SIGNOFF_SDC) eco/eco2/views_sdc.tcl flow/views_sdc.tcl
	@echo "views: $* constraints of 1.3"
	$(call pnr_views,eco/eco2/views_sdc.tcl,$(ECO2_VIEW_SETTINGS) SIGNOFF_MODE=$* VIEW_SDC=$(abspath $(SIGNOFF_SDC)) \
	    INPUT_SPEF=$(abspath $(ECO2_VIEWS)/$(DESIGN)_ss.spef),$(ECO2_LAYOUT)/logs/views_$*.log)

$(ECO2_VIEWS)/$(DESIGN)_capture.sdc: $(ECO2_ODB) $(ECO2_VIEWS)/$(DESIGN)_ss.lib $(ECO1_CAPTURE_SDC) \
    eco/eco2/views_sdc.tcl flow/views_sdc.tcl
	@echo "views: capture constraints of 1.3, scan_en free"
	$(call pnr_views,eco/eco2/views_sdc.tcl,$(ECO2_VIEW_SETTINGS) SIGNOFF_MODE=capture \
	    VIEW_SDC=$(abspath $(ECO1_CAPTURE_SDC)) INPUT_SPEF=$(abspath $(ECO2_VIEWS)/$(DESIGN)_ss.spef),\
	    $(ECO2_LAYOUT)/logs/views_capture.log)

$(ECO2_VIEWS)/$(DESIGN).lef: $(ECO2_ODB) flow/abstract.tcl
	@mkdir -p $(ECO2_VIEWS) $(ECO2_LAYOUT)/logs
	@echo "views: abstract of 1.3"
	$(call pnr_views,flow/abstract.tcl,$(ECO2_VIEW_SETTINGS),$(ECO2_LAYOUT)/logs/views_abstract.log)

$(ECO2_VIEWS)/$(DESIGN).v: $(ECO2_DIR)/final.v
	@mkdir -p $(ECO2_VIEWS)
	cp $< $@

# The spare list is written by the spare check, which must pass first
$(ECO2_SPARES): $(ECO2_DIR)/final.def scripts/check_spares.py
	$(MAKE) --no-print-directory check-spares ECO2_DEF=$(ECO2_DIR)/final.def ECO2_SPARE_LIST=$@

# The scan chains are 1.2's; the list view is written once the chain check with the spares passes
ECO2_SCAN_CHECK = python3 scripts/check_scan_chains.py --netlist $(ECO2_DIR)/final.v --chains $(ECO2_CHAINS) \
    $(addprefix --lef ,$(ECO2_LEFS)) --top $(DESIGN) --spares $(ECO2_SPARES)

$(ECO2_VIEWS)/$(DESIGN)_scan_chains.txt: $(ECO2_DIR)/final.v $(ECO2_CHAINS) $(ECO2_SPARES) scripts/check_scan_chains.py
	@mkdir -p $(ECO2_CHECKS)
	@echo "views: scan chains of 1.3"
	$(ECO2_SCAN_CHECK) --test-mode $(SCAN_TEST_MODE) --view $@ 2>&1 | tee $(ECO2_CHECKS)/scan_view.log

eco2-views: $(ECO2_DIR)/final.gds $(ECO2_VIEW_FILES) $(ECO2_SPARES) $(ECO2_VIEWS)/$(DESIGN)_scan_chains.txt
	$(ECO2_MAKE) rf-report clock-report pin-report unit-report
	@echo "views: every view of $(ECO2_ODB) written"

# Own checks of release 1.3
# The floorplan check reads the routed DEF, as for 1.2, and the reset check the routed netlist, whose cells
# are 1.3's own.
$(ECO2_CHECKS)/cells_%.v: $(CHECKS_DIR)/cells_%.v
	@mkdir -p $(ECO2_CHECKS)
	cp $< $@

ECO2_OWN_CHECKS := check-pins vt-mix rf-report m7-reserve reset-x

eco2-checks: eco2-check-floorplan eco2-scan-shift check-spares eco2-leakage eco2-hold-buffers
	$(ECO2_MAKE) $(ECO2_OWN_CHECKS)

eco2-check-floorplan: $(ECO2_DIR)/final.def
	@mkdir -p $(ECO2_LAYOUT)/logs
	CELL_FLAVOURS="$(ECO2_FLAVOURS)" SPARE_PATTERN='spare_*' $(call pnr_check,$(ECO2_DIR)/final.def,eco2)

eco2-scan-shift: $(ECO2_DIR)/final.v $(ECO2_CHAINS) $(ECO2_CELL_MODELS) $(ECO2_SPARES) scripts/check_scan_chains.py
	@mkdir -p $(ECO2_CHECKS)
	@echo "checks: scan shift through $(ECO2_DIR)/final.v"
	$(call sim_run,$(SIM_NETLIST_OPTIONS) $(ECO2_CELL_MODELS) $(SIM_MODELS) $(ECO2_DIR)/final.v tests/scan/scan_shift_tb.sv,\
	    scan_shift_tb,+chains=$(ECO2_CHAINS),$(ECO2_CHECKS)/scan_shift.log)
	@echo "checks: chain list $(ECO2_CHAINS) against $(ECO2_DIR)/final.v, with the spares"
	$(ECO2_SCAN_CHECK) 2>&1 | tee $(ECO2_CHECKS)/scan_chains.log

# Standard-cell leakage of 1.2 and 1.3 by one script, and the target of half at TT and at SS
ECO2_LEAKAGE := $(ECO2_DIR)/leakage.csv
eco2-leakage: $(ECO1_DIR)/final.def $(ECO2_DIR)/final.def scripts/leakage.py scripts/compare_leakage.py
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/leakage.py $(ECO1_DIR)/final.def --lib-dir $(LIB_DIR) --macro fakeram_256x128 --name 1.2 \
	    --csv $(ECO2_CHECKS)/leakage_1_2.csv | tee $(ECO2_CHECKS)/leakage_1_2.log
	python3 scripts/leakage.py $(ECO2_DIR)/final.def --lib-dir $(LIB_DIR) --macro fakeram_256x128 --name 1.3 \
	    --spare-prefix spare_ --csv $(ECO2_CHECKS)/leakage_1_3.csv | tee $(ECO2_CHECKS)/leakage_1_3.log
	python3 scripts/compare_leakage.py --before $(ECO2_CHECKS)/leakage_1_2.csv --after $(ECO2_CHECKS)/leakage_1_3.csv \
	    --ratio 0.5 --out $(ECO2_LEAKAGE)

# Hold buffers on register data inputs, counted by the unit report's rule, against 1.2's
eco2-hold-buffers: $(ECO1_DIR)/final.def $(ECO2_DIR)/final.def
	$(ECO1_VIEW_MAKE) unit-report
	$(ECO2_MAKE) unit-report
	python3 scripts/compare_hold_buffers.py --before $(ECO1_DIR)/unit_report.txt --after $(ECO2_DIR)/unit_report.txt \
	    --fewer 1000

# Single own checks of 1.3, for CI, which runs them one at a time
.PHONY: eco2-vt-mix eco2-reset-x eco2-frozen-list
eco2-vt-mix: $(ECO2_DIR)/final.def
	$(ECO2_MAKE) vt-mix

eco2-reset-x: $(ECO2_DIR)/final.v $(ECO2_CELL_MODELS)
	$(ECO2_MAKE) reset-x

# The removed cells that the sign-off configuration names under [frozen] except, against the stage's list.
# make eco2-frozen-write writes them in after a change to the stage.
eco2-frozen-list: $(ECO2_ODB)
	python3 scripts/frozen_except.py --cells $(ECO2_LAYOUT)/7_eco2_cells.txt --config $(ECO2_SIGNOFF_CONFIG) --check

eco2-frozen-write: $(ECO2_ODB)
	python3 scripts/frozen_except.py --cells $(ECO2_LAYOUT)/7_eco2_cells.txt --config $(ECO2_SIGNOFF_CONFIG)

# Equivalence of the ECO2 netlist with the patched RTL, by the 1.1 rule on 1.2's synthesis with all three
# flavours read
eco2-equiv: $(ECO2_DIR)/final.v
	$(ECO1_MAKE) equiv EQUIV_NETLIST=$(ECO2_DIR)/final.v EQUIV_LIBS="$(ECO2_EQUIV_LIBS)" \
	    EQUIV_DIR=$(abspath $(ECO2_DIR))/equiv

# The whole die with the spare cells and their tie nets marked, beside the routed picture of 1.3
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_SPARES)
	@mkdir -p $(ECO2_LAYOUT)/logs
	awk '!/^#/ { print $$1 }' $(ECO2_SPARES) > $(ECO2_LAYOUT)/spare_cells.txt
	CELL_FLAVOURS="$(ECO2_FLAVOURS)" PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO2_DIR)/final.def \
	    PICTURE_CELLS=$(ECO2_LAYOUT)/spare_cells.txt PICTURE_NETS='spare_*' PICTURE_WIDTH_UM=300 PICTURE_WHOLE=1 \
	    PICTURE_PNG=$(ECO2_LAYOUT)/spares.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO2_LAYOUT)/logs/picture_spares.log 2>&1
	@grep '^picture' $(ECO2_LAYOUT)/logs/picture_spares.log
	convert $(ECO2_LAYOUT)/spares.png -resize 800x -colors 64 runs/$(ECO2)_spares.png

# One setup path of 1.3 in the router's timer and in OpenROAD's, on the same DEF, parasitics and sign-off
# constraints, compared arc by arc. ECO2_TIMER_PIN names the path's end; the default end's path holds an OA22x2
# arc that the two timers time apart under case analysis. ECO2_TIMER_SDC may name the flow constraints instead.
ECO2_TIMER_PIN ?= u_solver.operand_b0[17]$$_DFF_P_/D
ECO2_TIMER_MODE ?= func
ECO2_TIMER_CORNER ?= SS
ECO2_TIMER_SDC ?= $(SIGNOFF_SDC)
ECO2_TIMER_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) TIMER_LEFS="$(ECO2_LEFS)" TIMER_DEF=$(abspath $(ECO2_DIR)/final.def) \
    TIMER_SPEF=$(abspath $(ECO2_SPEF)) TIMER_SDC=$(abspath $(ECO2_TIMER_SDC)) TIMER_MODE=$(ECO2_TIMER_MODE) \
    TIMER_CORNER=$(ECO2_TIMER_CORNER) TIMER_PIN='$(ECO2_TIMER_PIN)' CELL_FLAVOURS="RVT LVT SLVT"
.PHONY: eco2-timer-compare
eco2-timer-compare: $(ECO2_DIR)/final.def $(ECO2_SPEF)
	@mkdir -p $(ECO2_CHECKS)
	$(call pnr_run,scripts/timer_path.tcl,$(ECO2_TIMER_SETTINGS),$(ECO2_CHECKS)/timer_router.log,timer)
	$(ECO2_TIMER_SETTINGS) openroad -no_init -exit scripts/timer_path.tcl > $(ECO2_CHECKS)/timer_openroad.log 2>&1
	python3 scripts/compare_paths.py --names "router's timer" OpenROAD $(ECO2_CHECKS)/timer_router.log \
	    $(ECO2_CHECKS)/timer_openroad.log | tee $(ECO2_CHECKS)/timer_compare.txt; test $${PIPESTATUS[0]} -eq 0

# Draws of the sign-off DRC check on 1.3's GDS, kept only when they add windows
# ECO2 changes cells all over the die, so every window counts. ECO2_DRC_DRAWS names finished draws.
ECO2_DRC_DRAWS ?=
ECO2_DRC_SEED ?= 201
ECO2_DRC_RUNNING ?= 2
ECO2_DRC_SCREENS ?= 2
# Further options of scripts/drc_draws.py, such as --adopt, --screen-first or --start-threshold
ECO2_DRC_ARGS ?=
.PHONY: eco2-drc-draws
eco2-drc-draws: $(ECO2_DIR)/final.gds
	$(PYTHON_EXE) scripts/drc_draws.py --config $(ECO2_SIGNOFF_CONFIG) --def $(ECO2_DIR)/final.def \
	    --gds $(ECO2_DIR)/final.gds --target 567 $(if $(ECO2_DRC_DRAWS),--done $(ECO2_DRC_DRAWS)) \
	    --out build/drc-eco2 --first-seed $(ECO2_DRC_SEED) --running $(ECO2_DRC_RUNNING) \
	    --screens $(ECO2_DRC_SCREENS) --cores 8 --log build/drc-eco2/draws.csv $(ECO2_DRC_ARGS)

# Sign-off runs of release 1.3

signoff-eco2: eco2-views eco2-checks eco2-equiv-release
	@echo "signoff: every check on release 1.3, with the release bars"
	signoff run $(ECO2_SIGNOFF_CONFIG) --release -j $(SIGNOFF_FULL_JOBS) --out build/signoff/full-eco2

signoff-eco2-record: eco2-views eco2-checks eco2-equiv-release
	@echo "signoff: every check on release 1.3, recording its figures"
	signoff run $(ECO2_SIGNOFF_CONFIG) --record -j $(SIGNOFF_FULL_JOBS) --out build/signoff/record-eco2

endif
