Run r27: ten levels from a clean clone in one make signoff, and the DRC windows of the ECOs
===========================================================================================

1. Run
======

A clean clone of commit ``d8a866b``, beside the locked copy of the sign-off
limits, testbench and reference model, ran ``make signoff`` once, with its
build folder under the machine's cache and at the pinned eight threads. At
04:36, before its lane reached release 3.1's checks, the clone was moved on
to commit ``079987f``, which changes only the survivor proof of those checks
and documents; no part ran twice. CI on a clean clone of commit ``9c1d1ec``
and DRC draws on the three ECOs ran beside it, with a load of 6 to 30 on 15
cores. The parts' outcomes and times from ``build/signoff_parts/times.log``
are given in the following table.

=============== ======= ===========  =============== ======= ===========  =============== ======= ===========
Lane 1 part     Outcome Time         Lane 2 part     Outcome Time         Lane 3 part     Outcome Time
=============== ======= ===========  =============== ======= ===========  =============== ======= ===========
1.0 build       PASS    0:02:26      1.2 build       PASS    0:02:51      3.0 build       PASS    0:02:57
1.1 build       PASS    0:01:49      1.2 sign-off    PASS    0:16:06      3.0 sign-off    PASS    0:15:27
1.0 sign-off    PASS    0:16:09      1.2 checks      PASS    0:21:34      3.0 checks      PASS    0:21:31
1.0 checks      PASS    0:06:03      1.3 build       PASS    0:04:03      3.1 build       PASS    0:02:37
1.1 sign-off    PASS    0:11:05      1.3 sign-off    PASS    0:21:49      3.1 sign-off    PASS    0:23:36
1.1 checks      PASS    0:07:47      1.3 checks      PASS    0:20:24      3.1 checks      PASS    0:20:34
grade build     PASS    0:14:29      1.4 build       PASS    0:02:39      2.1 build       PASS    0:05:38
grade sign-off  PASS    0:15:53      1.4 sign-off    PASS    0:15:57      2.1 sign-off    PASS    0:15:15
grade checks    PASS    0:31:13      1.4 checks      PASS    0:17:58      2.1 checks      PASS    0:22:04
(lane ended)                         (lane ended)                         2.2 build       PASS    0:03:02
(lane ended)                         (lane ended)                         2.2 sign-off    PASS    0:15:05
(lane ended)                         (lane ended)                         2.2 checks      PASS    0:24:55
=============== ======= ===========  =============== ======= ===========  =============== ======= ===========

The run ended with ``make signoff ended after 2:54:01, 30 of 30 parts
passed``. Lane 1 ended at 1 h 47 min, lane 2 at 2 h 5 min and lane 3 at
2 h 54 min. A sign-off part passes when the command exits 0, which SIGNOFF
OPEN does.

2. Results
==========

