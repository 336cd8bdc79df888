# ------------------------------------------------------------------------------
# checks.mk    Scan, reset, threshold, power and bench checks
# ------------------------------------------------------------------------------

include tools/sim.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODEL   := tb/fakeram_256x64.sv
FINAL_DEF    := $(RESULTS_DIR)/6_final.def
FINAL_SPEF   := $(RESULTS_DIR)/6_final.spef

# $(1) log file, $(2) name of a FIGURE line of the bench
figure = awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3; exit }' $(1)

checks: scan-shift four-state vt-share stall-power bench-sim
checks-cases: scan-shift-case four-state-case vt-share-case stall-power-case bench-sim-case bench-sim-pending-case

.PHONY: checks checks-cases

# ---- Cell models --------------------------------------------------------------

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so they take copies under their own names.
CELL_DIR    := build/checks_cells
CELL_MODELS := $(CELL_DIR)/asap7_cells.v
KIT_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(CELL_MODELS): $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS); done > $@

# ---- Scan shift ---------------------------------------------------------------

SCAN_DIR     := build/checks_scan
SCAN_NETLIST := $(SCAN_DIR)/$(DESIGN).v

$(SCAN_NETLIST) $(SCAN_DIR)/chains.f &: $(FINAL_DEF) scripts/scan_shift.tcl flow/settings.tcl
	@mkdir -p $(SCAN_DIR)
	LAYOUT_DEF=$< NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_DIR)/chains.f \
	    $(call run_layout_script,scripts/scan_shift.tcl,$(SCAN_DIR)/trace.log) || { tail -12 $(SCAN_DIR)/trace.log; exit 1; }
	@grep '^chain' $(SCAN_DIR)/trace.log

# Every chain at once, from unknown flip-flops and unknown functional inputs
scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/chains.f $(CELL_MODELS) scripts/scan_shift.sv
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) scripts/scan_shift.sv "-f $(SCAN_DIR)/chains.f" > $(SCAN_DIR)/files.f
	$(call run_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,,$(SCAN_DIR)/shift.log) \
	    && tail -1 $(SCAN_DIR)/shift.log | grep -qx 'SCAN DONE' \
	    || { grep -E '^(SCAN|ERROR)' $(SCAN_DIR)/shift.log | head -20; echo "scan shift FAIL"; exit 1; }
	@grep '^SCAN chain .* length' $(SCAN_DIR)/shift.log
	@echo "scan shift PASS"

# One flip-flop is taken out of its chain. The trace must find the fork, and
# the shift must fail against the chains of the good layout.
SCAN_BROKEN := $(SCAN_DIR)/broken

scan-shift-case: $(FINAL_DEF) $(SCAN_DIR)/chains.f $(CELL_MODELS)
	@mkdir -p $(SCAN_BROKEN)
	LAYOUT_DEF=$< BROKEN_DEF=$(SCAN_BROKEN)/6_final.def \
	    $(call run_layout_script,tests/cases/scan_shift_broken.tcl,$(SCAN_BROKEN)/case.log) || { tail -12 $(SCAN_BROKEN)/case.log; exit 1; }
	@grep 'bypasses' $(SCAN_BROKEN)/case.log
	LAYOUT_DEF=$(SCAN_BROKEN)/6_final.def NETLIST=$(SCAN_BROKEN)/$(DESIGN).v CHAINS=$(SCAN_BROKEN)/chains.f \
	    $(call run_layout_script,scripts/scan_shift.tcl,$(SCAN_BROKEN)/trace.log) \
	    && { echo "the chain trace passed a broken chain"; exit 1; } || true
	@grep -q '^scan chain fault' $(SCAN_BROKEN)/trace.log || { tail -12 $(SCAN_BROKEN)/trace.log; exit 1; }
	@grep '^scan chain fault' $(SCAN_BROKEN)/trace.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_BROKEN)/$(DESIGN).v scripts/scan_shift.sv "-f $(SCAN_DIR)/chains.f" > $(SCAN_BROKEN)/files.f
	$(call run_simulation,$(SCAN_BROKEN)/files.f,scan_shift_tb,,$(SCAN_BROKEN)/shift.log) \
	    && { echo "the scan shift passed a broken chain"; exit 1; } || true
	@grep -q 'does not shift as traced' $(SCAN_BROKEN)/shift.log || { tail -12 $(SCAN_BROKEN)/shift.log; exit 1; }
	@grep '^SCAN chain .* length' $(SCAN_BROKEN)/shift.log
	@echo "scan shift failed on the broken chain, as it must"

