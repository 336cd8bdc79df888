# ------------------------------------------------------------------------------
# handshake_reset.mk    Releases 1.4, 2.2 and 3.1: handshake outputs held in reset
# ------------------------------------------------------------------------------

# Releases 1.4, 2.2 and 3.1 are changes of the routed layouts of releases
# 1.3, 2.1 and 3.0 made of spare gates, and hold wgt_tready, act_tready,
# res_tvalid and res_tlast low from the first edge at which rst_n is sampled
# low. Where the change breaks timing, the ECO stage repairs it. Each
# copy is the released copy of the sources with this release's RTL and flow
# patches. It starts from the release's routed and repaired layout, runs the
# ECO stage with the change list, then filler, stream-out, views and the
# project's checks. The synthesized netlist of the changed RTL is the
# reference that the ECO's final netlist is proved against.
HR_SPARES := eco/handshake_reset_spares.tcl
HR_SEED   := 1_synth.v 2_5_pdn.def 3_2_scan.odb 3_2_scan.def 3_5_place.odb 3_5_place.def

# Layers that the rerouted nets may take. rst_n reaches the west edge on M2
# to M6, below the grid's M7 straps, as the release 1.1 change did.
HR_LAYERS := M2-M6

# The case of the res_tvalid register in tests/cases, a mutant that the
# testbench catches and the proofs of surviving mutants must find, is written
# again on the changed line for the 941 ps releases. The grade's RTL has no
# such case. Release 3.1 proves it with the SRAMs as boxes only, because its
# 256x128 model read as logic holds 32,768 bits, over the proofs' netlist
# limit of 16,384.
HR_TESTS := eco/handshake_reset_tests.patch

# $(1) release (1.4), $(2) released one (1.3), $(3) its build folder,
# $(4) its source target, $(5) its layout target, $(6) its repair hook,
# $(7) sign-off level, $(8) sign-off configuration, $(9) further patches and
# $(10) further checks
define handshake_release
HR_BUILD_$(1)   := build/release_$(subst .,_,$(1))
HR_DIR_$(1)     := eco/release_$(subst .,_,$(1))
HR_SOURCE_$(1)  := $$(HR_BUILD_$(1))/source
HR_RESULTS_$(1) := $$(abspath $$(HR_BUILD_$(1)))/$(DESIGN)
HR_RESYNTH_$(1) := $$(abspath $$(HR_BUILD_$(1)))/resynth
HR_DESIGN_$(1)  := $$(HR_BUILD_$(1))/design.json
HR_CONFIG_$(1)  := $(8)
HR_BASE_$(1)    := $$(abspath $(3))/$(DESIGN)
HR_LIST_$(1)    := $$(HR_DIR_$(1))/changes.txt
HR_SUMS_$(1)    := $$(HR_DIR_$(1))/release_$(subst .,_,$(1)).sha256

# Copy of the released sources with the patches
r$(subst .,,$(1))-source: $(4)
	rm -rf $$(HR_BUILD_$(1))/staging && mkdir -p $$(HR_BUILD_$(1))/staging $$(HR_SOURCE_$(1)) $$(HR_RESULTS_$(1))
	tar -c -C $(3)/source --exclude=./build . | tar -x -C $$(HR_BUILD_$(1))/staging
	for patch in $$(HR_DIR_$(1))/rtl.patch $$(HR_DIR_$(1))/flow.patch $(9); do \
	    patch -s --no-backup-if-mismatch -d $$(HR_BUILD_$(1))/staging -p1 < $$$$patch || exit 1; done
	rsync -rlc --delete --exclude /build $$(HR_BUILD_$(1))/staging/ $$(HR_SOURCE_$(1))/
	rm -rf $$(HR_BUILD_$(1))/staging
	python3 -c 'import json; \
	    design = json.load(open("$$(HR_SOURCE_$(1))/design.json")); \
	    design["files"] = ["$$(HR_SOURCE_$(1))/" + name for name in design["files"]]; \
	    json.dump(design, open("$$(HR_DESIGN_$(1)).new", "w"), indent=2)'
	cmp -s $$(HR_DESIGN_$(1)).new $$(HR_DESIGN_$(1)) && rm $$(HR_DESIGN_$(1)).new || mv $$(HR_DESIGN_$(1)).new $$(HR_DESIGN_$(1))

