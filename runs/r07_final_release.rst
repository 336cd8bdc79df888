==============================================
Run r07: final clean rebuild and release bars
==============================================

1. Run
======

A fresh clone of commit ``cdd645e`` was rebuilt with ``make signoff`` and the
same build was judged against the release bars::

    make signoff
    signoff run signoff/maunder_gemv.toml -j 8 --release

The first took 11 minutes 35 seconds and the second 6 minutes 15 seconds of
wall time, at eight threads. Since r06, ``make signoff`` also holds the
routed layout to the layout check and runs the twelve testbench runs in the
team's simulator, and the planted faults cover every check of the layout
check. No input of the layout changed.

2. Result
=========

Both runs gave SIGNOFF PASS, and the project's checks passed with the
figures of r06. Their closing lines were::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    four-state rtl PASS
    four-state synth PASS
    four-state final PASS
    PASS SLVT share 7.5% within 35%
    stall_power_pct 6.8
    bubble_power_pct 6.8
    12 of 12 bench runs passed in 2.1 s
    layout check passed: 11 of 11
    733 ports, 76 outputs, 0 failures
    layout check passed: 11 of 11

The second layout check is that of the routed layout. The release run gave
the same figures as r05 and r06: setup +31.2 ps at SS, hold +8.2 ps at FF,
drop 1.46%, 69.5 mW at TT, 23,645 placed cells, port skew 6.8 ps, clock skew
13.3 ps and clock slew 31.5 ps.

3. Further DRC windows
======================

Each sign-off run checks 42 of the die's 208 windows of 10 um. On the same
layout, eight further draws with ``--only drc --seed N`` for N from 5 to 12
each passed, after the three draws of r04 (seeds 2 to 4). The windows that
no draw reached were not counted.

4. CI
=====

``bash .ci/run`` in a fresh clone of the same commit, with an environment
that held only ``PATH`` and ``CI``, ended with::

    9 passed, 0 failed

in 2 minutes 33 seconds.
