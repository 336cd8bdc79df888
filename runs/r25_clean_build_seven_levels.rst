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
110 seeds were screened (9001 to 9017, 9061 to 9077, 9121 to 9137 and 9301
to 9359; the listing of seed 9138, cut off when its screening was stopped,
is a fault and was not counted), and 40 draws reached their verdict: seeds 9002,
9003, 9004, 9007, 9008, 9009, 9011, 9012, 9013, 9061, 9063, 9065, 9066,
9067, 9069, 9070, 9073, 9075, 9076, 9077, 9123, 9126, 9127, 9128, 9130,
9135, 9137, 9304, 9306, 9307, 9317, 9318, 9326, 9328, 9334, 9338, 9344,
9352, 9353 and 9358. Every draw passed with 0 markers that the sign-off
judges. They took 15 to 40 minutes each, two to eight at a time.
``scripts/drc_windows.py`` on the finished draws and the development
build's own sign-off gives::

    184 of 208 windows reached by 41 draws
    never reached: 2,4 4,4 8,4 2,5 4,5 8,5 4,6 8,6 10,6 2,7 4,7 8,7 4,8 8,8 4,9 8,9 4,10 8,10 2,11 4,11 8,11 9,13 6,14 8,14

Twenty of the 24 windows never reached lie over the SRAMs, in columns 2, 4
and 8 between lines 4 and 11, where only the M5 to M7 buses and the grid
cross, and no screened seed draws them. The draw favours windows with more
signal wires, so a window over an SRAM is drawn by about one seed in a
hundred, and release 1.3 needed 414 screened seeds to reach all of its
windows (run r23). The layout of release 3.0 differs from every earlier
release's, so no window is covered by equal shapes of another release.

5. What failed or was not run
=============================

* Release 3.0's goal on standard-cell power stays open (run r24).
* 24 of release 3.0's 208 DRC windows have not been checked.
* CI was not timed alone.
* The screening was stopped twice before its lists ended, at seeds 9018,
  9078 and 9138 and at 9360, to free the machine for the sign-off parts and
  the draws.
