# ------------------------------------------------------------------------------
# tools.mk    Command lines of the synthesis and layout tools
# ------------------------------------------------------------------------------

# Thread counts are pinned so that runs repeat; the flow scripts set the
# same count from their settings.
TOOL_THREADS := 8

# ---- Presence -----------------------------------------------------------------

TOOLS := gatesyn laypnr poppy eqcheck

tools-present:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

tool-versions:
	@for tool in $(TOOLS); do printf '%-8s ' $$tool; $$tool --version 2>&1 | head -1; done

.PHONY: tools-present tool-versions

# ---- Synthesis ----------------------------------------------------------------

# $(1) result folder, $(2) log file, $(3) RTL files
run_synthesis = gatesyn tools/synth.tcl $(1) $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ---- Layout -------------------------------------------------------------------

# $(1) stage script, $(2) log file; the stage scripts read RESULTS_DIR
run_layout = laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ---- Equivalence --------------------------------------------------------------

# $(1) reference file, $(2) log file, $(3) RTL files, $(4) Liberty files.
# scan_out is tied low in the RTL and driven by the chains in the layout, so
# it is left out of both sides.
run_reference = gatesyn ref --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
    --threads $(TOOL_THREADS) -o $(1) --findings $(1).found $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(1) folder of the job, $(2) Liberty files. The checker refuses paths
# through links and inputs beside its job, so it runs in the real folder with
# the inputs in in/; scan_en is held low.
define run_equivalence
cd $$(realpath $(1)) && { \
    echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(DESIGN)'"; \
    echo "verilog_design2_top: '$(DESIGN)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    echo "report_json: 'report.json'"; \
    echo "threads: $(TOOL_THREADS)"; \
    echo "budget_wall_s: 1200"; \
    } > job.yaml && eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; exit 1; }
@grep -h "Verdict" $$(realpath $(1))/equivalence.log
endef
