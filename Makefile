# ------------------------------------------------------------------------------
# Makefile    Build of maunder_gemv from RTL to layout
# ------------------------------------------------------------------------------

DESIGN      := maunder_gemv
RESULTS_DIR ?= build/$(DESIGN)
LOG_DIR     := $(RESULTS_DIR)/logs
STAMP_DIR   := $(RESULTS_DIR)/stamps
export RESULTS_DIR

# Installed flow scripts and kit, where the environment does not name them
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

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
place:     $(RESULTS_DIR)/3_5_place.odb
	@head -3 $(RESULTS_DIR)/reports/3_5_place.rpt
cts:       $(RESULTS_DIR)/4_cts.odb
route:     $(RESULTS_DIR)/5_route.odb
eco:       $(RESULTS_DIR)/5_2_eco.odb
	@sed -n '/^Timing/,$$p' $(RESULTS_DIR)/reports/5_2_eco.rpt
final:     $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
gds:       $(RESULTS_DIR)/6_final.gds

.PHONY: all synth floorplan place cts route eco final gds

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

# The ECO stage applies the change list named by ECO_CHANGES, if any, and
# repairs timing only where the routed layout breaks it.
ECO_CHANGES ?=
export ECO_CHANGES

# stage script, checkpoint read, checkpoint written, further inputs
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
$(eval $(call layout_stage,spares,3_2_scan.odb,3_3_spares))
$(eval $(call layout_stage,resize,3_3_spares.odb,3_4_resize))
$(eval $(call layout_stage,detail_place,3_4_resize.odb,3_5_place))
$(eval $(call layout_stage,cts,3_5_place.odb,4_cts))
$(eval $(call layout_stage,route,4_cts.odb,5_route))
$(eval $(call layout_stage,eco,5_route.odb,5_2_eco,$(ECO_CHANGES)))
$(eval $(call layout_stage,final,5_2_eco.odb,6_final,flow/clock_report.tcl))

$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb

# ---- Stream out ---------------------------------------------------------------

# The layout is streamed with the platform's layer map, from a run-time copy
# of its technology file that names every LEF by its full path. The stock
# copy finds them relative to the DEF, and a GDS streamed from another folder
# then loses its vias with only a warning. The SRAM has no layout in the kit
# and stays an empty cell, so sign-off takes it as a black box.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  = $(shell echo 'source flow/settings.tcl; puts "$$TECH_LEF $$SC_LEFS $$MACRO_LEF"' | tclsh)
CELL_GDS     = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/settings.tcl
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/klayout.lyt flow/gds_dates.py
	@echo "6_final.gds"
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	    -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= -rd seal_file= \
	    -rd in_files="$(CELL_GDS)" -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }
	@grep -q "No orphan cells" $(LOG_DIR)/6_final_gds.log
	$(PYTHON_EXE) flow/gds_dates.py $@

# ---- Reports and picture ------------------------------------------------------

clock-report: $(RESULTS_DIR)/6_final.odb
	$(call run_layout,flow/clock_report.tcl,$(LOG_DIR)/6_final_clock.log)
	@cat $(RESULTS_DIR)/reports/6_final_clock.rpt

PICTURE_DEF ?= $(RESULTS_DIR)/6_final.def

picture: doc/layout.png

doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_RESOLUTION=0.35 PICTURE_FILE=$(abspath $@) \
	    openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# Drop map of the last whole sign-off, for the run record
DROP_MAP_IR ?= build/signoff/$(DESIGN)/ir

drop-map:
	python3 flow/drop_map.py $(DROP_MAP_IR) $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/reports/drop_map.png

# Standard-cell power of the last whole sign-off by cell class and by unit
POWER_SPLIT_FROM ?= build/signoff/$(DESIGN)/power/instances.tsv

power-split: $(RESULTS_DIR)/6_final.v
	python3 scripts/power_split.py $(POWER_SPLIT_FROM) $< $(LAYOUT_LEFS)

# Standard-cell power of a layout, priced with the activity of a sign-off,
# for trials that have no sign-off of their own
POWER_ESTIMATE_FROM ?= build/signoff/$(DESIGN)/activity/activity.tcl

