==================================
Maunder-GEMV integration notes
==================================

1. Block
========

``maunder_gemv`` is a hard macro with one clock, one synchronous reset and
three AXI4-Stream ports. The chip places 32 copies, one for each pair of HBM
pseudo-channels. Its ports, formats and outcomes are given in the interface
specification, and its internals in the design specification.

2. Views
========

The hand-off views are built by ``make views`` from the signed-off layout
into ``build/maunder_gemv/views/``. The abstract, the two timing models and
the two constraint files are also kept under version control in ``views/``.
``make views`` writes them there, and each says so in its first line. The
sign-off holds the kept copies equal to a rebuild, and ``make views`` prints
the SHA-256 of every view. The views are listed in the following table.

=========================== ============ ==========================================================
View                        Kept         Contents
=========================== ============ ==========================================================
``maunder_gemv.gds``        build only   layout merged with the kit's cells; the SRAM cell is empty
``maunder_gemv.lef``        ``views/``   abstract: outline, pins, M1 to M7 blocked but for the
                                         keep-out, supply pins on the M8 and M9 straps
``maunder_gemv_SS.lib``     ``views/``   timing model at SS 0.63 V 100 C
``maunder_gemv_FF.lib``     ``views/``   timing model at FF 0.77 V 0 C
``maunder_gemv.v``          build only   final netlist, spare cells included
``maunder_gemv.spef``       build only   extracted parasitics
``maunder_gemv_func.sdc``   ``views/``   functional constraints, 941 ps, plain SDC commands
``maunder_gemv_shift.sdc``  ``views/``   scan shift constraints, 10 ns, plain SDC commands
=========================== ============ ==========================================================

Each view is built as follows. The GDS is streamed from the final DEF by
KLayout with the kit's cell layouts. The abstract is written from the final
layout with the keep-out opened and the M8 and M9 straps made supply pins.
Each timing model is written from the final layout and its extracted
parasitics, and its arcs are then rewritten as section 2.1 gives. The netlist
and the parasitics are those of the final stage. The constraints are written
from the final DEF with the mode's SDC.

The integrator supplies the following, which the views leave open.

* The chip's bump map, which replaces the block's model of the feed points
  (section 4).
* The voltage and thermal monitor in the keep-out, with its own routing on
  M1 to M7 there (section 3).
* The chip's clock uncertainty on its clock, and no derate on the block's
  arcs (section 2.1).
* The SRAM's own views, since the kit has no layout of the macro.

The bit-exact reference model of the block's function is the package
``gemv_model`` in ``model/gemv_model.sv``, and the SRAM's simulation model,
which writes plainly, is ``tb/fakeram_256x64.sv``.

Each timing model is written in a session that holds its corner alone, from
constraints without the port driving cells, so that the fast model does not
take the slow corner's clock-to-output and the clock port's driver is not
counted twice. The 64 reserved bits of the weight port have no arcs. The
kit has no layout of the SRAM, so its cell in the GDS is empty and the chip
takes it from the memory's own views. ``make views`` ends with a check that
the LEF and both models carry every port of the netlist and that every
clock-to-output is shorter at FF than at SS.

2.1 Derates and uncertainty
---------------------------

