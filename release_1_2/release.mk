# ------------------------------------------------------------------------------
# release.mk    Release 1.2, power recovery of the 941 ps block
# ------------------------------------------------------------------------------

# Release 1.2 is release 1.1 with one broadcast level and no weight
# distribution register. Its sources are release 1.1's copy with the grade's
# flow and model patches, the broadcast hunk of release 2.1's RTL patch, and
# the RTL and flow patches of this folder. The functional constraints and the
# design file stay release 1.1's, and the layout is built anew from synthesis
# in release 1.1's core and pins, without the grade's repair effort.
R12_DIR     := release_1_2
R12_BUILD   := build/release_1_2
R12_SOURCE  := $(R12_BUILD)/source
R12_RESULTS := $(abspath $(R12_BUILD))/$(DESIGN)
R12_CONFIG  := signoff/$(DESIGN)_release_1_2.toml
R12_PATCHES := $(GRADE_DIR)/flow.patch $(GRADE_DIR)/models.patch $(R12_DIR)/rtl.patch $(R12_DIR)/flow.patch
R12_DESIGN  := $(R12_BUILD)/design.json

# The broadcast file is the same in both grades, so its hunk is taken from
# release 2.1's patch and not written twice.
R12_SHARED_FILE := rtl/act_broadcast.sv

# ---- Copy of the sources ------------------------------------------------------

# Staged and synchronised by content, as the grade's copy is, so that make
# rebuilds only what depends on a changed file.
r12-source:
	rm -rf $(R12_BUILD)/staging && mkdir -p $(R12_BUILD)/staging $(R12_SOURCE) $(R12_RESULTS)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(R12_BUILD)/staging
	for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -d $(R12_BUILD)/staging -p1 < $$patch || exit 1; done
	awk '/^diff /{keep = ($$NF == "b/$(R12_SHARED_FILE)")} keep' $(R21_DIR)/rtl.patch > $(R12_BUILD)/shared.patch
	grep -q '^+++ b/$(R12_SHARED_FILE)$$' $(R12_BUILD)/shared.patch
	patch -s --no-backup-if-mismatch -d $(R12_BUILD)/staging -p1 < $(R12_BUILD)/shared.patch
	for patch in $(R12_PATCHES); do patch -s --no-backup-if-mismatch -d $(R12_BUILD)/staging -p1 < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(R12_BUILD)/staging/ $(R12_SOURCE)/
	rm -rf $(R12_BUILD)/staging
	python3 -c 'import json; \
	    design = json.load(open("$(R12_SOURCE)/design.json")); \
	    design["files"] = ["$(R12_SOURCE)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(R12_DESIGN).new", "w"), indent=2)'
	cmp -s $(R12_DESIGN).new $(R12_DESIGN) && rm $(R12_DESIGN).new || mv $(R12_DESIGN).new $(R12_DESIGN)

.PHONY: r12-source

# ---- Layout and checks of the copy --------------------------------------------

R12_MAKE = $(MAKE) -C $(R12_SOURCE) RESULTS_DIR=$(R12_RESULTS) BENCH_LEVEL=$(DESIGN)-1.2

release-1.2-synth release-1.2-place release-1.2-cts release-1.2-route: release-1.2-%: r12-source
	$(R12_MAKE) $*

release-1.2: r12-source
	$(R12_MAKE) final gds

