Run r19: release 1.2, power recovery of the 941 ps block
========================================================

1. Change
=========

Release 1.2 applies release 2.1's register levers to the 941 ps block
(design specification, section 14). The RTL patch ``release_1_2/rtl.patch``
on release 1.1's copy of the sources removes the broadcast's second level
and the weight distribution register, adds the one-bit head select, and
moves the sequencer's lane taps one edge earlier with the first-slice flag
on ``first_q[7]`` (design review, L1). The broadcast file is shared with the
grade, so its hunk is taken from release 2.1's patch. The layout was built
from synthesis by ``make release-1.2`` (commit ``d540148``) in release 1.1's
core and pins, with the grade's flow and model patches and release 1.1's
clock, constraints and repair effort. Synthesis to GDS took about two
minutes at eight threads.

2. Levers
=========

Levers 1 to 3 are one change of the pipeline: the lanes' operand and
segment registers can move to edge 4 only together, and the sequencer's taps
must follow both. Their cells were therefore measured on release 1.1's
sign-off before the change, and the change itself once, on release 1.2's
sign-off. The sum is given in the following table against the 2.29 mW that
the target needs.

============================================== =============== ==================
Lever                                          Release 1.1     Measured change
                                               cells (mW)      (mW)
============================================== =============== ==================
1. broadcast level 2, 512 flip-flops, 4 gates  1.44 with tree  broadcast -1.48
2. weight distribution register, 448 and 2     1.29 with tree  weight unpacker
                                                               -1.58
3. sequencer's last stage, 4 flip-flops        0.01            sequencer -0.01
4. clock tree, 20 ps skew limit kept           none            tree -0.56
lanes (longer nets to the operand registers)                   +0.60
activation buffer, drain, other                                -0.02
total                                          2.75            -3.05
============================================== =============== ==================

Release 1.1's 22.79 mW became 19.74 mW, 3.05 mW (13.4%) less, and the
target of 20.5 mW is met by 0.76 mW. The broadcast's and the unpacker's
falls include their registers' share of the tree, which the split gives to
the clock tree, so the rows overlap by that share. The lanes rose by
0.60 mW because the nets from the broadcast's first level and the skid
buffer's head to the lanes' operand registers are long, and their repair
buffers count to the lanes in the split. By cell class, the flip-flops fell
from 11.93 to 9.63 mW, the clock tree from 3.48 to 2.92 mW and the other
buffers from 2.64 to 2.44 mW, while combinational logic rose from 4.59 to
4.62 mW. Power recovery after routing was not run, since the target was
met without it.

3. Clock tree
=============

The tree has 406 buffers against release 1.1's 384, so its leaf clusters
were read as in run r18 (``scripts/clock_tree_leaves.py``)::

    release 1.1   ungated tree: 62 buffers; register leaves 8, of fanout 2 to 4: 0
    release 1.2   ungated tree: 53 buffers; register leaves 10, of fanout 2 to 4: 0

The ungated tree is smaller and has no small register leaves, unlike
release 2.1's. The added buffers lie behind the clock gates (353 against
322): the lanes' gated trees grew from 170 to 219 buffers, and the drain's
from 27 to 39, since its two entries, 257 registers each, now have a gate
copy each. The tree's power fell from 3.48 to 2.92 mW with the 964
registers removed, and hold at FF closed at +7.0 ps without a repair in the
ECO stage. No change was made to the tree.

4. Closure
==========

Placement read -83.0 ps at SS in lane 3's scale multiply (release 1.0's
placement read -40.3 ps on the same path class). The clock tree stage's
repair took it to +19.9 ps, and routing to +27.2 ps setup and +7.0 ps hold
at FF by the flow's own timing. The ECO stage found no violation and wrote
the routed layout through unchanged. The global route's overflow was 0 on
every layer (``make release-1.2-overflow``).

5. Sign-off
===========

The first run gave every check but ``record``, which had no row for the new
level. A second run with ``--record`` wrote the figures to
``runs/signoff.csv`` and gave::

    SIGNOFF PASS maunder_gemv-1.2: 30 passed; not applicable: antenna, levels, faults, record

Its figures are given in the following table beside release 1.1's.

==================================== ========================= =========================
Figure                               Release 1.1 (r12, r15)    Release 1.2 (r19)
==================================== ========================= =========================
Standard-cell power, full load       22.79 mW                  19.74 mW (goal 20.5 mW)
Cell area                            4,273 um2                 3,861 um2 (goal 4,273 um2)
Setup slack, func at SS              +29.1 ps                  +32.8 ps
Hold slack, func at FF               +8.5 ps                   +7.0 ps
Setup slack, shift at SS             +6,533 ps                 +6,540 ps
Port skew at SS                      13.1 ps                   10.9 ps
Synthesized cells                    19,900                    18,081
Cells in the final layout            24,138                    21,990
Starting utilization                 53.96%                    51.79%
SLVT share                           7.1%                      8.9%
Static IR drop                       1.42%, estimate           1.35% (9.4 mV), estimate
Stalled and bubble power             7.0% and 7.0%             7.5% and 7.5%
Throughput (nonzeros a cycle)        63.50                     63.53
Coverage, mutants                    100%; 30/30, 20/20        100%; 29/30, 20/20
==================================== ========================= =========================

The worst setup path is lane 2's segment sum, and the worst hold path lane
3's scan input at a product register. One mutant of the draw survives the
design's own bench. The project's extra bench catches it, so the draw gives
30 of 30 with it, and a release run counts 29 of 30 against a bar of 26.

6. Project checks
=================

``make release-1.2-checks`` passed: scan shift through the eight chains,
the four-state runs on the RTL, the synthesized and the final netlist, the
SLVT share (8.9%), the stalled and bubble power (1.51 mW of 19.98 mW in the
project's own power run, 7.5% each), the twelve bench runs in the team's
simulator, the model comparison (0 failures) with each bad model failing,
``scan_en`` to ``scan_out`` (+3,602.5 ps setup at SS, +145.5 ps hold at FF)
with its short budget failing, and the layout check (13 of 13, start
51.79%, placed 52.88%, 733 pins and the outline equal to release 1.1's
abstract). ``make release-1.2-layout-case`` added buffers to the floorplan
until its start read 55.00%, and the check failed on it. The abstract
equals release 1.1's (``make release-1.2-lef-compare``).

The flow checks on the stitched layout found no register input driven by a
tie cell (``inputs tied 0``), and the spare cells' report of release 1.2
equals release 1.0's line for line: 240 cells in the same 20 clusters at
the same places.

The extra bench's held run took 29 weight beats on release 1.2's RTL and
passed at ``+held_beats=29``. At ``+held_beats=30`` it printed ``BENCH
FAIL cycle 259: held: 29 weight beats taken while res_tready held a full
drain, expected 30``. Release 1.1's RTL took 30.

The CI steps of release 1.2 passed on this build, in 312 s together beside
the sign-off of run r20: sources, bench, coverage and mutants (126 s), the
bench in the team's simulator (9 s), the flow through stitching with its
checks and the proof of its netlist (48 s), the early sign-off (90 s), the
layout check and its case (32 s) and the four-state runs (7 s).

7. Not run
==========

Power recovery after routing and any change of the clock tree were not
tried. The SRAM figures are estimates, since the kit's SRAM has a typical
view only. The sign-off's DRC draw covers 42 of the die's 208 windows; the
further draws on this GDS, which reached every window, are given in run
r20, section 5.
