# Layout stages
# Included by the Makefile, which sets DESIGN, BUILD_DIR, PLATFORM_DIR and STAMP and exports the design's
# netlist, top and SDC. Each stage is redone when the content of its scripts or of the stage before changes.

LAYOUT_DIR := $(BUILD_DIR)/layout
export RESULTS_DIR := $(abspath $(LAYOUT_DIR))
LAYOUT_SETTINGS = $$($(PNR_VERSION)) PLATFORM_DIR=$(PLATFORM_DIR)
LAYOUT_SDC_FILES := $(FLOW_SDC) $(SIGNOFF_SDC)

.PHONY: floorplan place cts route layout-picture check-floorplan

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb $(BUILD_DIR)/placed.def
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v

# Floorplan and scan replacement
$(LAYOUT_DIR)/1_floorplan.stamp: $(DESIGN_NETLIST) FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
	    $(DESIGN_NETLIST) $(LAYOUT_SDC_FILES)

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
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/cts.tcl $<

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.stamp
	$(call pnr_stage,cts,$(LAYOUT_DIR)/3_place.odb)

# Routing
$(LAYOUT_DIR)/5_route.stamp: $(LAYOUT_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_SETTINGS)" flow/setup.tcl flow/route.tcl $<

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.stamp
	$(call pnr_stage,route,$(LAYOUT_DIR)/4_cts.odb,CLOCK_TREE_BUILT=1)

$(BUILD_DIR)/final.def: $(LAYOUT_DIR)/5_route.odb
	cp $(LAYOUT_DIR)/5_route.def $@

$(BUILD_DIR)/final.v: $(LAYOUT_DIR)/5_route.odb
	cp $(LAYOUT_DIR)/5_route.v $@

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
