==================================
Maunder-GEMV design specification
==================================

1. Design
=========

Maunder-GEMV is one slice of the decode accelerator's matrix-vector engine.
It multiplies a 2:4-sparse INT4 weight matrix, streamed from HBM, by an INT8
activation vector held in on-block SRAM, and returns exact INT32 row sums.
The chip carries 32 copies, one for each pair of HBM pseudo-channels.

The block is hardened as one flat level, ``maunder_gemv``, in ASAP7. It runs
at 941 ps (1.0625 GHz) at the slow corner (SS, 0.63 V, 100 C), holds eight
``fakeram_256x64`` macros, and has one clock and one reset. Its planned size
is about 20,000 synthesized and 24,000 placed cells at eight lanes, the most
that the plan allows. The first estimate of 50,000 placed cells was high, and
was corrected from the first synthesis (run r01). The ports, data formats and
outcomes at the ports are given in the interface specification.

2. Targets
==========

The targets of the block are listed in the following table. They are the
specification's and are not relaxed.

================================== =============================================
Target                             Value
================================== =============================================
Core clock                         941 ps at SS 0.63 V 100 C, hold also at FF
Clock uncertainty                  28 ps setup, 8 ps hold
On-chip variation                  5% early and late on cells and nets
Weight port delay                  375 ps in and out
Activation, result port delay      470 ps in and out
Scan port delay, functional mode   470 ps in and out
Reset input delay                  420 ps
Scan shift                         100 MHz, all ports 3 ns in and out
Starting utilization               54%
SLVT share                         at most 35% of cells
Static IR drop                     at most 3% per rail, each SRAM at 5 mW
Stalled standard-cell power        at most 18% of full-load power
Throughput                         at least 60 nonzeros a cycle (64 peak)
Routing                            signals on M1 to M7, supply grid up to M9
Size                               about 20,000 synthesized cells, at most 40,000
Outline                            121.554 x 156.600 um, die at most 19,036 um2
================================== =============================================

3. Units
========

Each unit is one module in one file. The units are listed in the following
table.

=================== ======================================================================
Module              Contents
=================== ======================================================================
``maunder_gemv``    top: reset pipeline and unit instances
``weight_unpacker`` weight skid buffer, ``wgt_tready`` register, distribution register
``act_buffer``      activation input buffer, write registers, eight ``sram_256x64``,
                    read-data register with bank select
``act_broadcast``   two register levels from the read-data register to the lanes
``row_lane``        one output row: operand registers, select, multiply, sum, scale,
                    accumulate; ``LANES`` = 8 copies
``result_drain``    row-sum buffer and the 64-bit result stream
``sequencer``       configuration decode, counters, read addresses, half control,
                    weight stream state, ``stall_q``
``sram_256x64``     one ``fakeram_256x64`` and its clock gate
``clock_gate``      one ASAP7 integrated clock gate, test enable on ``scan_en``
=================== ======================================================================

4. Pipeline
===========

4.1 Compute pipeline
--------------------

The compute pipeline is counted from the read address register. An item is
one weight beat and the activation word that it meets. An item whose address
is registered at edge 0 reaches every lane's operand registers at edge 5,
which is the five-cycle limit on the broadcast. The stages are given in the
following table.

===== ================================================== ===========================================
Edge  Activation path                                    Weight path
===== ================================================== ===========================================
0     read address register (``sequencer``)
1     SRAM registered read
2     read-data register, bank and half select
3     broadcast level 1, two copies
4     broadcast level 2, one copy for each lane pair     skid buffer head into distribution register
5     lane activation operand register                   lane segment register
6     select and multiply, eight products
7     segment sum
8     scaled segment sum
9     accumulator, and row-sum register at a row's end
===== ================================================== ===========================================

Every stage carries a valid bit, and the items of one GEMV follow each other
in read order: row block by row block, and within a row block word 0 to
``W-1``. Read addresses therefore run four cycles ahead of the weight beat
that they meet. A weight beat leaves the skid buffer at edge 4 only together
with a valid item.

4.2 Arithmetic widths
---------------------

The widths follow from the value ranges in the interface specification. A
product is 12 bits, a segment sum 15 bits, a scaled sum 23 bits and the
accumulator 32 bits. No stage saturates or rounds.

4.3 Start and end of a GEMV
---------------------------

The sequencer issues the reads of a GEMV only when its configuration has been
accepted and its flagged first beat is at the head of the skid buffer. The read
path then fills for four cycles before that beat leaves. A pause in the weight
stream between GEMVs therefore never holds the previous GEMV's results, at the
cost of four cycles a GEMV.

The next configuration is accepted once the last read of the current GEMV has
issued. With ``swap`` set, the half given up returns to loading only when its
last read word has left the SRAM output into the read-data register, because
a write clock edge would overwrite the SRAM output that a stalled pipeline
still needs.

5. Flow control and stall
=========================

One register, ``stall_q`` in the sequencer, holds the compute pipeline: the
read address, the SRAM reads, the read-data register, the broadcast, the
weight distribution, the lane stages and the drain's input. When it is 0,
each stage with valid input data advances. When it is 1, no pipeline register
loads.

``stall_q`` is computed one cycle ahead. It is set when the next edge would
pop a weight beat that the skid buffer will not hold, or would complete a row
block for which the drain has no free entry. The first case uses the skid
buffer occupancy and ``wgt_tvalid``, the second the drain occupancy and
``res_tready``. These two inputs and ``act_tvalid``, which sets the
activation input buffer's occupancy and ``act_tready``, are the only ports
that reach logic ahead of a register.

Datapath register banks are held by their clock gates and control registers by
their enables. A bank's clock gate opens only when ``stall_q`` is 0 and the
data entering the bank is valid. The datapath therefore stops in a stall and
in a bubble between GEMVs alike. Each SRAM has its own gate, which opens for a
read only when the pipeline advances, and for each write. The macro's output
register therefore holds its word through a stall, and idle macros are not
clocked.

The activation load path and the drain's output side are not held by the
stall. ``wgt_tready`` and ``act_tready`` are registered. The weight skid
buffer is deep enough that no beat is lost or repeated under any pattern of
valid and ready, and a continuously valid stream passes at one beat a cycle.

6. Activation buffer
====================

6.1 Organization
----------------

The eight SRAMs form two halves of 512 words of 128 bits (8,192 bytes each).
SRAM number ``4h + 2b + m`` holds half ``h``, bank ``b`` and 64-bit part
``m`` (0 for bits 63..0). Word ``w`` of a half lies in bank ``w mod 2`` at
row ``w/2``, so consecutive reads alternate banks. Every access clocks the two
SRAMs of one bank together, with the same address and write enable, and each
SRAM takes its own part of the word.

6.2 SRAM accesses
-----------------

In functional mode an SRAM is clocked only through its own clock gate, with
chip enable asserted, and only for the accesses given in the following table,
where ``w`` is the word and item edges are those of section 4.1.

====== ========================================== ====================== ==========================
Access Edge                                       Bank clocked           Pins at the edge
====== ========================================== ====================== ==========================
Write  one for each data beat accepted for words  bank ``w mod 2`` of    chip and write enable,
       0 to 511, in the order of acceptance, at   the load half          row ``w/2``, the beat's
       most one an edge                                                  64-bit parts
Read   edge 1 of an item, which it passes only    bank ``w mod 2`` of    chip enable, row ``w/2``
       when the pipeline advances                 the GEMV's read half
====== ========================================== ====================== ==========================

No SRAM is clocked at any other edge, so the SRAMs of the idle half, and
every SRAM in a stall or a bubble, keep their clocks low. The accesses are
further bound by the following rules.

1. A GEMV reads the words of its read half in read order, each exactly once
   for each row block. A stall clocks no SRAM, so the output register holds
   its word until the read-data register takes it.
2. At most one bank is read and one bank written at an edge, and never in the
   same half.
3. A GEMV's first read comes after its configuration has been accepted and
   its flagged first beat has arrived, and after every data beat accepted
   ahead of the configuration has been written. An item's weight beat leaves
   the skid buffer three edges after the item's read, so the reads of a GEMV
   never run more than three items ahead of the weight beats that it has
   received.
4. After a swap, the half given up is written only once the last word that
   the previous GEMV read from it has left the SRAM output for the read-data
   register. No write of that half takes place at or before the edge of that
   read.

A reset is counted from edge 0, the first edge at which ``rst_n`` is sampled
low, to edge R, the first at which it is sampled high again. The load path
stops at the first reset register, and the sequencer's pipeline at edge 3,
when the reset reaches it. The accesses around a reset are given in the
following table.

======== ============================================== ===================================
Edges    Writes                                         Reads
======== ============================================== ===================================
1        the beat already in the write register at      items of a GEMV configured before
         edge 0                                         edge 0, in read order
2 and 3  none                                           as at edge 1
4 to R   none                                           none
after R  data beats accepted after the reset            GEMVs configured after the reset
======== ============================================== ===================================

A data beat or a configuration transferred at edge 0 is never written or
read. None transfers from edge 1 until edge R+4, except in the releases whose
handshake outputs fall one edge late (section 7.2), where one transferred at
edge 1 is never written or read either. The reads that go on into a reset
change no stored word, and the reset clears their data from the pipeline.
Until the first reset after power-up has reached the sequencer at edge 3,
the clock gates hold no defined state and the SRAMs may be clocked at
random.

6.3 Simulation model
--------------------

The kit's model of the macro ORs a write into the old word. The project's own
model (``tb/fakeram_256x64.sv``) writes plainly and drives an unknown output
when the macro is clocked without chip enable. It is the macro's model in
every simulation. It also records every clock edge of each macro with its
pins, and the testbench checks each of them against section 6.2, on the RTL
and on the netlists alike.

7. Clock, reset, modes and test
===============================

7.1 Clock
---------

The block has one clock, ``clk``, and no asynchronous input. The SDC clock is
named ``clk``. The modes are ``func`` (941 ps) and ``shift`` (scan shift,
10 ns, ``scan_en`` held at 1 by case analysis).

One tree is built from ``clk``, with M5 wire parasitics and at most 20 ps of
skew at the registers. The 67 bank clock gates sit early in it, next to
their banks. The eight SRAM clock gates are sized up and joined right behind
the root buffer, so the SRAMs are clocked about 115 ps (SS) and 70 ps (FF)
before the registers. Their inputs then meet hold without buffers, and their
outputs gain that time for setup.

7.2 Reset
---------

``rst_n`` is registered once at the east edge (the first reset register) and
then passes two fan-out levels before it reaches the control registers.
Datapath registers have no reset. The registers of the handshake outputs
``wgt_tready``, ``act_tready``, ``res_tvalid`` and ``res_tlast`` take
``rst_n`` itself into their hold term, beside the three reset registers of
their unit, as in

