Run r21: release 1.3, physical power recovery of the 941 ps block
==================================================================

1. Change
=========

Release 1.3 lays release 1.2's netlist and placement out again from the
clock tree stage on (design specification, section 15). Release 1.2 was
rebuilt first (``make release-1.2``, checksums of its release notes OK,
about 80 s to GDS at eight threads), and each trial started from a copy of
its ``3_5_place.odb``. A trial from the clock tree stage to the final
layout took about a minute, so every lever was judged on a routed and
extracted layout, except lever 2, which was judged at the clock tree stage.

Trials were priced by ``make power-estimate``: the flow's own extraction of
the trial, the typical Liberty, and the activity of release 1.2's sign-off
set by name on every pin of the synthesized cells. Release 1.2's own layout
reads 20.00 mW that way against its sign-off's 19.74 mW, and 19.71 mW on the
sign-off's parasitics, so the trials' figures are 1.3% high and their
differences are what counts.

2. Levers
=========

The levers were measured one on top of the other in the final flow (trials
L0 to L4), with the recovery stage present in all of them. The following
table adds them up against the 0.79 mW that the target needs.

============================================================ ========== =========== ============ ==========
Trial, lever added                                           Estimate   Change      Setup SS     Hold FF
                                                             (mW)       (mW)        (ps)         (ps)
============================================================ ========== =========== ============ ==========
L0, release 1.2's flow with the recovery stage               19.970                 +27.9        +10.2
L1, leaves of ``BUFx4``, tree evened out at 65 ps (lever 1)  19.450     -0.520      +22.5        +9.9
L2, ``HB4`` port cells on the data inputs (lever 2a)         19.341     -0.109      +20.0        +10.7
L3, hold repair of the missing ends only (lever 4)           19.109     -0.232      +15.3        +5.3
L4, repairs priced by power (lever 5)                        18.976     -0.133      +24.9        +5.1
============================================================ ========== =========== ============ ==========

The levers add up to 0.99 mW by the estimate. The slacks are the flow's own
after the ECO stage. L4 is release 1.3.

3. Trials that decided
======================

Lever 1. With the tree builder's own leaf cell named as ``BUFx4``
(``-sink_clustering_buffer``), with cluster sizes of 20 to 48 sinks and
diameters of 12 to 40 um, and with slew aims of 50 to 80 ps, the builder
made clusters of 9 to 14 sinks and 539 to 795 buffers, and the tree's
estimate ranged from 2.81 to 3.38 mW against 3.03 mW for release 1.2's tree
at the clock tree stage. Keeping the builder's clusters and making every
leaf a ``BUFx4`` afterwards took the tree to 2.52 mW on the routed layout
but spread the registers' arrivals over 46.9 ps at SS, with a port register
28.2 ps after the mean. Evening the tree out within 20 ps brought the spread
to 23.7 ps, and with the tree's own slew aim of 37.5 ps it sized 114 of the
320 leaves back up. With an aim of 65 ps it kept 293 leaves at ``BUFx4``;
with 55 ps setup missed by 2.3 ps before the ECO stage. Leaves of ``BUFx2``
and ``BUFx3`` by load (up to 11 and 17 fF) raised the skew to 30 ps and the
estimate by 0.49 mW, through more delay cells and repair buffers. Trunk
buffers of ``BUFx8`` in place of ``BUFx12`` changed nothing.

Lever 2. A set_clock_latency of -12 ps on the 1,158 input port registers,
built by the tree builder as skew, put them 7.4 ps ahead of the mean at SS
but added a level of buffers: 570 buffers, 50 ps more insertion delay, and
0.73 mW more at the clock tree stage. The builder's ``-useful_skew`` and
``-may_skew`` left the tree unchanged. The lever was dropped.

Lever 2a and lever 4. The delay cells of release 1.2 sit on the input
ports: 1,025 on ``wgt_tdata`` and 343 on ``act_tdata`` of 1,980. On its
layout every data input had 15 to 45 ps of hold slack at FF, against the
5 ps margin, through 2 to 4 cells. Its route stage's hold repair had found
12 ends under the margin and inserted 693 delay cells and resized 386 port
buffers, padding the ends that met the margin narrowly, and 397 port buffers
were ``HB1`` or ``HB2`` in the end. One ``HB4`` as the port buffer gives
about 30 ps at FF for the energy of an ``HB1``. With ``HB4`` as the only
delay cell, hold repair used 1,086 more buffers instead, and with ``HB3``
and ``HB4`` in a first pass it ended with 2,421 delay cells, so both were
dropped.

Lever 3. The recovery stage found nothing to recover on L4 (0 buffers
removed and 0 cells made smaller) with the scan_en tree, enables,
``scan_out`` gates, stall path and 904 SRAM-path cells kept out. With
nothing kept out it resized 278 cells for 0.015 mW and took setup to
+14.1 ps. Its hold repair added 19 delay cells, from +3.9 to +5.1 ps at FF.
The router's recovery with buffering allowed also inserted buffers, so the
stage takes back any change to a larger cell or a lower threshold.

Lever 5. Repairs that price the power of random inputs (the tool layer's
hook) chose fewer upsized flip-flops and more threshold swaps to RVT: SLVT
fell from 3,843 cells in release 1.2's final layout to 2,507 in L4's.

4. Sign-off
===========

The first sign-off ran on a trial with every lever but the slew aim (the
tree evened out to its own 37.5 ps, trial c1, not committed). Every check
passed but the goal on standard-cell power::

    FAIL  goals        4 of 5 items passed, 0 s
            fail stdcell_power_mw: 18.983 (at most 18.95)

With the slew aim of 65 ps (commit ``90e1d5a``) the development build gave::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  clocks       10 of 10 items passed, 631 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS maunder_gemv-1.3: 30 passed; not applicable: antenna, levels, faults, record

Its figures against release 1.2's (run r19) are given in the following
table.

=================================== ============== ==============
Figure                              Release 1.2    Release 1.3
=================================== ============== ==============
Standard-cell power at full load    19.74 mW       18.71 mW
flip-flops                          9.63 mW        9.63 mW
clock buffers (406 in both)         2.92 mW        2.32 mW
other buffers and delay cells       2.44 mW        2.10 mW
combinational logic                 4.62 mW        4.54 mW
clock gates                         0.14 mW        0.13 mW
Delay cells                         1,980          688
Cell area                           3,861 um2      3,747.5 um2
Placed cells                        21,990         20,635
Setup at SS, hold at FF (``func``)  +32.8, +7.0 ps +31.3, +4.7 ps
Clock slew at TT (limit 60 ps)      25.2 ps        39.6 ps
Clock latency, skew                 262.4, 15.5 ps 285.9, 18.7 ps
Port skew                           10.9 ps        9.9 ps
Static IR drop                      1.35%          1.17%
SLVT share (``make vt-share``)      8.9%           5.8%
=================================== ============== ==============

Standard-cell power fell by 1.03 mW (5.2%), 0.24 mW under the goal of
18.95 mW. The sign-off's figure came 0.27 mW under the trial's estimate, as
release 1.2's did. The abstract equals release 1.1's byte for byte.

5. What was not run
===================

Power recovery as a lever of its own was measured on trials only, since it
recovered nothing in the flow. The register latencies of lever 2 were
judged at the clock tree stage only. The SRAM figures remain estimates
from a typical-only view.
