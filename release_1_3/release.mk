# ------------------------------------------------------------------------------
# release.mk    Release 1.3, power recovery in release 1.2's layout
# ------------------------------------------------------------------------------

# Release 1.3 is release 1.2 laid out again from the clock tree on. Its
# netlist and its placement through detailed placement are release 1.2's,
# byte for byte; the later stages run on a copy of release 1.2's sources
# with the flow patch of this folder. There is no RTL patch.
R13_DIR     := release_1_3
R13_BUILD   := build/release_1_3
R13_SOURCE  := $(R13_BUILD)/source
R13_RESULTS := $(abspath $(R13_BUILD))/$(DESIGN)
R13_CONFIG  := signoff/$(DESIGN)_release_1_3.toml
R13_DESIGN  := $(R13_BUILD)/design.json

# ---- Copy of the sources ------------------------------------------------------

r13-source: r12-source
	rm -rf $(R13_BUILD)/staging && mkdir -p $(R13_BUILD)/staging $(R13_SOURCE) $(R13_RESULTS)
	tar -c -C $(R12_SOURCE) --exclude=./build . | tar -x -C $(R13_BUILD)/staging
	patch -s --no-backup-if-mismatch -d $(R13_BUILD)/staging -p1 < $(R13_DIR)/flow.patch
	rsync -rlc --delete --exclude /build $(R13_BUILD)/staging/ $(R13_SOURCE)/
	rm -rf $(R13_BUILD)/staging
	python3 -c 'import json; \
	    design = json.load(open("$(R13_SOURCE)/design.json")); \
	    design["files"] = ["$(R13_SOURCE)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(R13_DESIGN).new", "w"), indent=2)'
	cmp -s $(R13_DESIGN).new $(R13_DESIGN) && rm $(R13_DESIGN).new || mv $(R13_DESIGN).new $(R13_DESIGN)

.PHONY: r13-source

# ---- Release 1.2's netlist and placement --------------------------------------

# Release 1.2's files that release 1.3 takes as they are, and that its later
# stages and checks read
R13_SEED := 1_synth.v 2_5_pdn.def 3_2_scan.odb 3_2_scan.def 3_5_place.odb 3_5_place.def

r13-seed: release-1.2-place
	@mkdir -p $(R13_RESULTS)
	for file in $(R13_SEED); do cmp -s $(R12_RESULTS)/$$file $(R13_RESULTS)/$$file || cp $(R12_RESULTS)/$$file $(R13_RESULTS)/; done

.PHONY: r13-seed

# ---- Layout and checks of the copy --------------------------------------------

# The flow patch changes flow/settings.tcl, which every stage reads, so the
# copy's make is told (-o) to take the seeded files as they are. Without it,
# it would synthesize and place the block again. The tool layer's hook gives
# the repairs their power pricing, the hold repair its options and the tree
# its evening out.
R13_MAKE = REPAIR_HOOK=tools/release_1_3_repair.tcl $(MAKE) -C $(R13_SOURCE) RESULTS_DIR=$(R13_RESULTS) BENCH_LEVEL=$(DESIGN)-1.3 \
    $(foreach file,$(R13_SEED),-o $(R13_RESULTS)/$(file))

release-1.3-cts release-1.3-route: release-1.3-%: r13-source r13-seed
	$(R13_MAKE) $*

release-1.3: r13-source r13-seed
	$(R13_MAKE) final gds

