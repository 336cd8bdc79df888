# ------------------------------------------------------------------------------
# sim.mk    Command lines of the simulator and the checks
# ------------------------------------------------------------------------------

# One thread a run, so that the checks can run side by side under make -j.
CHECK_THREADS := 1
CHECK_TIMEOUT := 900

# ---- Simulation ---------------------------------------------------------------

# $(1) file list, $(2) top modules, $(3) plusargs, $(4) log file. Runs are in
# four states from an unknown start; netlists take the cells' functions
# without their timing blocks. Exits non-zero on an error or a time-out.
run_simulation = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -nospecify -f $(1) $(foreach top,$(2),--top $(top)) $(3) > $(4) 2>&1

# ---- Layout scripts -----------------------------------------------------------

# $(1) script, $(2) log file; the scripts read their files from the environment.
# openroad stands in where laypnr was seen to fail (README.rst).
run_layout_script = timeout $(CHECK_TIMEOUT) laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
run_openroad      = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
