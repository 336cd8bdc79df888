# ------------------------------------------------------------------------------
# release.mk    Release 3.0, the derivative on four 256x128 SRAMs
# ------------------------------------------------------------------------------

# The derivative is release 1.3 with each bank of the activation buffer in one
# fakeram_256x128. Its sources are release 1.3's with the RTL and flow
# patches of this folder, and its layout is built anew from synthesis in
# release 1.1's core and pins, with release 1.3's clock tree, repairs and
# recovery.
R30_DIR     := release_3_0
R30_BUILD   := build/release_3_0
R30_SOURCE  := $(R30_BUILD)/source
R30_RESULTS := $(abspath $(R30_BUILD))/$(DESIGN)
R30_CONFIG  := signoff/$(DESIGN)_256x128.toml
R30_DESIGN  := $(R30_BUILD)/design.json
R30_PATCHES := $(R30_DIR)/rtl.patch $(R30_DIR)/flow.patch

# ---- Copy of the sources ------------------------------------------------------

# The copy is staged from this tree with every patch of release 1.3's chain
# and then this folder's, in a staging folder of its own, so that it never
# writes release 1.2's or 1.3's copies, which another lane of make signoff
# may be building from at the same time.
r30-source:
	rm -rf $(R30_BUILD)/staging && mkdir -p $(R30_BUILD)/staging $(R30_SOURCE) $(R30_RESULTS)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(R30_BUILD)/staging
	for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -d $(R30_BUILD)/staging -p1 < $$patch || exit 1; done
	awk '/^diff /{keep = ($$NF == "b/$(R12_SHARED_FILE)")} keep' $(R21_DIR)/rtl.patch > $(R30_BUILD)/shared.patch
	grep -q '^+++ b/$(R12_SHARED_FILE)$$' $(R30_BUILD)/shared.patch
	patch -s --no-backup-if-mismatch -d $(R30_BUILD)/staging -p1 < $(R30_BUILD)/shared.patch
	for patch in $(R12_PATCHES) $(R13_DIR)/flow.patch $(R30_PATCHES); do \
	    patch -s --no-backup-if-mismatch -d $(R30_BUILD)/staging -p1 < $$patch || exit 1; done
	rsync -rlc --delete --exclude /build $(R30_BUILD)/staging/ $(R30_SOURCE)/
	rm -rf $(R30_BUILD)/staging
	python3 -c 'import json; \
	    design = json.load(open("$(R30_SOURCE)/design.json")); \
	    design["files"] = ["$(R30_SOURCE)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(R30_DESIGN).new", "w"), indent=2)'
	cmp -s $(R30_DESIGN).new $(R30_DESIGN) && rm $(R30_DESIGN).new || mv $(R30_DESIGN).new $(R30_DESIGN)

.PHONY: r30-source

# ---- Layout and checks of the copy --------------------------------------------

# Release 1.3's tool hook gives the repairs their power pricing, the hold
# repair its options and the tree its evening out.
R30_MAKE = REPAIR_HOOK=tools/release_1_3_repair.tcl $(MAKE) -C $(R30_SOURCE) RESULTS_DIR=$(R30_RESULTS) BENCH_LEVEL=$(DESIGN)_256x128

release-3.0-synth release-3.0-floorplan release-3.0-place release-3.0-cts release-3.0-route: release-3.0-%: r30-source
	$(R30_MAKE) $*

release-3.0: r30-source
	$(R30_MAKE) final gds

