# ------------------------------------------------------------------------------
# overflow.mk    Global route overflow of a level, read in the router
# ------------------------------------------------------------------------------

# The route stage's first global route, run again on the level's clock tree
# database RESULTS_DIR/4_cts.odb with the routing layers and adjustment of
# OVERFLOW_SOURCE/flow/settings.tcl (the tree the level was built from: this
# one, or a copy such as build/grade_1250/source). It prints one line,
#
#     global route overflow <total> (<layer>:<n> ...)
#
# and fails if the router's report cannot be read. The database is only read,
# and no stage is rebuilt: the targets do not depend on the stages' rules.
# The line and its check are kept in reports/4_cts_overflow.rpt and the
# router's text in logs/4_cts_overflow.log of the results folder.
OVERFLOW_SOURCE  ?= .
OVERFLOW_THREADS := 4

# $(1) results folder, $(2) source tree of the level
define run_overflow
@test -f $(1)/4_cts.odb || { echo "no clock tree database $(1)/4_cts.odb"; exit 1; }
@test -f $(2)/flow/settings.tcl || { echo "no flow settings in $(2)"; exit 1; }
@mkdir -p $(1)/logs
cd $(2) && RESULTS_DIR=$(abspath $(1)) OVERFLOW_THREADS=$(OVERFLOW_THREADS) \
    $(call run_layout,$(abspath tools/overflow.tcl),$(abspath $(1))/logs/4_cts_overflow.log)
@grep -h '^global route overflow [0-9]' $(1)/logs/4_cts_overflow.log
endef

overflow:
	$(call run_overflow,$(RESULTS_DIR),$(OVERFLOW_SOURCE))

# The grade's, release 2.1's, release 1.2's, release 1.3's and release 3.0's
# levels, each with its own source copy
grade-overflow:
	$(call run_overflow,$(GRADE_RESULTS),$(GRADE_SOURCE))

release-2.1-overflow:
	$(call run_overflow,$(R21_RESULTS),$(R21_SOURCE))

release-1.2-overflow:
	$(call run_overflow,$(R12_RESULTS),$(R12_SOURCE))

release-1.3-overflow:
	$(call run_overflow,$(R13_RESULTS),$(R13_SOURCE))

release-3.0-overflow:
	$(call run_overflow,$(R30_RESULTS),$(R30_SOURCE))

.PHONY: overflow grade-overflow release-2.1-overflow release-1.2-overflow release-1.3-overflow release-3.0-overflow