::

    wgt_tready <= rst_n & ~(reset_first | reset_fanout | reset_q) & ...

The readies and ``res_tvalid`` (with ``res_tlast``) are therefore 0 after
edge 0, the first edge at which ``rst_n`` is sampled low, before the logic
behind them is reset. This holds at the first reset after power-up as well.
No transfer takes place on any port from edge 1 until edge R+4. The outputs
stay 0 until edge R+3 and rise after it, one cycle after the logic behind
them is released. The minimum reset length is three cycles, the depth of
the reset pipeline.

Releases 1.0 to 1.3, 2.0, 2.1 and 3.0 lack ``rst_n`` in that hold term, and
releases 1.4, 2.2 and 3.1 have it. In the earlier releases the outputs fall
one edge late, after edge 1, so one beat on each port can transfer at
edge 1.

7.3 Scan and clock gates
------------------------

Every flip-flop is a scan flip-flop (``SDFH``, which has only an inverted
output, so each stage inverts and a chain inverts its data when its count of
inverting stages is odd). Eight chains are stitched by location after the
first global placement. The SRAMs are outside the chains. Clock gates are
explicit ``clock_gate`` instances, one for each register bank of about 64 to
256 bits, placed next to their banks, with the test enable on ``scan_en``.

8. Floorplan
============

The outline is a rectangle about 1.3 times taller than wide, sized for a
starting utilization of 54% (standard cells, taps and macros over the core
area). The plan's first estimate of 6,700 um2 of cells, 5,618 um2 of SRAM
(8 x 16.72 x 42 um) and 150 um2 of taps gave a core of 133 by 172 um. The
first synthesis has 3,890 um2 of cells once the flip-flops are scanned, and
about 131 um2 of taps, so the core is
(3,890 + 131 + 5,618) / 0.54 = 17,850 um2, or 117.2 by 152.3 um at an aspect
ratio of 1.3. A margin of 2.16 um on each side gives a die of 121.6 by
156.6 um (19,035 um2). The floorplan script repeats this derivation from
each netlist.

The main sizes of the floorplan are given in the following table, in um from
the die's south-west corner.

============================== =========================================
Item                           Size or place
============================== =========================================
Die                            121.554 x 156.600
SRAM                           16.72 x 42.0
Pin channel within a pair      10.0
Gap between pairs              6.48
South SRAM row (half 0)        y 28.08 to 70.08, x 14.26 to 107.44
Spine                          y 70.08 to 79.92
North SRAM row (half 1)        y 79.92 to 121.92
West column                    x 0 to 14.26
East column                    x 107.44 to 121.55
South lane tiles               y 0 to 28.08
North lane tiles               y 121.92 to 156.60, less the keep-out
Keep-out                       x 96.55 to 121.55, y 131.60 to 156.60
============================== =========================================

The SRAMs form a band across the middle of the die in two rows. A row
holds two pairs, and a pair is a low-part SRAM mirrored (MY, pins east) facing
a high-part SRAM (R0, pins west) across a pin channel about 10 um wide. The
channel carries about 280 wires. The
south row is half 0 and the north row half 1. A horizontal spine between the
rows holds the read address register, the read-data register, the first
broadcast level, the sequencer and ``stall_q``, so the stall starts at the
centre of the block.

Lanes 0 to 3 are tiles south of the band and lanes 4 to 7 tiles north of it,
west to east, each with its operand registers on the edge that faces the band.
A west column beside the band holds the weight pins, the skid buffer and the
distribution registers. An east column holds the activation input,
configuration decode, SRAM write registers and the result drain, next to their
pins.

The north-east corner holds a 25 um by 25 um keep-out for the slice's voltage
and thermal monitor. It has a hard placement blockage and a routing blockage
on M1 to M7, and the M8 and M9 grid continues over it.

Pins sit on M4 and M6. The west edge carries the weight port, segments 0 to 3
in the lower half and 4 to 7 in the upper half. The east edge below the
keep-out carries ``act_*``, ``clk``, ``rst_n``, ``res_*`` and ``scan_*``, from
north to south.

9. Spare cells
==============

Spare gates are placed for metal-only changes after tape-out, because the
chip carries 32 copies and a change of the base layers would need a new mask
set for all of them. About 1% of the placed cells are spares. At about
23,600 placed cells that is 220 gates, placed as 20 clusters of 11 gates and
a tie cell. The gates of one cluster are listed in the following table. All
are LVT.

===================== ====== =================================================
Cell                  Copies Use
===================== ====== =================================================
``INVx1``             2      inversion, or a buffer as a pair
``BUFx2``             1      buffer, delay
``NAND2x1``           2      gating, and with the inverters any two-input logic
``NOR2x1``            2      gating
``AOI21x1``           1      a select or a set term in one gate
``OAI21x1``           1      a clear or a hold term in one gate
``XOR2x1``            1      a parity or an inverted compare
``SDFHx1``            1      one register bit
===================== ====== =================================================

Every input of a cluster is tied low by the cluster's ``TIELOx1`` and every
output is open. The spare flip-flop's clock is tied as well, so it is neither
a sink of the clock tree nor a member of a scan chain, and no timing path
starts or ends at it. The gates and tie cells are held from the timing and
electrical repairs. The spares are placed after the scan chains are stitched,
at their cluster's grid point, and detailed placement takes them to the
nearest free sites. The starting utilization of 54% counts the function's
cells alone.

