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

# ---- Proofs of surviving mutants ----------------------------------------------

# $(1) netlist file, $(2) log file, $(3) Liberty files, $(4) sources. The
# name must end in .gates.v, which selects generic gates. The original RTL
# and each mutant are written alike, so that the proof meets the same
# structure on both sides.
run_survivor_netlist = gatesyn tools/survivor_netlist.tcl $(1) "$(3)" $(4) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(1) folder of the job, $(2) Liberty files, $(3) hint file in the job's in/
# folder, or nothing. The proof starts from the shortest reset of the
# specification, with scan_en held low, and takes registers without a reset
# to power up alike in both designs. It leaves the exit code, the seconds
# taken and the checker's verdict in proof.result and never stops make, so
# that the caller can judge every outcome.
SURVIVOR_RESET_CYCLES := 3
SURVIVOR_BUDGET_S     := 600
SURVIVOR_THREADS      := 4

define run_survivor_proof
cd $$(realpath $(1)) && { \
    echo "input_paths: ['in/reference.gates.v', 'in/netlist.gates.v']"; \
    echo "verilog_design1_top: '$(DESIGN)'"; \
    echo "verilog_design2_top: '$(DESIGN)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]"; \
    echo "mode: reset"; \
    echo "reset: {rst_n: 0}"; \
    echo "reset_cycles: $(SURVIVOR_RESET_CYCLES)"; \
    echo "unset_registers: coupled"; \
    echo "fine_cells: both"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    $(if $(3),echo "hints: ['in/$(3)']";) \
    echo "report_json: 'report.json'"; \
    echo "threads: $(SURVIVOR_THREADS)"; \
    echo "budget_wall_s: $(SURVIVOR_BUDGET_S)"; \
    } > job.yaml && start=$$(date +%s) && status=0 && { eqcheck --config job.yaml > proof.log 2>&1 || status=$$?; } && \
    verdict=$$(sed -n 's/.*Verdict: //p' proof.log | tail -1 | sed 's/ (exit [0-9]*):\{0,1\}//') && \
    point=$$(sed -n 's/.*Found difference for \(.*\)/, at \1/p' proof.log | head -1) && \
    echo "$$status $$(( $$(date +%s) - start )) $${verdict:-no verdict in proof.log}$$point" > proof.result
endef
