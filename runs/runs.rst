====
Runs
====

Each run that decided something is listed below, with a record of its own
beside this file. Slacks are those of the sign-off at SS (setup) and FF
(hold) on the extracted layout, except for a run that stopped at placement,
whose slacks are the flow's own estimate at SS. Overflow is that of global
routing, DRC counts the markers that the sign-off judges (the rules that
stock blocks break too aside), and area is the cell area without fill and
taps (for r01, that of the scanned netlist). Cells are the placed cells
without fill and taps, spares included, and the spare cells are also counted
apart. Rows r16 and r17 give release 2.1's layout, row r15 release 2.0's,
row r18 a trial of release 2.1's clock tree that is not released (its DRC
was not run), rows r19 and r20 release 1.2's, rows r21 to r23 release 1.3's,
rows r24 and r25 release 3.0's, the derivative on 256x128 SRAMs, and the
rows of runs r26 and r27 the ECOs of releases 1.4, 2.2 and 3.1, one row
each.

The overflow of rows r15 on is the total of the router's final congestion
report, read by ``make overflow`` (the tools' layer, tools/README.rst, names
the report): the route stage's first global route run again on the level's
clock tree database ``4_cts.odb``, with the routing layers and layer
adjustment of the flow settings it was built from, each layer's overflow
read too, and checked against the usage over capacity of the database's
gcell grid. The flow's own route stage prints no overflow and writes its
congestion report only when overflow remains, so its silence alone does not
read 0. Every layer, M2 to M7, read 0 on release 2.0's database (r15), on
release 2.1's (r16, r17), on the trial's, which its build folder still
holds (r18), and on release 1.3's (r21 to r23, ``make release-1.3-overflow``), as
on release 1.0's, whose global route release 1.1 keeps. Release 3.0's read
4, all on M6 (r24, ``make release-3.0-overflow``). The ECOs of run r26
keep the global route of the release that each changes, so their overflow
is that release's. The
reading reports overflow where there is some: with the layer adjustment at
0.85 release 1.0's database read 130,950, and with signals on M2 to M4 alone
23,230. The figure is that of the first global route, before the route
stage's repairs route again. The records of runs r09 to r14 do not say where
their 0 came from. They give the router's and the DRC's markers (0 and 0),
which count detailed routing violations, and the route stage has never
printed the global route's overflow, so their 0 did not come from this
reading, though it gives 0 on the layouts of releases 1.0 and 2.0 that rows
r09 to r14 built. The overflow of rows r02 to r08 is not read. Their records
give only the router's and the DRC's markers, and the layouts of those runs
were not rebuilt and read.

===  =============================  ==============  ========  ========  =========  ========  ===  ==========  ======  ======
Run  Purpose                        Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells   Spares
===  =============================  ==============  ========  ========  =========  ========  ===  ==========  ======  ======
r01  first synthesis, lane count    placement       -15.0     -40.0     n/a        n/a       n/a  3,890       21,589  0
r02  first sign-off                 FAIL (record)   +22.0     0         +6.7       not read  0    4,527       27,086  0
r03  scan order, delay cells        FAIL (record)   +31.2     0         +8.2       not read  0    4,239       23,645  0
r04  clean build, figures recorded  sign-off, PASS  +31.2     0         +8.2       not read  0    4,239       23,645  0
r05  clean clone, RTL freeze        sign-off, PASS  +31.2     0         +8.2       not read  0    4,239       23,645  0
r06  views, release bars            sign-off, PASS  +31.2     0         +8.2       not read  0    4,239       23,645  0
r07  final rebuild, release bars    sign-off, PASS  +31.2     0         +8.2       not read  0    4,239       23,645  0
r08  spares, ECO stage, models      sign-off, PASS  +29.1     0         +8.5       not read  0    4,273       24,138  240
r09  release 1.0, release bars      sign-off, PASS  +29.1     0         +8.5       0         0    4,273       24,138  240
r10  release 1.0 from its commit    sign-off, PASS  +29.1     0         +8.5       0         0    4,273       24,138  240
r11  release 1.1, scan_out gate     sign-off, PASS  +29.1     0         +8.5       0         0    4,273       24,138  240
r12  release 1.1, release bars      sign-off, PASS  +29.1     0         +8.5       0         0    4,273       24,138  240
r13  1,250 MHz grade closure        sign-off, PASS  +3.0      0         +3.9       0         0    5,350       32,948  240
r14  clean build, three levels      sign-off, PASS  +3.0      0         +3.9       0         0    5,350       32,948  240
r15  release 2.0 hand-off checks    sign-off, PASS  +3.0      0         +3.9       0         0    5,350       32,948  240
r16  release 2.1, power recovery    sign-off, PASS  +2.3      0         +7.6       0         0    4,785       30,010  240
r17  clean build, four levels       sign-off, PASS  +2.3      0         +7.6       0         0    4,785       30,010  240
r18  2.1 clock tree trial, 45 ps    ECO, FAIL       +8.7      0         -0.4       0         n/a  4,592       27,571  240
r19  release 1.2, power recovery    sign-off, PASS  +32.8     0         +7.0       0         0    3,861       21,990  240
r20  clean build, five levels       sign-off, PASS  +32.8     0         +7.0       0         0    3,861       21,990  240
r21  release 1.3, clock tree, hold  sign-off, PASS  +31.3     0         +4.7       0         0    3,748       20,635  240
r22  clean build, six levels        sign-off, PASS  +31.3     0         +4.7       0         0    3,748       20,635  240
r23  six levels uninterrupted, DRC  sign-off, PASS  +31.3     0         +4.7       0         0    3,748       20,635  240
r24  release 3.0, 256x128 SRAMs     sign-off, OPEN  +27.9     0         +4.9       4         0    3,739       20,559  240
r25  clean build, seven levels      sign-off, OPEN  +27.9     0         +4.9       4         0    3,739       20,559  240
r26  release 1.4, reset hold ECO    sign-off, PASS  +31.3     0         +4.7       0         0    3,748       20,635  240
r26  release 2.2, reset hold ECO    sign-off, PASS  +2.6      0         +7.7       0         0    4,785       30,010  240
r26  release 3.1, reset hold ECO    sign-off, FAIL  +16.5     0         +4.9       4         0    3,739       20,572  240
r27  clean build, ten levels, 1.4   sign-off, PASS  +31.3     0         +4.7       0         0    3,748       20,635  240
r27  clean build, ten levels, 2.2   sign-off, PASS  +2.6      0         +7.7       0         0    4,785       30,010  240
r27  clean build, ten levels, 3.1   sign-off, OPEN  +16.5     0         +4.9       4         0    3,739       20,572  240
===  =============================  ==============  ========  ========  =========  ========  ===  ==========  ======  ======
