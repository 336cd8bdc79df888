# ------------------------------------------------------------------------------
# ci.mk    Continuous integration: sources, bench and the flow to placement
# ------------------------------------------------------------------------------

CI_DIR   := build/ci
CI_CORES := 8

# Each step prints one line PASS or FAIL and the run ends with a count, so a
# failing step never hides behind a later one.
CI_STEPS := function bench-sim bench-sim-case bench-sim-pending-case flow early layout layout-cases \
    four-state four-state-case \
    grade-function grade-bench-sim grade-flow grade-early grade-layout grade-four-state \
    r21-function r21-bench-sim r21-flow r21-early r21-layout r21-four-state \
    r12-function r12-bench-sim r12-flow r12-early r12-layout r12-four-state \
    r13-early \
    r30-function r30-bench-sim r30-flow r30-early r30-layout \
    r14-function r14-bench-sim r22-function r22-bench-sim r31-function r31-bench-sim

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) -s ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step (last lines of $(CI_DIR)/$$step.log)"; tail -15 $(CI_DIR)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- Sources, bench, coverage and mutants -------------------------------------

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# ---- Testbench in the team's simulator ----------------------------------------

ci-bench-sim: bench-sim
ci-bench-sim-case: bench-sim-case
ci-bench-sim-pending-case: bench-sim-pending-case

# ---- Constraints and taps on the placed layout --------------------------------

ci-early: $(RESULTS_DIR)/3_2_scan.def
	signoff run signoff/$(DESIGN).toml -j $(CI_CORES) --early $< --out $(CI_DIR)/early

# ---- Floorplan and scan targets -----------------------------------------------

ci-layout: check-layout
ci-layout-cases: check-layout-cases

# ---- Four-state simulation after reset ----------------------------------------

ci-four-state: four-state-rtl four-state-synth
ci-four-state-case: four-state-case

.PHONY: ci ci-function ci-bench-sim ci-bench-sim-case ci-bench-sim-pending-case ci-early ci-layout ci-layout-cases
.PHONY: ci-four-state ci-four-state-case
