# ECO1 equivalence command
# Included by eco/eco1.mk, which sets ECO1_EQUIV_DIR and writes the two rewritten netlists into its in/.

ECO1_EQUIV_THREADS ?= 4
ECO1_EQUIV_BUDGET ?= 1800

# Release 1.1 against the ECO netlist, register by register
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. scan_en and test_mode are held at 0. Its exit status is kept, because a wrong
# netlist can also end as no answer (2), and only 0 passes.
define ECO1_EQUIV_COMMAND
sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(ECO1_EQUIV_THREADS)|; s|@BUDGET@|$(ECO1_EQUIV_BUDGET)|" \
    tools/eqcheck/$(DESIGN)_eco1.yaml.in > $(ECO1_EQUIV_DIR)/job.yaml
cd $$(realpath $(ECO1_EQUIV_DIR)); \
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
    echo "eco1-equiv: result: $$result (exit $$status) after $$(( $$(date +%s) - began )) s"; \
    exit $$status
endef