Logic fixes are most likely in the control, so the clusters follow the data
flow rather than the area. The sequencer and the stall register in the spine,
the skid buffer and distribution registers in the west column, and the
activation input, configuration decode, SRAM write registers and result drain
in the east column take 12 clusters. The lane strips take 8, one for each
lane. The clusters of a region stand on its centre line, cluster i of n at
the start plus (i + 0.5)/n of its length, as given in the following table
(um from the die's south-west corner).

============ ============================= ======== ==================
Region       Centre line                   Clusters Area per cluster
============ ============================= ======== ==================
West column  x 8.21, y 2.16 to 154.44      5        about 370 um2
East column  x 113.42, y 2.16 to 131.60    4        about 390 um2
Spine        y 75.00, x 14.26 to 107.44    3        about 310 um2
South lanes  y 15.12, x 14.26 to 107.44    4        about 600 um2
North lanes  y 138.18, x 14.26 to 96.55    4        about 700 um2
============ ============================= ======== ==================

The control regions thus hold about twice as many clusters for their area as
the lane strips. The flow's report ``6_final_spares.rpt`` lists every spare
with its cell and place, and the layout check holds the count and keeps the
spares off the chains, the clock and the keep-out.

A metal-only change is given to the ECO stage, between routing and filler, as
a list of new nets and pin connections. The stage reconnects existing cells
and spares and places none, and routes only the nets whose pins changed.
The dont_touch mark that keeps the repairs off a spare is lifted for each
change and set again after it. The stage then times the layout at SS and FF
on extracted wires.

9.1 Release 1.1: gated scan_out
-------------------------------

In release 1.0 each ``scan_out`` port is driven by its port buffer from the
last stage of its chain. Most chains end on datapath flip-flops without
reset, so in functional mode the eight ports toggle with the datapath and
drive the chip's scan wiring. Release 1.1 gates each port with ``scan_en``, as
the interface specification requires (Scan section), by a metal-only change
of the release 1.0 layout. The RTL already gives 0.

The gate of chain c is a ``NAND2x1`` of the port buffer's output and
``scan_en``, followed by an ``INVx1`` that drives the port. It stands behind
the port buffer rather than in front of it, so the chain's wire to the port
buffer, up to 90 um long on M5 to M7, stays as it is. The nets that change
run from the port buffers at the south-east corner to the clusters and
back, 18 to 60 um each way. The port is then driven by the spare inverter,
which meets the rule that a port meets a buffer or an inverter and no other
logic. The ``scan_out`` ports are therefore no longer driven straight from a
register (section 11). The ``INVx1`` of chain 6 drives the longest net, 17 fF
with the port's load, at 221 ps of transition at SS against the limit of
320 ps.
A ``NOR2`` or an ``AOI21`` with its other inputs left tied low would be an
inverter too, but not a buffer in that sense, so each cluster can gate two
chains.

The spares are chosen by a query on the released routed layout
(``eco/release_1_1/spares.tcl``). For each chain in turn it takes the cluster
nearest to the chain's port buffer that still has a ``NAND2x1`` and an
``INVx1`` free. The ``NAND2``'s second input takes the net of the ``scan_en``
tree, of ``scan_en``'s own polarity, that has a pin nearest to it. The port's
own net is left out, so that the ``scan_en`` port keeps its input buffer as
its only load, and the two ``NAND2`` gates of one cluster share the net of
the first. The spares that the change uses are given in the following
table.

====== ===== ============== ========= ================= ===============
Chain  Pin   Port buffer    Cluster   Distance (um)     ``scan_en`` net
====== ===== ============== ========= ================= ===============
0      M4    ``output2321`` ``c05``   18.1              ``net2655``
1      M6    ``output2322`` ``c05``   18.3              ``net2655``
2      M4    ``output2323`` ``c15``   33.6              ``net2646``
3      M6    ``output2324`` ``c15``   33.8              ``net2646``
4      M4    ``output2325`` ``c06``   52.7              ``net2664``
5      M6    ``output2326`` ``c06``   52.9              ``net2664``
6      M4    ``output2327`` ``c14``   59.0              ``net2650``
7      M6    ``output2328`` ``c14``   58.9              ``net2650``
====== ===== ============== ========= ================= ===============

The distance runs from the port buffer to the ``NAND2``. Chains 0, 2, 4 and 6
take the cluster's ``nand2_0`` and ``inv_0``, the others ``nand2_1`` and
``inv_1``. Sixteen spare gates are used, and 204 stay spare.

The ECO stage routes again only the nets whose pins changed, 32 in all. The
eight port nets and the four clusters' tie nets lose pins, so their wires
are removed and routed again, as are the sixteen new nets. The four
``scan_en`` nets only gain pins, so they keep their wires and the router
joins the new pins to them. It kept all but two wire lines of three of them,
and rebuilt most of ``net2655`` (35 of its 148 lines kept), on M2 to M4. The
nets routed again keep to M2 to M6, the layers that the connections need,
because the ``scan_out`` pins lie on M4 and M6. Wires change on M1 to M6 and
vias on V1 to V5. The router makes no timing-driven choice, and no other
net's wires move. No cell is added, removed, moved or resized, and V6, M7,
V7, M8, V8, M9 and V9 stay as released, which the sign-off's frozen check
holds.

The equivalence checks compare the layout with ``scan_en`` held at 0, so
they prove ``scan_out`` = 0 but not the shift side of the gate. A gate whose
``scan_en`` input were left on the tie net would pass them too. The scan
shift simulation covers that side, since every chain must shift through its
gate to its port with ``scan_en`` at 1.

The path from ``scan_en`` through the gate to ``scan_out`` meets a 470 ps
budget at both ports in functional mode, which leaves it no time. Functional
mode holds ``scan_en`` at 0, so that path never switches there, and the
functional constraints of release 1.1 set it false with that reason. Holding
``scan_en`` by case analysis would serve as well, but it would also drop the
timing of ``scan_en`` to the scan flip-flops and the clock gates' test
enables, which release 1.0 times against the 470 ps budget, and of the chain
ends to ``scan_out``. Both stay timed. The testbench drives ``scan_en`` at 0
in every run, and the four-state run of the final netlist asserts that
premise of its own and checks that ``scan_out`` is 0 at every edge, from
before the reset on.

Scan shift holds ``scan_en`` at 1 by case analysis, so the sign-off times
the path from ``scan_en`` to ``scan_out`` in neither mode. The project's own
check (``make scan-enable``) reads the shift constraints with ``scan_en`` set
free again and times that path alone, setup at SS and hold at FF, with the
3 ns budgets outside both ports. Its delay also stands in the timing models
as a combinational arc for the chip's own scan timing.

10. Power grid
==============

The grid has M1 rails, straps on M5 and M6 (with M5 straps over each SRAM to
reach its M4 supply pins), M7 straps, and a wide mesh on M8 and M9. Static
drop is judged with every SRAM at 5 mW, the reading of the requirement that
holds for any access pattern.

The supply is taken from the chip's micro-bumps, assumed on a 50 um pitch for
each rail with VDD and VSS offset by 25 um. Each bump is modelled as feed
points on the M9 straps under a 16 um pad. The chip's bump map replaces this
model at integration.

11. Timing budgets
==================

From the 941 ps period come 28 ps of setup uncertainty, 70 to 90 ps of scan
flip-flop clock-to-output and about 25 ps of setup at SS, and the 5% derate.
That leaves about 760 ps of logic and wire for each stage.

The SRAM has a typical timing view only. Its delays are derated in the SDC by
the kit's own scan flip-flop ratios between corners, about 1.42 late at SS and
0.74 early at FF, above the 10% that sign-off requires. Its 218 ps
clock-to-output therefore counts as about 310 ps at SS. Figures of SRAM paths
are estimates.

The port budgets are given in the following table. A budget applies to both
directions of its interface.

======================== ============== ==============
Interface                Outside delay  Left inside
======================== ============== ==============
``wgt_*``                375 ps         about 500 ps
``act_*``, ``res_*``     470 ps         about 400 ps
``rst_n``                420 ps         about 450 ps
``scan_*`` in func       470 ps         about 400 ps
scan ports in shift      3 ns           about 7 ns
======================== ============== ==============

Each port meets a register next to its pin with no logic in between, except
``wgt_tvalid`` and ``res_tready``, which feed the stall prediction, and
``act_tvalid``, which sets the activation input buffer's occupancy. From
release 1.1 each ``scan_out`` port is driven through its ``scan_en`` gate
(section 9.1), with 56.3 ps of setup slack left at SS in functional mode on
the worst of them (``scan_out[6]``). Port loads
are 4 fF on the west edge and 10 fF on the east, and each input is driven by
``BUFx4_ASAP7_75t_L``.

12. 1,250 MHz grade (release 2.0)
=================================

12.1 Grade
----------

Release 2.0 is a faster grade of the block, for a chip that runs the slice at
1.25 GHz. It is hardened as the level ``maunder_gemv_1250`` and replaces
release 1.1 without a change to the chip. The top module ``maunder_gemv``,
its ports, the outline of 121.554 by 156.600 um, every pin's layer, position
and order, the keep-out, the routing layers and the M8 and M9 grid are those
of release 1.1, so the chip's floorplan and its 32 copies stay as they are.
Of the views that the chip uses, only the timing models change.

The function is release 1.1's, with ``scan_out`` at 0 in functional mode,
and the testbench and the reference model judge the grade unchanged. What the
ports show differently is given in the interface specification, section 11.
Releases 1.0 and 1.1 still build from the same sources, with the checksums of
their release notes.

12.2 Targets
------------

The targets of the grade are given in the following table beside those of
release 1.1. They are the specification's and are not relaxed.

=================================== ================================ ====================================
Target                              Release 1.1                      Release 2.0
=================================== ================================ ====================================
Core clock                          941 ps at SS 0.63 V 100 C,       800 ps at SS 0.63 V 100 C,
                                    hold also at FF                  hold also at FF
Clock uncertainty                   28 ps setup, 8 ps hold           unchanged
On-chip variation                   5% early and late                unchanged
Weight port delay                   375 ps in and out                unchanged
Activation, result, scan port delay 470 ps in and out                unchanged
Reset input delay                   420 ps                           unchanged
Scan shift                          100 MHz, all ports 3 ns          unchanged
Static IR drop                      at most 3% per rail,             at most 3% per rail,
                                    each SRAM at 5 mW                each SRAM at 5.9 mW
Starting utilization                54%, outline derived from it     at most 60% in release 1.1's outline
SLVT share                          at most 35% of cells             unchanged
Stalled standard-cell power         at most 18% of full-load power   unchanged
Throughput                          at least 60 nonzeros a cycle     unchanged
Size                                at most 40,000 cells             unchanged
Outline                             121.554 x 156.600 um,            121.554 x 156.600 um,
                                    die at most 19,036 um2           die 19,034 to 19,036 um2
=================================== ================================ ====================================

The outside delays of the ports stay as they are. The chip's floorplan does
not change, and neither the wire across the die nor the neighbours'
clock-to-output gets shorter with the clock. Outside delays scaled with the
period would let a path that meets the block's constraints fail in every
copy on the chip. The uncertainty and the derate keep their values as well,
so they take a larger share of the shorter period.

An SRAM access costs the same energy at either clock, so the power taken for
each SRAM in the static drop scales with the frequency, 5 mW x 1.25 / 1.0625
= 5.9 mW.

The outline is fixed by the drop-in rule and is not derived from the
netlist as in section 8. The grade adds cells to the same core, so its
starting utilization rises above release 1.1's 54%. Its bar is therefore a
ceiling of 60%, the most that the outline can route without moving pins. An
outline derived at 54% would grow the die to about 21,000 um2 and move every
pin. The die goal is a range of 19,034 to 19,036 um2, and the sign-off's
frozen check holds the ports, pins, pin order and outline, and the M8, V8
and M9 layers, to release 1.1's final layout, so that no outline of another
shape can pass.

12.3 Timing budgets
-------------------

From the 800 ps period come 28 ps of setup uncertainty, 70 to 90 ps of scan
flip-flop clock-to-output and about 25 ps of setup at SS. At a mean
clock-to-output of 80 ps that leaves 800 - 28 - 80 - 25 = 667 ps, of which
the 5% derate takes about 35 ps. A stage therefore has about 630 ps of logic
and wire, against about 760 ps at 941 ps.

The port budgets of the grade are given in the following table. A budget
applies to both directions of its interface, and what is left inside is the
period less the outside delay and the setup uncertainty.

======================== ============== ==============
Interface                Outside delay  Left inside
======================== ============== ==============
``wgt_*``                375 ps         about 400 ps
``act_*``, ``res_*``     470 ps         about 300 ps
``rst_n``                420 ps         about 350 ps
``scan_*`` in func       470 ps         about 300 ps
scan ports in shift      3 ns           about 7 ns
======================== ============== ==============

An input on the east edge thus leaves about 300 ps inside the block for its
wire from the pin, the register's setup and the derate. Every path of the
sign-off layouts of releases 1.0 and 1.1 loses 141 ps at 800 ps, port paths
included. On that estimate the lane stages miss by up to 112 ps and every
input that reaches logic ahead of a register by 26 to 103 ps, while the
SRAM paths, the broadcast and the stall's fan-out keep positive slack. The
grade therefore rebuilds the lane arithmetic (section 12.4) and registers
those inputs at the pin (section 12.6).

12.4 Lane stages
----------------

The lane keeps four arithmetic stages after its operand registers, at edges
6 to 9, so the pipeline depth, the stall prediction's row-end tap and every
buffer stay as in release 1.1. What each register of a lane holds is given
in the following table, with its width in bits.

===== ============================================ =====================================================
Edge  Release 1.1                                  Release 2.0
===== ============================================ =====================================================
5     activation word (128), segment (56)          unchanged
6     eight products (8 x 12), scale (8)           eight selected activations (8 x 8), eight weights
                                                   (8 x 4), scale (8)
7     segment sum (15), scale (8)                  segment sum as a carry-save pair (2 x 15), scale (8)
8     scaled sum (23)                              scaled sum as a carry-save pair (2 x 32),
                                                   first-slice flag (1)
9     accumulator (32), row sum at a row's end     unchanged
===== ============================================ =====================================================

Edge 6 only selects. Between edges 6 and 7 the eight products are formed as
32 partial-product rows, four for each product with the row of the weight's
sign bit negated, and a constant that corrects the inverted sign bits. One
tree of 3:2 compressors reduces them to a pair, of which bits 14 to 0 are
kept. Between edges 7 and 8 a 15-bit adder resolves the pair, its bit 14 is
taken as the sign, and the product with the unsigned scale is built as a
second carry-save tree at 32 bits. Between edges 8 and 9 one row of 3:2
compressors adds the pair to the accumulator, or to 0 on a row block's first
slice, and one 32-bit adder resolves the sum. The carry-propagate adders of
release 1.1 at the ends of edges 7 and 8 are thus replaced by one 15-bit
adder, and the multiply leaves edge 6. Each lane gains 57 flip-flops (15 at
edge 7, 41 at edge 8 and the flag), 456 in all.

Dropping the bits of a pair above bit 14 at edge 7, and above bit 31 from
edge 8 on, is exact. The segment sum lies in -8,128 to 8,192 and the scaled
sum and the row sum within INT32 (interface specification, section 4), so
each is fixed by its value modulo 2^15 or 2^32. A pair's sum is only ever
taken modulo 2^n and then sign-extended. The two words of a pair are never
multiplied or extended one by one, because each can wrap on its own. For
example, weights of -8 and 7 at the same position against an activation of
-64, at a scale of 1, give an edge-7 pair of 0x4040 and 0x4000 whose sum
modulo 2^15 is the exact 64, while the two words scaled one by one sum to
-32,704 (design review, section 6).

12.5 First-slice flag
---------------------

In release 1.1 the sequencer's flag of a row block's first slice
(``first_q[8]``) selects 0 or the accumulator in every lane, 256 select
inputs spread over the lane tiles. In the grade each lane holds its own copy
in a 1-bit register that loads with the edge-8 stage from the sequencer's
``first_q[7]``. The flag therefore travels with its item, and a stall, a
bubble, a reset in mid-GEMV and back-to-back first slices see it as in
release 1.1. The sequencer's flag drives one flip-flop a lane.

12.6 Inputs and buffers
-----------------------

In release 1.1 ``wgt_tvalid``, ``act_tvalid`` and ``res_tready`` reach
logic ahead of a register (section 5). In the grade ``wgt_tvalid`` and
``act_tvalid`` are registered next to their pins, and the stall prediction,
the buffer pointers and occupancies and both readies use the registered
copy. ``res_tready`` no longer reaches the stall prediction at all. A
registered term is a cycle late, and the buffers are arranged as follows so
that no beat is lost or repeated.

The weight skid buffer and the activation input buffer have three entries
each, one more than in release 1.1. An entry's data is clocked through its
clock gate, whose enable is release 1.1's, the port's valid AND ready AND the
decode of the write pointer. That gate is the only logic between
``wgt_tvalid`` (``act_tvalid``) and a register. An entry written at every
edge whatever its valid would clock about 580 flip-flops and the head's
select at full rate in every stall and bubble, because the idle port keeps
its ready at 1, and would cost the stalled-power bar several points. The
registered valid commits the entry one cycle after its transfer, when the
write pointer and the occupancy advance. Ready for the next cycle is
registered as follows, where ``count_next`` is the occupancy after the edge,
with the beat transferred at the previous edge counted and the popped beat
taken off, and ``ready`` stands for a beat that may transfer at this edge,
whose valid is not yet known.

::

    next ready = (count_next + ready) < 3

A continuously valid stream passes at one beat a cycle. The stall
prediction counts a beat once it is in the occupancy, one cycle after its
transfer. A GEMV's first pop therefore comes one cycle later than in release
1.1, and a configuration with nothing ahead of it is accepted exactly two
cycles after its transfer.

The result drain keeps two row blocks and one beat, as in release 1.1. Its
full prediction leaves out a transfer of the head in the same cycle and
takes the head as staying, so ``res_tready`` reaches no logic toward the
stall. A
full drain therefore releases the stall one cycle later than in release 1.1,
once at each release, and ``res_tvalid`` does not drop for it. A third
entry would not save that cycle, because it is full too whenever the drain
is full. Without back-pressure a row block leaves within six cycles and the
next arrives at least eight cycles later, so the drain never holds two
blocks and the throughput is unchanged. The result register and
``res_tvalid`` still load on ``res_tvalid`` AND ``res_tready`` at the edge
of the transfer, since the next beat must be in place after it. That gate is
the only logic between ``res_tready`` and a register.

The reset pipeline keeps its depth, so the minimum reset stays three cycles
and the handshake outputs fall and rise at the edges of section 7.2. The
registered valids and the entries in flight are cleared with the occupancy.
A beat transferred at the edge before edge 0 would commit only at edge 0, so
in the grade a data beat or a configuration transferred at edge -1 or 0 is
never written or read (section 6.2). In releases 2.0 and 2.1, whose outputs
fall one edge late, this holds also for one transferred at edge 1.

12.7 Scan enable
----------------

``scan_en`` is not registered in the grade. As in release 1.1 it drives
every clock gate's test enable and every scan flip-flop's scan enable
through a buffer tree that the flow builds, and the test protocol is release
1.1's (interface specification, section 9). In functional mode its budget to
a test enable is 800 - 470 - 28 = 302 ps, less the time by which the clock
gate is clocked ahead of the registers and the gate's own setup of about
50 ps. A gate that clocks 256 registers needs two buffer levels behind it,
and the tree then clocks it about 120 ps ahead of the mean register arrival,
which leaves too little. The grade meets the budget by moving the SRAM clock
gates onto the leaf tree (section 12.8), by copying each bank's clock gate
until no copy clocks more than 32 registers, so that one buffer level or
none follows it, and by the repairs at high effort.

A scan enable registered at the pin was reviewed as a fallback and
withdrawn (design review, section 6.3). It would make every edge after a
change of ``scan_en`` shift or capture one cycle late, so the tester's
sequence, the first edge after power-up and the equivalence set-up would all
change.

12.8 Clock
----------

The tree is built from ``clk`` as in section 7.1, with the bank clock gates
early in it and next to their banks. In release 1.1 the eight SRAM clock
gates are joined right behind the root buffer. At 800 ps a gate there is
clocked some 200 ps ahead of the mean arrival at the registers from which
the port delays count, so the path from ``scan_en`` to its test enable
cannot be met. In the grade each SRAM clock gate hangs on the nearest leaf
buffer of the ungated tree instead, and the SRAMs are clocked about a gate
delay after the registers. The SRAM outputs lose the time that the early
clock gave them, and the SRAM inputs need hold buffers, which the hold
repair places in the pin channel between the two SRAMs of a pair. The
channel was sized for them (section 8).

12.9 Flow
---------

The grade is built from a copy of the sources with release 1.1's change, the
grade's design file, its 800 ps functional constraints and its flow
settings. The copy takes the following from release 1.1 or builds it anew.

* The core is release 1.1's, 117.234 by 152.280 um inside a 2.16 um margin,
  and is not derived from the netlist. The floorplan report still gives the
  derived core for comparison, and the layout check holds the starting
  utilization to at most 60% and every signal pin and the outline to release
  1.1's abstract.
* The RTL ties ``scan_out`` low, as before. When the flow stitches the
  chains it drives each ``scan_out[c]`` through release 1.1's gate, a
  ``NAND2`` of the chain's last stage and ``scan_en`` followed by an
  inverter, placed at the east edge of the core level with the port's pin.
  ``scan_out`` is not an inserted port, so the equivalence checks compare it
  with the RTL's 0 with ``scan_en`` held at 0.
* The SRAM clock gates are joined to the leaf tree (section 12.8).
* Before the first repair, each clock gate is copied until no copy clocks
  more than 32 registers. Each copy takes the same clock, enable and test
  enable, and the registers of one part of its bank, split by location
  (220 copies). The gates of the RTL keep their names.
* The repairs run at high effort, which rebuilds late logic and the
  ``scan_en`` tree. The ``scan_out`` gates are kept as built, since a repair
  at that effort had merged each pair into one AND2.
* The ECO stage after routing repeats its repairs, hold after every setup
  repair, until nothing is violated or a pass leaves the violations no
  smaller, and reports each pass.
* The timing models are written with a margin for the interpolation between
  table points: each table gets twice its largest shortfall at the midpoints
  of its intervals, and the comparison with the block also runs on a grid of
  those midpoints. Each output's ``max_capacitance`` is cut to the load at
  which its transition table reaches its ``max_transition``.

12.10 Status
------------

The grade was signed off on its development build (run r13). Its main
figures are given in the following table; the release notes give those of
the release build.

==================================== ============================================
Figure                               Grade (run r13)
==================================== ============================================
Setup slack, func at SS              +3.0 ps (``scan_en`` to a copy of a clock gate)
Hold slack, func at FF               +3.9 ps (a write-data register to an SRAM)
Setup slack, shift at SS             +6,652 ps
Port skew at SS                      11.9 ps of the 40 ps bar
Synthesized, final cells             25,759 and 32,948 (240 spares)
Starting, placed utilization         58.24% and 59.74% of the 60% ceiling
SLVT share                           8.4%
Stalled and bubble power             9.9% and 9.9% of full load
Static IR drop, each SRAM at 5.9 mW  1.63% (11.4 mV), an estimate
Throughput                           63.47 nonzeros a cycle
==================================== ============================================

Both slacks are thin. The lanes' edges 7 and 8 and ``scan_en`` to the
copied clock gates' test enables lie within 3 to 8 ps of the period. The
static drop rests on the SRAM's typical view and is an estimate.

13. Power recovery of the 1,250 MHz grade (release 2.1)
========================================================

13.1 Release
------------

Release 2.1 is release 2.0 with less standard-cell power. At 32 copies on
the chip, each milliwatt of the block is 32 mW of the chip's budget. The
clock, the function, the footprint and every bar of section 12.2 stay as
they are, and the testbench and the reference model judge the release
unchanged. The level is ``maunder_gemv_1250-2.1``. What the ports show
differently is given in the interface specification, section 12.

13.2 Targets
------------

The targets of release 2.1 are given in the following table. Every other
target is that of release 2.0 (section 12.2).

=================================== ========================================== ======================
Target                              Bar                                        Release 2.0
=================================== ========================================== ======================
Standard-cell power at full load    at most 28.8 mW, 5% below release 2.0      30.34 mW
Cell area                           at most 5,350 um2                          5,350 um2
Registers that load a constant      none                                       184
Stalled standard-cell power         at most 18% of the new full-load figure    9.9%
Footprint                           release 1.1's final layout, frozen         the same
=================================== ========================================== ======================

Standard-cell power is the sign-off's power of the full-load window of the
workload run at TT, less the macros' share.

13.3 Where the power goes
-------------------------

Release 2.0's sign-off gives 30.34 mW of standard-cell power on the
full-load window (run r15). It splits by cell class and by unit as given in
the following tables, from the sign-off's power of each instance
(``make power-split``). Registers, clock gates and spares belong to the unit
that their names give. Logic and repair buffers have flat names, and each is
given to the unit of the first register behind it.

=============================== ====== ========== ==========
Class                           Cells  Area (um2) Power (mW)
=============================== ====== ========== ==========
flip-flops                      7,579  2,768      14.94
combinational logic             13,254 1,712      6.34
clock buffers and inverters     414    88         4.85
other buffers and inverters     11,403 703        3.63
clock gates                     298    79         0.58
standard cells                  32,948 5,350      30.34
=============================== ====== ========== ==========

=============================== ====== ========== ==========
Unit                            Cells  Area (um2) Power (mW)
=============================== ====== ========== ==========
lanes                           21,238 3,171      17.51
clock tree                      414    88         4.85
weight unpacker                 4,665  910        4.10
broadcast                       1,664  348        2.58
activation buffer               1,961  379        1.08
sequencer and reset             317    50         0.14
result drain                    1,358  285        0.04
other                           1,091  92         0.04
spare cells                     240    27         0.00
=============================== ====== ========== ==========

Half of the power is in the flip-flops, and most of a flip-flop's power at
full load is its clock pin, which toggles at every edge whether or not the
data changes. A register bit that loads a constant takes 1.57 uW, one that
toggles about 2.0 to 2.7 uW, and each clocked register adds about 0.64 uW
of clock tree. Removing registers is therefore the strongest lever.

13.4 Levers
-----------

The levers of the plan are given in the following table, each with the
power that its cells take in release 2.0 (run r15).

============================================== ========= ================= ===============
Lever                                          Registers Power in 2.0 (mW) Taken
============================================== ========= ================= ===============
constant bits of the lanes' pairs              184       0.29 + 0.12 tree  yes
clock gate copies merged, ``scan_en`` room     none      0, none qualifies no
power recovery after routing                   none      not measured      no
broadcast level 2 (four 128-bit copies)        512       1.41 + 0.33 tree  yes
weight distribution register                   448       1.26 + 0.29 tree  yes
============================================== ========= ================= ===============

The 220 gate copies take 0.41 mW in release 2.0, but a gate's copies may be
merged only where every copy's routed test-enable slack exceeds 35 ps
(design review, PR2), and no gate of release 2.0 qualifies. Only 13 of its
298 gates and copies have that much, and no gate has it on every copy. The
constant bits alone reach about 0.4 mW, short of the 1.54 mW that the target
needs. The broadcast's second
level and the weight distribution register are therefore taken as one change
of the pipeline (section 13.5), and with the constant bits they remove 1,144
register bits, about 3.7 mW by the figures above. Release 2.1 measured
26.58 mW, 3.76 mW below release 2.0 (run r16). The power recovery was not
needed and was not run, because it trades the grade's thin slacks for an
estimated 0.3 to 0.8 mW. A recovery would stop at +3 ps of setup, repair hold before its last
pass, and leave the ``scan_en`` tree, the enable and test-enable nets and
the ``scan_out`` gates alone.

13.5 Pipeline
-------------

The pipeline of release 2.1 is one edge shorter behind the read-data
register. The stages are given in the following table.

===== ============================================= =============================================
Edge  Activation path                               Weight path
===== ============================================= =============================================
0     read address register (``sequencer``)
1     SRAM registered read
2     read-data register, bank and half select
3     broadcast, one copy for each side of the band
4     lane activation operand register              skid buffer head into the lane segment register
5     select
6     segment sum as a carry-save pair (29 bits)
7     scaled sum as a carry-save pair (42 bits),
      first-slice flag
8     accumulator, and row-sum register at a
      row's end
===== ============================================= =============================================

An item whose address is registered at edge 0 reaches every lane's operand
registers at edge 4, one cycle inside the five-cycle limit. The weight beat
still leaves the skid buffer at edge 4, so the read path still runs four
cycles ahead of it. The start rule of section 4.3, the four-cycle fill, the
pop of the skid buffer and the weight term of the stall prediction are those
of release 2.0. The south copy of the broadcast feeds lanes 0 to 3 and the
north copy lanes 4 to 7, each bit four operand registers. Segment ``s`` of
the head goes to lane ``s`` alone.

The sequencer's taps of release 2.1 are given in the following table. Only
the lane side moves.

================================ ========================================= =========================================
Tap                              Release 2.0                               Release 2.1
================================ ========================================= =========================================
stage loads                      ``stage_load[9:1]``                       ``stage_load[8:1]``
shift registers                  ``valid_q``, ``last_q``, ``end_q[8:0]``,  ``valid_q``, ``last_q``, ``end_q[7:0]``,
                                 ``first_q[7:0]``                          ``first_q[6:0]``
first-slice flag                 ``first_q[7]``                            ``first_q[6]``
row-end load                     ``stage_load[9] & last_q[8]``             ``stage_load[8] & last_q[7]``
end of a GEMV                    ``end_q[8]``                              ``end_q[7]``
row-end term of the stall        ``valid_q`` and ``last_q`` of stage 8     stages 7 (stalled) and 6
                                 (stalled) and 7
weight pop                       ``stage_load[4]``                         unchanged
start, ``front_empty``           no item in stages 0 to 3                  unchanged
beat term of the stall           ``valid_q`` of stage 3 (stalled) and 2    unchanged
``load_ready``                   ``valid_q[1]``                            unchanged
================================ ========================================= =========================================

13.6 Constant bits of the lanes' pairs
--------------------------------------

Two register pairs of a lane hold bits that are the same for every input.
Bit 0 of the segment sum's carry word (edge 6) is 0, because the carry is
shifted left by one. The scale tree adds the constant ``0xFFC0_4000`` that
corrects its inverted sign bits, and with it 22 bits of the scaled pair
(edge 7) are fixed: bits 31 to 23 of the sum word (``scaled_high_q``) at 1,
and bits 31 to 24, 22 and 3 to 0 of the carry word (``scaled_low_q``) at 0.
Release 2.0 registers all 23 and loads them from tie cells.

Release 2.1 registers only the other bits: bits 14 to 1 of the carry word at
edge 6, and bits 22 to 0 of the sum word and bits 23 and 21 to 4 of the carry
word at edge 7. The constants enter the 15-bit adder and the accumulator's
existing row of 3:2 compressors at edge 8 as they are. No operand is added
to the accumulator, and nothing depends on K. The constant bits were found
by evaluating the scale tree as written for all 2^23 pairs of segment sum
and scale, which also showed that the pair adds up to the scaled sum modulo
2^32 in every case. Bit 4 of the carry word is not constant: a segment sum
of -1 at a scale of 9 sets it.

13.7 Head select
----------------

The lanes' segment registers load straight from the skid buffer's head. A
select register of three bits drives the head's data multiplexer. It
follows the read pointer only when the entry that the pointer moves to holds
a counted beat, and holds its value otherwise, so it equals the read pointer
whenever the head is valid. When a pop leaves the buffer empty, the 448 long
nets to the lanes therefore keep the beat that was taken, and switch once at
the next beat, as the distribution register of release 2.0 did.

13.8 Flow
---------

Release 2.1 is built from a copy of the grade's sources with its RTL patch,
by the grade's flow in release 1.1's core and pins, from synthesis on. The
flow itself is release 2.0's. The clock gates are copied to at most 32
registers as in release 2.0 (section 12.9). Their copies, and a power
recovery after routing, were left out (section 13.4).

13.9 Status
-----------

Release 2.1 was signed off on its development build (run r16). Its main
figures are given in the following table beside release 2.0's.

==================================== ========================== ==========================
Figure                               Release 2.0 (run r14)      Release 2.1 (run r16)
==================================== ========================== ==========================
Standard-cell power, full load       30.34 mW                   26.58 mW
Cell area                            5,350 um2                  4,785 um2
Setup slack, func at SS              +3.0 ps                    +2.3 ps
Hold slack, func at FF               +3.9 ps                    +7.6 ps
Synthesized, final cells             25,759 and 32,948          22,840 and 30,010
SLVT share                           8.4%                       8.9%
Stalled and bubble power             9.9% and 9.9%              12.3% and 12.3%
Throughput                           63.47 nonzeros a cycle     63.50 nonzeros a cycle
==================================== ========================== ==========================

The stalled share rises for two reasons. The full-load figure falls, and
the stalled power itself rises from 2.62 to 2.84 mW in the project's own
check, with 536 clock buffers in the tree against 414 in release 2.0. The
added buffers drive leaf clusters of two to four sinks, which the tree
builder chose under the 20 ps skew limit on this placement. At 45 ps it
builds 342 buffers (run r18, a trial whose hold and slew were not closed).

14. Power recovery of the 941 ps block (release 1.2)
=====================================================

14.1 Release
------------

Release 1.2 is release 1.1 with less standard-cell power. It removes from
the 941 ps block the two register levels that release 2.1 removed from the
1,250 MHz grade (section 13), and replaces release 1.1 on the chip without a
change there. The clock, the function, the footprint and every bar of
section 2 stay as they are, and the testbench and the reference model judge
the release unchanged. The level is ``maunder_gemv-1.2``. What the ports
show differently is given in the interface specification, section 13.

14.2 Targets
------------

The targets of release 1.2 are given in the following table. Every other
target is that of section 2.

=================================== ========================================== ==========================
Target                              Bar                                        Release 1.1
=================================== ========================================== ==========================
Standard-cell power at full load    at most 20.5 mW, 10% below release 1.1     22.79 mW (run r15)
Cell area                           at most 4,273 um2                          4,273 um2 (run r15)
Registers that load a constant      none                                       none
Stalled and bubble power            at most 18% of the new full-load figure    7.0% and 7.0% (run r12)
Spare cells                         240, in release 1.1's clusters             240
Starting utilization                at most 54% in release 1.1's core          53.96% (run r08)
Footprint                           release 1.1's final layout, frozen         the same
=================================== ========================================== ==========================

Standard-cell power is the sign-off's power of the full-load window of the
workload run at TT, less the macros' share. The footprint is held as for the
grade (section 12.2), by the ports, pins, pin order and outline and the M8,
V8 and M9 layers of release 1.1's final layout, and the abstract must equal
release 1.1's byte for byte.

14.3 Where the power goes
-------------------------

Release 1.1's sign-off gives 22.79 mW of standard-cell power on the
full-load window (run r15). It splits by cell class and by unit as given in
the following tables, by the method of section 13.3.

=============================== ====== ========== ==========
Class                           Cells  Area (um2) Power (mW)
=============================== ====== ========== ==========
flip-flops                      6,533  2,386      11.93
combinational logic             9,665  1,347      4.59
clock buffers and inverters     384    71         3.48
other buffers and inverters     7,481  448        2.64
clock gates                     75     20         0.15
standard cells                  24,138 4,273      22.79
=============================== ====== ========== ==========

=============================== ====== ========== ==========
Unit                            Cells  Area (um2) Power (mW)
=============================== ====== ========== ==========
lanes                           15,222 2,514      13.00
clock tree                      384    71         3.48
weight unpacker                 3,089  663        3.15
broadcast                       1,481  325        2.15
activation buffer               1,671  311        0.83
sequencer and reset             314    50         0.12
other                           335    29         0.03
result drain                    1,402  283        0.03
spare cells                     240    27         0.00
=============================== ====== ========== ==========

As in release 2.0, about half of the power is in the flip-flops. A
broadcast or distribution register bit takes 2.27 to 2.35 uW at full load,
most of it on its clock pin. The clock tree takes 3.48 mW for the 6,513
flip-flops that it clocks, about 0.53 uW a register, since the 20 spare
flip-flops have their clocks tied. Removing registers is again the strongest
lever.

14.4 Levers
-----------

The levers are given in the following table, each with the power that its
cells take in release 1.1 (run r15). A lever's power counts its flip-flops
and clock gates, and its registers' share of the clock tree at 0.53 uW
each.

============================================== ========= ===== ================= =====
Lever                                          Registers Gates Power in 1.1 (mW) Taken
============================================== ========= ===== ================= =====
broadcast level 2 (four 128-bit copies)        512       4     1.17 + 0.27 tree  yes
weight distribution register                   448       2     1.06 + 0.24 tree  yes
last stage of the sequencer's shift registers  4         none  0.01 with tree    yes
constant bits of the lanes' pairs              none      none  0, no such bits   no
clock gate copies merged                       none      none  0, no copies      no
power recovery after routing                   none      none  not measured      no
============================================== ========= ===== ================= =====

The three levers taken remove 964 flip-flops and 6 clock gates, about
2.75 mW by the figures above, against the 2.29 mW that the target needs.
Of that, 0.29 mW is the switching of the nets that the two register levels
drive toward the lanes. Those nets stay, driven by the broadcast's first
level and the skid buffer's head instead, so the saving is expected between
about 2.46 and 2.75 mW. The head select adds one flip-flop (section 14.6).

The other levers of section 13.4 do not apply. The 941 ps lanes hold
resolved sums rather than carry-save pairs, and no register of the block
loads a constant (the flow checks found no tied register input on release
1.0's layout, run r15). Release 1.1 clocks each bank through one gate, so
there are no copies to merge. A power recovery after routing is left out,
and is to be taken only if the sign-off misses the target.

14.5 Pipeline
-------------

The pipeline of release 1.2 is one edge shorter behind the read-data
register, as is release 2.1's. The stages are given in the following
table.

===== ============================================= =============================================
Edge  Activation path                               Weight path
===== ============================================= =============================================
0     read address register (``sequencer``)
1     SRAM registered read
2     read-data register, bank and half select
3     broadcast, one copy for each side of the band
4     lane activation operand register              skid buffer head into the lane segment register
5     select and multiply, eight products
6     segment sum
7     scaled segment sum
8     accumulator, and row-sum register at a
      row's end
===== ============================================= =============================================

An item whose address is registered at edge 0 reaches every lane's operand
registers at edge 4, one cycle inside the five-cycle limit of section 4.1.
The weight beat still leaves the skid buffer at edge 4, so the read path
still runs four cycles ahead of it. The start rule of section 4.3, the
four-cycle fill, the pop of the skid buffer and the weight term of the
stall prediction are those of release 1.1. Copy 0 of the broadcast feeds
lanes 0 to 3 south of the band and copy 1 lanes 4 to 7 north of it, each
bit four operand registers. Segment ``s`` of the head goes to lane ``s``
alone.

The sequencer's taps of release 1.2 are given in the following table. They
are taken from the 941 ps sequencer and not from release 2.1's table
(section 13.5). The 941 ps lane takes the first-slice flag from the
sequencer at the accumulating edge, while the grade's lane registers it one
stage ahead (section 12.5). The flag therefore moves one edge earlier with
the other lane taps, and the weight side does not move.

================================ ========================================= =========================================
Tap                              Release 1.1                               Release 1.2
================================ ========================================= =========================================
stage loads                      ``stage_load[9:1]``                       ``stage_load[8:1]``
shift registers                  ``valid_q``, ``first_q``, ``last_q``,     ``valid_q``, ``first_q``, ``last_q``,
                                 ``end_q[8:0]``                            ``end_q[7:0]``
first-slice flag                 ``first_q[8]``                            ``first_q[7]``
row-end load                     ``stage_load[9] & last_q[8]``             ``stage_load[8] & last_q[7]``
end of a GEMV                    ``end_q[8]``                              ``end_q[7]``
row-end term of the stall        ``valid_q`` and ``last_q`` of stage 8     stages 7 (stalled) and 6
                                 (stalled) and 7
weight pop                       ``stage_load[4]``                         unchanged
start, ``front_empty``           no item in stages 0 to 3                  unchanged
beat term of the stall           ``valid_q`` of stage 3 (stalled) and 2    unchanged
``load_ready``                   ``valid_q[1]``                            unchanged
================================ ========================================= =========================================

The lane stages load as given in the following table.

======================== ================ ================
Lane register            Release 1.1      Release 1.2
======================== ================ ================
operands                 edge 5           edge 4
products                 edge 6           edge 5
segment sum              edge 7           edge 6
scaled segment sum       edge 8           edge 7
accumulator, row sum     edge 9           edge 8
======================== ================ ================

14.6 Head select
----------------

The lanes' segment registers load straight from the skid buffer's head, as
in release 2.1 (section 13.7). The 941 ps block's buffer has two entries,
so the select register that drives the head's data multiplexer is one bit
(``select_q``), against three one-hot bits in the grade. It is reset to
entry 0. At each edge after which the buffer holds a beat it takes the next
read pointer, and otherwise it holds its value, so it equals the read
pointer whenever the head is valid. After a pop that leaves the buffer
empty, the 448 nets to the lanes therefore keep the beat that was taken and
switch once at the next beat, as the distribution register's outputs did in
release 1.1. The head's first-beat flag still follows the read pointer.

14.7 Flow
---------

Release 1.2 is built from synthesis on, from a copy of the sources with
release 1.1's patches, the broadcast file of release 2.1's RTL change and
release 1.2's own RTL change. It takes the grade's flow and model changes
(section 12.9) but not the grade's clock, constraints or repair effort. The
copy differs from release 1.1 as follows.

* The core is release 1.1's, 117.234 by 152.280 um inside a 2.16 um margin,
  and is not derived from the netlist, because a derived core would move
  every pin. The floorplan report still gives the derived core for
  comparison.
* The 964 flip-flops removed take about 350 um2 of cells, two points of
  the 17,852 um2 core, so the starting utilization falls from release
  1.1's 53.96% to about 52%. The layout check holds it at no more than the
  54% that sized the outline, reports it, and holds every signal pin and
  the outline to release 1.1's abstract. No logic is added to raise the
  start.
* The RTL ties ``scan_out`` low. When the flow stitches the chains it
  drives each ``scan_out[c]`` through release 1.1's gate, a ``NAND2`` of
  the chain's last ``QN`` and ``scan_en`` followed by an inverter, as the
  grade does. ``scan_out`` is compared with the RTL's 0 in functional mode.
* The design file and the functional and shift constraints are release
  1.1's, and the repairs run at the flow's normal effort.
* The clock tree is built as in section 7.1, with its 20 ps skew limit, and
  the SRAM clock gates stay right behind the root buffer. At 941 ps
  ``scan_en`` reaches every test enable with room, so the grade's copying
  of the clock gates runs with a limit of 256 registers a gate rather than
  32. Only the two entries of the result drain, 257 registers each, exceed
  it, and each of their gates gets one copy, so release 1.2 has 71 gates
  and copies.
* The ECO stage after routing repeats its repairs as the grade's does, and
  the timing models carry the grade's margin for interpolation and its
  ``max_capacitance`` (section 12.9).

The sign-off of ``maunder_gemv-1.2`` holds the standard-cell power and the
cell area as goals, holds the footprint as given in section 14.2, and runs
the extra bench's held run, which expects 29 weight beats (interface
specification, section 13).

15. Physical power recovery of the 941 ps block (release 1.3)
==============================================================

15.1 Release
------------

Release 1.3 is release 1.2 laid out again for less standard-cell power. Its
RTL, its synthesized netlist and its placement up to detailed placement are
release 1.2's, byte for byte, and only the clock tree, the routing and the
stages after them change. It replaces releases 1.1 and 1.2 on the chip
without a change there, and its ports behave as release 1.2's (interface
specification, section 13). The level is ``maunder_gemv-1.3``.