The sign-offs gave the following verdicts, with the lock check passing on
each::

    SIGNOFF OPEN maunder_gemv (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN maunder_gemv-1.1 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv-1.2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv-1.3 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv_1250 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv_1250-2.1 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv_256x128 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv_256x128-3.1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

The seven earlier levels are OPEN on the locked testbench's runs
``+test=reset_mid`` and ``+test=reset_min`` in the bench and at gate level,
and on coverage and mutants, which need every run to pass, as
``tb/pending`` lists; release 3.0 and release 3.1 are OPEN on the power
goal. Every other check passed on every level, the record check included,
so the figures of releases 1.4, 2.2 and 3.1 are those of run r26 within 2%,
and their checksums held. Release 1.4 and 3.1's mutants check now finds no
survivor: the extra bench's ``+test=reset_last +seed=1`` catches the mutant
of run r26, section 4, and the control draw counts 20 of 20 with the extra
bench (19 of 20 by the locked testbench alone, against a bar of 14).

Every project check passed, and the failing cases failed as they must. The
project's bench-sim gave 10 passes and 2 listed misses on each of the seven
earlier levels and 12 passes on each ECO. The checksums of releases 1.0,
1.2, 1.3, 1.4, 2.0, 2.1, 2.2, 3.0 and 3.1 held, release 1.1's GDS was
``c4d0b4b3...`` as released, release 1.3's ``1_synth.v`` and
``3_5_place.def`` equal release 1.2's, and each ECO's kept change list
equals its query. The global route overflow read 0 on every layer of the
five earlier layouts that it reads, and 4 on M6 on release 3.0's.

3. CI
=====

``.ci/run`` on a clean clone of commit ``9c1d1ec`` passed its 40 steps in
1,851 s, beside this run and the DRC draws. After the run and the draws had
ended, a second clean clone of the same commit passed them in 1,184 s
(19.7 min) with nothing else on the machine, within CI's 20-minute aim. The
six steps of releases 1.4, 2.2 and 3.1 are among them.

4. DRC windows of the ECOs
==========================

Each sign-off runs the deck on 42 of the die's 208 windows. The ECOs change
metal (releases 1.4 and 2.2) or metal and a few cells (release 3.1), so a
window that no change comes near holds the shapes of the release that it
changes, and the draws of that release checked it: every window of
releases 1.3 and 2.1 (runs r23 and r16), and 184 of release 3.0 (run r25).
``scripts/gds_changed_windows.py`` compared each GDS with the released one
and listed the windows within 1 um of a difference, with ``--flat`` for
release 3.1, whose cells differ::

    release 1.4: 38 of 208 windows within 1.0 um of a difference
    release 2.2: 38 of 208 windows within 1.0 um of a difference
    release 3.1: 46 of 208 windows within 1.0 um of a difference

The changed windows lie along the new ``rst_n`` branch across the die, in
lines 7 and 8 (lines 3 and 4 in release 3.1), and along the east column.
``scripts/drc_screen.sh`` listed the windows of screened seeds (1.4: 9401
to 9580, 180 seeds; 2.2: 9401 to 9540, 140; 3.1: 9401 to 9480, 80), and
``scripts/drc_plan.py`` chose the seeds that reach the changed windows. The
draws ran as ``signoff run CONFIG --only drc --seed N -j 2``, each in 10 to
13 minutes. Every draw passed with 0 markers that the sign-off judges:

* release 1.4: seeds 9401, 9411, 9418, 9422, 9436, 9439, 9452, 9456, 9485
  and 9519;
* release 2.2: seeds 9401, 9402, 9404, 9408, 9415, 9418, 9421, 9441, 9451
  and 9456;
* release 3.1: seeds 9401, 9402, 9403, 9404, 9406, 9408, 9412, 9413, 9414,
  9415, 9417, 9420, 9421, 9422, 9427, 9441, 9471, 9473, 9475 and 9478.

``scripts/drc_windows.py`` on the finished draws and each level's own
sign-off draw of this run gives the following.

============ ================ ================ ==================================
Release      Changed windows  Reached          Not reached
============ ================ ================ ==================================
1.4          38               36               7,8 and 10,4
2.2          38               37               7,8
3.1          46               43               4,4, 8,4 and 10,4
============ ================ ================ ==================================

No screened seed draws the windows not reached, which lie over the SRAMs or
beside them, where few signal wires run. Release 1.4 has thus been checked
in 206 of its 208 windows and release 2.2 in 207. Release 3.1's draws also
reached six of the windows that release 3.0's never reached and that the
change leaves alone (2,5, 2,7, 2,11, 10,6, 9,13 and 6,14), so those are now
checked for both. Release 3.1 has been checked in 190 of its windows, and
release 3.0 in 190: the 18 not checked are 4,4 to 4,11, 8,4 to 8,11 and
8,14 in both, 10,4 in release 3.1 and 2,4 in release 3.0, whose draw of 2,4
was on release 3.1's changed shapes.

5. What failed or was not run
=============================

* Releases 3.0 and 3.1 miss the power goal and are not signed off.
* The earlier releases keep the reset fault, and their sign-offs are OPEN.
* DRC has not checked windows 7,8 and 10,4 of release 1.4, 7,8 of release
  2.2, and 18 windows each of releases 3.0 and 3.1, most of them over the
  SRAMs (section 4).
