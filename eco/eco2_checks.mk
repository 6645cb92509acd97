# ECO2 spare cell checks

ECO2_DEF ?= build/$(DESIGN)_eco2/final.def
ECO2_SPARE_LIST ?= build/$(DESIGN)_eco2/views/$(DESIGN)_spares.txt
SPARE_CASES_DIR ?= build/spare_cases
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: check-spares spare-cases

# Check the spares of the routed ECO2 design and write the spare list
# The DEF is no prerequisite, so that a missing DEF is reported by the check as a failure.
check-spares: scripts/check_spares.py
	@mkdir -p $(dir $(ECO2_SPARE_LIST))
	@echo "checks: spare cells of $(ECO2_DEF)"
	python3 scripts/check_spares.py --def $(ECO2_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	    --macro fakeram_256x128 --list $(ECO2_SPARE_LIST)

# Run the spare check on its good and bad cases
spare-cases: scripts/check_spares.py tests/spare_cases.py
	@echo "checks: spare check cases in $(SPARE_CASES_DIR)"
	python3 tests/spare_cases.py --build $(SPARE_CASES_DIR) --lef-dir $(PLATFORM_DIR)/lef
