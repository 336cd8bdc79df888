Run r10: release 1.0 rebuilt from its commit
==============================================

1. Run
======

Before any change for release 1.1, a fresh clone of commit ``fc6a638``, the
last commit of release 1.0, was rebuilt from an empty build folder with the
Makefile of that commit::

    make signoff

It took 10 minutes 27 seconds of wall time at eight threads.

2. Result
=========

The run gave SIGNOFF PASS, and every project check passed::

    SIGNOFF PASS maunder_gemv: 30 passed; not applicable: frozen, antenna, levels, faults
    scan shift PASS
    four-state final PASS
    PASS SLVT share 7.1% within 35%
    stall_power_pct 7.0
    bubble_power_pct 7.0
    12 of 12 bench runs passed in 1.7 s
    layout check passed: 12 of 12
    733 ports, 76 outputs, 0 failures

The GDS, the netlist, the parasitics and the five kept views had the SHA-256
of the release notes, byte for byte. The figures equal those of r09: setup
+29.1 ps at SS, hold +8.5 ps at FF, drop 1.42%, 69.7 mW at TT and 24,138
placed cells, 240 of them spare. This build is the start of the release 1.1
change, and its routed layout is the one that the change list of release 1.1
was chosen on.

3. What went unchecked
======================

Only the checks of release 1.0 ran. The DRC deck ran on its 42 windows of
this run's seed.
