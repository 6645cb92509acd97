# ECO2 equivalence with release 1.2

# Release 1.3 against release 1.2
# The spares drive nothing, so they are removed from the 1.3 copy. The removal fails if a spare output
# reaches the design, or if the count differs from the spare list where there is one. Both releases have the
# same chains, so scan_out stays and scan_en and test_mode are free. Only a proved equivalence passes.
ECO2_RELEASE_NETLIST ?= build/$(DESIGN)_eco1/final.v
ECO2_NETLIST ?= build/$(DESIGN)_eco2/final.v
ECO2_EQUIV_DIR ?= build/$(DESIGN)_eco2/equiv_release
ECO2_EQUIV_CASES_DIR ?= build/$(DESIGN)_eco2/equiv_cases
ECO2_EQUIV_SPARE_LIST ?= build/$(DESIGN)_eco2/views/$(DESIGN)_spares.txt
ECO2_SPARE_PATTERN ?= ^spare_[0-9]+_
ECO2_CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

include tools/eco2_equiv.mk

.PHONY: eco2-equiv-release eco2-equiv-cases
eco2-equiv-release:
	@echo "eco2: $(ECO2_NETLIST) against $(ECO2_RELEASE_NETLIST)"
	@for netlist in $(ECO2_RELEASE_NETLIST) $(ECO2_NETLIST); do \
	    test -s $$netlist || { echo "eco2: $$netlist is missing"; exit 1; }; \
	done
	rm -rf $(ECO2_EQUIV_DIR)
	mkdir -p $(ECO2_EQUIV_DIR)/in
	cp $(ECO2_RELEASE_NETLIST) $(ECO2_EQUIV_DIR)/in/release.v
	cp $(ECO2_NETLIST) $(ECO2_EQUIV_DIR)/in/eco_final.v
	python3 scripts/remove_spares.py --pattern '$(ECO2_SPARE_PATTERN)' $(addprefix --lef ,$(ECO2_CELL_LEFS)) \
	    $(if $(wildcard $(ECO2_EQUIV_SPARE_LIST)),--expect $$(grep -vc '^#' $(ECO2_EQUIV_SPARE_LIST))) \
	    $(ECO2_EQUIV_DIR)/in/eco_final.v $(ECO2_EQUIV_DIR)/in/eco.v
	$(ECO2_EQUIV_COMMAND)

# The same proof on edited copies of the 1.2 netlist, each with the result that it must give
eco2-equiv-cases:
	@echo "eco2: equivalence cases on copies of $(ECO2_RELEASE_NETLIST)"
	python3 tests/eco2_equiv_cases.py --netlist $(ECO2_RELEASE_NETLIST) --work $(ECO2_EQUIV_CASES_DIR)