.PHONY: scan-shift scan-shift-case

# ---- Four-state reset ---------------------------------------------------------

FOUR_STATE_DIR := build/checks_four_state

# $(1) variant, $(2) design files, $(3) plusargs
define four_state_run
@mkdir -p $(FOUR_STATE_DIR)/$(1)
printf '%s\n' $(2) scripts/four_state.sv > $(FOUR_STATE_DIR)/$(1)/files.f
$(call run_simulation,$(FOUR_STATE_DIR)/$(1)/files.f,four_state_tb,$(3),$(FOUR_STATE_DIR)/$(1)/sim.log) \
	    && tail -1 $(FOUR_STATE_DIR)/$(1)/sim.log | grep -qx 'FOUR_STATE DONE' \
	    || { grep -E '^(FOUR_STATE|ERROR)' $(FOUR_STATE_DIR)/$(1)/sim.log | head -12; echo "four-state $(1) FAIL"; exit 1; }
@echo "four-state $(1) PASS"
endef

four-state: four-state-rtl four-state-synth four-state-final

four-state-rtl: $(RTL_FILES) $(SRAM_MODEL) scripts/kit_icg_model.sv scripts/four_state.sv
	$(call four_state_run,rtl,scripts/kit_icg_model.sv $(SRAM_MODEL) $(RTL_FILES))

four-state-synth: $(RESULTS_DIR)/1_synth.v $(CELL_MODELS) $(SRAM_MODEL) scripts/four_state.sv
	$(call four_state_run,synth,$(CELL_MODELS) $(SRAM_MODEL) $<)

# Once the chains are stitched, scan_out is undefined in functional mode.
four-state-final: $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) scripts/four_state.sv
	$(call four_state_run,final,$(CELL_MODELS) $(SRAM_MODEL) $<,+stitched)

# The RTL with one reset taken out must fail.
LOST_RESET := $(FOUR_STATE_DIR)/lost_reset

four-state-case: $(RTL_FILES) $(SRAM_MODEL) scripts/kit_icg_model.sv scripts/four_state.sv \
        tests/cases/four_state_lost_reset.patch
	rm -rf $(LOST_RESET) && mkdir -p $(LOST_RESET)/rtl
	cp $(RTL_FILES) $(LOST_RESET)/rtl/
	patch -s -d $(LOST_RESET) -p1 < tests/cases/four_state_lost_reset.patch
	printf '%s\n' scripts/kit_icg_model.sv $(SRAM_MODEL) $(addprefix $(LOST_RESET)/,$(RTL_FILES)) scripts/four_state.sv > $(LOST_RESET)/files.f
	$(call run_simulation,$(LOST_RESET)/files.f,four_state_tb,,$(LOST_RESET)/sim.log) \
	    && { echo "the four-state check passed a lost reset"; exit 1; } || true
	@grep -q 'control output is unknown after reset' $(LOST_RESET)/sim.log || { tail -12 $(LOST_RESET)/sim.log; exit 1; }
	@grep '^FOUR_STATE' $(LOST_RESET)/sim.log | head -3
	@echo "four-state failed on the lost reset, as it must"

.PHONY: four-state four-state-rtl four-state-synth four-state-final four-state-case

# ---- Threshold voltage share --------------------------------------------------

VT_DIR := build/checks_vt

vt-share: $(FINAL_DEF) scripts/vt_share.tcl
	@mkdir -p $(VT_DIR)
	LAYOUT_DEF=$< $(call run_layout_script,scripts/vt_share.tcl,$(VT_DIR)/vt_share.log) \
	    || { tail -8 $(VT_DIR)/vt_share.log; exit 1; }
	@grep -E '^(SLVT|LVT|RVT|all|slvt_share_pct|PASS)' $(VT_DIR)/vt_share.log