15.2 Targets
------------

The targets of release 1.3 are given in the following table. Every other
target is that of section 2, with the starting utilization and spare cells
of section 14.2.

=================================== ========================================== ==========================
Target                              Bar                                        Release 1.2 (run r19)
=================================== ========================================== ==========================
Standard-cell power at full load    at most 18.95 mW, 4% below release 1.2     19.74 mW
Cell area                           at most 3,861.3 um2                        3,861 um2
Setup at SS in ``func``             at least +10 ps                            +32.8 ps
Hold at FF                          met, with the flow's 5 ps repair margin    +7.0 ps
Synthesized netlist, placement      release 1.2's, byte for byte               the same
Stalled and bubble power            at most 18% of the new full-load figure    7.5% and 7.5%
Footprint                           release 1.1's final layout, frozen         the same
=================================== ========================================== ==========================

Cells on paths to and from the SRAMs are not resized or removed after
routing, since their figures rest on a typical-only view. The hold
uncertainty, the port delays and the repair margin are not reduced, and the
ECO stage may not trade slew or capacitance for hold.

15.3 Where the power goes
-------------------------

Release 1.2's sign-off gives 19.74 mW of standard cells on the full-load
window (run r19). What the layout itself adds to the netlist's power is
given in the following table, from that sign-off's per-instance power.

