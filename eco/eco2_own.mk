# ECO2 checks on inputs of the kit and of the releases

ECO2_CASES_DIR ?= build/$(DESIGN)_eco2/cases
VT_LEF_DIR := $(PLATFORM_DIR)/lef
VT_LEFS := $(foreach flavour,R L SL,$(VT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: eco2-vt-lefs vt-lef-cases

# Compare the three flavours' cell LEFs
# A threshold swap keeps the routing only if each flavour has the same outline, pins and obstructions.
eco2-vt-lefs: $(VT_LEFS) scripts/check_vt_lefs.py
	@echo "eco2: cell LEFs of the three flavours in $(VT_LEF_DIR)"
	python3 scripts/check_vt_lefs.py --rvt $(word 1,$(VT_LEFS)) --lvt $(word 2,$(VT_LEFS)) --slvt $(word 3,$(VT_LEFS))

# Run the flavour check on edited copies
vt-lef-cases:
	@echo "eco2: flavour LEF check on edited copies in $(ECO2_CASES_DIR)/vt_lef"
	python3 tests/vt_lef_cases.py --lef-dir $(VT_LEF_DIR) --work $(ECO2_CASES_DIR)/vt_lef

# Run the leakage script on small DEFs and on edited Liberty copies
.PHONY: leakage-cases
leakage-cases:
	@echo "eco2: leakage script on the cases in tests/cases/leakage"
	python3 tests/leakage_cases.py --lib-dir $(LIB_DIR) --work $(ECO2_CASES_DIR)/leakage

# Run the chain check with spare flops on copies of the 1.2 netlist
SPARE_CASE_NETLIST ?= $(ECO1_DIR)/final.v
SPARE_CASE_CHAINS ?= $(ECO1_LAYOUT)/7_eco1_scan_chains.txt

.PHONY: scan-spare-cases
scan-spare-cases: $(SPARE_CASE_NETLIST) $(SPARE_CASE_CHAINS)
	@echo "eco2: chain check with spare flops on copies of $(SPARE_CASE_NETLIST)"
	python3 tests/scan_spare_cases.py --netlist $(SPARE_CASE_NETLIST) --chains $(SPARE_CASE_CHAINS) \
	    $(addprefix --lef ,$(GDS_LEFS)) --top $(DESIGN) --work $(ECO2_CASES_DIR)/scan_spares

# Kit cell models under their RVT names
# The primitives are defined once, in the LVT copy, so this copy takes only the modules, as the SLVT copy does.
$(CHECKS_DIR)/cells_R.v: $(KIT_MODELS)
	@mkdir -p $(CHECKS_DIR)
	awk '/^module/ { keep = 1 } /^module ICG/ { keep = 0 } keep { print } /^endmodule/ { keep = 0 }' $(KIT_MODELS) > $@

# Simulate a netlist with cells of all three flavours
THREE_FLAVOUR_MODELS := $(CELL_MODELS) $(CHECKS_DIR)/cells_R.v

.PHONY: three-flavour-cells
three-flavour-cells: $(THREE_FLAVOUR_MODELS)
	@echo "checks: netlist of three flavours with $(THREE_FLAVOUR_MODELS)"
	$(call sim_run,$(SIM_NETLIST_OPTIONS) $(THREE_FLAVOUR_MODELS) tests/cases/cells/three_flavours.v \
	    tests/cells/three_flavours_tb.sv,three_flavours_tb,,$(CHECKS_DIR)/three_flavours.log)
	@grep '^cells:' $(CHECKS_DIR)/three_flavours.log

# Run the leakage, hold buffer, frozen list and timing path comparisons on small tables, reports, configurations
# and paths
.PHONY: eco2-script-cases
eco2-script-cases:
	@echo "eco2: comparison scripts on the cases in $(ECO2_CASES_DIR)/scripts"
	python3 tests/eco2_script_cases.py --work $(ECO2_CASES_DIR)/scripts
