Run r25: seven levels from a clean clone in one make signoff, and release 3.0's DRC windows
=============================================================================================

1. Run
======

A clean clone of commit ``dc9e7d9``, beside the locked copy of the sign-off
limits, testbench and reference model, ran ``make signoff`` once, from start
to end, with its build folder under the machine's cache and at the pinned
eight threads. The parts ran in three lanes, release 3.0 in a lane of its
own. CI on a clean clone of commit ``75f9a61`` and release 3.0's DRC draws
ran beside it (sections 3 and 4), with a load of 10 to 33 on 15 cores. The
parts' outcomes and times from ``build/signoff_parts/times.log`` are given in
the following table.

=============== ======= ===========  =============== ======= ===========  =============== ======= ===========
Lane 1 part     Outcome Time         Lane 2 part     Outcome Time         Lane 3 part     Outcome Time
=============== ======= ===========  =============== ======= ===========  =============== ======= ===========
1.0 build       PASS    0:04:17      1.2 build       PASS    0:05:08      3.0 build       PASS    0:05:14
1.1 build       PASS    0:03:19      1.2 sign-off    PASS    0:26:10      3.0 sign-off    PASS    0:26:29
1.0 sign-off    PASS    0:27:44      1.2 checks      PASS    0:30:45      3.0 checks      PASS    0:30:22
1.0 checks      PASS    0:08:51      1.3 build       PASS    0:03:37
1.1 sign-off    PASS    0:13:44      1.3 sign-off    PASS    0:14:26
1.1 checks      PASS    0:11:05      1.3 checks      PASS    0:24:21
grade build     PASS    0:09:09      2.1 build       PASS    0:07:38
grade sign-off  PASS    0:13:55      2.1 sign-off    PASS    0:14:39
grade checks    PASS    0:34:28      2.1 checks      PASS    0:28:47
=============== ======= ===========  =============== ======= ===========  =============== ======= ===========

The run ended with ``make signoff ended after 2:38:04, 21 of 21 parts
passed``. Lane 1 ended at 2 h 7 min, lane 2 at 2 h 38 min and lane 3 at
1 h 5 min. A sign-off part passes when the command exits 0, which SIGNOFF
OPEN does, so release 3.0's part passed with its goal open. No part was run
again and nothing in the build folder was touched by hand.

2. Results
==========

The sign-offs gave the following verdicts, with the lock check passing on
each, since the locked copy stood beside the clone::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN maunder_gemv_256x128 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

Release 3.0's one open item is its goal on standard-cell power, 18.989 mW
against 18.95 mW, as listed in ``tb/pending`` (run r24); its record check
compared its figures with those of run r24 and passed. Every project check
passed, and the failing cases failed as they must: the ``scan_en`` check on
its short budget on releases 1.1 to 3.0, the model comparison on its four
short models on releases 1.2, 1.3, 2.0, 2.1 and 3.0, and the bench on
release 3.0's SRAM model with its two parts swapped. The checksums of
releases 1.0, 1.2, 1.3, 2.0, 2.1 and 3.0 held (eight views each, ``OK``),
release 1.1's GDS was ``c4d0b4b3...`` as released, and release 1.3's
``1_synth.v`` and ``3_5_place.def`` equal release 1.2's. The global route
overflow read 0 on every layer of the five earlier layouts that it reads,
and 4 on M6 on release 3.0's, as in run r24. Release 3.0's clean build
equals its development build byte for byte, so its figures are those of run
r24 to the last digit.

3. CI
=====

``.ci/run`` on a clean clone of commit ``75f9a61`` passed its 33 steps in
3,203 s, beside ``make signoff`` and the first DRC draws. Release 3.0's five
steps took 7 min 45 s of that. CI was not timed alone in this run; run
r23 timed the 28 earlier steps alone at 941 s.

4. DRC windows of release 3.0
=============================

Each sign-off runs the deck on 42 of the die's 208 windows. Further draws on
release 3.0's development GDS (``9946751d...``, which this run's clean build
equals) followed the method of run r22, section 4: ``scripts/drc_screen.sh``
listed the windows of screened seeds, ``scripts/drc_plan.py`` chose the
seeds that reach the windows not yet reached, and the draws ran as
``signoff run signoff/maunder_gemv_256x128.toml --only drc --seed N -j 2``.
