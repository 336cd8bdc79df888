Run r23: six levels from a clean clone in one make signoff, and release 1.3's last DRC windows
==============================================================================================

1. Run
======

A clean clone of commit ``91d0424``, beside the locked copy of the sign-off
limits, testbench and reference model, ran ``make signoff`` once, from start
to end, with its build folder under the machine's cache and at the pinned
eight threads. The parts ran in the two lanes of run r22. DRC screening and
draws on release 1.3's development GDS ran beside its first 90 minutes
(section 3), which made the sign-off parts of that time slower than in run
r22. The parts' outcomes and times from ``build/signoff_parts/times.log`` are
given in the following table.

=============== ======= ===========  =============== ======= ===========
Lane 1 part     Outcome Time         Lane 2 part     Outcome Time
=============== ======= ===========  =============== ======= ===========
1.0 build       PASS    0:04:23      1.2 build       PASS    0:05:20
1.1 build       PASS    0:03:05      1.2 sign-off    PASS    0:46:37
1.0 sign-off    PASS    0:46:59      1.2 checks      PASS    0:29:02
1.0 checks      PASS    0:07:49      1.3 build       PASS    0:04:22
1.1 sign-off    PASS    0:13:09      1.3 sign-off    PASS    0:13:09
1.1 checks      PASS    0:09:59      1.3 checks      PASS    0:24:00
grade build     PASS    0:07:54      2.1 build       PASS    0:05:54
grade sign-off  PASS    0:16:26      2.1 sign-off    PASS    0:12:49
grade checks    PASS    0:31:14      2.1 checks      PASS    0:29:01
=============== ======= ===========  =============== ======= ===========

The run ended with ``make signoff ended after 2:52:25, 18 of 18 parts
passed``. Lane 1 ended at 2 h 21 min and lane 2 at 2 h 52 min. Releases
1.0's and 1.2's sign-offs took 47 minutes each against 28 and 25 in run
r22, since they ran beside the screening and the first three draws (a load
of about 30 on 15 cores). The other parts took within about six minutes of
their times in run r22, either way. No part was run again and nothing in
the build folder was touched by hand, so this is one uninterrupted ``make
signoff``.

2. Results
==========

Every sign-off gave SIGNOFF PASS, and the lock check passed on each, since
the locked copy stood beside the clone::

    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv-1.3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250-2.1: 31 passed; not applicable: antenna, levels, faults

Every project check passed, and their failing cases failed as they must: the
``scan_en`` check on its short budget on releases 1.1 to 2.1, and the model
comparison on its four short models on releases 1.2, 1.3, 2.0 and 2.1, as
the parts' logs show. Release 1.0's part runs no failing case; CI runs those
of the 941 ps block. The checksums of releases 1.0, 1.2, 1.3, 2.0 and 2.1
held (eight views each, ``OK``), release 1.1's GDS was ``c4d0b4b3...`` as
released, and ``make release-1.3-netlist-compare`` found release 1.3's
``1_synth.v`` and ``3_5_place.def`` equal to release 1.2's. The global route
overflow read 0 on every layer, M2 to M7, of each of the five layouts that
it reads. Release 1.3's sign-off gave the figures of runs r21 and r22 to the
last digit: 65.591 mW, of which 46.880 mW the SRAMs', so 18.711 mW of
standard cells against the goal of 18.95 mW, 3,747.5 um2 of cells against
3,861.3, setup +31.3 ps at SS against the floor of +10 ps, and hold +4.7 ps
at FF. Its scan shift ran eight chains with no mismatch.

3. DRC windows of release 1.3
=============================

Each sign-off runs the deck on 42 of the die's 208 windows. Run r22 left
nine windows that no draw had reached on release 1.3's shapes (2,3 2,5 2,9
5,3 5,5 7,11 7,15 10,6 10,9), and five (9,14 10,14 11,14 12,14 11,15) that
were reached only on release 1.2's or 1.1's equal shapes. The method was
that of run r22, section 4, on the same development GDS (``9bbeb1c4...``):

* ``scripts/drc_screen.sh`` listed the windows of 245 further seeds (9086 to
  9200, 9285 to 9412, 9414 and 9415), six at a time, at about 67 s a seed
  on an idle core. With run r22's 169, 414 seeds are screened. Every listing
  held 42 windows, and none was a fault. Of the nine, window 10,6 is drawn by
  one of the 245 (seed 9414), and each of the other eight by two to six.
* Draws of ``signoff run signoff/maunder_gemv_release_1_3.toml --only drc
  --seed N -j 2``: seeds 9096, 9148 and 9286 while the screening went on,
  then 9104, 9166, 9285 and 9414 for the last windows of the nine, and the
  seeds that ``scripts/drc_plan.py`` chose for the other five (9106, 9116,
  9126, 9137 and 9220). Each of the twelve took 15 to 27 minutes and reached
  its verdict (SIGNOFF PARTIAL, as with ``--only``), with the drc check
  passed, 0 markers that the sign-off judges, and the GDS ``9bbeb1c4...``
  as its input in its report. The rules that stock blocks break too gave
  27,850 to 31,213 markers a draw, which the sign-off does not judge.

``scripts/drc_windows.py`` on the 46 draws that reached their verdict (the
development build's whole sign-off, run r22's 33 draws and these 12) gives::

    208 of 208 windows reached by 46 draws
    never reached: none

So every window of release 1.3 has been checked on its own shapes, each
with 0 markers. The windows of the twelve draws of this run were those that
their screening listed.

4. Release 1.0's window 8,14
============================

Release 1.0's 182 further draws reached 207 of its 208 windows, all but
8,14 (run r12). ``scripts/gds_changed_windows.py`` on release 1.0's and
release 1.1's GDS from this run's build folder lists the 19 windows of run
r12, section 4, and 8,14 is not among them::

    19 of 208 windows within 1.0 um of a difference
    changed windows: 7,0 7,1 8,0 8,1 9,0 9,1 10,0 10,1 10,2 11,0 11,1 11,2 11,5 12,0 12,1 12,2 12,3 12,4 12,5

Window 8,14 therefore holds the same shapes in both layouts, and release
1.1's draws reached it on their GDS (run r12, section 4, lists only six
other windows as not reached). So every window of release 1.0 has been
checked on its own shapes or on equal ones, 207 of them on its own GDS.

5. CI
=====

After the ``make signoff`` had ended, ``.ci/run`` ran on a clean clone of
commit ``b5da8af`` (commit ``91d0424`` with the Makefile's mode for one part
of ``make signoff`` alone), with an empty environment but for ``PATH`` and
nothing else running on the machine. It passed all 28 steps in 941 s
(``28 passed, 0 failed``), against 2,689 s under load in run r22. Release
1.3's one step, its early sign-off, was among them. The commits after
``b5da8af`` change documents only.

6. What failed or was not run
=============================

Nothing failed. The DRC screening and draws ran beside the first 90
minutes of the ``make signoff``, which stretched two of its sign-off parts
(section 1). ``make -n signoff-parts`` prints the same commands at commit
``b5da8af`` as at ``91d0424``, but the ``make signoff`` of this run was on
``91d0424`` and has not been run again at the later commit.