vt-share-case: $(FINAL_DEF) scripts/vt_share.tcl tests/cases/vt_share_slvt.tcl
	@mkdir -p $(VT_DIR)
	tclsh tests/cases/vt_share_slvt.tcl $< $(VT_DIR)/slvt.def
	LAYOUT_DEF=$(VT_DIR)/slvt.def $(call run_layout_script,scripts/vt_share.tcl,$(VT_DIR)/slvt.log) \
	    && { echo "the threshold check passed a layout of mostly SLVT"; exit 1; } || true
	@grep '^FAIL SLVT share' $(VT_DIR)/slvt.log || { tail -8 $(VT_DIR)/slvt.log; exit 1; }
	@echo "threshold check failed on the SLVT layout, as it must"

.PHONY: vt-share vt-share-case

# ---- Stalled power ------------------------------------------------------------

# The bench's full-load, stalled and bubble windows, each run on the final
# netlist, dumped over its window alone and read at the typical corner.
POWER_DIR  := build/checks_power
POWER_RUNS := workload stalled bubble

window_workload := full_start_ns full_end_ns
window_stalled  := stall_start_ns stall_end_ns
window_bubble   := bubble_start_ns bubble_end_ns

$(POWER_DIR)/netlist.f: $(SCAN_NETLIST) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(SCAN_NETLIST) $(BENCH_FILES) > $@

$(POWER_DIR)/%.log: $(POWER_DIR)/netlist.f
	$(call run_simulation,$<,maunder_gemv_tb,+test=$*,$@.run) && tail -1 $@.run | grep -qx 'BENCH PASS' \
	    || { tail -12 $@.run; echo "gate-level run $* FAIL"; exit 1; }
	mv $@.run $@

window_tops := maunder_gemv_tb stall_power_window
window_args  = +test=$* +window_from_ns=$$from +window_to_ns=$$to +window_vcd=$@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.log $(POWER_DIR)/netlist.f scripts/stall_power.sv
	printf '%s\n' "-f $(POWER_DIR)/netlist.f" scripts/stall_power.sv > $(POWER_DIR)/$*_window.f
	from=$$($(call figure,$<,$(word 1,$(window_$*)))); to=$$($(call figure,$<,$(word 2,$(window_$*)))); \
	test -n "$$from" -a -n "$$to" || { echo "no window $(window_$*) in $<"; exit 1; }; \
	$(call run_simulation,$(POWER_DIR)/$*_window.f,$(window_tops),$(window_args),$(POWER_DIR)/$*_window.log) \
	    && grep '^WINDOW' $(POWER_DIR)/$*_window.log || { tail -12 $(POWER_DIR)/$*_window.log; exit 1; }

$(POWER_DIR)/%.power: $(POWER_DIR)/%.vcd $(FINAL_DEF) $(FINAL_SPEF) scripts/stall_power.tcl
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) VCD=$< POWER=$@ \
	    $(call run_openroad,scripts/stall_power.tcl,$(POWER_DIR)/$*_power.log) || { tail -8 $(POWER_DIR)/$*_power.log; exit 1; }

stall-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power) scripts/stall_power.py
	python3 scripts/stall_power.py $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)

# Two bad inputs must fail: the full-load activity taken for the stalled
# window, and a netlist with one clock gate always open. That gate breaks the
# hold of its registers, so the stalled run fails and gives no activity.
GATE_OPEN := $(POWER_DIR)/gate_open

stall-power-case: $(POWER_DIR)/workload.power $(POWER_DIR)/bubble.power $(POWER_DIR)/netlist.f \
        scripts/stall_power.py tests/cases/stall_power_gate_open.tcl
	python3 scripts/stall_power.py $(POWER_DIR)/workload.power $(POWER_DIR)/workload.power $(POWER_DIR)/bubble.power \
	    > $(POWER_DIR)/case.log && { cat $(POWER_DIR)/case.log; echo "the power check passed a full-load stall"; exit 1; } \
	    || true
	@grep '^FAIL stall power' $(POWER_DIR)/case.log || { cat $(POWER_DIR)/case.log; exit 1; }
	@mkdir -p $(GATE_OPEN)
	tclsh tests/cases/stall_power_gate_open.tcl $(SCAN_NETLIST) $(GATE_OPEN)/$(DESIGN).v
	sed 's|^$(SCAN_NETLIST)$$|$(GATE_OPEN)/$(DESIGN).v|' $(POWER_DIR)/netlist.f > $(GATE_OPEN)/netlist.f
	$(call run_simulation,$(GATE_OPEN)/netlist.f,maunder_gemv_tb,+test=stalled,$(GATE_OPEN)/stalled.log) || true
	@tail -1 $(GATE_OPEN)/stalled.log | grep -qx 'BENCH FAIL' \
	    || { tail -5 $(GATE_OPEN)/stalled.log; echo "the stalled run did not fail with a gate open"; exit 1; }
	@grep -E '^SUMMARY errors|^BENCH' $(GATE_OPEN)/stalled.log
	@echo "stalled-power check failed on both bad inputs, as it must"

