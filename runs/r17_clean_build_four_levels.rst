Run r17: releases 1.0, 1.1, 2.0 and 2.1 from a clean clone
===========================================================

1. Run
======

A clean clone of commit ``29a163a`` was built with ``make signoff
TOOL_THREADS=8`` from an empty build folder. It started at 07:46:44 and
ended at 10:55:33 UTC (3 h 9 min) with exit status 0. The machine ran the
DRC screening and draws of run r16, section 6, beside it, up to 18 jobs on
15 cores, so the time is no measure of the flow. Commit ``29a163a`` differs
from ``97de335``, whose release 2.1 run r16 records, only in documents.

2. Verdicts
===========

Each level gave SIGNOFF PASS::

    SIGNOFF PASS maunder_gemv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.1: 31 passed; not applicable: antenna, levels, faults

The clone had no locked copy beside it when the first three levels ran, so
their lock check was not applicable. One was placed beside it before release
2.1's sign-off, whose lock check then passed, and ``signoff lock`` in the
clone gave ``LOCK PASS``. Release 2.1 met both goals: 26.58 mW of
standard-cell power against 28.8 mW, and 4,785 um2 of cells against
5,350 um2.

3. Project checks
=================

Every project check passed on every level. Those of release 2.0 and 2.1 gave
the following.

====================================== ========================== ==========================
Check                                  Release 2.0                Release 2.1
====================================== ========================== ==========================
Scan shift                             PASS                       PASS
Four-state, RTL, synthesis, final      PASS, PASS, PASS           PASS, PASS, PASS
SLVT share                             8.4%                       8.9%
Stalled and bubble power               9.9%, 9.9%                 12.3%, 12.3%
Own bench runs on the final netlist    12 of 12                   12 of 12
Model comparison, bad models           each failed, as it must    each failed, as it must
scan_en to scan_out, SS setup          +3,672.0 ps                +3,734.7 ps
scan_en to scan_out, FF hold           +113.7 ps                  +92.3 ps
scan_en check on the short budget      failed, as it must         failed, as it must
Layout check                           13 of 13                   13 of 13
====================================== ========================== ==========================

Release 1.0's and 1.1's checks passed as well (scan shift, four-state, SLVT
share 7.1%, stalled power 7.0%, 12 of 12 bench runs, layout check 12 of 12,
and release 1.1's scan_en check with +3,656.3 ps setup and +123.5 ps hold).
The flow checks on tied register inputs are not part of ``make signoff``.
They run in CI (``make ci-grade-flow`` and ``make ci-r21-flow``, run r15,
section 3).

4. Checksums
============

Release 1.0's checksums (``make release-1.0-checksums``), release 2.0's
(``make grade-checksums``) and release 2.1's (``make release-2.1-checksums``)
were all OK, each for the GDS, the netlist, the SPEF and the five views.
Release 1.1's GDS was ``c4d0b4b3...``, release 2.0's ``4b03a4f4...`` and
release 2.1's ``70da9354...``, as their release notes give.

5. DRC
======

Each sign-off ran the deck on 42 of the die's 208 windows and found no
marker. The further draws on release 2.0's and 2.1's GDS, which ran on this
run's build, are listed in run r16, section 6.
