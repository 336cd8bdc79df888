Run r12: release 1.1 from a clean clone
=========================================

1. Run
======

A fresh clone of commit ``83bcefb`` was built from an empty build folder and
then judged against the release bars, each configuration in a run of its
own::

    make signoff
    signoff run signoff/maunder_gemv.toml -j 8 --release --out build/signoff/release_1_0
    signoff run signoff/maunder_gemv_release_1_1.toml -j 8 --release --out build/signoff/release_1_1

``make signoff`` rebuilt release 1.0, judged it, built release 1.1 on its
routed layout and judged that, in 24 minutes 3 seconds of wall time at eight
threads. The two release runs took 13 minutes 21 seconds together. DRC draws
on the release 1.1 layout ran beside them at four threads each.

2. Result
=========

Every run gave SIGNOFF PASS, and every project check passed on both
releases::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 31 passed; not applicable: antenna, levels, faults

The first two lines are those of ``make signoff``, the last two those of the
release runs. The project's checks printed, for release 1.0 and then for
release 1.1::

    scan shift PASS                       scan shift PASS
    four-state final PASS                 four-state final PASS
    PASS SLVT share 7.1% within 35%       PASS SLVT share 7.1% within 35%
    stall_power_pct 7.0                   stall_power_pct 7.0
    bubble_power_pct 7.0                  bubble_power_pct 7.0
    12 of 12 bench runs passed in 2.0 s   12 of 12 bench runs passed in 2.3 s
    layout check passed: 12 of 12         layout check passed: 12 of 12
    733 ports, 76 outputs, 0 failures     733 ports, 76 outputs, 0 failures
    0 failures, tolerance 0.05 ps         0 failures, tolerance 0.05 ps

Release 1.1 also printed::

    the kept change list equals the query
    PASS scan_en to scan_out, SS setup slack 3656.3 ps at scan_out[4]
    PASS scan_en to scan_out, FF hold slack 123.5 ps at scan_out[1]
    the scan_en check failed on the short budget, as it must
    spare cells   PASS  220 gates in 20 clusters, 16 in use, clear of chains, clock and keep-out

``make release-1.0-checksums`` found release 1.0's GDS, netlist, parasitics
and five views equal to its release notes (``OK`` on all eight). Release
1.1's GDS has the SHA-256 ``c4d0b4b3...`` of the layout of run r11, so the
DRC draws below, made on that file, hold for this build. Its kept views
equal ``views/``, and the record check held 20 figures of each release to
``runs/signoff.csv``. The figures equal those of r11.

3. Mutant draws
===============

The testbench now checks every SRAM access against the access rule of the
design specification (section 6). The sign-off's mutant draws with seeds 1,
4 and 5, whose four survivors were open in release 1.0, and the default draw
were run again on the sources of this commit with ``signoff run ... --only
mutants --seed N -j 4``. The results are given in the following table.