# Released files taken as they are; the routed and repaired layout is kept
# as 5_2_released, where the copy's ECO stage starts.
r$(subst .,,$(1))-seed: $(5)
	@mkdir -p $$(HR_RESULTS_$(1))
	for file in $(HR_SEED); do cmp -s $$(HR_BASE_$(1))/$$$$file $$(HR_RESULTS_$(1))/$$$$file || cp $$(HR_BASE_$(1))/$$$$file $$(HR_RESULTS_$(1))/; done
	for kind in odb def; do cmp -s $$(HR_BASE_$(1))/5_2_eco.$$$$kind $$(HR_RESULTS_$(1))/5_2_released.$$$$kind \
	    || cp $$(HR_BASE_$(1))/5_2_eco.$$$$kind $$(HR_RESULTS_$(1))/5_2_released.$$$$kind; done

HR_MAKE_$(1) = REPAIR_HOOK=$(6) $$(MAKE) -C $$(HR_SOURCE_$(1)) RESULTS_DIR=$$(HR_RESULTS_$(1)) \
    ECO_CHANGES=$$(abspath $$(HR_LIST_$(1))) ECO_LAYERS=$(HR_LAYERS) ECO_ROUTE_HOOK=tools/eco_route.tcl \
    BENCH_LEVEL=$(7) $$(foreach file,$(HR_SEED) 5_2_released.odb 5_2_released.def,-o $$(HR_RESULTS_$(1))/$$(file))

# The spares are chosen by query on the released layout. The list is kept in
# eco/, and a build refuses a kept list that the query no longer gives.
$$(HR_BUILD_$(1))/changes.txt: r$(subst .,,$(1))-source r$(subst .,,$(1))-seed
	cd $$(HR_SOURCE_$(1)) && RESULTS_DIR=$$(HR_RESULTS_$(1)) ECO_START=5_2_released ECO_RELEASE="release $(2)" \
	    ECO_CHANGES_OUT=$$(abspath $$@) $$(call run_layout,$(HR_SPARES),$$(abspath $$(HR_BUILD_$(1)))/changes.log)

release-$(1)-changes: $$(HR_BUILD_$(1))/changes.txt
	cp $$< $$(HR_LIST_$(1))

release-$(1)-changes-check: $$(HR_BUILD_$(1))/changes.txt
	@cmp -s $$< $$(HR_LIST_$(1)) || { diff $$(HR_LIST_$(1)) $$< | head -20; echo "the kept change list differs from the query"; exit 1; }
	@echo "the kept change list equals the query"

# Layout, resynthesis, views and checks of the copy
release-$(1): release-$(1)-changes-check
	$$(HR_MAKE_$(1)) final gds
	@sed -n '/^Connections changed/,/^Violations before/p' $$(HR_RESULTS_$(1))/reports/5_2_eco.rpt

release-$(1)-synth: r$(subst .,,$(1))-source
	$$(MAKE) -C $$(HR_SOURCE_$(1)) RESULTS_DIR=$$(HR_RESYNTH_$(1)) synth

release-$(1)-views: release-$(1) release-$(1)-synth
	$$(HR_MAKE_$(1)) $$(addprefix $$(HR_RESULTS_$(1))/views/,$$(notdir $$(VIEW_FILES))) views

# The checks' run on the synthesized netlist takes the released one, which
# the copy seeds, so the resynthesized netlist gets a run of its own.
release-$(1)-checks: release-$(1) release-$(1)-synth
	status=0; \
	$$(HR_MAKE_$(1)) -k checks model-compare model-compare-case $(10) || status=1; \
	$$(MAKE) -C $$(HR_SOURCE_$(1)) RESULTS_DIR=$$(HR_RESYNTH_$(1)) four-state-synth || status=1; \
	$$(MAKE) release-$(1)-scan-enable || status=1; \
	RELEASED_LEF=$$(abspath views/$(DESIGN).lef) $$(HR_MAKE_$(1)) check-layout LAYOUT_CHECK_DEF=$$(HR_RESULTS_$(1))/6_final.def || status=1; \
	exit $$$$status

