Run r14: release build of the three levels from a clean checkout
================================================================

1. Run
======

A clean clone of commit ``fe093d4`` was built with ``make signoff`` at eight
threads, in 54 minutes 15 seconds. It rebuilt release 1.0, release 1.1 and
the 1,250 MHz grade, each with its whole sign-off, views and the project's
checks, and then ran the sign-off of each level against its release bars::

    make signoff
    signoff run signoff/maunder_gemv_1250.toml -j 8 --release
    signoff run signoff/maunder_gemv.toml -j 8 --release
    signoff run signoff/maunder_gemv_release_1_1.toml -j 8 --release

2. Result
=========

The outcome of each level is given in the following table.

============================ ============================== ================================
Level                        ``make signoff``               Project's checks
============================ ============================== ================================
``maunder_gemv`` (1.0)       SIGNOFF PASS, 28 passed        all pass; checksums of release
                                                            1.0 all OK
``maunder_gemv-1.1``         SIGNOFF PASS, 30 passed        all pass; GDS ``c4d0b4b3...`` as
                                                            released
``maunder_gemv_1250`` (2.0)  SIGNOFF PASS, 30 passed,       all pass
                             record within its bars
============================ ============================== ================================

The grade's checks gave these lines::

    scan shift PASS
    four-state rtl PASS, four-state synth PASS, four-state final PASS
    PASS SLVT share 8.4% within 35%
    stall_power_pct 9.9, bubble_power_pct 9.9
    12 of 12 bench runs passed
    0 failures, tolerance 0.05 ps
    the model comparison failed on the short_between model, as it must
    layout check passed: 13 of 13

The grade's GDS, netlist, parasitics and views are byte-equal to those of the
development build of run r13 (release notes, section 8.3), so the layout is
deterministic at eight threads. The sign-off's lock check was not applicable
in the clone, which has no locked copy beside it; the working tree passed
``signoff lock``. The release-bar runs are given in section 3.

Only documents, the flow checks' handling of tied register inputs (used by
CI alone), the target ``grade-checksums`` and the checksums file changed
after that commit; none of them is an input of a layout stage.

3. Release bars
===============

The three release-bar runs took 20 minutes in all, and each ended with
nothing open::

    SIGNOFF PASS maunder_gemv_1250: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 30 passed; not applicable: lock, antenna, levels, faults

Not run here: further DRC draws of the grade beyond the 42 windows of each
sign-off run, and a check of the project's own on the path from ``scan_en``
to ``scan_out`` in scan shift for the grade.
