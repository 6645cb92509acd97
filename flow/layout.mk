# Layout stages
# Included by the Makefile, which sets DESIGN, BUILD_DIR, PLATFORM_DIR and STAMP and exports the design's
# netlist, top and SDC. Each stage is redone when the content of its scripts or of the stage before changes.

LAYOUT_DIR := $(BUILD_DIR)/layout
export RESULTS_DIR := $(abspath $(LAYOUT_DIR))
LAYOUT_SETTINGS = $$($(PNR_VERSION)) PLATFORM_DIR=$(PLATFORM_DIR)
LAYOUT_SDC_FILES := $(FLOW_SDC) $(SIGNOFF_SDC)
export PIN_TABLE := constraints/$(DESIGN)_pins.csv

# Routed database that the final DEF and netlist, the views and the reports read
# Its DEF, netlist and SPEF lie beside it under the same name.
ROUTED_ODB ?= $(LAYOUT_DIR)/6_eco.odb
ROUTED_SPEF ?= $(basename $(ROUTED_ODB)).spef

.PHONY: floorplan place cts route eco layout-picture runs-picture check-floorplan

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb $(BUILD_DIR)/placed.def
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v

# Floorplan and scan replacement
$(LAYOUT_DIR)/1_floorplan.stamp: $(DESIGN_NETLIST) FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
	    $(DESIGN_NETLIST) $(LAYOUT_SDC_FILES) $(PIN_TABLE)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.stamp
	$(call pnr_stage,floorplan,)

# Power grid
$(LAYOUT_DIR)/2_pdn.stamp: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/pdn.tcl $<

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.stamp
	$(call pnr_stage,pdn,$(LAYOUT_DIR)/1_floorplan.odb)

# Placement and scan stitching
$(LAYOUT_DIR)/3_place.stamp: $(LAYOUT_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/place.tcl flow/scan.tcl $<

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.stamp
	$(call pnr_stage,place,$(LAYOUT_DIR)/2_pdn.odb)

$(BUILD_DIR)/placed.def: $(LAYOUT_DIR)/3_place.odb
	cp $(LAYOUT_DIR)/3_place.def $@

# Clock tree
$(LAYOUT_DIR)/4_cts.stamp: $(LAYOUT_DIR)/3_place.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/cts.tcl flow/scan.tcl $<

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.stamp
	$(call pnr_stage,cts,$(LAYOUT_DIR)/3_place.odb)

# Routing
$(LAYOUT_DIR)/5_route.stamp: $(LAYOUT_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/route.tcl $<

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.stamp
	$(call pnr_stage,route,$(LAYOUT_DIR)/4_cts.odb,CLOCK_TREE_BUILT=1)

# ECO on the routed database
# It repairs what the route stage's extraction still shows and routes the changes, or copies the routed
# design when nothing misses.
$(LAYOUT_DIR)/6_eco.stamp: $(LAYOUT_DIR)/5_route.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/eco.tcl flow/test_modes.tcl $<

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.stamp
	$(call pnr_stage,eco,$(LAYOUT_DIR)/5_route.odb,CLOCK_TREE_BUILT=1)

$(BUILD_DIR)/final.def: $(ROUTED_ODB)
	cp $(basename $(ROUTED_ODB)).def $@

$(BUILD_DIR)/final.v: $(ROUTED_ODB)
	cp $(basename $(ROUTED_ODB)).v $@

# Parasitics that a stage writes beside its database
$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.odb ;

# Picture of the placed design
layout-picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/3_place.odb scripts/layout_picture.tcl
	@echo "layout: picture of the placed design"
	PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

# Floorplan and scan targets on the floorplan and the placement
check-floorplan: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/3_place.odb
	$(call pnr_check,$(LAYOUT_DIR)/1_floorplan.def,floorplan)
	$(call pnr_check,$(LAYOUT_DIR)/3_place.def,place)

# GDS of the routed design
# The kit ships no layout for the SRAM, so its cell stays empty and sign-off takes it as a black box drawn
# by its LEF pins.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_LIBRARIES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: gds views
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/gds_merge.py
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: GDS of $<"
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --empty fakeram_256x128 \
	    --out $@ 2>&1 | tee $(LAYOUT_DIR)/logs/gds.log | { grep -E '^gds' || true; }

# Hand-off views
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(VIEWS_DIR)) DESIGN_TOP=$(DESIGN) \
    INPUT_ODB=$(abspath $(ROUTED_ODB))

# Further hand-off items, by target name
# Each is added here, above the views rule, because make expands a rule's prerequisites where the rule
# is read. The target's own rule can stand in any included file.
VIEW_EXTRA := scan-view

views: $(BUILD_DIR)/final.gds $(VIEW_FILES) rf-report clock-report pin-report unit-report $(VIEW_EXTRA)
	@echo "views: every view of $(ROUTED_ODB) written"

# Flow constraints without drivers on the clock ports, for the timing models
# A driving cell on a clock port would be counted into every arc of a model. The data inputs keep their
# drivers, so that each corner's session times the input paths as sign-off does. The rule fails when the
# sign-off file no longer drives the ports in the one form that it rewrites.
MODEL_SDC_DIR := $(LAYOUT_DIR)/model_sdc

$(MODEL_SDC_DIR)/flow.sdc: $(FLOW_SDC) $(SIGNOFF_SDC)
	@mkdir -p $(MODEL_SDC_DIR)
	sed '/^[[:space:]]*set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $(SIGNOFF_SDC) \
	    > $(MODEL_SDC_DIR)/$(notdir $(SIGNOFF_SDC))
	@if grep -E '^[[:space:]]*set_driving_cell' $(MODEL_SDC_DIR)/$(notdir $(SIGNOFF_SDC)) | grep -qv -- '-no_clocks'; then \
	    echo "Error: a set_driving_cell line of $(SIGNOFF_SDC) can reach a clock port"; exit 1; fi
	@grep -q -- 'set_driving_cell.*-no_clocks' $(MODEL_SDC_DIR)/$(notdir $(SIGNOFF_SDC)) || \
	    { echo "Error: no input driver left in the model constraints"; exit 1; }
	cp $(FLOW_SDC) $@

# Timing model and parasitics of one corner, each in a session of its own
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(ROUTED_ODB) $(MODEL_SDC_DIR)/flow.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	@echo "views: $* corner"
	$(call pnr_views,flow/views.tcl,$(VIEW_SETTINGS) VIEW_CORNER=$* VIEW_SDC=$(abspath $(MODEL_SDC_DIR)/flow.sdc),\
	    $(LAYOUT_DIR)/logs/views_$*.log)

# Sign-off constraints of one mode, as resolved on the slow corner's parasitics
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(ROUTED_ODB) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(SIGNOFF_SDC) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	@echo "views: $* constraints"
	$(call pnr_views,flow/views_sdc.tcl,$(VIEW_SETTINGS) SIGNOFF_MODE=$* VIEW_SDC=$(abspath $(SIGNOFF_SDC)) \
	    INPUT_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN)_ss.spef),$(LAYOUT_DIR)/logs/views_$*.log)

# Abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(ROUTED_ODB) flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	@echo "views: abstract"
	$(call pnr_views,flow/abstract.tcl,$(VIEW_SETTINGS),$(LAYOUT_DIR)/logs/views_abstract.log)

# Scan-inserted netlist: the routed netlist that the equivalence check proves against the RTL
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Clock latency, skew and slew of both clocks at SS and FF
# Each corner is loaded in a session of its own, on the routed database and its extracted wires.
CLOCK_REPORT := $(BUILD_DIR)/clock_report.txt
CLOCK_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) INPUT_ODB=$(abspath $(ROUTED_ODB)) \
    INPUT_SPEF=$(abspath $(ROUTED_SPEF)) CLOCK_SDC=$(SIGNOFF_SDC)

.PHONY: clock-report pin-report unit-report
clock-report: $(ROUTED_ODB) $(ROUTED_SPEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $(CLOCK_REPORT) $(LAYOUT_DIR)/clock_report_ss.txt $(LAYOUT_DIR)/clock_report_ff.txt
	@echo "clock: SS corner"
	$(call pnr_script,scripts/clock_report.tcl,$(CLOCK_SETTINGS) CLOCK_CORNER=ss \
	    CLOCK_REPORT=$(LAYOUT_DIR)/clock_report_ss.txt,$(LAYOUT_DIR)/logs/clock_report_ss.log)
	@echo "clock: FF corner"
	$(call pnr_script,scripts/clock_report.tcl,$(CLOCK_SETTINGS) CLOCK_CORNER=ff \
	    CLOCK_REPORT=$(LAYOUT_DIR)/clock_report_ff.txt,$(LAYOUT_DIR)/logs/clock_report_ff.log)
	echo "Clock report of $(DESIGN) from $(ROUTED_ODB)" > $(CLOCK_REPORT)
	cat $(LAYOUT_DIR)/clock_report_ss.txt $(LAYOUT_DIR)/clock_report_ff.txt >> $(CLOCK_REPORT)
	@echo "clock: wrote $(CLOCK_REPORT)"

# Capture and shift timing of the routed design at SS and FF, then func again
TEST_MODES_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) INPUT_ODB=$(abspath $(ROUTED_ODB)) \
    INPUT_SPEF=$(abspath $(ROUTED_SPEF)) CLOCK_TREE_BUILT=1