release-$(1)-scan-enable: release-$(1)
	$$(call scan_enable_check,$$(HR_RESULTS_$(1)),$$(HR_SOURCE_$(1)),$$(HR_BUILD_$(1))/scan_enable)

release-$(1)-views-keep: release-$(1)-views
	for view in $$(KEPT_VIEWS); do cp $$(HR_RESULTS_$(1))/views/$$$$view views/$$$$(echo $$$$view | sed 's/^$(DESIGN)/$(subst -,_,$(subst .,_,$(7)))/'); done

release-$(1)-lef-compare: release-$(1)-views
	diff <(grep -v '^#' views/$(DESIGN).lef) <(grep -v '^#' $$(HR_RESULTS_$(1))/views/$(DESIGN).lef) \
	    && echo "release $(1)'s abstract equals release 1.1's" \
	    || { echo "release $(1)'s abstract differs from release 1.1's where listed above"; exit 1; }

release-$(1)-picture: release-$(1)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(HR_RESULTS_$(1))/6_final.def PICTURE_RESOLUTION=0.35 \
	    PICTURE_FILE=$$(abspath doc/layout_$(subst .,_,$(1)).png) \
	    openroad -no_init -no_splash -threads 1 -exit $$(HR_SOURCE_$(1))/flow/picture.tcl > $$(HR_BUILD_$(1))/picture.log 2>&1 \
	    || { tail -20 $$(HR_BUILD_$(1))/picture.log; exit 1; }

release-$(1)-checksums: release-$(1)-views
	@test -s $$(HR_SUMS_$(1)) || { echo "no checksums in $$(HR_SUMS_$(1))"; exit 1; }
	cd $$(HR_BUILD_$(1)) && sha256sum -c $$(abspath $$(HR_SUMS_$(1)))

release-$(1)-power-split: r$(subst .,,$(1))-source
	$$(HR_MAKE_$(1)) power-split POWER_SPLIT_FROM=$$(abspath build/signoff/$(7)/power/instances.tsv)

.PHONY: r$(subst .,,$(1))-source r$(subst .,,$(1))-seed release-$(1)-changes release-$(1)-changes-check
.PHONY: release-$(1) release-$(1)-synth release-$(1)-views release-$(1)-checks release-$(1)-scan-enable release-$(1)-views-keep
.PHONY: release-$(1)-lef-compare release-$(1)-picture release-$(1)-checksums release-$(1)-power-split

# Continuous integration: sources, bench, coverage and mutants of the changed
# RTL, and the bench in the team's simulator
ci-r$(subst .,,$(1))-function: r$(subst .,,$(1))-source
	signoff run $$(HR_CONFIG_$(1)) -j $$(CI_CORES) --only lock,design,bench,coverage,mutants --out $$(CI_DIR)/r$(subst .,,$(1))_function

ci-r$(subst .,,$(1))-bench-sim: r$(subst .,,$(1))-source
	$$(HR_MAKE_$(1)) bench-sim

.PHONY: ci-r$(subst .,,$(1))-function ci-r$(subst .,,$(1))-bench-sim
endef

$(eval $(call handshake_release,1.4,1.3,$(R13_BUILD),r13-source,release-1.3,tools/release_1_3_repair.tcl,$(DESIGN)-1.4,signoff/$(DESIGN)_release_1_4.toml,$(HR_TESTS),survivors-case))
$(eval $(call handshake_release,2.2,2.1,$(R21_BUILD),r21-source,release-2.1,tools/grade_repair.tcl,$(DESIGN)_1250-2.2,signoff/$(DESIGN)_1250_release_2_2.toml,,))
$(eval $(call handshake_release,3.1,3.0,$(R30_BUILD),r30-source,release-3.0,tools/release_1_3_repair.tcl,$(DESIGN)_256x128-3.1,signoff/$(DESIGN)_256x128_release_3_1.toml,$(HR_TESTS),survivors-case SURVIVOR_CASES=visible_res_tvalid_box))
