# Layout commands
# Included by the Makefile; flow/layout.mk calls these.

PNR ?= laypnr
PNR_VERSION = $(PNR) -version

# Run one stage script: $(1) stage name, $(2) input database or empty, $(3) further settings
# Only the script's own progress lines reach the terminal; the whole log stays in the stage folder.
define pnr_stage
@mkdir -p $(LAYOUT_DIR)/logs
@echo "layout: $(1)"
$(if $(2),INPUT_ODB=$(abspath $(2))) $(3) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/logs/$(1).log | \
    { grep -E '^(floorplan|pdn|place|scan|cts|eco|regions|vt|saved|worst slack|tns|Design area|\[ERROR|Error)' || true; }
endef

# Run the floorplan check on one stage's DEF: $(1) DEF, $(2) stage kind
define pnr_check
CHECK_DEF=$(abspath $(1)) CHECK_STAGE=$(2) $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | \
    tee $(LAYOUT_DIR)/logs/check_$(2).log | { grep -E '^(check|Error)' || true; }
endef

# Run one of the project's own layout checks: $(1) script, $(2) settings, $(3) log file
define pnr_script
$(2) $(PNR) -threads 4 -exit $(1) 2>&1 | tee $(3) | { grep -E '^(vt|rf|m7|clock|pins|units|correlation|test modes|Error|\[ERROR)' || true; }
endef

# Write hand-off views from the routed database: $(1) script, $(2) settings, $(3) log file
define pnr_views
$(2) $(PNR) -threads 4 -exit $(1) 2>&1 | tee $(3) | { grep -E '^(views|worst slack|Error|\[ERROR)' || true; }
endef

# Run a stage script that is not a flow stage: $(1) script, $(2) settings, $(3) log file
# Its own progress lines, which start with the script's prefix $(4), reach the terminal.
define pnr_run
$(2) $(PNR) -exit $(1) 2>&1 | tee $(3) | { grep -E '^($(4)|saved|Design area|\[ERROR|Error)' || true; }
endef
