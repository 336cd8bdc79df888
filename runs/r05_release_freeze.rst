================================================
Run r05: clean rebuild, sign-off and RTL freeze
================================================

1. Run
======

A fresh clone of commit ``ad97aa4`` was built from an empty build folder and
judged by the whole sign-off and the project's own checks, at eight
threads::

    make signoff

It took 9 minutes 39 seconds of wall time, of which the flow from RTL to GDS
took about 40 seconds and the sign-off about 6 minutes.

2. Sign-off
===========

The sign-off passed with nothing pending. Its summary lines are::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  macros       7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  slack        36 of 36 items passed, 65 s
    PASS  corners      11 of 11 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 83 s
    PASS  routing      6 of 6 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 149 s
    PASS  power        3 of 3 items passed, 246 s
    PASS  bench        15 of 15 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 304 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  drc          3 of 3 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  rtl          7 of 7 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 354 s
    PASS  clocks       10 of 10 items passed, 354 s
    PASS  constrained  19 of 19 items passed, 354 s
    PASS  sdc          20 of 20 items passed, 355 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Own checks
=============

The scan shift simulation, the four-state runs, the threshold share and the
stalled-power check all passed. Their lines are::

    SCAN chain 0  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 1  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 2  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 3  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 4  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 5  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 6  length  814  inverts 0  first known bit after  814 shifts  mismatches 0
    SCAN chain 7  length  815  inverts 1  first known bit after  815 shifts  mismatches 0
    PASS SLVT share 7.5% within 35%
    stall         1.5589     6.8%
    stall_power_pct 6.8
    bubble        1.5577     6.8%
    bubble_power_pct 6.8
    four-state rtl PASS
    four-state synth PASS
    four-state final PASS

4. Figures
==========

The main figures of the run are given in the following table.

==================================== ==========================
Figure                               Value
==================================== ==========================
Die                                  121.554 x 156.600 um
Die area                             19,035 um2
Synthesized cells                    19,900
Placed cells (fill and taps aside)   23,645
Cell area                            4,239 um2
Utilization after routing            55.9%
Setup slack, func at SS              +31.2 ps
Hold slack, func at FF               +8.2 ps
Setup slack, shift at SS             +6,548 ps
Clock latency and skew at SS         268 ps, 13.3 ps
Port skew at SS                      6.8 ps
Clock slew at TT                     31.5 ps
Static IR drop                       1.46% (10.2 mV)
Power at TT, full load               69.5 mW, SRAMs 46.9 mW
Router and DRC markers               0, 0
Throughput                           63.5 nonzeros a cycle
Coverage, lines and branches         100%, 100%
Mutants caught                       30 of 30, 20 of 20
==================================== ==========================

5. RTL freeze
=============

No report of this run or of r02 to r04 calls for an RTL change, and
coverage is 100% of lines and branches. The RTL is frozen at commit
``ba22a27`` (``rtl/`` unchanged since), with the outline above. A later RTL
change needs a reason from a report, a review or a failing test.

6. Estimates and what went unchecked
====================================

Every figure on a path into or out of an SRAM, and the SRAMs' share of power
and drop, rests on the typical-only view with the derates of the
constraints, and is an estimate. The DRC deck ran on 42 of the die's 208
windows of 10 um. Glitch power is not counted, since the activity comes from
a simulation without delays.