power-estimate: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/1_synth.v
	LAYOUT_DEF=$< SPEF=$(RESULTS_DIR)/6_final.spef SYNTH_NETLIST=$(RESULTS_DIR)/1_synth.v ACTIVITY=$(POWER_ESTIMATE_FROM) \
	    $(call run_openroad,scripts/power_estimate.tcl,$(LOG_DIR)/power_estimate.log) || { tail -5 $(LOG_DIR)/power_estimate.log; exit 1; }
	@sed -n '/^class/,/^pins/p' $(LOG_DIR)/power_estimate.log

.PHONY: clock-report picture drop-map power-split power-estimate

# ---- Sign-off -----------------------------------------------------------------

# The bumps' feed points follow the M9 straps of the floorplan.
signoff/bumps.toml: $(RESULTS_DIR)/2_5_pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $@

# Release 1.0's checks, as release 1.1's
release-1.0-checks: final
	status=0; \
	$(MAKE) -k checks check-layout model-compare || status=1; \
	$(MAKE) check-layout LAYOUT_CHECK_DEF=$(RESULTS_DIR)/6_final.def || status=1; \
	exit $$status

.PHONY: release-1.0-checks

# ---- Whole sign-off -----------------------------------------------------------

# Every release from a clean build folder, with its sign-off, the project's
# checks, its checksums and its global route overflow; SIGNOFF_ARGS=--record
# renews runs/signoff.csv. The parts run in three lanes side by side, so that
# at most three heavy jobs (a layout at TOOL_THREADS or a sign-off run) go at
# once. The sign-off runs of releases 1.2 to 3.0 hold their layouts to release
# 1.1's final one, so release 1.1 is built second and the other lanes' runs
# wait for it. Releases 1.4, 2.2 and 3.1 follow the releases that they change
# in the same lane, since they start from those build folders.
SIGNOFF_LANE_1 := 1.0-build 1.1-build 1.0-signoff 1.0-checks 1.1-signoff 1.1-checks \
    grade-build grade-signoff grade-checks
SIGNOFF_LANE_2 := 1.2-build 1.2-signoff 1.2-checks 1.3-build 1.3-signoff 1.3-checks \
    1.4-build 1.4-signoff 1.4-checks
SIGNOFF_LANE_3 := 3.0-build 3.0-signoff 3.0-checks 3.1-build 3.1-signoff 3.1-checks \
    2.1-build 2.1-signoff 2.1-checks 2.2-build 2.2-signoff 2.2-checks
SIGNOFF_PARTS  := $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3)

SIGNOFF_DIR   := build/signoff_parts
SIGNOFF_TIMES := $(SIGNOFF_DIR)/times.log

# A part runs its goals one at a time (-j 1) in a make of its own, which
# keeps going past a failed goal. Two makes on one level's build folder
# would rewrite its stamps at once, so only the lanes run side by side.
PART_MAKE   = $(MAKE) -j 1 -k
SIGNOFF_RUN = signoff run $(1) -j $(TOOL_THREADS) $(SIGNOFF_ARGS)

# Goals or command of each part. Release 1.3's comparison with release 1.2
# comes before the goals that seed its files again.
part_1.0-build     = $(PART_MAKE) final signoff/bumps.toml views
part_1.0-signoff   = $(call SIGNOFF_RUN,signoff/$(DESIGN).toml -D results=$(RESULTS_DIR))
part_1.0-checks    = $(PART_MAKE) release-1.0-checks release-1.0-checksums overflow
part_1.1-build     = $(PART_MAKE) release-1.1-views
part_1.1-signoff   = $(call SIGNOFF_RUN,$(ECO_CONFIG))
part_1.1-checks    = $(PART_MAKE) release-1.1-checks
part_grade-build   = $(PART_MAKE) grade-views
part_grade-signoff = $(call SIGNOFF_RUN,$(GRADE_CONFIG))
part_grade-checks  = $(PART_MAKE) grade-checks grade-checksums grade-overflow
part_1.2-build     = $(PART_MAKE) release-1.2-views
part_1.2-signoff   = $(call SIGNOFF_RUN,$(R12_CONFIG))
part_1.2-checks    = $(PART_MAKE) release-1.2-checks release-1.2-checksums release-1.2-overflow
part_1.3-build     = $(PART_MAKE) release-1.3-views
part_1.3-signoff   = $(call SIGNOFF_RUN,$(R13_CONFIG))
part_1.3-checks    = $(PART_MAKE) release-1.3-netlist-compare release-1.3-checks release-1.3-checksums release-1.3-overflow
part_2.1-build     = $(PART_MAKE) release-2.1-views
part_2.1-signoff   = $(call SIGNOFF_RUN,$(R21_CONFIG))
part_2.1-checks    = $(PART_MAKE) release-2.1-checks release-2.1-checksums release-2.1-overflow
part_3.0-build     = $(PART_MAKE) release-3.0-views
part_3.0-signoff   = $(call SIGNOFF_RUN,$(R30_CONFIG))
part_3.0-checks    = $(PART_MAKE) release-3.0-checks release-3.0-checksums release-3.0-overflow
$(foreach release,1.4 2.2 3.1,$(eval part_$(release)-build   = $$(PART_MAKE) release-$(release)-views))
$(foreach release,1.4 2.2 3.1,$(eval part_$(release)-signoff = $$(call SIGNOFF_RUN,$$(HR_CONFIG_$(release)))))
$(foreach release,1.4 2.2 3.1,$(eval part_$(release)-checks  = $$(PART_MAKE) release-$(release)-checks release-$(release)-checksums))

