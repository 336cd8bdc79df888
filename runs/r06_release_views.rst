=====================================================
Run r06: clean rebuild with views, release bars
=====================================================

1. Run
======

A fresh clone of commit ``61c9422`` was rebuilt with ``make signoff``, which
now also runs the layout check and builds and checks the hand-off views. The
same build was then judged against the release bars, with which nothing may
stand open::

    make signoff
    signoff run signoff/maunder_gemv.toml -j 8 --release

The first took 11 minutes 11 seconds and the second 6 minutes 28 seconds of
wall time, at eight threads.

2. Result
=========

Both runs gave SIGNOFF PASS. The layout and every figure equal those of r05,
since no input of the flow changed. The own checks gave the same figures as
in r05 (stalled 6.8%, bubble 6.8%, SLVT 7.5%, chains of 814 and 815
flip-flops), and the layout check passed 11 of 11. The summary of the release
run is::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  macros       7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 72 s
    PASS  corners      11 of 11 items passed, 75 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  lvs          7 of 7 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  rtl          7 of 7 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  power        3 of 3 items passed, 344 s
    PASS  exceptions   3 of 3 items passed, 351 s
    PASS  constrained  19 of 19 items passed, 351 s
    PASS  clocks       10 of 10 items passed, 352 s
    PASS  sdc          20 of 20 items passed, 354 s
    PASS  drc          3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  ir           2 of 2 items passed, 383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view check's summary is::

    corner figure                     port                   ps
    SS     largest input setup        wgt_tvalid          154.2
    SS     largest input hold         wgt_tdata[109]      172.1
    SS     shortest clock to output   res_tdata[63]       337.6
    SS     longest clock to output    wgt_tready          460.5
    FF     largest input setup        scan_en              61.2
    FF     largest input hold         wgt_tdata[67]       119.7
    FF     shortest clock to output   res_tdata[63]       195.4
    FF     longest clock to output    scan_out[6]         263.5
    733 ports, 76 outputs, 0 failures

3. What went unchecked
======================

The DRC deck ran on 42 of the die's 208 windows of 10 um, as in every run.
The SRAM figures are estimates, as in r05.