=============================================== ====== ==========
Cells                                           Count  Power (mW)
=============================================== ====== ==========
clock leaf buffers (``BUFx4``, ``x8``, ``x12``)   320    2.14
clock trunk buffers                             86     0.78
flip-flops upsized by repair (``SDFHx2`` to x4)  288    0.85 (0.16 over ``x1``)
delay cells on the ``wgt_tdata`` inputs         1,025  0.29
delay cells on the ``act_tdata`` inputs         343    0.10
other delay cells                               612    0.12
repair buffers (``rebuffer*``)                  1,080  0.78
=============================================== ====== ==========

A clock buffer's power is its internal power and the switching of the net
that it drives. The nets' share (1.66 mW over the tree) is mostly the
registers' clock pins, which no tree removes, so a smaller leaf saves only
its internal power: at TT a ``BUFx4`` takes 0.98 fJ a cycle, a ``BUFx8``
1.90 fJ and a ``BUFx12`` 2.80 fJ. The 320 leaves take 0.91 mW of internal
power. A delay cell on an input port toggles with the port's data (about
0.5 transitions a cycle), and an ``HB4`` gives about 30 ps at FF for the
energy of an ``HB1``, which gives about 12 ps.

15.4 Levers
-----------

Each lever was costed from release 1.2's per-instance power before work
started, and measured on the layout of a trial before the next was taken
(run r21). The measured gains are those of the project's power estimate on
the flow's own extraction, with the activity of release 1.2's sign-off
(``make power-estimate``), which reads release 1.2's own layout 1.3% above
its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Lever
     - Costed (mW)
     - Measured (mW)
     - Taken
   * - 1. Leaves of ``BUFx4`` in the builder's clusters, the tree evened out to a 65 ps slew aim at SS within the 20 ps skew limit
     - 0.40 to 0.55
     - 0.52
     - yes
   * - 2. Input port registers clocked 12 ps ahead of the mean, by a latency that the tree builds as skew
     - 0.10 to 0.30
     - -0.73, the tree grew to 570 buffers
     - no
   * - 2a. One ``HB4`` delay cell in place of each data input's port buffer
     - up to 0.36
     - 0.11
     - yes
   * - 3. Power recovery after routing: buffers removed, hold, then only smaller cells, down to the +10 ps floor
     - 0.15 to 0.40
     - 0, and 0.015 with nothing kept out
     - stage kept, nothing recovered
   * - 4. Delay cells read by path class, and the cause fixed: hold repair pads only the ends that miss the margin
     - up to 0.11 off the inputs
     - 0.23
     - yes
   * - 5. Repairs that price the power of random inputs
     - not costed
     - 0.13
     - yes