# The order of the lanes. With SIGNOFF_PART_ALONE=1, a part's target runs
# that part alone, in the build folder as it stands (after a failed part, for
# instance), and does not start the parts before it.
ifeq ($(SIGNOFF_PART_ALONE),)
# Lane 1
signoff-1.1-build:     signoff-1.0-build
signoff-1.0-signoff:   signoff-1.1-build
signoff-1.0-checks:    signoff-1.0-signoff
signoff-1.1-signoff:   signoff-1.0-checks
signoff-1.1-checks:    signoff-1.1-signoff
signoff-grade-build:   signoff-1.1-checks
signoff-grade-signoff: signoff-grade-build
signoff-grade-checks:  signoff-grade-signoff

# Lane 2
signoff-1.2-signoff:   signoff-1.2-build signoff-1.1-build
signoff-1.2-checks:    signoff-1.2-signoff
signoff-1.3-build:     signoff-1.2-checks
signoff-1.3-signoff:   signoff-1.3-build
signoff-1.3-checks:    signoff-1.3-signoff
signoff-1.4-build:     signoff-1.3-checks
signoff-1.4-signoff:   signoff-1.4-build
signoff-1.4-checks:    signoff-1.4-signoff

# Lane 3
signoff-3.0-signoff:   signoff-3.0-build signoff-1.1-build
signoff-3.0-checks:    signoff-3.0-signoff
signoff-3.1-build:     signoff-3.0-checks
signoff-3.1-signoff:   signoff-3.1-build
signoff-3.1-checks:    signoff-3.1-signoff
signoff-2.1-build:     signoff-3.1-checks
signoff-2.1-signoff:   signoff-2.1-build
signoff-2.1-checks:    signoff-2.1-signoff
signoff-2.2-build:     signoff-2.1-checks
signoff-2.2-signoff:   signoff-2.2-build
signoff-2.2-checks:    signoff-2.2-signoff
endif

# Time since $(1), a shell variable of seconds since the epoch, as h:mm:ss
elapsed = $$(t=$$(( $$(date +%s) - $(1) )); printf '%d:%02d:%02d' $$((t / 3600)) $$((t / 60 % 60)) $$((t % 60)))

# A part never stops make: its outcome and time go to SIGNOFF_TIMES and its
# output to SIGNOFF_DIR/PART.log.
$(addprefix signoff-,$(SIGNOFF_PARTS)): signoff-%:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "$$(date -u +%T)  $* started" >> $(SIGNOFF_TIMES)
	@start=$$(date +%s); result=PASS; \
	$(part_$*) > $(SIGNOFF_DIR)/$*.log 2>&1 || result=FAIL; \
	echo "$$(date -u +%T)  $* $$result after $(call elapsed,$$start)" | tee -a $(SIGNOFF_TIMES)

signoff-parts: $(addprefix signoff-,$(SIGNOFF_PARTS))

# The target fails unless every part passed.
signoff:
	$(MAKE) clean
	rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	@date +%s > $(SIGNOFF_DIR)/start
	@echo "$$(date -u '+%F %T UTC')  make signoff started" | tee $(SIGNOFF_TIMES)
	$(MAKE) -j 3 -k signoff-parts || true
	@start=$$(cat $(SIGNOFF_DIR)/start); passed=$$(grep -c ' PASS after ' $(SIGNOFF_TIMES) || true); \
	echo "$$(date -u '+%F %T UTC')  make signoff ended after $(call elapsed,$$start)," \
	    "$$passed of $(words $(SIGNOFF_PARTS)) parts passed" | tee -a $(SIGNOFF_TIMES); \
	test $$passed -eq $(words $(SIGNOFF_PARTS))

