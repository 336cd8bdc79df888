==============================================================
Run r08: spare cells, ECO stage and exact timing models
==============================================================

1. Run
======

A read of the signed-off block for hand-off (design review, section 4)
found no spare gates, no stage for a change after routing, timing models
whose clock-to-output arcs lacked the derates, and four surviving mutants
with no proof. The flow now places 220 spare gates after scan stitching,
runs an ECO stage between routing and filler, and rewrites the timing
models' tables from the block's own timing. A fresh clone of commit
``b5cace3`` was then rebuilt from an empty build folder::

    make signoff SIGNOFF_ARGS=--record

It took 14 minutes 29 seconds of wall time at eight threads, with DRC draws
of the sign-off running beside it at a lower priority.

2. Result
=========

The run gave SIGNOFF PASS, and every project check passed. The closing
lines were::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, levels, faults, record
    scan shift PASS
    four-state rtl PASS
    four-state synth PASS
    four-state final PASS
    PASS SLVT share 7.1% within 35%
    stall_power_pct 7.0
    bubble_power_pct 7.0
    12 of 12 bench runs passed in 1.5 s
    layout check passed: 12 of 12
    733 ports, 76 outputs, 0 failures
    0 failures, tolerance 0.05 ps
    layout check passed: 12 of 12

The record check was not applicable because the run wrote the figures to
``runs/signoff.csv``. The rebuilt check held the five kept views of
``views/`` equal to the rebuild. The figures before (r07) and after are
given in the following table.

==================================== ================ ================
Figure                               r07              r08
==================================== ================ ================
Setup slack, func at SS              +31.2 ps         +29.1 ps
Hold slack, func at FF               +8.2 ps          +8.5 ps
Placed cells (fill and taps aside)   23,645           24,138
of which spare cells                 0                240
of which the function's cells        23,645           23,898
Cell area                            4,239 um2        4,273 um2
Utilization after routing            55.9%            56.1%
Static IR drop                       1.46% (10.2 mV)  1.42% (9.9 mV)
Power at TT, full load               69.5 mW          69.7 mW
Stalled power, of full load          6.8%             7.0%
Bubble power, of full load           6.8%             7.0%
SLVT share                           7.5%             7.1%
Clock skew, port skew at SS          13.3 ps, 6.8 ps  20.7 ps, 13.1 ps
Signal wire                          199,248 um       202,093 um
==================================== ================ ================

The 240 spare cells are 220 gates and 20 tie cells. The function's cells
rose by 253 because the spares, placed after global placement, moved their
neighbours in legalization, and the repairs then sized a slightly different
layout. The die and the starting utilization (53.96%) are those of r07.

3. Spare cells
==============

The flow's report ``6_final_spares.rpt`` lists the 220 gates with their
places and ends with ``220 spare gates``. Its first lines were::

    instance               cell                           x         y orient state
    spare_c00_aoi21        AOI21x1_ASAP7_75t_L        9.234    17.550 MX  spare
    spare_c00_buf          BUFx2_ASAP7_75t_L          7.398    17.280 R0  spare

The layout check printed, for the placed and the routed layout::

    spare cells                  PASS  220 gates in 20 clusters, clear of chains, clock and keep-out

The check failed on the faulty layout of ``make check-layout-cases``, from
which one spare is taken out (``219 spare cells, not 220``).

4. ECO stage
============

On the layout of the run, the stage found nothing to repair and wrote the
routed layout through unchanged (``reports/5_2_eco.rpt``)::

    setup slack SS (ps)                    21.1
    hold slack FF (ps)                      8.0
    slew violations SS                        0
    capacitance violations SS                 0
    No violation was found and no change was made.

Its setup slack at SS lies 8 ps under the sign-off's, which extracts the
wires with its own rules. On a copy of the same build, the sample change list
``tests/cases/eco_spare_example.txt``, which puts two spare inverters in
series before ``lane[4].row.sum_scale_q[1]``, changed 5 connections and
routed 4 nets again. No cell moved, no other net's wires changed, and the
worst slacks stayed as they were. Setup through the changed pin went from
771.1 to 745.8 ps and hold from 22.2 to 32.5 ps, so no repair ran. The stage
took 3.8 seconds. The repair part of the stage has run only on a copy of an
earlier layout with six cells of the worst path swapped to RVT, from
-38.8 ps to +3.1 ps of setup slack. Its hold, slew and load repairs have not
run on any layout.

5. Timing models
================

The model writer leaves the derates out of the clock-to-output and clock
tree arcs, and its setup and hold checks lose the paths through the full
adder's arc from ``CON`` to ``SN``. Its own models of the r07 layout were
24.05 ps short on a late clock-to-output at SS and 8.11 ps on a setup arc.
The tables are now rewritten from the block's own timing with the derates,
and ``make model-compare`` printed for the run::

    corner kind     arcs   worst margin, ps  at
    SS     setup    1184               0.00  act_tdata[102] rise
    SS     late      152              -0.03  res_tdata[33] rise
    FF     late      152              -0.01  wgt_tready fall
    0 failures, tolerance 0.05 ps

The remaining margins lie between the load points of the tables.
``make model-compare-case`` failed, as it must, on a model with one arc 3 ps
short.

6. Surviving mutants
====================

The four survivors of draws 1, 4 and 5 (run r06) were proved against the RTL
from reset by the equivalence checker, with ``rst_n`` low for 3 cycles,
``scan_en`` at 0 and registers without reset powered up alike in both
designs. Both sides were generic gates of the same synthesis stage. Where a
mutant can change an SRAM's pins the SRAM model was read as logic. Every
proof ended undecided (exit 2) within its budget of 600 seconds, so all four
stay open, with the reasons of run r06. The same jobs found a mutant that
the testbench catches (``res_tvalid`` feedback inverted) not equivalent,
exit 1 in 21 and 2 seconds.
``make survivors`` in the clone of the run printed::

    act_buffer_write_select  open, undecided  (exit 2, 474 s)
    act_buffer_write_valid  open, undecided  (exit 2, 496 s)
    act_buffer_config_valid  open, undecided  (exit 2, 495 s)
    result_drain_reserved  open, undecided  (exit 2, 569 s)
    4 of 4 survivors open

Each proof ended with its budget used up in the search for a relation
between the registers of the two designs, at the SRAM's clock gate, the
write register's valid bit, the load pointer and ``stall_q`` in turn. A
proof at the level of the unit cannot pass, since each mutant changes an
output of its own unit when the unit's inputs are free. The target exits 1
while any survivor is open.

The cases of the project's checks (``checks-cases``, ``check-layout-cases``,
``model-compare-case``, ``eco-case`` and ``survivors-case``) were run in the
same clone, and each failed on its bad input as it must.

7. What went unchecked
======================

The DRC deck ran on 42 of the die's 208 windows, and the further draws are
recorded with the release. The SRAM figures are estimates. The ECO stage's
hold, slew and load repairs have not run. The four surviving mutants stay
open.
