==============================================
Run r03: scan order by clock gate, delay cells
==============================================

1. Cause
========

The first sign-off (r02) passed, but hold repair placed 5,164 buffers, a
quarter of the synthesized cell count. A trial of the tree stage that
classified the hold misses before repair found three groups at 3 ps of
margin: 1,159 inputs of the weight and activation ports, 753 scan links and
18 other register inputs.

The scan links failed because the chains were ordered by location alone.
Nearly every link then joined two banks behind different clock gates, and
the 5% derate on the unshared part of their clock paths (about 170 ps at FF)
outweighed the flip-flop's clock-to-output. The port inputs fail because
their minimum delay of 0 counts from the mean clock arrival, at a register
that shares none of the capture register's clock path, so both derates of
the whole latency count against hold. The tree also left the banks behind
clock gates up to 57 ps after the rest (skew spent on setup), which made the
weight port's registers the latest of all. Hold repair could not use the
kit's delay cells, which the bar on small drive strengths shuts out, so a
port or link took two or three buffers.

2. Fix
======

The following changes went into one run:

- The chains are ordered by clock gate. Each gate's bank is a group, the 111
  flip-flops on the free clock form groups of 10 um square, and a chain walks
  each group in strips of 2.16 um. The chains keep their bands and their
  814 or 815 flip-flops.
- Hold repair may use the delay cells HB1xp67 to HB4xp67. They are released
  only for the call of hold repair, so setup repair still keeps to the
  larger cells.
- The tree is built with ``-max_skew 20`` (ps).
- The hold margin of repair went from 10 to 5 ps.

The SRAMs' clock gates stay joined behind the root buffer. They are clocked
about 115 ps (SS) and 70 ps (FF) ahead of the registers, which lets the SRAM
inputs meet their hold with no buffer, and the worst paths into those gates
(``scan_en`` to the gates' test enable) still have 215 ps of slack at FF and
are not the worst at SS.

3. Result
=========

The sign-off of the new layout passed every check but ``record``, as r02
did. Its figures are compared with r02's in the following table.

=================================== ============ ============
Figure                              r02          r03
=================================== ============ ============
Setup slack, func at SS             +22.0 ps     +31.2 ps
Hold slack, func at FF              +6.7 ps      +8.2 ps
Hold slack, func at SS              +20.7 ps     +29.8 ps
Hold buffers                        5,164        1,727
Hold cells on scan links            not counted  43
Placed cells (fill and taps aside)  27,086       23,645
Cell area                           4,527 um2    4,239 um2
Utilization                         57.5%        55.9%
Signal wire                         202.7 mm     199.2 mm
Clock latency at SS                 264 ps       268 ps
Clock skew at SS                    21.3 ps      13.3 ps
Port skew at SS (limit 47 ps)       11.3 ps      6.4 ps
Clock slew at TT (limit 60 ps)      26.5 ps      31.5 ps
Static IR drop, VDD and VSS         1.41, 1.54%  1.26, 1.46%
Power at TT, full load              71.0 mW      69.5 mW
Router and DRC markers              0, 0         0, 0
=================================== ============ ============

The hold cells that remain sit on the port inputs, about two a port. That is
what the port budget costs: at FF the two derates on 158 ps of latency, the
8 ps of uncertainty and the register's hold time come to about 30 ps.

The worst drop of VDD lies in the west column beside the south SRAM row, and
that of VSS in the pin channel of the north-west SRAM pair, both at clock
buffers. The map of the drop is ``r03_drop_map.png``, drawn by ``make
drop-map`` (``flow/drop_map.py``) from the sign-off's drop files (VDD
left, VSS right, north up, blue for no drop and red at the limit of 21 mV,
tiles of 2 um).

4. Estimates and what went unchecked
====================================

Every figure on a path into or out of an SRAM, and the SRAM's 5 mW share of
power and drop, rests on the typical-only view with the derates of the
constraints. The deck ran on 42 of the die's 208 windows of 10 um.