.PHONY: signoff signoff-parts $(addprefix signoff-,$(SIGNOFF_PARTS))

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

# The flow checks must fail on a layout whose registers load a tie cell, find
# exactly TIED_INPUTS of them, and fail on nothing else there. Release 2.0's
# lanes are such a layout.
TIED_INPUTS ?= 0

checks-tied-case: $(STAMP_DIR)/checks.sha
	@echo "flow checks on tied register inputs"
	$(call run_layout_script,flow/checks.tcl,$(LOG_DIR)/checks_tied.log) \
	    && { echo "the flow checks passed registers that load a tie cell"; exit 1; } || true
	@grep -q "^inputs tied  *$(TIED_INPUTS) " $(RESULTS_DIR)/reports/checks.rpt \
	    || { grep '^inputs tied' $(RESULTS_DIR)/reports/checks.rpt; echo "not $(TIED_INPUTS) tied register inputs"; exit 1; }
	@! grep '^FAIL' $(RESULTS_DIR)/reports/checks.rpt | grep -v 'driven by a tie cell$$' \
	    || { echo "the flow checks failed on more than the tied register inputs"; exit 1; }
	@grep -m 3 '^FAIL' $(RESULTS_DIR)/reports/checks.rpt
	@echo "the flow checks failed on the $(TIED_INPUTS) tied register inputs alone, as they must"

.PHONY: checks-tied-case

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

# The placed layout in CI; make signoff also checks the routed one, whose
# wires the routing-layer and keep-out checks then see.
LAYOUT_CHECK_DEF ?= $(RESULTS_DIR)/3_5_place.def

check-layout: $(LAYOUT_CHECK_DEF)
	FLOORPLAN_DEF=$(RESULTS_DIR)/2_5_pdn.def PLACED_DEF=$(LAYOUT_CHECK_DEF) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl

# The check must fail on a floorplan and a placed layout with a known fault
# for each of its checks, and name every one.
check-layout-cases: $(RESULTS_DIR)/2_5_pdn.def $(RESULTS_DIR)/3_5_place.def
	FLOORPLAN_DEF=$(RESULTS_DIR)/2_5_pdn.def FAULTY_DEF=$(RESULTS_DIR)/faulty_floorplan.def \
	    $(call run_layout_script,tests/cases/floorplan_fault.tcl,$(LOG_DIR)/floorplan_fault.log) \
	    || { tail -5 $(LOG_DIR)/floorplan_fault.log; exit 1; }
	PLACED_DEF=$(RESULTS_DIR)/3_5_place.def FAULTY_DEF=$(RESULTS_DIR)/faulty_place.def \
	    $(call run_layout_script,tests/cases/layout_faults.tcl,$(LOG_DIR)/layout_faults.log) \
	    || { tail -5 $(LOG_DIR)/layout_faults.log; exit 1; }
	FLOORPLAN_DEF=$(RESULTS_DIR)/faulty_floorplan.def PLACED_DEF=$(RESULTS_DIR)/faulty_place.def \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl > $(LOG_DIR)/layout_faults_check.log 2>&1 \
	    && { echo "layout check passed a faulty layout"; exit 1; } || true
	@grep -E '^\S.* (PASS|FAIL) ' $(LOG_DIR)/layout_faults_check.log
	@while read -r name; do \
	    grep -q "^$$name  *FAIL" $(LOG_DIR)/layout_faults_check.log || { echo "not caught: $$name"; exit 1; }; \
	done < tests/cases/layout_faults.expected
	@echo "every planted fault was caught"

.PHONY: ci-flow equivalence check-layout check-layout-cases

# ---- ECO change list ----------------------------------------------------------

# The ECO stage must refuse a change list that names an unknown instance. It
# runs in a folder of its own, on links to the routed layout, and must leave
# no layout there.
ECO_CASE_DIR := $(RESULTS_DIR)/eco_case

