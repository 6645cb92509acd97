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

# Synthesis of the patched RTL
# The 1.1 synthesis rule runs on the copy, with the ECO's build folder as its own.
ECO1_SYNTH := $(ECO1_DIR)/synth.v
ECO1_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

.PHONY: eco1-synth
eco1-synth: eco1-sources
	$(ECO1_MAKE) synth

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
