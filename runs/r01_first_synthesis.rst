====================================
Run r01: first synthesis and lanes
====================================

1. Purpose
==========

The first synthesis of the full-size RTL sets the lane count. The plan sizes
``LANES`` between 6 and 8 to bring the placed cell count nearest 50,000, and
a count that points below eight returns to the plan first.

2. Figures
==========

The run used commit ``e47bc6c`` (``make synth`` and ``make place``, eight
threads). Its figures are given in the following table.

=============================== ==================
Figure                          Value
=============================== ==================
``LANES``                       8
Synthesized cells, SRAMs in     19,908
Registers                       6,513
Explicit clock gates            75
Cell area after scan swap       3,890 um2
SRAM area                       5,618 um2
Placed cells (taps excluded)    21,589
Tap cells                       4,279
Core                            117.2 x 152.3 um
Starting utilization            54.0%
Placed WNS, TNS at SS           -15.0 ps, -40.0 ps
=============================== ==================

3. Decision
===========

Eight lanes place at about 21,600 cells, well below the planned 50,000, and
eight is the largest count that the plan allows. ``LANES`` therefore stays
at 8, and the throughput goal holds as written. No logic is added to reach
the planned size. The estimate of 50,000 cells assumed wider broadcast and
lane registers than the RTL needs, since each lane keeps only the 56 used
bits of a segment and the broadcast has two levels before the lanes'
operand registers.

The smaller design also makes the die smaller than the first estimate of
133 by 172 um. The outline is recomputed from this synthesis at 54%
utilization, as the floorplan script derives it.

4. Placed timing
================

The placed timing at SS, with ideal clocks, 5% derates and the SRAM derates,
was within the 47 ps that the trial allows. The worst paths of the placement
report were all inside the lanes::

    wns max -15.0
    tns max -40.0
    lane[2].row.sum_scale_q[2] -> lane[2].row.scaled_q[17]     -15.02
    lane[2].row.segment_q[41]  -> lane[2].row.product_q[58]    -10.57
    lane[2].row.sum_scale_q[2] -> lane[2].row.scaled_q[16]      -7.44
    lane[3].row.product_q[24]  -> lane[3].row.sum_q[13]         -4.24
    lane[2].row.product_q[1]   -> lane[2].row.sum_q[13]         -2.74

They are the scale multiply, the select and multiply, and the segment sum,
each a few picoseconds over. No RTL change followed, because the clock tree
and repair of r02 met them. This run built no clock tree and routed nothing,
so its slacks are the flow's estimate and not the sign-off's.
