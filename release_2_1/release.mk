# ------------------------------------------------------------------------------
# release.mk    Release 2.1, power recovery of the 1,250 MHz grade
# ------------------------------------------------------------------------------

# Release 2.1 is the 1,250 MHz grade with fewer registers. Its sources are
# the grade's copy with the RTL and flow patches of this folder on top, so
# that the tree keeps building releases 1.0, 1.1 and 2.0 unchanged. The
# layout is built anew from synthesis in release 1.1's core and pins.
R21_DIR     := release_2_1
R21_BUILD   := build/release_2_1
R21_SOURCE  := $(R21_BUILD)/source
R21_RESULTS := $(abspath $(R21_BUILD))/$(DESIGN)
R21_CONFIG  := signoff/$(DESIGN)_1250_release_2_1.toml
R21_PATCHES := $(R21_DIR)/rtl.patch
R21_DESIGN  := $(R21_BUILD)/design.json

# ---- Copy of the sources ------------------------------------------------------

# The sign-off reads its design file from the project's root, so the copy's
# design file is written again there with its RTL paths into the copy.
r21-source:
	$(call grade_copy,$(R21_BUILD),$(R21_PATCHES))
	python3 -c 'import json, sys; \
	    design = json.load(open("$(R21_SOURCE)/design.json")); \
	    design["files"] = ["$(R21_SOURCE)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(R21_DESIGN).new", "w"), indent=2)'
	cmp -s $(R21_DESIGN).new $(R21_DESIGN) && rm $(R21_DESIGN).new || mv $(R21_DESIGN).new $(R21_DESIGN)

.PHONY: r21-source

# ---- Layout and checks of the copy --------------------------------------------

R21_MAKE = REPAIR_HOOK=tools/grade_repair.tcl $(MAKE) -C $(R21_SOURCE) RESULTS_DIR=$(R21_RESULTS) BENCH_LEVEL=$(DESIGN)_1250-2.1

release-2.1-synth release-2.1-place release-2.1-cts release-2.1-route: release-2.1-%: r21-source
	$(R21_MAKE) $*

release-2.1: r21-source
	$(R21_MAKE) final gds

release-2.1-views: release-2.1
	$(R21_MAKE) $(addprefix $(R21_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

R21_LAYOUT_CHECK = RELEASED_LEF=views/$(DESIGN).lef $(R21_MAKE) check-layout

release-2.1-checks: release-2.1
	status=0; \
	$(R21_MAKE) -k checks model-compare model-compare-case || status=1; \
	$(MAKE) release-2.1-scan-enable release-2.1-scan-enable-case || status=1; \
	$(R21_LAYOUT_CHECK) || status=1; \
	$(R21_LAYOUT_CHECK) LAYOUT_CHECK_DEF=$(R21_RESULTS)/6_final.def || status=1; \
	exit $$status

release-2.1-scan-enable: release-2.1
	$(call scan_enable_check,$(R21_RESULTS),$(R21_SOURCE),$(R21_BUILD)/scan_enable)

release-2.1-scan-enable-case: release-2.1
	$(call scan_enable_case,$(R21_RESULTS),$(R21_SOURCE),$(R21_BUILD)/scan_enable)

.PHONY: release-2.1-synth release-2.1-place release-2.1-cts release-2.1-route release-2.1
.PHONY: release-2.1-views release-2.1-checks release-2.1-scan-enable release-2.1-scan-enable-case

# ---- Kept views ---------------------------------------------------------------

# The views stand in views/ under the release's name; the top cell keeps the
# block's.
R21_VIEW_NAME := $(DESIGN)_1250_2_1

release-2.1-views-keep: release-2.1-views
	for view in $(KEPT_VIEWS); do cp $(R21_RESULTS)/views/$$view views/$$(echo $$view | sed 's/^$(DESIGN)/$(R21_VIEW_NAME)/'); done

release-2.1-lef-compare: release-2.1-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $(R21_RESULTS)/views/$(DESIGN).lef) \
	    && echo "release 2.1's abstract equals release 1.1's" \
	    || { echo "release 2.1's abstract differs from release 1.1's where listed above"; exit 1; }

release-2.1-picture: release-2.1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R21_RESULTS)/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$(abspath doc/layout_2_1.png) \
	    openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(R21_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(R21_BUILD)/picture.log; exit 1; }

release-2.1-power-split: r21-source
	$(R21_MAKE) power-split POWER_SPLIT_FROM=$(abspath build/signoff/$(DESIGN)_1250-2.1/power/instances.tsv)

.PHONY: release-2.1-views-keep release-2.1-lef-compare release-2.1-picture release-2.1-power-split

# ---- Release 2.1 checksums ----------------------------------------------------

release-2.1-checksums: release-2.1-views
	cd $(R21_RESULTS) && sha256sum -c $(abspath $(R21_DIR))/release_2_1.sha256

.PHONY: release-2.1-checksums

# ---- Continuous integration ---------------------------------------------------

# As for the grade: sources, bench, coverage and mutants; the bench in the
# team's simulator; the flow through stitching with its checks, which find
# no tied register input here, and the proof of its netlist; the early
# sign-off; the layout check; the four-state run.
ci-r21-function: r21-source
	signoff run $(R21_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/r21_function

ci-r21-bench-sim: r21-source
	$(R21_MAKE) bench-sim

ci-r21-flow: r21-source
	$(R21_MAKE) ci-flow

ci-r21-early: ci-r21-flow
	signoff run $(R21_CONFIG) -j $(CI_CORES) --early $(R21_RESULTS)/3_2_scan.def --out $(CI_DIR)/r21_early

ci-r21-layout: r21-source
	$(R21_LAYOUT_CHECK)

ci-r21-four-state: r21-source
	$(R21_MAKE) four-state-rtl four-state-synth

.PHONY: ci-r21-function ci-r21-bench-sim ci-r21-flow ci-r21-early ci-r21-layout ci-r21-four-state