The levers taken add up to 0.99 mW by the estimate, against the 0.79 mW
that the target needs. Lever 2 was measured at the clock tree stage, the
others on routed trials, each on top of the ones above it. Lever 2 lost
because the tree builder can build a register's latency only by delaying the
rest of the tree, which added a level of buffers. Its aim, fewer delay cells
on the input paths, is met by levers 2a and 4 instead. Lever 3 found nothing
to recover with the ``scan_en`` tree, the clock gates' enables, the
``scan_out`` gates, the stall path and the SRAM paths kept out. With nothing
kept out it resized 278 cells for 0.015 mW and took setup from +28.7 to
+14.1 ps, so the stage stays in the flow for its hold repair and its report,
and recovers nothing.

15.5 Clock tree
---------------

The tree of release 1.3 is planned from the registers that it clocks. Nearly
every register is behind one of the 63 bank clock gates (5,450 of 5,550
sinks), so the gates set the tree's shape, and the lanes hold 3,184 of the
registers. In the south lanes a tile holds 10 to 22 registers in 100 um2, and
the north lanes, which wrap round the keep-out, 4 to 6. The levels are given
in the following table, from the clock tree stage of run r21.

======= ================================== ===================================================
Level   Cells                              Drives
======= ================================== ===================================================
0       one ``BUFx12`` at the clock pin    the trunk, and the eight SRAM clock gates directly
1 to 4  ``BUFx4`` and ``BUFx8`` (83), one  the 63 bank clock gates and the 100 ungated sinks,
        ``BUFx12``                         each gate's own subtree below it
