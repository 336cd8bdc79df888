====================================
Run r04: sign-off from a clean build
====================================

1. Run
======

The flow of r03, with only comments, reports and the antenna check added,
was run from an empty build folder and judged by the whole sign-off, which
also wrote the figures of ``runs/signoff.csv``::

    make signoff RESULTS_DIR=build/closure_final SIGNOFF_ARGS=--record

The flow took about 40 seconds from RTL to GDS and the sign-off 6 minutes,
on eight threads. The routed DEF came out byte for byte equal to that of
r03, so every figure of r03 holds.

2. Result
=========

Every check passed. The report closed with the following line::

    SIGNOFF PASS maunder_gemv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures. A plain
run on the default build folder, rebuilt from the same sources, then passed
it too (``record 22 of 22 items passed``) and ended with ``SIGNOFF PASS
maunder_gemv: 29 passed`` in 6 minutes. The DRC deck runs on 42 of the die's
208 windows of 10 um in each run, so it was run three more times on other
draws (``--only drc --seed 2``, 3 and 4), and found no marker outside the
rules that stock blocks break.

3. Open points
==============

The figures of the bench (cycles and the windows of the workload, stall and
bubble runs) are part of ``runs/signoff.csv``, so a change of the testbench
moves them and needs a new run with ``--record``. The SRAM's timing and
power rest on its typical-only view, and its figures are estimates.