.PHONY: test-modes
test-modes: $(ROUTED_ODB) $(ROUTED_SPEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "test modes: $(ROUTED_ODB)"
	$(call pnr_script,scripts/test_modes_report.tcl,$(TEST_MODES_SETTINGS),$(LAYOUT_DIR)/logs/test_modes.log)

# Pins by edge and cells by unit, from the routed DEF
PIN_REPORT := $(BUILD_DIR)/pin_report.txt
UNIT_REPORT := $(BUILD_DIR)/unit_report.txt

pin-report: $(BUILD_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call pnr_script,scripts/pin_report.tcl,PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(abspath $<) \
	    PIN_REPORT=$(PIN_REPORT),$(LAYOUT_DIR)/logs/pin_report.log)

# Pin table from a released database
# The table is committed and the floorplan places every pin from it, so this runs only when a release
# changes the pin-out: make pin-table PIN_TABLE_ODB=DATABASE PIN_TABLE_RELEASE="release N, commit C, run R"
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_TABLE_ODB)" -a -n "$(PIN_TABLE_RELEASE)" || { echo "pins: FAIL set PIN_TABLE_ODB and PIN_TABLE_RELEASE"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call pnr_script,scripts/write_pin_table.tcl,INPUT_ODB=$(abspath $(PIN_TABLE_ODB)) PIN_TABLE=$(abspath $(PIN_TABLE)) \
	    PIN_TABLE_RELEASE="$(PIN_TABLE_RELEASE)",$(LAYOUT_DIR)/logs/pin_table.log)

unit-report: $(BUILD_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call pnr_script,scripts/unit_report.tcl,PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(abspath $<) \
	    UNIT_REPORT=$(UNIT_REPORT),$(LAYOUT_DIR)/logs/unit_report.log)

# Picture of the routed design, signal wiring included
$(LAYOUT_DIR)/routed.png: $(BUILD_DIR)/final.def scripts/layout_picture.tcl
	@echo "layout: picture of the routed design"
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1

# Small copies of the pictures for the README and the run records
runs-picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/routed.png
	convert $(LAYOUT_DIR)/layout.png -resize 800x -colors 64 runs/$(DESIGN)_placed.png
	convert $(LAYOUT_DIR)/routed.png -resize 800x -colors 64 runs/$(DESIGN)_routed.png

# Hold slack of every endpoint in the flow's ECO session against a complete sign-off run
# Run after make signoff or signoff-record: make hold-correlation SIGNOFF_RUN=build/signoff/full
SIGNOFF_RUN ?= build/signoff/full
.PHONY: hold-correlation
hold-correlation: $(ROUTED_ODB)
	@test -f $(SIGNOFF_RUN)/timing/func/FF/sta.tsv || { echo "correlation: FAIL no $(SIGNOFF_RUN)/timing/func/FF/sta.tsv"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call pnr_script,scripts/hold_correlation.tcl,INPUT_ODB=$(abspath $(ROUTED_ODB)) CLOCK_TREE_BUILT=1 \
	    CORRELATION_SPEF=$(abspath $(ROUTED_SPEF)) SIGNOFF_TSV=$(abspath $(SIGNOFF_RUN))/timing/func/FF/sta.tsv \
	    CORRELATION_REPORT=$(abspath $(BUILD_DIR))/hold_correlation.txt,$(LAYOUT_DIR)/logs/hold_correlation.log)

# Hold buffers on register data inputs, traced to the paths they delay in the flow's three modes
# Writes build/DESIGN/hold_trace.txt, one line per endpoint, and prints the summary and the stage that placed
# the traced buffers.
.PHONY: hold-trace
hold-trace: $(ROUTED_ODB)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(call pnr_script,scripts/hold_trace.tcl,INPUT_ODB=$(abspath $(ROUTED_ODB)) CLOCK_TREE_BUILT=1 \
	    TRACE_SPEF=$(abspath $(ROUTED_SPEF)) TRACE_REPORT=$(abspath $(BUILD_DIR))/hold_trace.txt,$(LAYOUT_DIR)/logs/hold_trace.log)
	@grep '^trace' $(LAYOUT_DIR)/logs/hold_trace.log
	$(PYTHON_EXE) scripts/hold_stages.py --trace $(BUILD_DIR)/hold_trace.txt cts=$(LAYOUT_DIR)/4_cts.def \
	    route=$(LAYOUT_DIR)/5_route.def eco=$(LAYOUT_DIR)/6_eco.def
