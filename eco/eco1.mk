# ECO1 on release 1.1
# Included by the Makefile. The patches in eco/eco1/ change a copy of the RTL, the model and the testbench
# under build/, so the 1.1 sources and their build stay as they are.

ECO1 := $(DESIGN)_eco1
ECO1_DIR := build/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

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