release-1.2-views: release-1.2
	$(R12_MAKE) $(addprefix $(R12_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

# Pins and outline against release 1.1's kept abstract, and the starting
# utilization against the 54% ceiling of the fixed core
R12_LAYOUT_CHECK = RELEASED_LEF=$(abspath views/$(DESIGN).lef) $(R12_MAKE) check-layout

release-1.2-checks: release-1.2
	status=0; \
	$(R12_MAKE) -k checks model-compare model-compare-case || status=1; \
	$(MAKE) release-1.2-scan-enable release-1.2-scan-enable-case || status=1; \
	$(R12_LAYOUT_CHECK) || status=1; \
	$(R12_LAYOUT_CHECK) LAYOUT_CHECK_DEF=$(R12_RESULTS)/6_final.def || status=1; \
	exit $$status

release-1.2-scan-enable: release-1.2
	$(call scan_enable_check,$(R12_RESULTS),$(R12_SOURCE),$(R12_BUILD)/scan_enable)

release-1.2-scan-enable-case: release-1.2
	$(call scan_enable_case,$(R12_RESULTS),$(R12_SOURCE),$(R12_BUILD)/scan_enable)

# The layout check must fail on release 1.2's floorplan with buffers added
# until its start is a point over the ceiling.
release-1.2-layout-case: r12-source
	$(R12_MAKE) $(R12_RESULTS)/2_5_pdn.def $(R12_RESULTS)/3_5_place.def
	cd $(R12_SOURCE) && FLOORPLAN_DEF=$(R12_RESULTS)/2_5_pdn.def FAULTY_DEF=$(R12_RESULTS)/faulty_start.def \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/utilization_fault.tcl > $(abspath $(R12_BUILD))/layout_case.log 2>&1 \
	    || { tail -5 $(abspath $(R12_BUILD))/layout_case.log; exit 1; }
	cd $(R12_SOURCE) && FLOORPLAN_DEF=$(R12_RESULTS)/faulty_start.def PLACED_DEF=$(R12_RESULTS)/3_5_place.def \
	    RELEASED_LEF=$(abspath views/$(DESIGN).lef) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl > $(abspath $(R12_BUILD))/layout_case_check.log 2>&1 \
	    && { echo "the layout check passed a start over its ceiling"; exit 1; } || true
	@grep '^starting utilization  *FAIL' $(R12_BUILD)/layout_case_check.log \
	    || { tail -5 $(R12_BUILD)/layout_case_check.log; exit 1; }
	@echo "the layout check failed on the start over its ceiling, as it must"

.PHONY: release-1.2-synth release-1.2-place release-1.2-cts release-1.2-route release-1.2
.PHONY: release-1.2-views release-1.2-checks release-1.2-scan-enable release-1.2-scan-enable-case
.PHONY: release-1.2-layout-case

# ---- Kept views ---------------------------------------------------------------

# The views stand in views/ under the release's name; the top cell keeps the
# block's.
R12_VIEW_NAME := $(DESIGN)_1_2

release-1.2-views-keep: release-1.2-views
	for view in $(KEPT_VIEWS); do cp $(R12_RESULTS)/views/$$view views/$$(echo $$view | sed 's/^$(DESIGN)/$(R12_VIEW_NAME)/'); done

release-1.2-lef-compare: release-1.2-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $(R12_RESULTS)/views/$(DESIGN).lef) \
	    && echo "release 1.2's abstract equals release 1.1's" \
	    || { echo "release 1.2's abstract differs from release 1.1's where listed above"; exit 1; }

release-1.2-picture: release-1.2
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R12_RESULTS)/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$(abspath doc/layout_1_2.png) \
	    openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(R12_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(R12_BUILD)/picture.log; exit 1; }

release-1.2-power-split: r12-source
	$(R12_MAKE) power-split POWER_SPLIT_FROM=$(abspath build/signoff/$(DESIGN)-1.2/power/instances.tsv)

.PHONY: release-1.2-views-keep release-1.2-lef-compare release-1.2-picture release-1.2-power-split

# ---- Continuous integration ---------------------------------------------------

# As for release 2.1: sources, bench, coverage and mutants; the bench in the
# team's simulator; the flow through stitching with its checks and the proof
# of its netlist; the early sign-off; the layout check and its case; the
# four-state run.
ci-r12-function: r12-source
	signoff run $(R12_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/r12_function

ci-r12-bench-sim: r12-source
	$(R12_MAKE) bench-sim

ci-r12-flow: r12-source
	$(R12_MAKE) ci-flow

ci-r12-early: ci-r12-flow
	signoff run $(R12_CONFIG) -j $(CI_CORES) --early $(R12_RESULTS)/3_2_scan.def --out $(CI_DIR)/r12_early

ci-r12-layout: r12-source
	$(R12_LAYOUT_CHECK)
	$(MAKE) release-1.2-layout-case

ci-r12-four-state: r12-source
	$(R12_MAKE) four-state-rtl four-state-synth

.PHONY: ci-r12-function ci-r12-bench-sim ci-r12-flow ci-r12-early ci-r12-layout ci-r12-four-state

# ---- Release 1.2 checksums ----------------------------------------------------

release-1.2-checksums: release-1.2-views
	cd $(R12_RESULTS) && sha256sum -c $(abspath $(R12_DIR))/release_1_2.sha256

.PHONY: release-1.2-checksums
