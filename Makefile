# ------------------------------------------------------------------------------
# Makefile    Build of maunder_gemv from RTL to layout
# ------------------------------------------------------------------------------

DESIGN      := maunder_gemv
RESULTS_DIR ?= build/$(DESIGN)
LOG_DIR     := $(RESULTS_DIR)/logs
STAMP_DIR   := $(RESULTS_DIR)/stamps
export RESULTS_DIR

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS  := flow/settings.tcl flow/open.tcl
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

LIBERTY_SS = $(shell echo 'source flow/settings.tcl; puts [corner_libs SS]' | tclsh)
EQUIVALENCE_DIR := $(RESULTS_DIR)/equivalence
space := $(subst ,, )
comma := ,

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

include tools/tools.mk

# ---- Targets ------------------------------------------------------------------

all: place

synth:     $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_5_pdn.odb
place:     $(RESULTS_DIR)/3_4_place.odb
	@head -3 $(RESULTS_DIR)/reports/3_4_place.rpt
cts:       $(RESULTS_DIR)/4_cts.odb
route:     $(RESULTS_DIR)/5_route.odb
final:     $(RESULTS_DIR)/6_final.odb

.PHONY: all synth floorplan place cts route final

# ---- Stamps -------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each stamp
# holds the hashes of a stage's inputs and is rewritten only when they differ.
FORCE:
.PHONY: FORCE

$(STAMP_DIR)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D) $(LOG_DIR)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---- Synthesis ----------------------------------------------------------------

INPUTS_synth := tools/synth.tcl $(SETTINGS) $(SDC_FILES) $(RTL_FILES) design.json

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@echo "synthesis"
	@mkdir -p $(RESULTS_DIR)/reports
	$(call run_synthesis,$(RESULTS_DIR),$(LOG_DIR)/1_synth.log,$(RTL_FILES))
	@cat $(RESULTS_DIR)/reports/synth_vt.rpt

# ---- Layout stages ------------------------------------------------------------

# stage script, checkpoint read, checkpoint written
define layout_stage
INPUTS_$(3) := flow/$(1).tcl $(SETTINGS) $(SDC_FILES) $(RESULTS_DIR)/$(2) $(4)
$(RESULTS_DIR)/$(3).odb $(RESULTS_DIR)/$(3).def &: $(STAMP_DIR)/$(3).sha
	@echo "$(3)"
	$$(call run_layout,flow/$(1).tcl,$(LOG_DIR)/$(3).log)
endef

$(eval $(call layout_stage,floorplan,1_synth.v,2_1_floorplan,flow/scan_swap.tcl))
$(eval $(call layout_stage,macros,2_1_floorplan.odb,2_2_macros))
$(eval $(call layout_stage,pins,2_2_macros.odb,2_3_pins))
$(eval $(call layout_stage,taps,2_3_pins.odb,2_4_taps))
$(eval $(call layout_stage,pdn,2_4_taps.odb,2_5_pdn))
$(eval $(call layout_stage,global_place,2_5_pdn.odb,3_1_global_place))
$(eval $(call layout_stage,scan_stitch,3_1_global_place.odb,3_2_scan))
$(eval $(call layout_stage,resize,3_2_scan.odb,3_3_resize))
$(eval $(call layout_stage,detail_place,3_3_resize.odb,3_4_place))
$(eval $(call layout_stage,cts,3_4_place.odb,4_cts))
$(eval $(call layout_stage,route,4_cts.odb,5_route))
$(eval $(call layout_stage,final,5_route.odb,6_final))

# ---- Continuous integration ---------------------------------------------------

# The flow through global placement and stitching, held to its constraints,
# macros and supplies, and its netlist proved equal to the RTL.
INPUTS_checks := flow/checks.tcl $(SETTINGS) $(SDC_FILES) $(RESULTS_DIR)/3_2_scan.odb

ci-flow: $(STAMP_DIR)/checks.pass $(STAMP_DIR)/equivalence.pass

$(STAMP_DIR)/checks.pass: $(STAMP_DIR)/checks.sha
	@echo "flow checks"
	$(call run_layout,flow/checks.tcl,$(LOG_DIR)/checks.log)
	@cat $(RESULTS_DIR)/reports/checks.rpt
	@touch $@

# ---- Equivalence --------------------------------------------------------------

INPUTS_reference   := $(RTL_FILES) design.json $(SETTINGS) tools/tools.mk
INPUTS_netlist     := flow/netlist.tcl $(SETTINGS) $(RESULTS_DIR)/3_2_scan.odb
INPUTS_equivalence := $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/netlist.v tools/tools.mk

$(EQUIVALENCE_DIR)/in/reference.v: $(STAMP_DIR)/reference.sha
	@echo "equivalence reference"
	@mkdir -p $(@D)
	$(call run_reference,$@,$(LOG_DIR)/reference.log,$(RTL_FILES),$(LIBERTY_SS))

$(EQUIVALENCE_DIR)/in/netlist.v: $(STAMP_DIR)/netlist.sha
	@echo "equivalence netlist"
	@mkdir -p $(@D)
	NETLIST_FILE=$@ $(call run_layout,flow/netlist.tcl,$(LOG_DIR)/netlist.log)

$(STAMP_DIR)/equivalence.pass: $(STAMP_DIR)/equivalence.sha
	@echo "equivalence"
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(LIBERTY_SS))
	@touch $@

equivalence: $(STAMP_DIR)/equivalence.pass

# ---- Layout check -------------------------------------------------------------

check-layout: $(RESULTS_DIR)/3_4_place.def
	FLOORPLAN_DEF=$(RESULTS_DIR)/2_5_pdn.def PLACED_DEF=$(RESULTS_DIR)/3_4_place.def \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl

# The check must fail on a placed layout with a known fault in each of its
# checks, and name every one.
check-layout-cases: $(RESULTS_DIR)/3_4_place.def
	PLACED_DEF=$< FAULTY_DEF=$(RESULTS_DIR)/faulty_place.def \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/layout_faults.tcl > $(LOG_DIR)/layout_faults.log 2>&1
	FLOORPLAN_DEF=$(RESULTS_DIR)/2_5_pdn.def PLACED_DEF=$(RESULTS_DIR)/faulty_place.def \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl > $(LOG_DIR)/layout_faults_check.log 2>&1 \
	    && { echo "layout check passed a faulty layout"; exit 1; } || true
	@grep -E '^\S.* (PASS|FAIL) ' $(LOG_DIR)/layout_faults_check.log
	@while read -r name; do \
	    grep -q "^$$name  *FAIL" $(LOG_DIR)/layout_faults_check.log || { echo "not caught: $$name"; exit 1; }; \
	done < tests/cases/layout_faults.expected
	@echo "every planted fault was caught"

.PHONY: ci-flow equivalence check-layout check-layout-cases

clean:
	rm -rf $(RESULTS_DIR)

.PHONY: clean
