# ECO2 equivalence command
# Included by eco/eco2_equiv.mk, which sets ECO2_EQUIV_DIR and writes both netlists, the spares removed, into
# its in/.

ECO2_EQUIV_THREADS ?= 4
ECO2_EQUIV_BUDGET ?= 1800

# Release 1.3 reads the RVT cells as well, so its proofs read all three flavours at SS
ECO2_EQUIV_LIBS = $(filter-out %fakeram_256x128.lib,$(EQUIV_LIBS)) \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*) \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*) \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*) \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_*.lib*) \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_*.lib*) \
                  $(LIB_DIR)/fakeram_256x128.lib

# Inputs held during the proof, none by default
# Both releases have the same chains, so scan_en and test_mode stay free and the shift path of every
# register is compared too. The cases set ECO2_EQUIV_HELD only to show what holding them would hide.
ECO2_EQUIV_HELD ?=
ECO2_COMMA := ,
ECO2_EQUIV_CONSTANTS = $(if $(strip $(ECO2_EQUIV_HELD)),constants: {$(foreach input,$(ECO2_EQUIV_HELD),$(input): 0$(ECO2_COMMA))})

# Release 1.2 against release 1.3, register by register
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Its exit status is kept, because a wrong netlist can also end as no answer
# (2), and only 0 passes.
define ECO2_EQUIV_COMMAND
sed -e "s|@LIBERTY@|$(foreach lib,$(ECO2_EQUIV_LIBS),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(ECO2_EQUIV_THREADS)|; s|@BUDGET@|$(ECO2_EQUIV_BUDGET)|" \
    -e "s|@CONSTANTS@|$(ECO2_EQUIV_CONSTANTS)|; s|,}|}|; /^$$/d" \
    tools/eqcheck/$(DESIGN)_eco2.yaml.in > $(ECO2_EQUIV_DIR)/job.yaml
cd $$(realpath $(ECO2_EQUIV_DIR)); \
    began=$$(date +%s); \
    status=0; \
    $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out || status=$$?; \
    case $$status in \
        0) result="equivalent" ;; \
        1) result="not equivalent" ;; \
        2) result="no answer" ;; \
        3|4) result="input refused" ;; \
        *) result="could not run" ;; \
    esac; \
    echo "eco2-equiv: result: $$result (exit $$status) after $$(( $$(date +%s) - began )) s"; \
    exit $$status
endef
