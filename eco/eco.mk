# ------------------------------------------------------------------------------
# eco.mk    Release 1.1: scan_out gate on the release 1.0 layout
# ------------------------------------------------------------------------------

# Release 1.1 is a metal-only change of the release 1.0 layout. Its flow and
# test changes are patches that are applied to a copy of the sources, so that
# the sources here keep building release 1.0 unchanged. The copy starts from
# release 1.0's routed layout and runs the ECO stage with the change list,
# then filler, stream-out, views and the project's checks.
ECO_NAME    := release_1_1
ECO_DIR     := eco/$(ECO_NAME)
ECO_PATCHES := $(addprefix $(ECO_DIR)/,flow.patch constraints.patch views.patch models.patch tests.patch)
ECO_LIST    := $(ECO_DIR)/changes.txt
ECO_BUILD   := build/$(ECO_NAME)
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_RESULTS := $(abspath $(ECO_BUILD))/$(DESIGN)
ECO_CONFIG  := signoff/$(DESIGN)_$(ECO_NAME).toml

# Layers that the rerouted nets may take: the scan ports' pins lie on M4
# and M6, so M6 is the highest that the connections need.
ECO_LAYERS := M2-M6

# Release 1.0 files that the copy takes as they are
ECO_SEED := 1_synth.v 2_5_pdn.def 3_5_place.def 5_route.odb 5_route.def

# ---- Change list --------------------------------------------------------------

# The spares are chosen by query on release 1.0's routed layout. The list is
# kept in eco/, and a build refuses a kept list that the query no longer gives.
$(ECO_BUILD)/changes.txt: $(RESULTS_DIR)/5_route.odb $(ECO_DIR)/spares.tcl $(SETTINGS)
	@mkdir -p $(@D)
	RESULTS_DIR=$(RESULTS_DIR) ECO_CHANGES_OUT=$@ $(call run_layout,$(ECO_DIR)/spares.tcl,$(ECO_BUILD)/changes.log)

eco-changes: $(ECO_BUILD)/changes.txt
	cp $< $(ECO_LIST)

eco-changes-check: $(ECO_BUILD)/changes.txt
	@cmp -s $< $(ECO_LIST) || { diff $(ECO_LIST) $< | head -20; echo "the kept change list differs from the query"; exit 1; }
	@echo "the kept change list equals the query"

.PHONY: eco-changes eco-changes-check

# ---- Copy of the sources ------------------------------------------------------

# Every file but the build folder and the history, then the patches
eco-source:
	@mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	@mkdir -p $(ECO_RESULTS)
	for file in $(ECO_SEED); do cmp -s $(RESULTS_DIR)/$$file $(ECO_RESULTS)/$$file || cp $(RESULTS_DIR)/$$file $(ECO_RESULTS)/; done

.PHONY: eco-source

# ---- Layout and checks of the copy --------------------------------------------

ECO_MAKE = $(MAKE) -C $(ECO_SOURCE) RESULTS_DIR=$(ECO_RESULTS) BENCH_LEVEL=$(DESIGN)-1.1 ECO_CHANGES=$(ECO_LIST) \
    ECO_LAYERS=$(ECO_LAYERS) ECO_ROUTE_HOOK=tools/eco_route.tcl \
    $(foreach file,$(ECO_SEED),-o $(ECO_RESULTS)/$(file))

release-1.1: eco-changes-check eco-source
	$(ECO_MAKE) final gds
	@sed -n '/^Connections changed/,$$p' $(ECO_RESULTS)/reports/5_2_eco.rpt

release-1.1-views: release-1.1
	$(ECO_MAKE) $(addprefix $(ECO_RESULTS)/views/,$(notdir $(VIEW_FILES))) views

release-1.1-checks: release-1.1
	status=0; \
	$(ECO_MAKE) -k checks check-layout model-compare || status=1; \
	$(MAKE) scan-enable scan-enable-case || status=1; \
	$(ECO_MAKE) check-layout LAYOUT_CHECK_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	exit $$status

# ---- Path from scan_en to scan_out ---------------------------------------------

# Setup at SS and hold at FF, with scan_en free in the shift constraints. The
# case must fail, with the shift budget outside scan_out cut to 0.1 ns short
# of the period. The 1,250 MHz grade runs the same check on its own layout,
# with the script and constraints of its copy of the sources.
SCAN_ENABLE_DIR := $(ECO_BUILD)/scan_enable

# $(1) corner, $(2) log file, $(3) further variables, $(4) layout folder,
# $(5) source folder
scan_enable_run = $(3) LAYOUT_DEF=$(4)/6_final.def SPEF=$(4)/6_final.spef CORNER=$(1) \
    timeout 900 openroad -no_init -no_splash -threads 1 -exit $(5)/$(ECO_DIR)/scan_enable.tcl > $(2) 2>&1

# $(1) layout folder, $(2) source folder, $(3) report folder
define scan_enable_check
@mkdir -p $(3)
status=0; for corner in SS FF; do \
    $(call scan_enable_run,$$corner,$(3)/$$corner.log,,$(1),$(2)) || status=1; \
    grep -E '^(PASS|FAIL)' $(3)/$$corner.log || { tail -5 $(3)/$$corner.log; status=1; }; \
done; exit $$status
endef

define scan_enable_case
@mkdir -p $(3)
$(call scan_enable_run,SS,$(3)/case.log,OUTSIDE_NS=9.9,$(1),$(2)) \
    && { echo "the scan_en check passed a budget that leaves no time"; exit 1; } || true
@grep '^FAIL' $(3)/case.log || { tail -5 $(3)/case.log; exit 1; }
@echo "the scan_en check failed on the short budget, as it must"
endef

scan-enable: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/scan_enable.tcl
	$(call scan_enable_check,$(ECO_RESULTS),.,$(SCAN_ENABLE_DIR))

scan-enable-case: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/scan_enable.tcl
	$(call scan_enable_case,$(ECO_RESULTS),.,$(SCAN_ENABLE_DIR))

.PHONY: scan-enable scan-enable-case

# The kept views are those of release 1.1.
views-keep: release-1.1-views
	cp $(addprefix $(ECO_RESULTS)/views/,$(KEPT_VIEWS)) views/

.PHONY: release-1.1 release-1.1-views release-1.1-checks views-keep

# ---- Release 1.0 checksums ----------------------------------------------------

# A rebuild of release 1.0 from these sources must give the GDS, netlist,
# parasitics and views of its release notes.
release-1.0-checksums: $(RESULTS_DIR)/6_final.gds $(VIEW_FILES)
	cd $(RESULTS_DIR) && sha256sum -c $(abspath $(ECO_DIR))/release_1_0.sha256

.PHONY: release-1.0-checksums
