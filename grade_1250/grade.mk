# ------------------------------------------------------------------------------
# grade.mk    The 1,250 MHz grade, built from release 1.1's sources
# ------------------------------------------------------------------------------

# The grade is release 1.1's block at 800 ps. Its sources are a copy of this
# tree with release 1.1's patches, then the grade's own design file and
# functional constraints in place of release 1.0's, and the grade's flow
# patch. The tree itself keeps building releases 1.0 and 1.1 unchanged.
GRADE_NAME    := grade_1250
GRADE_DIR     := grade_1250
GRADE_BUILD   := build/$(GRADE_NAME)
GRADE_SOURCE  := $(GRADE_BUILD)/source
GRADE_RESULTS := $(abspath $(GRADE_BUILD))/$(DESIGN)
GRADE_CONFIG  := signoff/$(DESIGN)_1250.toml
GRADE_PATCHES := $(GRADE_DIR)/flow.patch $(GRADE_DIR)/models.patch

# Grade file, and the name it takes in the copy
GRADE_OVERLAY := design_1250.json:design.json constraints/func_1250.sdc:constraints/func.sdc

# ---- Copy of the sources ------------------------------------------------------

# The copy is staged and then synchronised by content, so that files which
# did not change keep their dates and make rebuilds only what depends on
# the others. Release 2.1 takes the same copy with its own patches on top.
# $(1) build folder, $(2) patches after the grade's files
define grade_copy
rm -rf $(1)/staging && mkdir -p $(1)/staging $(1)/source $(abspath $(1))/$(DESIGN)
tar -c --exclude=./build --exclude=./.git . | tar -x -C $(1)/staging
for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -s --no-backup-if-mismatch -d $(1)/staging -p1 < $$patch || exit 1; done
for pair in $(GRADE_OVERLAY); do cp $${pair%%:*} $(1)/staging/$${pair##*:} || exit 1; done
for patch in $(2); do patch -s --no-backup-if-mismatch -d $(1)/staging -p1 < $$patch || exit 1; done
rsync -rlc --delete --exclude /build $(1)/staging/ $(1)/source/
rm -rf $(1)/staging
endef

grade-source:
	$(call grade_copy,$(GRADE_BUILD),)

.PHONY: grade-source

# ---- Layout and checks of the copy --------------------------------------------

GRADE_MAKE = REPAIR_HOOK=tools/grade_repair.tcl $(MAKE) -C $(GRADE_SOURCE) RESULTS_DIR=$(GRADE_RESULTS) BENCH_LEVEL=$(DESIGN)_1250

grade-synth grade-place grade-cts grade-route: grade-%: grade-source
	$(GRADE_MAKE) $*

grade: grade-source
	$(GRADE_MAKE) final gds

grade-views: grade
	$(GRADE_MAKE) $(addprefix $(GRADE_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

# The layout check also holds the pins and outline to release 1.1's kept
# abstract.
GRADE_LAYOUT_CHECK = RELEASED_LEF=views/$(DESIGN).lef $(GRADE_MAKE) check-layout

grade-check-layout: grade-source
	$(GRADE_LAYOUT_CHECK)

grade-checks: grade
	status=0; \
	$(GRADE_MAKE) -k checks model-compare model-compare-case || status=1; \
	$(MAKE) grade-scan-enable grade-scan-enable-case || status=1; \
	$(GRADE_LAYOUT_CHECK) || status=1; \
	$(GRADE_LAYOUT_CHECK) LAYOUT_CHECK_DEF=$(GRADE_RESULTS)/6_final.def || status=1; \
	exit $$status

# Timing of scan_en through the scan_out gates in scan shift, as for release
# 1.1
grade-scan-enable: grade
	$(call scan_enable_check,$(GRADE_RESULTS),$(GRADE_SOURCE),$(GRADE_BUILD)/scan_enable)

grade-scan-enable-case: grade
	$(call scan_enable_case,$(GRADE_RESULTS),$(GRADE_SOURCE),$(GRADE_BUILD)/scan_enable)

.PHONY: grade-synth grade-place grade-cts grade-route grade grade-views grade-check-layout grade-checks
.PHONY: grade-scan-enable grade-scan-enable-case

# ---- Kept views ---------------------------------------------------------------

# The grade's abstract, timing models and constraints stand in views/ beside
# release 1.1's, under the level's name; the top cell keeps the block's.
GRADE_KEPT_VIEWS := $(subst $(DESIGN),$(DESIGN)_1250,$(KEPT_VIEWS))

grade-views-keep: grade-views
	for view in $(KEPT_VIEWS); do cp $(GRADE_RESULTS)/views/$$view views/$$(echo $$view | sed 's/^$(DESIGN)/$(DESIGN)_1250/'); done

# Differences of the grade's abstract from release 1.1's, beyond the
# writer's own comment line
grade-lef-compare: grade-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $(GRADE_RESULTS)/views/$(DESIGN).lef) \
	    && echo "the grade's abstract equals release 1.1's" \
	    || { echo "the grade's abstract differs from release 1.1's where listed above"; exit 1; }

.PHONY: grade-views-keep grade-lef-compare

# ---- Continuous integration ---------------------------------------------------

# The grade's sources, bench, coverage and mutants; its bench in the team's
# simulator; its flow through global placement and stitching with the flow
# checks and the proof that the netlist equals the RTL; the early sign-off of
# that layout; the layout check with the pins against release 1.1's; and the
# four-state run after reset.
ci-grade-function:
	signoff run $(GRADE_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/grade_function

ci-grade-bench-sim: grade-source
	$(GRADE_MAKE) bench-sim

# Release 2.0's lanes hold 184 register bits that load a tie cell, on which
# the flow checks fail, so its layout is their bad input for that check.
ci-grade-flow: grade-source
	$(GRADE_MAKE) $(GRADE_RESULTS)/stamps/equivalence.pass
	$(GRADE_MAKE) checks-tied-case TIED_INPUTS=184

ci-grade-early: ci-grade-flow
	signoff run $(GRADE_CONFIG) -j $(CI_CORES) --early $(GRADE_RESULTS)/3_2_scan.def --out $(CI_DIR)/grade_early

ci-grade-layout: grade-source
	$(GRADE_LAYOUT_CHECK)

ci-grade-four-state: grade-source
	$(GRADE_MAKE) four-state-rtl four-state-synth

.PHONY: ci-grade-function ci-grade-bench-sim ci-grade-flow ci-grade-early ci-grade-layout ci-grade-four-state

# ---- Picture ------------------------------------------------------------------

grade-picture: grade
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_RESULTS)/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$(abspath doc/layout_1250.png) \
	    openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(GRADE_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/picture.log; exit 1; }

.PHONY: grade-picture

grade-power-split: grade-source
	$(GRADE_MAKE) power-split POWER_SPLIT_FROM=$(abspath build/signoff/$(DESIGN)_1250/power/instances.tsv)

.PHONY: grade-power-split

# ---- Release 2.0 checksums ----------------------------------------------------

# A rebuild of the grade from these sources must give the GDS, netlist,
# parasitics and views of its release notes.
grade-checksums: grade-views
	cd $(GRADE_RESULTS) && sha256sum -c $(abspath $(GRADE_DIR))/release_2_0.sha256

.PHONY: grade-checksums
