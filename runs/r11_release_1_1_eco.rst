Run r11: release 1.1, the scan_out gate as a metal-only change
================================================================

1. Run
======

Release 1.1 gates each ``scan_out`` port with ``scan_en`` on the routed
layout of release 1.0 (run r10), from spare gates alone. The change list was
chosen by query on that layout (``make eco-changes``), applied by the ECO
stage to a copy of the sources with the patches of ``eco/release_1_1/``
(``make release-1.1``, 21 seconds), and the views, the project's checks and
the sign-off of release 1.1 then ran on the result::

    make release-1.1-views release-1.1-checks
    signoff run signoff/maunder_gemv_release_1_1.toml -j 8 --record

The sign-off took 6 minutes 14 seconds at eight threads. Four decisions came
from the runs on the way, each given below with what failed.

2. Decisions
============

The first change list took four chains to a cluster, with the ``AOI21`` and
``OAI21`` of each cluster as NANDs (their third input left tied low) and its
``NOR2`` gates as inverters. The sign-off failed it on the port rule::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            scan_out[2], scan_out[3], scan_out[6], scan_out[7]

An ``INVx1`` passes that rule and a ``NOR2`` does not, so each chain now takes
a ``NAND2x1`` and an ``INVx1``, two chains a cluster, from clusters ``c05``,
``c15``, ``c06`` and ``c14``.

Left to itself, the router took M7 for two of the eight ``scan_out`` nets,
although the pins lie on M4 and M6. Lowering the detailed router's top layer
to M6 routed 754 other nets again, because they have wire on M7, and a
layer bound in the global router alone did not keep the two nets off M7.
The router's own per-net layer range, given by a hook, kept every net routed
again within M2 to M6.

The first functional constraints held ``scan_en`` at 0 by case analysis. The
design review (E1) showed that this also drops the timing of ``scan_en`` to
6,608 scan-enable and test-enable pins that release 1.0 times. The
constraints now set only the path from ``scan_en`` to ``scan_out`` false.
With that timing in place the router's timing-driven choices moved the wires
of two other nets near cluster ``c14`` (``_07420_`` and ``net1233``) on M2
to M4. With no timing-driven priority in the global router one was left, and
with ``detailed_route -no_timing`` as well none.

The timing models, written without the functional false path so that they
keep ``scan_out``'s arcs, gained a combinational arc from ``scan_en`` to each
``scan_out``, which the model writer's rewrite did not know
(``no rule for the cell_rise table of combinational at scan_out[7]``). The
writer and the comparison now take combinational arcs. At the nominal load,
between the table's load points, ``scan_out``'s late arcs were then 0.06 ps
short of the block, beyond the 0.05 ps tolerance, and the tables of the
``scan_out`` ports now hold the midpoints of their load intervals as well.

3. Result
=========

The sign-off of release 1.1 gave SIGNOFF PASS, and every project check of
release 1.1 passed::

    SIGNOFF PASS maunder_gemv-1.1: 30 passed; not applicable: antenna, levels, faults, record
    scan shift PASS
    four-state final PASS
    PASS SLVT share 7.1% within 35%
    stall_power_pct 7.0
    12 of 12 bench runs passed in 1.7 s
    layout check passed: 12 of 12
    spare cells                  PASS  220 gates in 20 clusters, 16 in use, clear of chains, clock and keep-out
    733 ports, 76 outputs, 0 failures
    0 failures, tolerance 0.05 ps
    PASS scan_en to scan_out, SS setup slack 3656.3 ps at scan_out[4]
    PASS scan_en to scan_out, FF hold slack 123.5 ps at scan_out[1]

The frozen check compared the final DEF with release 1.0's::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass layer/V6: 0 changes
    pass layer/M7: 0 changes
    ...
    pass layer/V9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The equivalence check, with ``scan_out`` no longer among the inserted ports,
proved ``scan_out`` equal to the RTL's 0 with ``scan_en`` at 0 (``equiv`` 6
of 6, ``rtl`` 7 of 7). The ECO stage's report gives the 48 connections, the
32 nets routed again, 4 of them ``scan_en`` nets that kept 35 to 167 of
their wire lines, the layers ``M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45
VIA56`` and no other net whose wires moved.

The figures before (r10) and after are given in the following table. The
``scan_out`` slacks were read by one openroad session for each mode and
corner on the sign-off's layout and parasitics of each run, from the chain
end's clock to the port. The path from ``scan_en`` is the project's own
check, ``make scan-enable``.

====================================== ================== ==================
Figure                                 r10 (release 1.0)  r11 (release 1.1)
====================================== ================== ==================
Setup slack, func at SS                +29.1 ps           +29.1 ps
Hold slack, func at FF                 +8.5 ps            +8.5 ps
Setup slack, shift at SS               +6,533.1 ps        +6,532.9 ps
clk to scan_out, func setup at SS      +168.9 ps          +56.3 ps
clk to scan_out, func hold at FF       +69.8 ps           +99.3 ps
clk to scan_out, shift setup at SS     +6,697.9 ps        +6,585.3 ps
scan_en to scan_out, shift setup at SS no path            +3,656.3 ps
scan_en to scan_out, shift hold at FF  no path            +123.5 ps
Placed cells, spare gates in use       24,138, 0          24,138, 16
Cells added, removed, moved, resized   n/a                0, 0, 0, 0
Nets routed again                      n/a                32
Layers with changed wires              n/a                M1 to M6, V1 to V5
Wire length                            202,093 um         202,768 um
Static IR drop                         1.42% (9.9 mV)     1.42% (9.9 mV)
Power at TT                            69.67 mW           69.67 mW
Stalled and bubble power               7.0%, 7.0%         7.0%, 7.0%
====================================== ================== ==================

The functional setup of ``scan_out[6]`` falls by 112.6 ps, as its chain now
runs to cluster ``c14`` and back, and keeps 56.3 ps.

4. What went unchecked
======================

The DRC deck ran on the 42 windows of this run's seed; the further draws on
the release 1.1 layout are recorded with the release run. The equivalence
checks see only the functional side of the gate, and the shift side rests on
the scan shift simulation. The ECO stage's hold, slew and load repairs were
not needed and have still not run. The SRAM figures are estimates.
