Run r15: release 2.0's hand-off checks and its power by unit
============================================================

1. Rebuild
==========

A clean clone of commit ``468a08b`` was built with ``make signoff`` at eight
threads, beside other runs, in 91 minutes. Every level gave SIGNOFF PASS
with every project check passing::

    SIGNOFF PASS maunder_gemv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maunder_gemv-1.1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS maunder_gemv_1250: 30 passed; not applicable: lock, antenna, levels, faults

Release 1.0's checksums and release 2.0's (``make grade-checksums``) were all
OK, and release 1.1's GDS was ``c4d0b4b3...`` as released. Release 2.0's GDS
``4b03a4f4...`` is the file on which the checks below ran. The lock check
was not applicable in the clone, which has no locked copy beside it.

2. Power by class and unit
==========================

``scripts/power_split.py`` splits the sign-off's power of each instance on
the full-load window (``build/signoff/maunder_gemv_1250/power/instances.tsv``)
by cell class and by unit. Its totals equal the sign-off's, 30.34 mW and
5,350 um2 for release 2.0, and 22.79 mW and 4,273 um2 for release 1.0. The
tables stand in the design specification, section 13.3. The cells of each
lever of the power recovery took the following in release 2.0::

    lanes' constant bits           184 flip-flops    0.289 mW (1.57 uW each)
    broadcast level 2              512 flip-flops    1.370 mW, 16 gates 0.036 mW
    weight distribution register   448 flip-flops    1.226 mW, 16 gates 0.035 mW
    clock gate copies              220 gates         0.408 mW
    clock tree                     414 buffers       4.854 mW for 7,579 registers

For the merge of gate copies, the routed layout was timed at SS in OpenROAD
from the final DEF and the flow's parasitics with the functional
constraints, and the slack at every gate's test enable was read. Only 13 of
the 298 gates and copies have more than 35 ps, the worst has +5.1 ps
(``broadcast.copy[0].gate.gate_cell_copy1``), and no gate has more than
35 ps on every copy, so design review PR2 allows no merge. That timing is
the flow's, not the sign-off's, whose worst setup slack is +3.0 ps. Power
recovery after routing was not tried.

3. Tied register inputs
=======================

The flow checks now fail on a register input that a tie cell drives. Run on
release 2.0's stitched layout (``make ci-grade-flow``, which runs
``checks-tied-case TIED_INPUTS=184``), they failed on exactly 184 tied
inputs and on nothing else::

    FAIL register input lane[0].row.scaled_high_q[23]$_DFF_P_/D is driven by a tie cell
    the flow checks failed on the 184 tied register inputs alone, as they must

Release 1.0's stitched layout passed them (``make ci-flow``), and so did
release 2.1's, with 0 tied inputs.

4. Scan enable to scan_out
==========================

``make grade-scan-enable`` times ``scan_en`` through the ``scan_out`` gates
in scan shift on release 2.0's layout, with the script of release 1.1::

    PASS scan_en to scan_out, SS setup slack 3672.0 ps at scan_out[5]
    PASS scan_en to scan_out, FF hold slack 113.7 ps at scan_out[0]
    FAIL scan_en to scan_out, SS setup slack -3499.7 ps at scan_out[4]   (case, 9.9 ns outside)

``make grade-checks`` now runs it and its case.

5. Extra bench
==============

``tests/lane_extremes_tb.sv`` is a bench of the project's own, listed as
``[[extra_bench]]`` in the grade's and release 2.1's configurations. It
rotates extreme operands over every lane at nonzero scales and plays the
three G1 cases of ``tests/cases/g1_pairs.mem``. Its run ``+test=held``
holds the result port from the start with K = 128 and counts the weight
beats taken before ``wgt_tready`` stays low (31 for release 2.0, 30 for
release 2.1), and fails on any earlier drop of ``wgt_tready`` beyond the
four cycles at the start of a GEMV. The sign-off's mutant draw on release
2.0 (``--only bench,mutants``) then gave::

    30,all,caught,lane_extremes_tb.seed=2,"rtl/grade_1250/row_lane.sv:50: bit 13 of 'a ^ b' stuck at 1 ...
        in the logic of lane[4].row.segment_sum"
    note: all: 96.7% by the design's own bench alone, which is what binds at a release

The survivor of runs r13 and r14 is caught, and every drawn mutant is caught
or proved equivalent. A release run counts the design's own bench alone, so
there the figure stays 29 of 30. On a copy of the RTL with the same fault
written in, the bench failed on every propagate bit that can change a sum
(bits 2 to 13), and passed on bits 0, 1, 14 and 15, which never can. The
bench reads its G1 cases from the file and fails if the file is missing or
empty.

6. DRC windows
==============

See section 6 of run r16, which lists the further draws on release 2.0's and
release 2.1's GDS together.