Every arc of both timing models carries the block's own on-chip variation,
which is the constraints' 5% derates and the SRAM view's factors. This
holds for the setup and hold checks, the early and late clock-to-output and
the early and late clock insertion delay. The chip must apply none of its
own derates to the block's arcs, and its derates end at the block's pins
(a derate of 1.0 on the block's instances, for example). The models do not
include the clock uncertainty. The chip's own uncertainty is set on its
clock and applies to the paths that end at the block's checks or start at
its clock-to-output arcs, as at any register of the chip.

The model writer leaves the derates out of the clock-to-output and clock
tree arcs, and its checks lose the paths through the full adder's arc from
``CON`` to ``SN``. Every check, clock-to-output and clock tree table is
therefore filled again from the block's own timing at each point of its
axes, with the derates and without the uncertainty, by
``flow/model_arcs.tcl`` within ``make views``. The clock-to-output tables
take eight load points, from the pin's own capacitance to 92.16 fF. The
minimum period and pulse width of ``clk`` and the output transitions are
left as the writer gives them. These and the clock tree tables are not
compared with the block.

2.2 Comparison with the block
-----------------------------

``make model-compare`` holds every check and clock-to-output arc of both
models against the block's own timing. The block is timed again from the
final DEF and SPEF with the functional constraints less the port drivers,
and each model in a design of one instance, one corner a session. Inputs
switch at the clock edge at ``clk``. Each arc is compared at the nominal
point and at the four outer points of its table, and both sides take the
same input transition on every port (``set_input_transition``) and the same
load on every output (``set_load``) at each point. The points are given in
the following table.

==================== ================== ================== =====================
Point                Transition at clk  Input transition   Output load
==================== ================== ================== =====================
``nominal``          0                  0                  constraints' 4, 10 fF
``clk_min_port_min`` smallest           smallest           smallest
``clk_min_port_max`` smallest           largest            largest
``clk_max_port_min`` largest            smallest           smallest
``clk_max_port_max`` largest            largest            largest
==================== ================== ================== =====================

The outer points are the ends of the tables' own axes, read from the model
under test. The transition at ``clk`` runs from 0 to 299.07 ps at SS and to
298.386 ps at FF, an input's transition from 0 to its own largest index
(319.4 to 319.9 ps), and the load from the output pin's own capacitance to
92.16 fF. The largest indices are the pins' ``max_transition`` and
``max_capacitance`` to three decimals, so a timer that keeps to those limits
does not extrapolate a table. The chip's timer adds the output pin's own
capacitance (0.16 to 0.27 fF) to the load of its net, so the load set on
the port is the table's load less that capacitance, and the smallest load is
no load at all. Every table of a port, and every table at ``clk``, must end
at the same points, because one run sets one transition or load on a port.

A model may be pessimistic by any amount. The comparison fails on a check
or a late clock-to-output that is shorter than the block's by more than
0.05 ps, on an early clock-to-output that is longer by as much, on an arc
that either side lacks at any point, and on a figure that it cannot read.
Its report is ``build/maunder_gemv/model_compare/model_compare.rpt``, with
one line for each corner, point and kind of arc. ``make model-compare-case``
shows it failing on two faulty copies of the SS model. In the first, the
late rising clock-to-output of ``res_tvalid`` is 3 ps short in every entry,
and it fails at all five points. In the second, two entries alone are 3 ps
short: the late rising clock-to-output of ``res_tlast`` at the largest
transition at ``clk`` and the largest load, and the rising setup check of
``wgt_tvalid`` at the smallest transition at ``clk`` and the largest input
transition. It fails at those two outer points and nowhere else, and a
comparison at the nominal point alone passes it.

The worst margins at the nominal point, model less block (block less model
for the early clock-to-output), are given in the following table. They are
those of the writer's own models on the layout of run r07 and of the
rewritten models of run r08.

============================ ======= ============ ============
Arcs                         Corner  Writer, r07  Rewritten
============================ ======= ============ ============
1,184 setup                  SS      -8.11 ps     0.00 ps
1,184 hold                   SS      -0.01 ps     0.00 ps
152 early clock-to-output    SS      -22.98 ps    0.00 ps
152 late clock-to-output     SS      -24.05 ps    -0.03 ps
1,184 setup                  FF      -3.97 ps     0.00 ps
1,184 hold                   FF      -0.46 ps     0.00 ps
152 early clock-to-output    FF      -13.12 ps    0.00 ps
152 late clock-to-output     FF      -13.55 ps    -0.01 ps
============================ ======= ============ ============

The same arcs were compared at the outer points on the release 1.0 layout
and models, and the worst margins are given in the following table. The
tables were filled from the block's timing at exactly these points, so the
models equal the block there to within the rounding of their entries, and
every margin lies between -0.0002 and +0.0012 ps. The tables therefore keep
their full range, from no transition and no load up to the pins' limits,
and none is cut to a narrower range for the comparison's sake.

==================== ======= ======== ======== ======== ========
Point                Corner  Setup    Hold     Early    Late
==================== ======= ======== ======== ======== ========
``clk_min_port_min`` SS      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_min_port_max`` SS      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_max_port_min`` SS      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_max_port_max`` SS      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_min_port_min`` FF      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_min_port_max`` FF      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_max_port_min`` FF      0.00 ps  0.00 ps  0.00 ps  0.00 ps
``clk_max_port_max`` FF      0.00 ps  0.00 ps  0.00 ps  0.00 ps
==================== ======= ======== ======== ======== ========

Between the index points a timer interpolates the tables linearly, while
the block's timing is slightly curved, so there a model can be a little
short. The comparison meets this only at the constraints' 10 fF load, which
lies between load points and holds the remaining shortfall of the late
clock-to-output. Points inside the tables are not compared otherwise. At two
such points, with the transition at ``clk``, the input transitions and the
loads between index points (30 ps, 30 ps and 2.16 fF, and 229.5 ps, 240 ps
and 69.12 fF, loads as the tables count them), the models were found up to 0.26 ps short at SS on a late
clock-to-output (``scan_out[6]``) and up to 0.13 ps short on a setup check
(``wgt_tdata[43]``).

3. Placement and pins
=====================

The weight port lies on the west edge, facing the memory fabric. From south
to north it carries ``wgt_tdata[0]`` to ``wgt_tdata[255]`` (segments 0 to 3),
then ``wgt_tvalid``, ``wgt_tuser`` and ``wgt_tready`` at mid height, then
``wgt_tdata[256]`` to ``wgt_tdata[511]`` (segments 4 to 7). Pins are spread
evenly along the edge and alternate between M4 and M6. ``act_*``, ``clk``,
``rst_n``, ``res_*`` and ``scan_*`` lie on the east edge below the keep-out,
from north to south, facing the vector unit. Pins are on M4 and M6.

The 25 um by 25 um corner at the north-east holds no cells and no signal
routing on M1 to M7. It is reserved for the slice's voltage and thermal
monitor, which the chip places there. The M8 and M9 grid continues over it.

4. Supply
=========

The block's grid runs up to M9, and signals use M1 to M7 only. The chip
connects VDD and VSS on the M9 straps. Static drop was judged with feed
points that model micro-bumps on a 50 um pitch for each rail, VDD and VSS
offset by 25 um, each bump as points on the M9 straps under a 16 um pad, and
every SRAM at 5 mW. The chip's bump map replaces this model. The 3% limit
is the block's own share, because in a hierarchy the drops of the levels add,
so the chip's grid above the bumps must hold its drop within the chip's own
budget.

5. Clock and reset
==================

``clk`` enters on the east edge and feeds one tree with the clock gates near
its root. The port budgets count from the mean clock arrival at the
registers. The clock arrivals of the final layout, with ``BUFx4_ASAP7_75t_L``
driving the clock port, are given in the following table (run r08). Without
that driver, as the timing models count it, the mean arrival is 247.2 ps at
SS and 148.0 ps at FF. The chip's clock tree balances the block's clock pin
against its own registers with the mean arrival.

================================= ================ ================
Clock arrival                     SS               FF
================================= ================ ================
Registers, mean                   273.4 ps         157.8 ps
Registers, spread                 266.0 to 286.7   151.6 to 168.7
Port registers, spread            267.5 to 282.2   151.6 to 166.6
SRAM clock pins                   151.5 to 165.2   81.8 to 96.0
================================= ================ ================

The reset and the timing of the first weight beat after it are given in the
interface specification, section 8.

6. Rules for the neighbours
===========================

The memory fabric and the vector unit must keep the two rules of the
interface specification, section 7, because the ports depend on each other.

7. Test
=======

Scan shift runs at 10 ns with ``scan_en`` at 1, which also opens every clock
gate. The eight chains run from ``scan_in[c]`` to ``scan_out[c]``, have 814
or 815 flip-flops each, and invert at some stages. Their lengths and
parities are printed by ``make scan-shift``. The SRAMs are outside the
chains. In functional mode ``scan_en`` must be 0, and ``scan_out`` is
undefined.

8. Spare cells and ECOs
=======================

The block holds 220 spare gates for metal-only changes, in 20 clusters of
two ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one
``AOI21x1``, one ``OAI21x1``, one ``XOR2x1`` and one ``SDFHx1``, all LVT. The
clusters stand in the west and east columns, the spine and the lane strips,
more densely near the control than in the lanes, as the design specification
derives. Every input of a cluster is tied low by its own ``TIELOx1``
(``spare_cNN_tielo`` on net ``spare_cNN_low``) and every output is open. The
spare flip-flop's clock is tied too, so it is on no chain and no clock tree.
The flow's report ``reports/6_final_spares.rpt`` lists every spare with its
cell, place and orientation, and whether it is still spare.

A change after tape-out is made by the ECO stage, which runs between routing
and filler (``make final ECO_CHANGES=FILE``). It applies the file's changes
to the routed layout, routes only the nets whose pins changed, and then
times the layout at SS and FF on extracted wires. It repairs setup, hold,
slew or load only where one of them fails, and writes every change and the
slacks before and after to ``reports/5_2_eco.rpt``. The file holds one change
a line, as listed in the following table, and ``#`` starts a comment.

=========================== ==================================================
Line                        Change
=========================== ==================================================
``net NAME``                a new net
``connect INST PIN NET``    the pin leaves its net, if any, for NET
``disconnect INST PIN``     the pin leaves its net
=========================== ==================================================

Only existing cells, the spares among them, are reconnected, and no cell is
added or moved by the change itself. The stage refuses a line that it does
not understand, an unknown instance, pin or net, a supply pin or net, and a
change that would need a new cell: an input left open, a net with loads and
no driver, or a net with two drivers. ``tests/cases/eco_spare_example.txt``
puts two spare inverters in series before one register, a change that keeps
the function. A repair that the stage makes on its own places new cells, and
is therefore not metal-only.