5       leaves, 293 ``BUFx4`` and 28       clusters of the builder's, a median of 16 sinks
        ``BUFx8``                          within about 10 um (x plus y), at most 35 sinks
======= ================================== ===================================================

The tree builder places the gates and forms the leaf clusters under each
gate, with the 20 ps skew limit and the tree's own slew aim of 37.5 ps at
SS. Every leaf is then made a ``BUFx4``. A ``BUFx4`` reaches a 65 ps slew at
SS at about 20 fF, and a cluster of 16 sinks in a south lane tile is about
7 fF of clock pins and 5 fF of wire, so the median cluster is well within
it. The tree is then evened out within the same skew limit, to a slew aim of
65 ps at SS, which is about 43 ps at TT against the sign-off's 60 ps. In
doing so the tree builder sizes its own trunk to the smaller loads, and keeps
a ``BUFx8`` at the 28 leaves whose clusters of about 29 sinks exceed what a
``BUFx4`` drives at that slew. The SRAM clock gates stay on the root net, as
in release 1.2.

The cluster size and diameter were not forced. With the leaf cell named to
the builder from the start, or with its cluster size and diameter set from
the lanes' density (24 to 48 sinks within 12 to 40 um), it made clusters of
9 to 14 sinks, about 540 to 800 buffers in all, and more power than release
1.2's tree (run r21).

15.6 Flow
---------

Release 1.3 is built from release 1.2's netlist and placement, copied into
its own build folder, by release 1.2's flow with the changes listed below.
The tool layer's hook gives the repairs their power pricing, the hold repair
its option and the tree its evening out.

* In the clock tree stage, after the tree is built and the SRAM clock gates
  are joined behind the root buffer, the leaves are made ``BUFx4`` and the
  port buffer of each data input (``wgt_tdata``, ``wgt_tuser``,
  ``act_tdata``, ``act_tuser``, ``act_tlast``) an ``HB4xp67``. The tree is
  then evened out as in section 15.5 before the repairs.
* Every repair from the clock tree stage on prices the power of random
  inputs, and hold repair pads only the ends that miss the 5 ps margin.
* A recovery stage after routing (``5_1_recover``) keeps out the ``scan_en``
  tree, the clock gates' enable and test-enable drivers and nets, the
  ``scan_out`` gates, the stall path and every cell on a path to or from an
  SRAM. It removes buffers that the routed slack no longer needs, repairs
  hold, and ends with a pass that only makes cells smaller, down to +10 ps
  of setup, taking back any change to a larger cell or a lower threshold. Its
  report lists every SRAM-path cell and the stage stops if one changed. The
  ECO stage starts from its layout.

A make target compares release 1.3's synthesized netlist and placed layout
with release 1.2's and fails on any difference
(``make release-1.3-netlist-compare``). It was seen to fail on a copy of the
netlist with one cell changed (``make release-1.3-netlist-compare-case``).

15.7 Status
-----------

The development build of release 1.3 gave SIGNOFF PASS (run r21): 18.71 mW
of standard cells on the full-load window, 1.03 mW (5.2%) below release
1.2, in 3,747.5 um2 of cells, with +31.3 ps of setup at SS and +4.7 ps of
hold at FF. Its stalled and bubble windows take 6.3% of the full-load
figure (``make stall-power``), and its SLVT share is 5.8%.

16. Derivative on 256x128 SRAMs (release 3.0)
=============================================

16.1 Release
------------

The kit has a second SRAM of the same family, ``fakeram_256x128``: 256 words
of 128 bits in 16.72 by 84 um, the footprint of two ``fakeram_256x64``
stacked. Its typical view has the same timing tables, the same energy a
clock edge and the same leakage as the 256x64. A bank of the activation
buffer is one 128-bit word row, which release 1.3 holds in two 256x64 parts
that are always clocked together. The derivative holds each bank in one
256x128, so the buffer has four SRAMs and four SRAM clock gates in place of
eight, with the same 16 KB, function, ports and pipeline.

The derivative is release 1.3 with that change, hardened as the level
``maunder_gemv_256x128``, and its first release is 3.0. It is a drop-in
replacement of releases 1.1 to 1.3 on the chip. It departs on purpose from
the specification's activation buffer, which is eight 256x64 SRAMs in two
8,192-byte halves, and it keeps every numeric target. Releases 1.0 to 1.3
remain the block that the specification defines, and nothing about the
derivative is offered as meeting that definition.

16.2 Targets
------------

The targets of release 3.0 are given in the following table. Every other
target is that of section 2, with the starting utilization and spare cells
of section 14.2.

=================================== ============================================ ==========================
Target                              Bar                                          Release 1.3 (run r21)
=================================== ============================================ ==========================
Function                            release 1.3's at the ports and at every      the locked bench and model
                                    bank's SRAM pins
Static IR drop                      at most 3% a rail, each 256x128 at 10 mW     1.17%, each 256x64 at 5 mW
Standard-cell power at full load    at most 18.95 mW                             18.71 mW
Cell area                           at most 3,861.3 um2                          3,747.5 um2
Setup at SS in ``func``             at least +10 ps                              +31.3 ps
SRAM power (``macro_power_mw``)     at most 43.6 mW, an estimate                 46.88 mW
Footprint                           release 1.1's final layout, frozen, and an   the same
                                    abstract byte-equal to release 1.1's
=================================== ============================================ ==========================

Each 256x128 is taken at 10 mW for static drop, the specification's 5 mW
for each 64 bits of an access, so the grid carries the same current as in
release 1.3, drawn from four places instead of eight. Standard-cell power and
SRAM power have one goal each, and total power follows from the two (at most
62.55 mW, against release 1.3's 65.59 mW).

16.3 Activation buffer
----------------------

SRAM number ``2h + b`` holds half ``h`` and bank ``b``, in the scopes
``half[h]`` and ``bank[b]`` of the activation buffer. Word ``w`` of a half
lies in bank ``w mod 2`` at row ``w/2``, and the 128-bit word is the
macro's word, bits 63..0 of the word in bits 63..0 of the macro. The
accesses are those of section 6.2, with one macro clocked for each bank in
place of two. The wrapper ``sram_256x128`` holds the macro and its clock
gate, as ``sram_256x64`` does in release 1.3, and the word, bank and row
mapping, the read-data register, the bank and half select and the write path
are release 1.3's.

The project's model of the macro (``tb/fakeram_256x128.sv``) follows the
rules of section 6.3: a write replaces the word, and the output is unknown
when the macro is clocked without chip enable. It records each clock edge in
the testbench's access record as two 64-bit parts of its bank, numbers
``4h + 2b`` for bits 63..0 and ``4h + 2b + 1`` for bits 127..64, so that the
locked testbench checks every write and read of the derivative as it does
release 1.3's. A copy of the model that swaps the two parts
(``tests/cases/fakeram_256x128_swapped.patch``) makes the bench fail its
SRAM check on every write (``make release-3.0-checks``).

16.4 Where the power goes
-------------------------

The sign-off counts for each SRAM the power of its typical view on the
workload's activity, plus the fixed access power that the limits give it for
static drop. Release 1.3's sign-off gives 46.88 mW of SRAM power: 40.00 mW
of fixed share and 6.88 mW from the kit's view. In the full-load window only
the read half is clocked. Its four macros take 1.44 mW each of clock-pin
energy, since each bank is read every other cycle, and 0.003 to 0.035 mW on
their pins, and all eight take 0.129 mW of leakage.

With 256x128 banks the read half is two macros, each read every other
cycle. The kit's view then gives about 2 x 1.44 + 0.08 + 4 x 0.129 =
3.48 mW, 3.40 mW less than release 1.3, with the same 40 mW of fixed share.
Release 3.0's sign-off gives 43.44 mW, of which 3.44 mW is the kit's view:
1.442 mW of clock-pin energy and about 0.02 mW on the pins of each of the two
macros read, and 0.129 mW of leakage for each of the four (run r24). The
view's access energy does not grow with the word, which a memory compiler's
256x128 would, so the saving is an estimate and an upper bound.

Standard-cell power was expected to change little: four clock gates fewer,
556 SRAM input pins against 600, and other wire lengths between the SRAMs
and the spine. Release 3.0's sign-off gives the standard cells by class in
the following table, beside release 1.3's (runs r21 and r24, ``make
power-split``).

=================================== ============== ==============
Class                               Release 1.3    Release 3.0
                                    (mW)           (mW)