.PHONY: stall-power stall-power-case
.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.vcd $(POWER_DIR)/%.power

# ---- Bench in the simulator ---------------------------------------------------

# Every run of the bench on the RTL, in four states, with the models of the
# SRAM and of the kit's clock gate. A run passes when the simulator ends
# without error and the bench's last line is BENCH PASS.
BENCH_DIR  := build/checks_bench
bench_runs := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# A failing run may be listed in the pending file under bench-sim/LEVEL/RUN,
# with the level's sign-off name and the run named as the sign-off names it
# (test=random,seed=2); both may be shell patterns. Such a run is a miss and
# does not fail the check, but a listed run that passes fails it, because
# its row must then be removed.
BENCH_LEVEL   ?= $(DESIGN)
BENCH_PENDING ?= tb/pending

# $(1) run; prints the reason of the first row that lists it
bench_listed = while read -r key reason; do \
      case "$$key" in bench-sim/*) case "bench-sim/$(BENCH_LEVEL)/$(1)" in $$key) echo "$$reason"; break;; esac;; esac; \
  done < $(BENCH_PENDING)

# $(1) folder, $(2) RTL files, $(3) command that prints the runs' plusargs
define bench_sim
{ mkdir -p $(1) && printf '%s\n' scripts/kit_icg_model.sv $(2) $(BENCH_FILES) > $(1)/files.f; \
  start=$$(date +%s.%N); runs=0; missed=0; failed=0; \
  while read -r plusargs; do \
      name=$$(echo "$$plusargs" | sed 's/+test=//; s/[+= ]\+/_/g'); \
      run=$$(echo "$$plusargs" | sed 's/^+//; s/ \++/,/g'); \
      reason=$$($(call bench_listed,$$run)); \
      runs=$$((runs + 1)); \
      if $(call run_simulation,$(1)/files.f,maunder_gemv_tb,$$plusargs,$(1)/$$name.log) \
          && tail -1 $(1)/$$name.log | grep -qx 'BENCH PASS'; then \
          if [ -z "$$reason" ]; then \
              echo "PASS $$plusargs"; \
          else \
              echo "FAIL $$plusargs (listed in $(BENCH_PENDING) but passed; remove the row)"; failed=$$((failed + 1)); \
          fi; \
      elif [ -n "$$reason" ]; then \
          echo "MISS $$plusargs (listed in $(BENCH_PENDING): $$reason)"; missed=$$((missed + 1)); \
      else \
          echo "FAIL $$plusargs ($(1)/$$name.log ends: $$(tail -1 $(1)/$$name.log))"; failed=$$((failed + 1)); \
      fi; \
  done < <($(3)); \
  awk -v runs=$$runs -v missed=$$missed -v failed=$$failed -v start=$$start -v end=$$(date +%s.%N) \
      'BEGIN { printf "%d of %d bench runs passed, %d missed as listed, %d failed, in %.1f s\n", \
          runs - missed - failed, runs, missed, failed, end - start }'; \
  test $$runs -gt 0 -a $$failed -eq 0; }
endef

# A run that hangs is cut off after a minute and fails.
bench-sim bench-sim-case bench-sim-pending-case: CHECK_TIMEOUT := 60

bench-sim: $(RTL_FILES) $(BENCH_FILES) scripts/kit_icg_model.sv design.json $(BENCH_PENDING)
	@$(call bench_sim,$(BENCH_DIR)/rtl,$(RTL_FILES),$(bench_runs))

# The RTL with one reset taken out must fail.
BENCH_LOST_RESET := $(BENCH_DIR)/lost_reset

bench-sim-case: $(RTL_FILES) $(BENCH_FILES) scripts/kit_icg_model.sv design.json tests/cases/four_state_lost_reset.patch \
        $(BENCH_PENDING)
	rm -rf $(BENCH_LOST_RESET) && mkdir -p $(BENCH_LOST_RESET)/rtl
	cp $(RTL_FILES) $(BENCH_LOST_RESET)/rtl/
	patch -s -d $(BENCH_LOST_RESET) -p1 < tests/cases/four_state_lost_reset.patch
	@$(call bench_sim,$(BENCH_LOST_RESET),$(addprefix $(BENCH_LOST_RESET)/,$(RTL_FILES)),$(bench_runs)) > $(BENCH_LOST_RESET)/runs.log \
	    && { cat $(BENCH_LOST_RESET)/runs.log; echo "the bench passed a lost reset"; exit 1; } || true
	@cat $(BENCH_LOST_RESET)/runs.log
	@grep -q '^FAIL' $(BENCH_LOST_RESET)/runs.log || { echo "the bench ran no test"; exit 1; }
	@echo "the bench failed on the lost reset, as it must"

# A row that lists a run which passes must fail.
BENCH_STALE_ROW := $(BENCH_DIR)/stale_row

bench-sim-pending-case: BENCH_PENDING = $(BENCH_STALE_ROW)/pending

bench-sim-pending-case: $(RTL_FILES) $(BENCH_FILES) scripts/kit_icg_model.sv
	@mkdir -p $(BENCH_STALE_ROW)
	echo 'bench-sim/$(BENCH_LEVEL)/test=work*  a row for a run that passes' > $(BENCH_PENDING)
	@$(call bench_sim,$(BENCH_STALE_ROW),$(RTL_FILES),echo +test=workload) > $(BENCH_STALE_ROW)/runs.log \
	    && { cat $(BENCH_STALE_ROW)/runs.log; echo "the bench passed a run listed as pending"; exit 1; } || true
	@cat $(BENCH_STALE_ROW)/runs.log
	@grep -q '^FAIL +test=workload (listed in $(BENCH_PENDING) but passed' $(BENCH_STALE_ROW)/runs.log \
	    || { echo "the bench did not fail on the row"; exit 1; }
	@echo "the bench failed on the row of a run that passes, as it must"

.PHONY: bench-sim bench-sim-case bench-sim-pending-case

# ---- Timing models ------------------------------------------------------------

# Every check and clock-to-output arc of both models against the block's own
# timing, which is found again from the final DEF and SPEF with the
# functional constraints less the port drivers, one corner a session.
COMPARE_DIR    := $(RESULTS_DIR)/model_compare
COMPARE_SDC    := $(COMPARE_DIR)/constraints/func.sdc
COMPARE_INPUTS := scripts/model_compare.tcl $(COMPARE_SDC) $(COMPARE_DIR)/constraints/common.sdc /opt/signoff/sdc.tcl
MODEL_DIR      := $(RESULTS_DIR)/views

$(COMPARE_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

# $(1) corner, $(2) model, $(3) figures file
compare_model = COMPARE_SIDE=model COMPARE_CORNER=$(1) MODEL=$(2) NETLIST=$(RESULTS_DIR)/6_final.v \
    COMPARE_SDC=$(COMPARE_SDC) COMPARE_FIGURES=$(3) \
    $(call run_layout_script,scripts/model_compare.tcl,$(basename $(3)).log) || { tail -8 $(basename $(3)).log; exit 1; }

# The block is timed at the outer points of its own model's tables.
$(COMPARE_DIR)/block_%.txt: $(FINAL_DEF) $(FINAL_SPEF) $(MODEL_DIR)/$(DESIGN)_%.lib $(COMPARE_INPUTS)
	COMPARE_SIDE=block COMPARE_CORNER=$* LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) MODEL=$(MODEL_DIR)/$(DESIGN)_$*.lib \
	    COMPARE_SDC=$(COMPARE_SDC) COMPARE_FIGURES=$@ \
	    $(call run_layout_script,scripts/model_compare.tcl,$(COMPARE_DIR)/block_$*.log) || { tail -8 $(COMPARE_DIR)/block_$*.log; exit 1; }

$(COMPARE_DIR)/model_%.txt: $(MODEL_DIR)/$(DESIGN)_%.lib $(RESULTS_DIR)/6_final.v $(COMPARE_INPUTS)
	$(call compare_model,$*,$<,$@)

model-compare: $(foreach side,block model,$(foreach corner,SS FF,$(COMPARE_DIR)/$(side)_$(corner).txt))
	COMPARE_SIDE=report COMPARE_DIR=$(COMPARE_DIR) tclsh scripts/model_compare.tcl

# Two faulty copies of the SS model must fail, and the report must name
# exactly their short arcs: one late clock-to-output 3 ps short at every
# point, and one late clock-to-output and one setup check each 3 ps short
# at a single outer point of its table.
model_case_pins_short_arc  := res_tvalid
model_case_fails_short_arc := $(foreach point,nominal clk_min_port_min clk_min_port_max clk_max_port_min clk_max_port_max,\
    SS/$(point)/late/res_tvalid/rise)

model_case_pins_short_corner  := res_tlast wgt_tvalid
model_case_fails_short_corner := SS/clk_max_port_max/late/res_tlast/rise SS/clk_min_port_max/setup/wgt_tvalid/rise

# $(1) case
define model_case
@mkdir -p $(COMPARE_DIR)/$(1)
cp $(COMPARE_DIR)/block_SS.txt $(COMPARE_DIR)/block_FF.txt $(COMPARE_DIR)/model_FF.txt $(COMPARE_DIR)/$(1)/
tclsh tests/cases/model_$(1).tcl $(MODEL_DIR)/$(DESIGN)_SS.lib $(COMPARE_DIR)/$(1)/$(DESIGN)_SS.lib $(model_case_pins_$(1))
$(call compare_model,SS,$(COMPARE_DIR)/$(1)/$(DESIGN)_SS.lib,$(COMPARE_DIR)/$(1)/model_SS.txt)
COMPARE_SIDE=report COMPARE_DIR=$(COMPARE_DIR)/$(1) tclsh scripts/model_compare.tcl > $(COMPARE_DIR)/$(1)/report.log \
    && { cat $(COMPARE_DIR)/$(1)/report.log; echo "the model comparison passed the $(1) model"; exit 1; } || true
@diff <(printf '%s\n' $(model_case_fails_$(1)) | tr / ' ' | sort) \
    <(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(COMPARE_DIR)/$(1)/report.log | sort) \
    || { cat $(COMPARE_DIR)/$(1)/report.log; echo "the $(1) model did not fail as expected"; exit 1; }
@grep '^FAIL' $(COMPARE_DIR)/$(1)/report.log
@echo "the model comparison failed on the $(1) model, as it must"
endef

model-compare-case: $(COMPARE_DIR)/block_SS.txt $(COMPARE_DIR)/block_FF.txt $(COMPARE_DIR)/model_FF.txt \
        $(MODEL_DIR)/$(DESIGN)_SS.lib $(COMPARE_INPUTS) tests/cases/model_short_arc.tcl tests/cases/model_short_corner.tcl
	$(call model_case,short_arc)
	$(call model_case,short_corner)

.PHONY: model-compare model-compare-case

# ---- Surviving mutants --------------------------------------------------------

# Mutants that outlived the testbench in other draws are proved against the
# RTL from reset, each as a patch on a copy of the RTL. Where a mutant can
# change an SRAM's pins, the SRAM model is read as logic. The drain's mutant
# keeps the SRAMs as boxes, whose pins the proof compares. The three mutants
# of the activation buffer (tests/cases/survivor_act_buffer_*.patch) are
# caught by the testbench's SRAM access check and left out.
SURVIVOR_DIR := build/survivors
SURVIVORS    := result_drain_reserved

# Survivors whose proof has passed; a later failure of one stops the target
SURVIVORS_PROVED :=

survivor_form_result_drain_reserved := box

# A mutant of the sign-off's own draw, which the testbench catches, under
# both forms of the job
SURVIVOR_CASES := visible_res_tvalid_logic visible_res_tvalid_box

survivor_patch = $(if $(filter visible_%,$(1)),visible_result_drain_res_tvalid,survivor_$(1))
survivor_form  = $(if $(filter visible_%,$(1)),$(lastword $(subst _, ,$(1))),$(survivor_form_$(1)))

survivor_libs_logic    = $(filter-out %/fakeram_256x64.lib,$(LIBERTY_SS))
survivor_libs_box      = $(LIBERTY_SS)
survivor_sources_logic = $(SRAM_MODEL)
survivor_sources_box   =

# Invariants that the checker may use, and must prove, before it believes them
survivor_hints_result_drain_reserved := tools/survivor_result_drain.lec

# $(1) form
define survivor_reference
$(SURVIVOR_DIR)/reference_$(1)/reference.gates.v: $(RTL_FILES) $(SRAM_MODEL) tools/tools.mk tools/survivor_netlist.tcl
	@mkdir -p $$(@D)
	@echo "generic gates of the RTL, SRAM as $(1)"
	@$$(call run_survivor_netlist,$$@,$$(@D)/netlist.log,$$(survivor_libs_$(1)),$$(survivor_sources_$(1)) $$(RTL_FILES))
endef

# $(1) job, $(2) patch, $(3) form, $(4) hint file or nothing
define survivor_job
$(SURVIVOR_DIR)/$(1)/proof.result: tests/cases/$(2).patch $(RTL_FILES) $(SRAM_MODEL) $(4) \
        $(SURVIVOR_DIR)/reference_$(3)/reference.gates.v tools/tools.mk tools/survivor_netlist.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)/in $$(@D)/rtl
	cp $$(RTL_FILES) $$(@D)/rtl/
	patch -s -d $$(@D) -p1 < tests/cases/$(2).patch
	cp $(SURVIVOR_DIR)/reference_$(3)/reference.gates.v $(4) $$(@D)/in/
	@echo "generic gates of $(1)"
	@$$(call run_survivor_netlist,$$(@D)/in/netlist.gates.v,$$(@D)/netlist.log,$$(survivor_libs_$(3)),$$(survivor_sources_$(3)) $$(addprefix $$(@D)/,$$(RTL_FILES)))
	@echo "proof of $(1)"
	@$$(call run_survivor_proof,$$(@D),$$(survivor_libs_$(3)),$(notdir $(4)))
endef

$(foreach form,logic box,$(eval $(call survivor_reference,$(form))))
$(foreach job,$(SURVIVORS) $(SURVIVOR_CASES),$(eval $(call survivor_job,$(job),$(call survivor_patch,$(job)),$(call survivor_form,$(job)),$(survivor_hints_$(job)))))

survivor_results = $(foreach job,$(1),$(SURVIVOR_DIR)/$(job)/proof.result)

# One line for each survivor. A survivor is settled only by a proof that
# passes; exit 1 and 2 leave it open, any other exit means that the proof
# could not run, and the target fails while any survivor is not settled.
survivors: $(call survivor_results,$(SURVIVORS))
	@status=0; open=0; for name in $(SURVIVORS); do \
	    read -r code seconds reason < $(SURVIVOR_DIR)/$$name/proof.result; \
	    case $$code in \
	        0) echo "$$name  settled by proof  (exit 0, $$seconds s)";; \
	        1) echo "$$name  open, a difference from reset  (exit 1, $$seconds s): $$reason"; open=$$((open + 1));; \
	        2) echo "$$name  open, undecided  (exit 2, $$seconds s): $$reason"; open=$$((open + 1));; \
	        *) echo "$$name  FAIL, the proof could not run  (exit $$code, $$seconds s): $$reason"; status=1;; \
	    esac; \
	    case " $(SURVIVORS_PROVED) " in \
	        *" $$name "*) [ "$$code" = 0 ] || { echo "$$name  FAIL, its proof passed before"; status=1; };; \
	    esac; \
	done; \
	echo "$$open of $(words $(SURVIVORS)) survivors open"; \
	[ $$status = 0 ] && [ $$open = 0 ]

# The same jobs must find the difference of a mutant that the testbench catches.
survivors-case: $(call survivor_results,$(SURVIVOR_CASES))
	@status=0; for name in $(SURVIVOR_CASES); do \
	    read -r code seconds reason < $(SURVIVOR_DIR)/$$name/proof.result; \
	    if [ "$$code" = 1 ]; then echo "$$name  not equivalent, as it must be  (exit 1, $$seconds s)"; \
	    else echo "$$name  FAIL, exit $$code for a visible mutant  ($$seconds s): $$reason"; status=1; fi; \
	done; exit $$status

.PHONY: survivors survivors-case