======= ============ ============ ==================================================
Draw    All          Control      Survivors
======= ============ ============ ==================================================
default 30 of 30     20 of 20     none
1       30 of 30     20 of 20     none (``write_select``, ``write_valid_q`` caught)
4       30 of 30     20 of 20     none (the configuration's valid bit caught)
5       29 of 30     20 of 20     one
======= ============ ============ ==================================================

The survivor of draw 5 is::

    survivor 24 (all): rtl/result_drain.sv:62: bit 0 of '2'(full_q[0]) + 2'(full_q[1])'
    stuck at 0, in the logic of drain.reserved_next

With one drain entry full the mutant counts none. ``full_next`` then differs
from the design only when one entry is full and another row block either
finished at the last edge or finishes at the next. ``full_next`` acts only
through ``stall_q``, and only when a further row block would complete at the
edge after next, so two row blocks would have to complete within two edges
of each other. Every row block has at least eight items (K of at least 128),
and the pipeline holds one item a stage in order, so the last items of two
row blocks are at least eight advancing edges apart. ``stall_q`` is
therefore the same in every reachable state, and no output, SRAM pin or
stored word can differ. This is reasoning, not a proof, and the mutant stays
listed. The mutant of the configuration's valid bit (draw 4) accepts a
configuration at the first edge of a reset and reads an SRAM before the
reset clears it. The ports never show it, and a directed test at the end of
``+test=reset_min`` lets the access check catch it. The bench with each of
the three old patches of ``tests/cases/`` failed, in Verilator and in the
team's simulator.

4. DRC windows
==============

Each sign-off run checks 42 of the die's 208 windows. On the release 1.1
layout, whose GDS this run rebuilt byte for byte, 129 further draws ran with
``signoff run signoff/maunder_gemv_release_1_1.toml --only drc --seed N
--out ... -j 4`` (or ``-j 3``), two to four side by side: seeds 101 to 197,
214, 227, 1069, 3001 to 3019 and 4001 to 4010. Every draw passed with 0
markers. ``scripts/drc_windows.py``, which now reads the window GDS records
directly and took a few seconds a draw, listed the windows of every draw.
They reached 202 of the 208 windows. The six never reached were::

    10,3 5,5 10,5 2,11 10,12 10,15

The draw follows the seed, so a seed draws the same windows on both
layouts. Seeds 214, 227 and 1069 were chosen because their release 1.0
draws reached windows 10,0 and 11,0, which the change touches, and they did
so again here (10,0 in draws 214 and 227, 11,0 in draw 1069). ``scripts/gds_changed_windows.py`` compared the two GDS
files' routing layer by layer. They differ on M1 to M6 and V1 to V5 only,
and only within 1 um of 19 windows::

    7,0 7,1 8,0 8,1 9,0 9,1 10,0 10,1 10,2 11,0 11,1 11,2 11,5 12,0 12,1 12,2 12,3 12,4 12,5

The six windows above are not among them, so they hold the same shapes in
both layouts. The listing of all 182 further draws of release 1.0, which
passed with 0 markers, reached 207 of its 208 windows, all but 8,14, and
these six among them. Every window of release 1.1 has therefore been checked
on its own shapes, 202 of them on its own GDS. The comparison of a GDS with
itself listed no window. The claim rests on the deck judging a window by the
shapes within 1 um of it, which the rules' spacings of well under 1 um
support.

5. ECO stage repairs, trials
============================

The ECO stage's hold, slew and load repairs had never run. Each was tried
once on a copy of release 1.0's routed layout, with release 1.1's patched
sources and a constraint made deliberately tighter in a scratch copy, with
no change list. These layouts are trials only and were not kept.

With the hold uncertainty raised from 8 to 16 ps, the stage found hold at
-0.0 ps at FF, added 1,243 delay cells and resized 74, moved no cell, routed
2,569 nets again (on M1 to M7, so such a repair is not metal-only) and ended
with hold at +5.1 ps at FF and setup at +21.0 ps at SS, in 5 seconds. With
the hold uncertainty at 30 ps it added 5,685 delay cells and still left hold
at -4.1 ps, and it stopped with ``violations remain after the ECO: hold``,
as it must.

With ``set_max_transition 150`` and ``set_max_capacitance 20`` on the design,
the stage found 361 slew and 427 load violations at SS. Its repair added
1,067 buffers and resized 452 cells, which left 19 and 61, but also took
setup to -67.3 ps at SS and hold to -2.7 ps at FF. The stage runs each
repair once, in the order load and slew, setup, hold, on what it found
before repairing, so it does not mend what an earlier repair breaks. It
stopped with ``violations remain after the ECO: setup, hold, slew, cap``.

6. What went unchecked
======================

The survivor of draw 5 stands on reasoning. The model comparison samples the
nominal and outer points of each table, not the points between. The ECO
stage's repairs ran only on the trials above, and its slew and load repair
left setup and hold broken there. The SRAM figures are estimates.