release-1.3-views: release-1.3
	$(R13_MAKE) $(addprefix $(R13_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

R13_LAYOUT_CHECK = RELEASED_LEF=$(abspath views/$(DESIGN).lef) $(R13_MAKE) check-layout

release-1.3-checks: release-1.3
	status=0; \
	$(R13_MAKE) -k checks model-compare model-compare-case || status=1; \
	$(MAKE) release-1.3-scan-enable release-1.3-scan-enable-case || status=1; \
	$(R13_LAYOUT_CHECK) || status=1; \
	$(R13_LAYOUT_CHECK) LAYOUT_CHECK_DEF=$(R13_RESULTS)/6_final.def || status=1; \
	exit $$status

release-1.3-scan-enable: release-1.3
	$(call scan_enable_check,$(R13_RESULTS),$(R13_SOURCE),$(R13_BUILD)/scan_enable)

release-1.3-scan-enable-case: release-1.3
	$(call scan_enable_case,$(R13_RESULTS),$(R13_SOURCE),$(R13_BUILD)/scan_enable)

.PHONY: release-1.3-cts release-1.3-route release-1.3 release-1.3-views release-1.3-checks
.PHONY: release-1.3-scan-enable release-1.3-scan-enable-case

# ---- Netlist and placement against release 1.2 --------------------------------

R13_SAME := 1_synth.v 3_5_place.def

# $(1) folder of release 1.2's files, or of a copy of them
define r13_compare
status=0; for file in $(R13_SAME); do \
    if cmp -s $(1)/$$file $(R13_RESULTS)/$$file; then echo "$$file  equal to release 1.2's"; \
    else echo "$$file  FAIL, not equal to release 1.2's"; cmp $(1)/$$file $(R13_RESULTS)/$$file || true; \
        diff $(1)/$$file $(R13_RESULTS)/$$file | head -8 || true; status=1; fi; \
done; exit $$status
endef

# The files as the build left them: seeding them again first would hide a
# difference.
release-1.3-netlist-compare:
	@$(call r13_compare,$(R12_RESULTS))

# The comparison must fail on a copy of release 1.2's netlist with the first
# RVT cell swapped to LVT, and name that cell.
R13_CASE := $(R13_BUILD)/netlist_case

release-1.3-netlist-compare-case: r13-seed
	rm -rf $(R13_CASE) && mkdir -p $(R13_CASE)
	cp $(R12_RESULTS)/3_5_place.def $(R13_CASE)/
	awk '!swapped && /^ +[A-Za-z0-9]+_ASAP7_75t_R / { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L "); swapped = 1 } 1' \
	    $(R12_RESULTS)/1_synth.v > $(R13_CASE)/1_synth.v
	diff $(R12_RESULTS)/1_synth.v $(R13_CASE)/1_synth.v | grep '^>' > $(R13_CASE)/changed.txt || true
	@test $$(wc -l < $(R13_CASE)/changed.txt) = 1 || { echo "the copy does not differ in one cell"; exit 1; }
	($(call r13_compare,$(R13_CASE))) > $(R13_CASE)/compare.log 2>&1 \
	    && { cat $(R13_CASE)/compare.log; echo "the comparison passed a netlist with a changed cell"; exit 1; } || true
	@cat $(R13_CASE)/compare.log
	@grep -qF -- "$$(sed 's/^>/</' $(R13_CASE)/changed.txt)" $(R13_CASE)/compare.log \
	    || { echo "the comparison did not name the changed cell"; exit 1; }
	@echo "the comparison failed on the changed cell$$(sed 's/^> *[^ ]* / /; s/ ($$//' $(R13_CASE)/changed.txt), as it must"

.PHONY: release-1.3-netlist-compare release-1.3-netlist-compare-case

# ---- Kept views ---------------------------------------------------------------

R13_VIEW_NAME := $(DESIGN)_1_3

release-1.3-views-keep: release-1.3-views
	for view in $(KEPT_VIEWS); do cp $(R13_RESULTS)/views/$$view views/$$(echo $$view | sed 's/^$(DESIGN)/$(R13_VIEW_NAME)/'); done

release-1.3-lef-compare: release-1.3-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $(R13_RESULTS)/views/$(DESIGN).lef) \
	    && echo "release 1.3's abstract equals release 1.1's" \
	    || { echo "release 1.3's abstract differs from release 1.1's where listed above"; exit 1; }

release-1.3-picture: release-1.3
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R13_RESULTS)/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$(abspath doc/layout_1_3.png) \
	    openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl > $(R13_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(R13_BUILD)/picture.log; exit 1; }

release-1.3-power-split: r13-source
	$(R13_MAKE) power-split POWER_SPLIT_FROM=$(abspath build/signoff/$(DESIGN)-1.3/power/instances.tsv)

.PHONY: release-1.3-views-keep release-1.3-lef-compare release-1.3-picture release-1.3-power-split

# ---- Continuous integration ---------------------------------------------------

# The netlist and placement are release 1.2's, so CI runs only release 1.3's
# early sign-off, on the stitched layout of release 1.2's CI steps.
ci-r13-early: ci-r12-flow r13-source
	signoff run $(R13_CONFIG) -j $(CI_CORES) --early $(R12_RESULTS)/3_2_scan.def --out $(CI_DIR)/r13_early

.PHONY: ci-r13-early

# ---- Release 1.3 checksums ----------------------------------------------------

release-1.3-checksums: release-1.3-views
	@test -s $(R13_DIR)/release_1_3.sha256 || { echo "no checksums in $(R13_DIR)/release_1_3.sha256"; exit 1; }
	cd $(R13_RESULTS) && sha256sum -c $(abspath $(R13_DIR))/release_1_3.sha256

.PHONY: release-1.3-checksums

# ---- Power estimate -----------------------------------------------------------

# Release 1.3's layout priced with the activity of release 1.2's last
# sign-off, as the trials of its levers were
release-1.3-power-estimate: release-1.3
	$(R13_MAKE) power-estimate POWER_ESTIMATE_FROM=$(abspath build/signoff/$(DESIGN)-1.2/activity/activity.tcl)

.PHONY: release-1.3-power-estimate
