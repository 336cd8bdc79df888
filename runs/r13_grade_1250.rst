Run r13: the 1,250 MHz grade, from release 1.1 at 800 ps to sign-off
=====================================================================

1. Run
======

The grade is built from a copy of the sources with release 1.1's patches,
the grade's design file and 800 ps constraints, and ``grade_1250/flow.patch``
and ``grade_1250/models.patch`` (``make grade``, ``grade-views``,
``grade-checks``). Each trial below went from synthesis through the clock
tree in 15 to 70 seconds and to the routed layout in one to two minutes at
eight threads, so every idea was judged at the clock tree stage and then
after routing. The final layout was then signed off::

    make grade grade-views grade-checks
    signoff run signoff/maunder_gemv_1250.toml -j 8 --record

Setup slacks of the trials are the flow's own at SS (estimated wires at the
clock tree stage, extracted wires after routing). Those of the final row
are the sign-off's.

2. Release 1.1 at 800 ps
========================

Release 1.1's RTL and flow with the period alone cut to 800 ps placed at
-171.9 ps and reached -118.6 ps after the clock tree, with 5,740 failing
endpoints. The worst classes after the tree were::

    -118.4     8  scan_en -> activations...sram.gate.gate_cell/SE
     -90.1    28  lane[].row.product_q[] -> lane.row.sum_q[]
     -86.1    53  lane[].row.sum_scale_q[] -> lane.row.scaled_q[]
     -80.1   131  lane[].row.segment_q[] -> lane.row.product_q[]
     -73.5     1  res_tready -> control.stall_q
     -61.2    36  control.first_q[] -> lane.row.row_sum[]

The SRAMs' clock gates hang on the root of the tree, some 200 ps ahead of the
mean register arrival from which the port delays count, so their test enable
had almost no time. Synthesis at high effort, at a 700 ps target or both
moved the select stage but left the segment sum and the scale multiply at
-112 and -116 ps, because each still ended in a full carry-propagate adder.
The synthesis settings were therefore left as they are and the lanes were
rebuilt in the RTL (design specification, section 12.4).

3. Flow decisions
=================

The decisions are given in the following table with the worst setup slack
before and after each.

================================================= ============ ============
Change (release 1.1's RTL unless stated)          Before       After
================================================= ============ ============
SRAM gates on the nearest leaf buffer, not root   -118.6 ps    -99.7 ps
Repairs at high effort (tool layer hook)          -67.3 ps     -46.2 ps
Tree builder with gate copies or useful skew      -67.3 ps     -67.3 ps
Routed, route-stage repair at high effort         -46.2 ps     -28.2 ps
Grade RTL, routed                                 -28.2 ps     -28.3 ps
Clock gates copied to at most 32 registers        -28.3 ps     +3.0 ps
================================================= ============ ============

The tree builder's own gate copies and useful skew changed nothing at this
size. The router's sign-off aim read the same layout at -272 ps and was not
used. After routing, ``scan_en`` still missed the clock gates' test enables
by 8 to 28 ps: a gate that clocks 256 registers needs two buffer levels
behind it, and the tree then clocks it about 120 ps ahead of the mean
register arrival. Copying each gate until no copy clocks more than 32
registers (220 copies) left one level behind each, and every class met.

A registered ``scan_en`` at the pin was proposed and withdrawn after its
review (design review, section 6.3), so the scan protocol is release 1.1's.
The row "Grade RTL, routed" is a build of the lane RTL while it was still
being written.

The high-effort repair rebuilt the ``scan_out`` gate's NAND2 and inverter as
one AND2 and put the kit's clock inverters into the ``scan_en`` tree, and the
layout check and the chain tracer then failed the final layout (``chain 5
ends before scan_out[5]``, ``SE off scan_en``). The gate is now kept as built
and the tracers pass those inverters.

4. ECO stage
============

The ECO stage now repeats its repairs (design specification, section 12.9).
On the trial of release 1.1's RTL at 800 ps, before hold was repaired after
each setup repair, it ran five passes and stopped when a pass gained
nothing::

    pass  repairs                  nets   setup SS    hold FF   slew    cap
    1     setup,slew                202      -21.4      -29.9      0      0
    2     setup,hold               2100      -21.5       10.5     27      0
    3     setup,slew                 88      -21.5      -16.3      0      0
    4     setup,hold                309      -21.5        6.0      5      0
    5     setup,slew                 12      -21.5       -9.3      0      0

With hold repaired after every setup repair, a later trial ended in one pass
at -5.4 ps setup and +10.2 ps hold, and one at +7.9 and +7.7 ps. The final
layout met after routing, so the stage found no violation and changed
nothing.

5. Timing models
================

The grade's model writer was first run on release 1.1's routed layout. With
the interval midpoints of every table added to the comparison, release
1.1's writer was found short of the block by up to 1.02 ps at SS (late
clock-to-output of ``scan_out[6]`` at a clock transition of 60 ps) and
0.64 ps at FF, and the comparison failed with 3,366 failures. With a margin
of twice each table's largest midpoint shortfall it gave 0 failures, and
each of the four bad inputs, one short only between points, failed as it
must. On that layout ``scan_out``'s transition at SS reaches 320 ps at 24.5
to 25.5 fF, against the 46.08 fF that release 1.1's model gives as its
``max_capacitance``. On the grade's layout the largest margins are 1.65 ps
(late) and 1.46 ps (hold) at SS, and every output keeps at least 40 fF.

6. Result
=========

The final figures are given in the following table beside release 1.1's
(run r12).

=================================== =============== ===============
Figure                              Release 1.1     Grade
=================================== =============== ===============
Period                              941 ps          800 ps
Setup slack, func at SS             +29.1 ps        +3.0 ps
Hold slack, func at FF              +8.5 ps         +3.9 ps
Synthesized cells                   19,900          25,759
Starting utilization                53.96%          58.24%
SLVT share                          7.1%            8.4%
Stalled, bubble power of full load  7.0%, 7.0%      9.9%, 9.9%
Throughput (nonzeros a cycle)       63.5            63.47
Static IR drop                      1.42%           see the sign-off
=================================== =============== ===============

The sign-off gave PASS on every check but the record, which had no row for
the level before this run. Both slacks are thin: the lanes' edges 7 and 8
and ``scan_en`` to the test enables are within 3 to 8 ps. Not checked here:
the path from ``scan_en`` to ``scan_out`` in scan shift, which release 1.1
times by its own script.
