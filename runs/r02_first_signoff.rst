===========================================
Run r02: first sign-off of the routed block
===========================================

1. Run
======

The layout of commit ``e47bc6c`` (``make final``, eight threads) was streamed
to GDS with the kit's cells and judged by the whole sign-off, with the bumps
of the specification's supply model as feed points and the workload run's
full-load window for power::

    signoff run signoff/maunder_gemv.toml -j 8 --out build/closure_signoff

The run took 7 minutes 42 seconds of wall time.

2. Result
=========

Every check passed except ``record``, which wants a row of figures in
``runs/signoff.csv`` that only a run with ``--record`` writes. The antenna,
levels, frozen, rebuilt and faults checks had nothing to judge. The main
lines of the report are given below::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
            note: 30157 markers lie in 13 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL maunder_gemv (not signed off): 28 passed; failed: record

The figures that the flow is judged by are given in the following table.

==================================== ============================================
Figure                               Value
==================================== ============================================
Setup slack, func at SS              +22.0 ps (``lane[0].row.sum_scale_q[2]`` to ``scaled_q[21]``)
Hold slack, func at FF               +6.7 ps (scan link into ``drain.entry[0].sums_q[30]``)
Hold buffers                         5,164 (4,308 of them after the tree)
Placed cells (fill and taps aside)   27,086, from 19,900 synthesized
Clock latency and skew at SS         264 ps, 21 ps
Clock slew at TT                     26.5 ps (limit 60)
Port skew at SS                      11.3 ps (limit 47)
Static IR drop                       VDD 1.41%, VSS 1.54% (limit 3%)
Power at TT, full load               71.0 mW, of which SRAMs 46.9 mW
Router and DRC markers               0 and 0 (stock rules aside)
==================================== ============================================

3. Diagnosis
============

The block met its targets on the first pass, but the clock tree and hold
repair cost a quarter of the cell count. Of the 4,308 hold buffers placed
after the tree, most sat on the scan links and on the inputs of the weight
port. The chains were ordered by location alone, so nearly every link joined
two banks behind different clock gates, and the 5% derate on the unshared
part of their clock paths outweighed the flip-flop's clock-to-output at FF.
The inputs of the weight port have a minimum delay of 0 from the mean clock
arrival, and the port registers sat behind clock gates up to 57 ps later than
that mean. Hold repair could use neither the kit's delay cells, which the bar
on small drive strengths shuts out, so a link took two or three buffers.

Figures that touch the SRAM (its clock-to-output, setup and hold, and its
5 mW in the drop) rest on the typical-only view with the derates of the
constraints, and are estimates.