release-3.0-views: release-3.0
	$(R30_MAKE) $(addprefix $(R30_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

# Pins and outline against release 1.1's kept abstract, and the starting
# utilization against the 54% ceiling of the fixed core
R30_LAYOUT_CHECK = RELEASED_LEF=$(abspath views/$(DESIGN).lef) $(R30_MAKE) check-layout

release-3.0-checks: release-3.0
	status=0; \
	$(R30_MAKE) -k checks model-compare model-compare-case || status=1; \
	$(MAKE) release-3.0-scan-enable release-3.0-scan-enable-case release-3.0-model-case || status=1; \
	$(R30_LAYOUT_CHECK) || status=1; \
	$(R30_LAYOUT_CHECK) LAYOUT_CHECK_DEF=$(R30_RESULTS)/6_final.def || status=1; \
	exit $$status

release-3.0-scan-enable: release-3.0
	$(call scan_enable_check,$(R30_RESULTS),$(R30_SOURCE),$(R30_BUILD)/scan_enable)

release-3.0-scan-enable-case: release-3.0
	$(call scan_enable_case,$(R30_RESULTS),$(R30_SOURCE),$(R30_BUILD)/scan_enable)

# The layout check must fail on the derivative's floorplan and placement with
# a planted fault for each of its checks, and on its floorplan with buffers
# added until the start is a point over the 54% ceiling. The planted faults
# of the two utilization checks take cells out of a start at 54%, and the
# derivative starts below that, so they are left out of its list, and the
# start is held to its ceiling by the second case.
release-3.0-layout-cases: r30-source
	$(R30_MAKE) check-layout-cases
	$(R30_MAKE) $(R30_RESULTS)/2_5_pdn.def $(R30_RESULTS)/3_5_place.def
	cd $(R30_SOURCE) && FLOORPLAN_DEF=$(R30_RESULTS)/2_5_pdn.def FAULTY_DEF=$(R30_RESULTS)/faulty_start.def \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/utilization_fault.tcl > $(abspath $(R30_BUILD))/layout_case.log 2>&1 \
	    || { tail -5 $(abspath $(R30_BUILD))/layout_case.log; exit 1; }
	cd $(R30_SOURCE) && FLOORPLAN_DEF=$(R30_RESULTS)/faulty_start.def PLACED_DEF=$(R30_RESULTS)/3_5_place.def \
	    RELEASED_LEF=$(abspath views/$(DESIGN).lef) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl > $(abspath $(R30_BUILD))/layout_case_check.log 2>&1 \
	    && { echo "the layout check passed a start over its ceiling"; exit 1; } || true
	@grep '^starting utilization  *FAIL' $(R30_BUILD)/layout_case_check.log \
	    || { tail -5 $(R30_BUILD)/layout_case_check.log; exit 1; }
	@echo "the layout check failed on the start over its ceiling, as it must"

.PHONY: release-3.0-synth release-3.0-floorplan release-3.0-place release-3.0-cts release-3.0-route
.PHONY: release-3.0 release-3.0-views release-3.0-checks release-3.0-scan-enable release-3.0-scan-enable-case
.PHONY: release-3.0-layout-cases

# ---- SRAM model ---------------------------------------------------------------

# The bench must fail on a copy of the 256x128 model whose access record
# swaps the low and high 64 bits of each bank.
R30_MODEL_CASE := $(R30_BUILD)/model_case

release-3.0-model-case: r30-source
	rm -rf $(R30_MODEL_CASE) && mkdir -p $(R30_MODEL_CASE)/tb
	cp tb/fakeram_256x128.sv $(R30_MODEL_CASE)/tb/
	patch -s -d $(R30_MODEL_CASE) -p1 < tests/cases/fakeram_256x128_swapped.patch
	! cmp -s tb/fakeram_256x128.sv $(R30_MODEL_CASE)/tb/fakeram_256x128.sv
	$(R30_MAKE) bench-sim BENCH_DIR=$(abspath $(R30_MODEL_CASE)) \
	    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(R30_SOURCE)/design.json"))["bench"]["files"]))' \
	        | sed 's|tb/fakeram_256x128.sv|$(abspath $(R30_MODEL_CASE))/tb/fakeram_256x128.sv|')" \
	    > $(R30_MODEL_CASE)/runs.log 2>&1 \
	    && { cat $(R30_MODEL_CASE)/runs.log; echo "the bench passed a model with its halves swapped"; exit 1; } || true
	@grep '^FAIL' $(R30_MODEL_CASE)/runs.log || { tail -5 $(R30_MODEL_CASE)/runs.log; echo "the bench ran no test"; exit 1; }
	@grep -q 'fakeram_256x128_swapped\|$(R30_MODEL_CASE)/tb/fakeram_256x128.sv' $(R30_MODEL_CASE)/rtl/files.f \
	    || { echo "the swapped model was not simulated"; exit 1; }
	@grep -h -m 1 'port sram' $(R30_MODEL_CASE)/rtl/*.log \
	    || { echo "the bench failed, but not in its SRAM check"; exit 1; }
	@echo "the bench failed on the model with its halves swapped, as it must"

.PHONY: release-3.0-model-case

# ---- Kept views ---------------------------------------------------------------

R30_VIEW_NAME := $(DESIGN)_256x128

release-3.0-views-keep: release-3.0-views
	for view in $(KEPT_VIEWS); do cp $(R30_RESULTS)/views/$$view views/$$(echo $$view | sed 's/^$(DESIGN)/$(R30_VIEW_NAME)/'); done

release-3.0-lef-compare: release-3.0-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $(R30_RESULTS)/views/$(DESIGN).lef) \
	    && echo "release 3.0's abstract equals release 1.1's" \
	    || { echo "release 3.0's abstract differs from release 1.1's where listed above"; exit 1; }

release-3.0-picture: release-3.0
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R30_RESULTS)/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$(abspath doc/layout_3_0.png) \
	    openroad -no_init -no_splash -threads 1 -exit $(R30_SOURCE)/flow/picture.tcl > $(R30_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(R30_BUILD)/picture.log; exit 1; }

# Worst setup slack at SS of the SRAM, read, broadcast, stall, weight and
# lane paths of the final layout
release-3.0-path-classes: release-3.0
	cd $(R30_SOURCE) && LAYOUT_DEF=$(R30_RESULTS)/6_final.def SPEF=$(R30_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -threads 1 -exit scripts/path_classes.tcl > $(R30_RESULTS)/logs/path_classes.log 2>&1 \
	    || { tail -5 $(R30_RESULTS)/logs/path_classes.log; exit 1; }
	@sed -n '/^class/,$$p' $(R30_RESULTS)/logs/path_classes.log

release-3.0-power-split: r30-source
	$(R30_MAKE) power-split POWER_SPLIT_FROM=$(abspath build/signoff/$(DESIGN)_256x128/power/instances.tsv)

.PHONY: release-3.0-views-keep release-3.0-lef-compare release-3.0-picture release-3.0-path-classes release-3.0-power-split

# ---- Continuous integration ---------------------------------------------------

# Sources, bench, coverage and mutants; the bench in the team's simulator and
# its failing case on a bad SRAM model; the flow through stitching with its
# checks and the proof of its netlist; the early sign-off; the layout check
# and its planted faults.
ci-r30-function: r30-source
	signoff run $(R30_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/r30_function

ci-r30-bench-sim: r30-source
	$(R30_MAKE) bench-sim
	$(MAKE) release-3.0-model-case

ci-r30-flow: r30-source
	$(R30_MAKE) ci-flow

ci-r30-early: ci-r30-flow
	signoff run $(R30_CONFIG) -j $(CI_CORES) --early $(R30_RESULTS)/3_2_scan.def --out $(CI_DIR)/r30_early

ci-r30-layout: r30-source
	$(R30_LAYOUT_CHECK)
	$(MAKE) release-3.0-layout-cases

.PHONY: ci-r30-function ci-r30-bench-sim ci-r30-flow ci-r30-early ci-r30-layout

# ---- Release 3.0 checksums ----------------------------------------------------

release-3.0-checksums: release-3.0-views
	@test -s $(R30_DIR)/release_3_0.sha256 || { echo "no checksums in $(R30_DIR)/release_3_0.sha256"; exit 1; }
	cd $(R30_RESULTS) && sha256sum -c $(abspath $(R30_DIR))/release_3_0.sha256

.PHONY: release-3.0-checksums

# ---- Power estimate -----------------------------------------------------------

# A trial layout of release 3.0 priced with the activity of its last sign-off
release-3.0-power-estimate: release-3.0
	$(R30_MAKE) power-estimate POWER_ESTIMATE_FROM=$(abspath build/signoff/$(DESIGN)_256x128/activity/activity.tcl)

.PHONY: release-3.0-power-estimate