=================================== ============== ==============
flip-flops                          9.63           9.71
combinational logic                 4.54           4.61
clock buffers and inverters         2.32           2.32
other buffers and inverters         2.10           2.24
clock gates                         0.13           0.11
standard cells                      18.71          18.99
=================================== ============== ==============

Most of the 0.28 mW lies on the read path. Repair buffers take 0.17 mW
more, about half of it on the broadcast's nets to the operand registers of
lanes 3 and 7 (137 buffers against 25), and the read-data register's output
nets take 0.05 mW more. With one row of SRAMs, the half select, the
read-data register and the broadcast copies stand between SRAMs that the
buses cross on M5 to M7 only, where release 1.3 had a spine across the whole
band next to the lanes' operand registers.

16.5 Floorplan
--------------

The four SRAMs form one row across the middle of the die, 84 um tall, in
the x positions of release 1.3's rows. Each half is a pair: bank 0 mirrored
(MY, pins east) faces bank 1 (R0, pins west) across a pin channel. Half 0
is west and half 1 east. The spine that release 1.3 has between its rows has
no place in a single row, so its contents move to a vertical spine in the
gap between the two halves, and the stall and the read data still start at
the centre of the block.

The widths are derived with the flow's 2 um halo on each side of every
SRAM, in which no cell is placed. Release 1.2's placed spine holds 452
flip-flops (128 read-data, 256 broadcast, 68 sequencer) and the 128-bit
select, about 230 to 250 um2 of cells. Release 1.3's 6.48 um gap between
pairs would leave 2.48 um of rows, one ``SDFHx1`` (1.35 um) wide, so the gap
is widened to 9.5 um, which leaves 5.5 um of rows, about 460 um2 over 84 um,
or 285 um2 of cells at the placement density of 62%. The width comes from
the channels, which keep the same band of 93.4 um and the side columns
theirs. Each channel carries the 267 pins of each of its two SRAMs over
84 um, the density along the edge of release 1.3's channels (280 pins over
42 um), and holds the pins' escapes, the SRAM clock gates, the input hold
cells and its half's bank select, so that 128 read wires a half, not 256,
cross an SRAM. The SRAMs' obstructions cover M1 to M4, so a bus crosses an
SRAM east to west on M6 alone.

The band is centred as in release 1.3, raised by the keep-out's share of
the core's width, and snapped to the 2.16 um row and track grid, so that it
spans y 34.56 to 118.56 um. The south lane tiles grow from 28.08 to
34.56 um in height, and the north ones from 34.68 to 38.04 um. The main sizes are given in
the following table, in um from the die's south-west corner.

============================== ==============================================
Item                           Size or place
============================== ==============================================
Die                            121.554 x 156.600
SRAM                           16.72 x 84.0
SRAM band                      x 14.256 to 107.440, y 34.56 to 118.56
Half 0, bank 0 (MY)            x 14.256 to 30.976
Channel of half 0              x 30.976 to 39.312 (8.34, 4.34 of rows)
Half 0, bank 1 (R0)            x 39.312 to 56.032
Spine gap                      x 56.032 to 65.664 (9.63, 5.63 of rows)
Half 1, bank 0 (MY)            x 65.664 to 82.384
Channel of half 1              x 82.384 to 90.720 (8.34, 4.34 of rows)
Half 1, bank 1 (R0)            x 90.720 to 107.440
West column                    x 0 to 14.256
East column                    x 107.440 to 121.554
South lane tiles               y 0 to 34.56
North lane tiles               y 118.56 to 156.60, less the keep-out
Keep-out                       x 96.55 to 121.55, y 131.60 to 156.60
============================== ==============================================

The macros sit on a 0.432 um grid in x, so the channels come out 8.34 um and
the gap 9.63 um against the settings' 8.5 and 9.5 um. Pins, the keep-out and
the M8 and M9 grid are release 1.1's. M5 straps over each SRAM reach its M4
supply pins along the whole 84 um. The spare cells keep their 20 clusters,
with the spine's three along the gap. The four SRAM clock gates hang on the
root buffer of the clock tree, as in release 1.3.

16.6 Flow
---------

Release 3.0 is built from a copy of release 1.3's sources with an RTL patch
(the wrapper and the activation buffer's instances) and a flow patch
(``release_3_0/``), from synthesis, in its own build folder. Every script
and constraint that named ``fakeram_256x64`` or counted eight SRAMs takes the
derivative's cell or finds the SRAMs by query: the SRAM derate of the
constraints, the macro placement, the flow and layout checks with four SRAMs,
their orientation and places, the spare clusters, the GDS merge and the
project's simulations. The clock tree, the repairs priced by power, the
``HB4`` port cells, the hold repair of the missing ends and the recovery
stage are release 1.3's.

The path classes of the final layout, read at SS on the flow's extraction
(``make release-3.0-path-classes``), are given in the following table,
beside release 1.3's read by the same script (run r24). The SRAM paths rest
on the typical-only view and are estimates.

================================ ============== ==============
Class                            Release 1.3    Release 3.0
                                 (ps)           (ps)
================================ ============== ==============
SRAM inputs                      +201.5         +196.9
SRAM outputs to read data        +462.3         +459.8
read data to broadcast           +632.2         +608.0
broadcast to lane operands       +575.9         +570.2
stall register to its loads      +148.3         +171.2
weight head to lane segments     +219.0         +261.7
lane stages                      +24.9          +18.9
================================ ============== ==============

Three placements of the read path were tried against the power goal (run
r24), each priced by the project's estimate with the activity of the first
sign-off (``make release-3.0-power-estimate``, 19.23 mW on the first
layout). Held at the gap's ends, as the plan first had them, the broadcast
copies took 166 more repair buffers and 120 more clock buffers, for 0.39 mW
more. With the half select moved beside the read-data register in the gap,
the flip-flops took 0.27 mW more and setup fell to +9.8 ps on the flow's
extraction, for 0.31 mW more in all. The flow therefore leaves
the read path to global placement, which puts each half's bank select in its
channel and the read-data register in the gap.

16.7 Status
-----------

The development build of release 3.0 gave every check of its sign-off but
one goal (run r24): setup +27.9 ps at SS, hold +4.9 ps at FF, IR drop
1.10% (7.7 mV), 3,738.5 um2 of cells, 43.44 mW of SRAM power and 62.43 mW
in all. Its standard cells take 18.99 mW against the goal of 18.95 mW, and
the miss stands in ``tb/pending`` with its cause (section 16.4). Its stalled
and bubble windows take 6.3% of the full-load figure, its SLVT share is
5.2%, and its abstract equals release 1.1's.

17. Reset hold of the handshake outputs (releases 1.4, 2.2 and 3.1)
====================================================================

17.1 Release
------------

Releases 1.4, 2.2 and 3.1 take ``rst_n`` into the hold term of the
registers of ``wgt_tready``, ``act_tready``, ``res_tvalid`` and
``res_tlast`` (section 7.2). Each is an ECO of the routed layout of release
1.3, 2.1 or 3.0, whose netlist, placement, clock tree and floorplan it keeps.
The levels are ``maunder_gemv-1.4``, ``maunder_gemv_1250-2.2`` and
``maunder_gemv_256x128-3.1``. Their RTL is the released RTL with the input
``rst_n`` added to the weight unpacker, the activation buffer and the result
drain, and with the term in the four assignments. Their ports behave as
interface specification, section 8 gives, and otherwise as those of the
release that they change.

17.2 Timing budget
------------------

``rst_n`` arrives 420 ps after the clock at the east edge. The register of
``wgt_tready`` stands beside the weight port at the west edge, so the new
path crosses the die. It has the budgets given in the following table, less
the setup time of the register.

=================== ========== ============= =========== ==================
Grade               Period     rst_n delay   Uncertainty Left for the path
=================== ========== ============= =========== ==================
941 ps              941 ps     420 ps        28 ps       493 ps
1,250 MHz           800 ps     420 ps        28 ps       352 ps
=================== ========== ============= =========== ==================

The other three registers stand in the east half, beside the activation
and result ports. The new term adds a NAND2 and an inverter in front of each
register, so it also lengthens the register's own data path. In the
1,250 MHz grade the path from ``rst_n`` binds, and in the 941 ps releases the
old data path of ``wgt_tready`` does (section 17.3).

17.3 Change
-----------

The change is built from the spare clusters of the layout (section 9),
chosen by query on the routed database
(``eco/handshake_reset_spares.tcl``). Each output port is traced back
through its buffers and inverters to its register. The register's old data
net then drives a spare NAND2 whose other input is ``rst_n``, and the
NAND2 drives a spare inverter, whose output becomes the register's data. The
gates come from the free cluster nearest to the register, so that the old
driver, which was sized for the wire to the register, still drives most of
it. One spare buffer in the cluster nearest to ``rst_n``'s input buffer
drives the four NAND2 inputs, so that the input buffer gains one load and
its path to the first reset register keeps its timing. In release 2.1 that
input buffer is a delay cell, which could not drive the wire across the die
(setup read -257.8 ps in the first trial, run r26).

The flow's ECO stage applies the change list on the released routed and
repaired layout, routes the touched nets again on M2 to M6, and repairs
timing only where the change breaks it. The slacks read by the ECO stage on
the flow's extraction are given in the following table (run r26).

======================================= ============ ============ ============
Figure                                  Release 1.4  Release 2.2  Release 3.1
======================================= ============ ============ ============
Setup at SS, released layout            +24.9 ps     +3.3 ps      +19.2 ps
Setup at SS, after the change           +24.9 ps     +3.3 ps      -4.6 ps
Setup at SS, after repair               no repair    no repair    +15.3 ps
Hold at FF, at the end                  +5.1 ps      +10.5 ps     +5.1 ps
rst_n to ``wgt_tready``'s register      +223.2 ps    +50.9 ps     +215.2 ps
Old data path into ``wgt_tready``       +101.0 to    +225.6 to    +83.9 to
                                        +54.2 ps     +187.3 ps    +15.3 ps
Spare gates used                        9            9            9
Cells added and resized by the repair   none         none         13 and 1
Nets routed again                       18           17           46
======================================= ============ ============ ============

In release 3.1 the register of ``wgt_tready`` stands 74 um from the
buffer that drives its data, and the path loses 69 ps to the two gates and
their wire. The repair swaps one full adder on that path to LVT. Hold at FF
read +4.5 ps after the change, below the hold repair's 5 ps margin, and the
hold pass that follows every setup pass adds 13 hold buffers in the
activation buffer's corner.

17.4 Status
-----------

The sign-off figures of the three releases are given in the release notes,
section 13. Releases 1.4 and 2.2 keep the released cells, places and base
layers, which their frozen tables hold. Release 3.1 keeps the released cells
and places and adds the repair's cells, and it keeps release 3.0's miss of
the standard-cell power goal (section 16.4).
