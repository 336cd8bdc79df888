Run r20: releases 1.0, 1.1, 1.2, 2.0 and 2.1 from a clean clone
=================================================================

1. Run
======

A clean clone of commit ``3d9c53c`` was built with ``make signoff
TOOL_THREADS=8`` from an empty build folder, with a locked copy beside it.
It started at 21:24:03 and ended at 00:41:31 UTC (3 h 17 min) with exit
status 0. The machine ran release 1.2's DRC screening and draws beside it
(section 5), so the time is no measure of the flow. The later commits up to
the one that records this run change documents only.

2. Verdicts
===========

Each level gave SIGNOFF PASS, with its lock check passing::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.1: 31 passed; not applicable: antenna, levels, faults

Release 1.2 met both goals with the figures of run r19, 19.74 mW of
standard-cell power against 20.5 mW and 3,861 um2 of cells against
4,273 um2, and its record check held every recorded figure within 2% of
run r19's.

3. Project checks
=================

Every project check passed on every level. Those of the three levels built
anew from synthesis in release 1.1's core are given in the following table.

====================================== ==================== ==================== ====================
Check                                  Release 1.2          Release 2.0          Release 2.1
====================================== ==================== ==================== ====================
Scan shift                             PASS                 PASS                 PASS
Four-state, RTL, synthesis, final      PASS, PASS, PASS     PASS, PASS, PASS     PASS, PASS, PASS
SLVT share                             8.9%                 8.4%                 8.9%
Stalled and bubble power               7.5%, 7.5%           9.9%, 9.9%           12.3%, 12.3%
Own bench runs on the RTL              12 of 12             12 of 12             12 of 12
Model comparison, bad models           0 failures; each     0 failures; each     0 failures; each
                                       failed, as it must   failed, as it must   failed, as it must
scan_en to scan_out, SS setup          +3,602.5 ps          +3,672.0 ps          +3,734.7 ps
scan_en to scan_out, FF hold           +145.5 ps            +113.7 ps            +92.3 ps
scan_en check on the short budget      failed, as it must   failed, as it must   failed, as it must
Layout check, placed and routed        13 of 13, 13 of 13   13 of 13, 13 of 13   13 of 13, 13 of 13
Global route overflow                  0                    0                    0
====================================== ==================== ==================== ====================

Release 1.0's and 1.1's checks passed as well: scan shift, four-state,
SLVT share 7.1%, stalled and bubble power 7.0%, 12 of 12 bench runs, the
model comparison with 0 failures, the layout check 12 of 12, release 1.1's
``scan_en`` check at +3,656.3 ps setup and +123.5 ps hold with its short
budget failing, and a global route overflow of 0 on release 1.0's layout,
whose global route release 1.1 keeps.

4. Checksums
============

Release 1.0's (``make release-1.0-checksums``), release 1.2's
(``make release-1.2-checksums``), release 2.0's (``make grade-checksums``)
and release 2.1's (``make release-2.1-checksums``) checksums were all OK,
each for the GDS, the netlist, the SPEF and the five views. Release 1.1's
GDS was ``c4d0b4b3...``, release 1.2's ``e2a8a297...``, release 2.0's
``4b03a4f4...`` and release 2.1's ``70da9354...``, as their release notes
give. Release 1.2's clean build therefore equals the development build of
run r19, on whose GDS the DRC draws of section 5 ran.

5. DRC windows of release 1.2
=============================

Each sign-off ran the deck on 42 of the die's 208 windows and found no
marker. The further draws on release 1.2's GDS followed the method of run
r16, section 6: ``scripts/drc_screen.sh`` screened seeds, and
``scripts/drc_plan.py`` chose those that reach the windows not yet reached.
The draws ran as ``signoff run signoff/maunder_gemv_release_1_2.toml --only
drc --seed N -j 2``, three to six at a time, about 16 to 18 minutes each.
Four finished draws (seeds 9008, 9012, 9025 and 9110) were deleted by a
slip before they were listed, and ran again.

344 seeds were screened on release 1.2's GDS (``e2a8a297...``, which this
run's clean build equals), and 40 further draws ran (seeds 9001, 9002,
9008, 9009, 9010, 9012, 9017, 9025, 9029, 9034, 9036, 9045, 9047, 9057,
9059, 9060, 9069, 9070, 9075, 9084, 9085, 9090, 9096, 9100, 9109, 9110,
9116, 9118, 9119, 9124, 9126, 9133, 9137, 9139, 9209, 9222, 9243, 9315,
9328 and 9414; the last at ``-j 4``). Window 10,6 was drawn by one screened
seed only, 9414. Every draw passed with 0 markers. ``scripts/drc_windows.py``
on the 40 draws and the sign-off's own draw of run r19 gives::

    206 of 208 windows reached by 41 draws
    never reached: 11,14 11,15

``scripts/gds_changed_windows.py --flat`` on release 1.1's and release
1.2's GDS lists 204 windows within 1 um of a difference and leaves four
equal (11,14 11,15 12,14 12,15), at the keep-out, which release 1.1's draws
of run r12 reached on its own GDS. Every window of release 1.2 has
therefore been checked on its own shapes, 206 of them on its own GDS.
