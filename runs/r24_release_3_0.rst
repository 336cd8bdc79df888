Run r24: release 3.0, the derivative on four 256x128 SRAMs
==========================================================

1. Change
=========

Release 3.0 builds each bank of the activation buffer from one
``fakeram_256x128`` (design specification, section 16). Its sources are
release 1.3's with ``release_3_0/rtl.patch`` and ``release_3_0/flow.patch``,
and its layout is built from synthesis in its own build folder
(``make release-3.0``, about four minutes to GDS at eight threads, the views
included). Releases 1.0, 1.1 and 1.3 were built beside it, release 1.1 for
the frozen table's start and release 1.3 for the comparisons below.

Before any layout the derivative's sources, bench, coverage and mutants
passed (``signoff run ... --only lock,design,bench,coverage,mutants``): 100%
of lines and branches, 96.7% of the drawn mutants and 100% of the control
ones, with the project's 256x128 model. The same bench with the model's
two parts swapped failed its SRAM check on every write (256 errors in the
workload run).

2. Floorplan at placement and global route
==========================================

The first placement put the band at y 34.56 to 118.56 um with channels of
8.34 um and a gap of 9.63 um. Its worst placement slack was -124.2 ps
against release 1.2's -83.0 ps, on the scale multiply of lanes 4 and 6
(``sum_q`` to ``scaled_q``), whose front stages sit north of the band and
whose accumulators sit beside the drain in the south-east, as in release
1.2. The read path was placed as the plan has it: each half's bank select in
its channel (x 35.6 to 36.7 um for half 0), the read-data register in the
gap (x 58.2 to 62.2 um, y 31.6 to 63.2 um, beside the SRAMs' read pins).
The half select went to half 1's channel and the broadcast copies to the
west column and half 0's channel. The cells in each part of the band are
given in the following table, from the final layout.

============== ========= ======= ========= ================================================
Region         Rows um2  Cells   Fill (%)  Largest groups
============== ========= ======= ========= ================================================
spine gap      473       1,225   43.9      read-data register 87, broadcast 64, lanes 109
channel 0      364       873     41.0      broadcast 91, lanes 115
channel 1      364       605     26.5      write and sequencer registers 54, lane 5 23
west column    848       1,329   39.9      weight unpacker 425, lanes 244, broadcast 51
east column    836       572     17.7      activation input 233, write register 92
============== ========= ======= ========= ================================================

The first global route left an overflow of 4, all on M6, at the edges of
half 0's bank 1 and half 1's bank 0 next to the channels, at y 42 to 47 um
beside the SRAMs' read pins (``make release-3.0-overflow``). The route stage
finished with 0 router violations, and the sign-off's routing check passed.
The four gcells are listed in section 5 as not fixed.

The clock tree stage's repairs took the layout to +15.8 ps, and the routed
layout, after the recovery stage and hold repair, to +19.2 ps at SS on the
flow's extraction, with no violation left for the ECO stage. The path
classes of the final layout are those of the design specification, section
16.6: the stall, broadcast and SRAM paths keep 170 to 610 ps, and the lanes
set the worst slack, as in release 1.3.

3. Sign-off
===========

The first sign-off stopped on the frozen check, which reads release 1.1's
final layout with the level's abstracts and found no abstract for its
``fakeram_256x64``::

    ERROR frozen       0 of 1 items passed, 71 s
    [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) ...

The configuration now names ``fakeram_256x64`` as a macro of the kit as
well, with its model. The check then read the start and passed (7 of 7),
and the macros check notes that ``fakeram_256x64`` is not placed at this
level. The second sign-off gave::

    OPEN  goals        6 of 7 items passed, 0 s
            fail stdcell_power_mw: 18.989 (at most 18.95) [open: ...]
    SIGNOFF OPEN maunder_gemv_256x128 (not signed off): 29 passed; open: goals

Its figures are given in the following table, beside release 1.3's sign-off
on the same machine.

=================================== ============== ==============
Figure                              Release 1.3    Release 3.0
=================================== ============== ==============
setup at SS, ``func`` (ps)          +31.3          +27.9
hold at FF (ps)                     +4.7           +4.9
IR drop                             1.17%          1.10% (7.7 mV)
cell area (um2)                     3,747.5        3,738.5
synthesized cells                   18,081         17,935
wire length (um)                    177,456        173,588
SRAM power (mW)                     46.88          43.44
standard-cell power (mW)            18.711         18.989
total power (mW)                    65.59          62.43
clock latency, skew (ps)            285.9, 18.7    268.2, 23.0
=================================== ============== ==============

The project's checks passed on the final layout (``make
release-3.0-checks``): scan shift through eight chains of 693 and 694
flip-flops, the four-state runs on the RTL, synthesized and final netlists,
an SLVT share of 5.2%, stalled and bubble power of 6.3% of full load, the
twelve bench runs in the team's simulator, the timing models against the
block and their four bad models, ``scan_en`` in scan shift and its short
budget, the layout check on the placed and routed layouts with the pins
against release 1.1's abstract, and the bench on the swapped model. The
abstract equals release 1.1's (``make release-3.0-lef-compare``).

4. Standard-cell power
======================

The goal of 18.95 mW is missed by 0.039 mW. By the sign-off's per-instance
power, release 3.0's standard cells take 0.28 mW more than release 1.3's.
Repair buffers take 0.17 mW more (1,270 against 1,186), and those on the
broadcast's nets to the operand registers of lanes 7 and 3 alone 0.09 mW
(137 buffers against 25). The read-data register's output nets take
0.05 mW more, and the broadcast 0.05 mW more. The lanes' operand registers
sit in the west half of each lane strip, beside the weight unpacker, and
with one row of SRAMs the broadcast copies stand in the west column, north
copy at y 59 to 78 um, 60 um from the north lanes' operands.

Three placements of the read path were priced by ``make
release-3.0-power-estimate``, the flow's extraction with the activity of the
first sign-off, which reads the first layout 1.3% above the sign-off. The
trials and their figures are given in the following table.

============================================================= ========== ======== ============
Trial                                                         Estimate   Change   Setup SS,
                                                              (mW)       (mW)     flow (ps)
============================================================= ========== ======== ============
A, read path left to global placement (released)              19.231              +18.7
B, broadcast copies held at the gap's ends through global     19.620     +0.389   +15.2
placement, 8 registers a row at the band's edge
C, half select moved beside the read-data register in the     19.543     +0.312   +9.8
gap after global placement
============================================================= ========== ======== ============

Trial B cut the worst placement slack from -124 to -55 ps but added 166
repair buffers and 120 clock buffers, since the operand registers stayed in
the west of each lane strip. Trial C put the select in the gap
(x 58.2 to 62.4 um) and raised the flip-flops' power by 0.27 mW and the
other buffers' by 0.08 mW. Neither was kept. The figure stands at 18.989 mW
in ``tb/pending`` with its cause, and the README says that release 3.0 is
not signed off. Trial A is rebuilt byte for byte from the committed flow
(checksums in ``release_3_0/release_3_0.sha256``).

5. What failed or was not run
=============================

* The standard-cell power goal, as above. Trials B and C are the two
  further attempts, and the flow's placement seed and density were not
  changed.
* The overflow of 4 on M6 in the first global route was not removed.
* The sign-off's DRC ran on 42 of the 208 windows. Further draws are the
  subject of run r25.
* The SRAM figures rest on the kit's typical view and are estimates.