eco-case: $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def
	@mkdir -p $(ECO_CASE_DIR)
	@rm -f $(ECO_CASE_DIR)/5_2_eco.odb $(ECO_CASE_DIR)/5_2_eco.def
	ln -sf $(abspath $^) $(ECO_CASE_DIR)/
	RESULTS_DIR=$(ECO_CASE_DIR) ECO_CHANGES=tests/cases/eco_bad_change.txt \
	    $(call run_layout_script,flow/eco.tcl,$(ECO_CASE_DIR)/eco.log) \
	    && { echo "the ECO stage took a change list with an unknown instance"; exit 1; } || true
	@grep -q 'unknown instance spare_c0_inv_1' $(ECO_CASE_DIR)/eco.log || { tail -5 $(ECO_CASE_DIR)/eco.log; exit 1; }
	@grep -h '^Error' $(ECO_CASE_DIR)/eco.log
	@test ! -e $(ECO_CASE_DIR)/5_2_eco.odb || { echo "the refused change list left a layout"; exit 1; }
	@echo "the ECO stage refused the unknown instance, as it must"

.PHONY: eco-case

clean:
	rm -rf $(RESULTS_DIR) $(ECO_BUILD) $(GRADE_BUILD) $(R21_BUILD) $(R12_BUILD) $(R13_BUILD) $(R30_BUILD) \
	    $(foreach release,1.4 2.2 3.1,$(HR_BUILD_$(release)))

.PHONY: clean

# ---- Own checks and continuous integration -------------------------------------

include scripts/checks.mk
include ci.mk

# ---- Hand-off views -----------------------------------------------------------

# The views are written from the final layout into one folder. Its work/
# folder holds the run-time constraints, the logs and the check's report.
# The abstract, the timing models and the constraints are also kept under
# version control in views/, which the sign-off holds equal to a rebuild.
VIEWS_DIR  := $(RESULTS_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _SS.lib _FF.lib .v .spef _func.sdc _shift.sdc)
KEPT_VIEWS := $(addprefix $(DESIGN),.lef _SS.lib _FF.lib _func.sdc _shift.sdc)
VIEW_INPUTS = flow/views.tcl $(SETTINGS) $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef

# The writers' own stamp names the tool and its build, so it is dropped, and
# each kept view says how it was made.
# $(1) view, $(2) and $(3) comment marks
define mark_view
sed -i -e '1i $(2) Written by make views (flow/views.tcl) from the final layout; not edited by hand$(3)' -e '/generated-by:/d' $(1)
endef

views: $(VIEW_FILES)
	@echo "view check"
	VIEW=check VIEWS_DIR=$(VIEWS_DIR) $(call run_layout_script,flow/views.tcl,$(VIEWS_WORK)/check.log) \
	    || { tail -5 $(VIEWS_WORK)/check.log; grep -hs '^FAIL' $(VIEWS_WORK)/view_check.rpt; exit 1; }
	@sed '/failures$$/q' $(VIEWS_WORK)/view_check.rpt
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES))

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
$(VIEWS_DIR)/$(DESIGN).v: $(RESULTS_DIR)/6_final.v
$(VIEWS_DIR)/$(DESIGN).spef: $(RESULTS_DIR)/6_final.spef
$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef:
	@mkdir -p $(@D)
	cp $< $@

# The timing models read the functional constraints without the port driving
# cells, which write_timing_model would count into every arc of the clock port.
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) flow/model_arcs.tcl $(addprefix $(VIEWS_WORK)/constraints/,func.sdc common.sdc) /opt/signoff/sdc.tcl
	@echo "$(@F)"
	@mkdir -p $(VIEWS_WORK)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_WORK)/constraints/func.sdc \
	    $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/$*.log)
	$(call mark_view,$@,/*, */)

# The constraints are written by openroad from the DEF (see flow/views.tcl).
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) $(RESULTS_DIR)/6_final.def constraints/%.sdc constraints/common.sdc /opt/signoff/sdc.tcl
	@echo "$(@F)"
	@mkdir -p $(VIEWS_WORK)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit flow/views.tcl \
	    > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	$(call mark_view,$@,#)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_INPUTS)
	@echo "$(@F)"
	@mkdir -p $(VIEWS_WORK)
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/abstract.log)
	$(call mark_view,$@,#)

.PHONY: views

include eco/eco.mk
include grade_1250/grade.mk
include release_2_1/release.mk
include release_1_2/release.mk
include release_1_3/release.mk
include release_3_0/release.mk
include eco/handshake_reset.mk
include tools/overflow.mk
