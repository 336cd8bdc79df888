Run r22: clean build of six levels in two lanes
================================================

1. Run
======

A clean clone of commit ``32b0613`` ran ``make signoff`` with its build
folder under the machine's cache, at the pinned eight threads. The parts
ran in two lanes side by side (releases 1.0, 1.1 and the 1,250 MHz grade;
releases 1.2, 1.3 and 2.1), each part after the one before it in its lane,
and DRC draws on release 1.3's development GDS ran beside them (section
4). The parts' outcomes and times from ``build/signoff_parts/times.log`` are
given in the following table.

=============== ============= ===========  =============== ============= ===========
Lane 1 part     Outcome       Time         Lane 2 part     Outcome       Time
=============== ============= ===========  =============== ============= ===========
1.0 build       PASS          0:03:35      1.2 build       PASS          0:04:29
1.1 build       PASS          0:02:44      1.2 sign-off    PASS          0:24:33
1.0 sign-off    PASS          0:27:49      1.2 checks      PASS          0:31:05
1.0 checks      PASS          0:07:20      1.3 build       PASS          0:04:12
1.1 sign-off    PASS          0:16:11      1.3 sign-off    PASS          0:15:36
1.1 checks      PASS          0:12:38      1.3 checks      PASS          0:27:38
grade build     PASS          0:10:55      2.1 build       PASS          0:06:23
grade sign-off  PASS          0:16:12      2.1 sign-off    PASS          0:12:45
grade checks    PASS          0:37:19      2.1 checks      FAIL, again   0:24:15
=============== ============= ===========  =============== ============= ===========

The whole took 2 h 33 min against run r20's 3 h 17 min for five levels one
after another. Lane 1 ended at 2 h 15 min and lane 2 at 2 h 33 min.

Release 2.1's checks failed on a full disk, not on the design::

    mkdir: cannot create directory 'build/release_2_1/staging': No space left on device
    sha256sum: write error

The build folders of this run, of the development builds and of the DRC
draws had filled the machine's disk. Older build folders of earlier runs
were deleted, and the part's goals (``release-2.1-checks``,
``release-2.1-checksums``, ``release-2.1-overflow``) ran again alone in the
same build folder (section 2). A first attempt through the part's own
target (``make signoff-2.1-checks``) started its prerequisite parts again
and was stopped after three builds that found nothing to do. The run as a
whole is therefore not one uninterrupted ``make signoff``.

2. Results
==========

Every sign-off gave SIGNOFF PASS::

    SIGNOFF PASS maunder_gemv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.2: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.3: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.1: 30 passed; not applicable: lock, antenna, levels, faults

The lock check had nothing to compare in the clone, which has no locked
copy beside it. The development runs in the working copy passed it (runs
r19 and r21). Release 1.3 gave the figures of run r21 to the last digit
(18.711 mW, +31.3 ps, +4.7 ps). The checksums of releases 1.0, 1.2, 1.3 and
2.0 held, release 1.1's GDS was ``c4d0b4b3...`` as released, release 1.3's
netlist and placed layout equalled release 1.2's, and the global route
overflow read 0 on every layer of every layout. On release 1.3 the project's
checks gave eight chains without a mismatch in scan shift, an SLVT share of
5.8%, stalled and bubble windows at 6.3% of the full-load figure, and no
model arc shorter than the block's (0 failures at a tolerance of 0.05 ps).

Release 2.1's goals, run again alone in the same build folder after the
disk was cleared, passed in 11 minutes: its checks with their bad inputs,
its checksums and its overflow of 0. So every sign-off of this run passed,
and every project check passed, release 2.1's on the second attempt.

3. CI
=====

``.ci/run`` on a clean clone of commit ``212221f`` passed 28 steps in
2,689 s, beside this run's first hour and DRC draws, with a load of about 30
on 15 cores. Release 1.3's one step, its early sign-off on release 1.2's
stitched layout, took 145 s alone afterwards.

4. DRC windows of release 1.3
=============================

Each sign-off runs the deck on 42 of the die's 208 windows. Further draws on
release 1.3's development GDS (``9bbeb1c4...``, which this run's clean build
equals) followed the method of run r16, section 6: 169 seeds were screened
(9001 to 9085 and 9201 to 9284) with ``scripts/drc_screen.sh``, and
``scripts/drc_plan.py`` chose the seeds that reach the windows not yet
reached. The draws ran as ``signoff run signoff/maunder_gemv_release_1_3.toml
--only drc --seed N -j 2``, three to five at a time, 14.5 to 19.6 minutes
each. 33 draws reached their verdict (seeds 9001, 9002, 9007, 9008, 9010,
9012, 9017, 9019, 9024, 9029, 9032, 9034, 9036, 9045, 9053, 9057, 9058,
9059, 9060, 9069, 9070, 9075, 9076, 9085, 9202, 9209, 9215, 9219, 9222,
9229, 9231, 9263 and 9275). Every draw passed with 0 markers
that the sign-off judges.

At about 09:00 the machine's disk filled. Five draws that were running
ended in SIGNOFF ERROR and 13 more failed at their start. None of them was
counted, and each that ran again is counted once, by its run that reached
its verdict. ``scripts/drc_windows.py`` on the finished draws and the
development build's own whole sign-off gives::

    194 of 208 windows reached by 34 draws
    never reached: 2,3 5,3 2,5 5,5 10,6 2,9 10,9 7,11 9,14 10,14 11,14 12,14 7,15 11,15

``scripts/gds_changed_windows.py --flat`` on release 1.2's and release
1.3's GDS lists 200 windows within 1 um of a difference and leaves eight
equal (9,14 9,15 10,14 10,15 11,14 11,15 12,14 12,15), at the keep-out. Of
the windows never reached, 9,14, 10,14, 11,14 and 12,14 are among those, and
release 1.2's draws reached 9,14, 10,14 and 12,14 on its own GDS (run r20),
while 11,14 equals release 1.1's shapes, which its draws reached (run r12).
11,15 equals release 1.1's shapes too. The other nine (2,3 2,5 2,9 5,3 5,5 7,11
7,15 10,6 10,9) differ from both earlier releases and were drawn by no
screened seed, so 199 of the 208 windows have been checked on release 1.3's
shapes or on equal ones, and nine have not. Each of those is drawn by about
one seed in a hundred, and run r20 needed 344 screened seeds to reach
release 1.2's.

5. What failed or was not run
=============================

Release 2.1's checks failed once on the full disk (section 1). The DRC
campaign did not reach every window of release 1.3 (section 4): the
screening ran at about one seed a minute beside this run, and was stopped at
169 seeds so that the draws had the cores.
