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

The hand-off views are those of release 1.1. They are built by ``make
release-1.1-views`` from the layout of the release 1.1 change into
``build/release_1_1/maunder_gemv/views/``. The abstract, the two timing
models and the two constraint files are also kept under version control in
``views/`` (``make views-keep`` copies them there), and each says in its
first line how it was made. The sign-off of release 1.1 holds the kept
copies equal to a rebuild, and the build prints the SHA-256 of every view.
Release 1.0's views are still built by ``make views`` into
``build/maunder_gemv/views/``, and ``make release-1.0-checksums`` holds them
and its GDS equal to its release notes. The views are listed in the
following table.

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

2.1 Model arcs, derates and uncertainty
---------------------------------------

Every arc of both timing models carries the block's own on-chip variation,
which is the constraints' 5% derates and the SRAM view's factors. This
holds for the setup and hold checks, the early and late clock-to-output, the
early and late combinational arcs and the early and late clock insertion
delay. The chip must apply none of its own derates to the block's arcs, and
its derates end at the block's pins (a derate of 1.0 on the block's
instances, for example). The models do not include the clock uncertainty.
The chip's own uncertainty is set on its clock and applies to the paths that
end at the block's checks or start at its clock-to-output arcs, as at any
register of the chip.

The model writer leaves the derates out of the clock-to-output and clock
tree arcs, and its checks lose the paths through the full adder's arc from
``CON`` to ``SN``. Every check, clock-to-output, combinational and clock
tree table is therefore filled again from the block's own timing at each
point of its axes, with the derates and without the uncertainty, by
``flow/model_arcs.tcl`` within ``make views``. The minimum period and pulse
width of ``clk`` and the output transitions are left as the writer gives
them. These and the clock tree tables are not compared with the block.

In release 1.1 each ``scan_out[c]`` is the AND of the last stage of chain
c and ``scan_en``. The models therefore hold two kinds of arc at each
``scan_out`` port, an early and a late clock-to-output from ``clk`` and an
early and a late positive-unate combinational arc from ``scan_en``. The functional constraints set the path from ``scan_en`` to
``scan_out`` false, because functional mode holds ``scan_en`` at 0. The
models are written without that false path, so that they keep the arc for
the chip's scan timing, and the chip sets the same false path in its own
functional mode. The combinational tables run over the transition at
``scan_en``, from 0 to 319.644 ps at SS and to 319.576 ps at FF, and over
the load. No other input reaches an output without a register.

Every table of a ``scan_out`` port takes the midpoints of its load
intervals as well, which gives 9 load points (11 for ``scan_out[3]``) from
the pin's own capacitance (1.91 to 4.87 fF) to its ``max_capacitance`` of
46.08 fF. The other outputs keep the writer's load points, from the pin's
own capacitance to 92.16 fF. With the writer's points alone, linear
interpolation at the nominal load of ``scan_out`` (10 fF and the pin's own
capacitance, 11.9 to 14.9 fF, between the writer's points at 11.52 and
23.04 fF) fell 0.061 ps short of the block's late arrival at SS
and 0.063 ps short at FF, beyond the comparison's tolerance. With the
midpoints the shortfall there is 0.026 ps at SS and 0.028 ps at FF. Release
1.0 has no combinational arc, and its models are unchanged.

The arcs of ``scan_out`` at the nominal point, with no transition at
``clk`` or ``scan_en`` and the constraints' 10 fF load, are given in the
following table. Each entry runs from the earliest early to the latest late
arrival over both edges, from the clock edge at ``clk`` or from the edge at
``scan_en``, rounded outward to 0.1 ps.

=============== ================ ================ ================ ================
Port            SS from clk      SS from scan_en  FF from clk      FF from scan_en
=============== ================ ================ ================ ================
``scan_out[0]`` 441.7 to 524.5   220.0 to 283.6   247.9 to 287.1   133.1 to 166.2
``scan_out[1]`` 445.1 to 518.0   219.2 to 282.2   249.3 to 289.5   132.5 to 165.6
``scan_out[2]`` 490.4 to 576.0   224.0 to 288.5   274.4 to 318.0   135.7 to 170.3
``scan_out[3]`` 477.8 to 561.4   215.8 to 288.8   265.9 to 310.5   132.1 to 168.6
``scan_out[4]`` 492.2 to 582.7   225.6 to 291.1   280.5 to 327.4   138.0 to 171.1
``scan_out[5]`` 517.9 to 605.9   225.5 to 290.5   294.4 to 341.2   137.5 to 170.7
``scan_out[6]`` 530.6 to 636.9   228.2 to 293.3   297.3 to 345.8   140.0 to 175.0
``scan_out[7]`` 530.5 to 628.7   229.3 to 307.2   305.7 to 360.6   140.9 to 179.6
=============== ================ ================ ================ ================

All figures are in ps. ``scan_en`` also keeps its setup and hold checks
against ``clk`` for its paths to the scan flip-flops and the clock gates'
test enables.

2.2 Comparison with the block
-----------------------------

``make model-compare`` holds every check, clock-to-output and combinational
arc of both models against the block's own timing. The block is timed again
from the final DEF and SPEF with the functional constraints less the port
drivers and less the false path from ``scan_en`` to ``scan_out``, and each
model in a design of one instance, one corner a session. Inputs switch at
the clock edge at ``clk``. Each arc is compared at the nominal point and at
the four outer points of its table, and both sides take the same input
transition on every port (``set_input_transition``) and the same load on
every output (``set_load``) at each point. The points are given in the
following table.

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
92.16 fF, or to 46.08 fF at ``scan_out``. For a combinational arc,
``scan_en`` stands where ``clk`` stands for the other arcs, so its
transition is the smallest of the combinational tables at the ``clk_min``
points and the largest at the ``clk_max`` points, while its checks take the
input transition of the point. The largest indices are the pins'
``max_transition`` and ``max_capacitance`` to three decimals, so a timer
that keeps to those limits does not extrapolate a table. The chip's timer
adds the output pin's own capacitance to the load of its net, so the load
set on the port is the table's load less that capacitance (0.16 to 0.31 fF,
and 1.91 to 4.87 fF at ``scan_out``), and the smallest load is no load at
all. Every table of a port, and every table at ``clk`` or at the same input
of a combinational arc, must end at the same points, because one run sets
one transition or load on a port.

The check at ``scan_en`` and the clock-to-output at ``scan_out`` would
otherwise take the combinational path. On both sides the path from
``scan_en`` to each ``scan_out`` is therefore set false while the checks are
taken and removed again, and ``scan_en`` is cut while the clock-to-output
arcs are taken. The model writer does the same. The constraints that the
writer and the comparison read must leave that path timed, since removing
the temporary false path would also remove one of their own, and both stop
with an error where it is not timed. The check at the end of ``make views``
sets every path from an input to an output false for its input checks and
cuts the inputs for its clock-to-output, so that no combinational arc
stands in for a missing clock-to-output or input check.

A model may be pessimistic by any amount. The comparison fails on a check,
a late clock-to-output or a late combinational arc that is shorter than the
block's by more than 0.05 ps, on an early clock-to-output or an early
combinational arc that is longer by as much, on an arc that either side
lacks at any point, on a path from an input to an output of the block that
no combinational arc of the model covers, and on a figure that it cannot
read. Its report is ``build/maunder_gemv/model_compare/model_compare.rpt``,
with one line for each corner, point and kind of arc.

``make model-compare-case`` shows the comparison failing on three faulty
copies of the SS model, and the report must name exactly their optimistic
arcs. The cases are given in the following table.

======================== ============================================ ==========================
Case                     Fault                                        Failures
======================== ============================================ ==========================
``short_arc``            late rising clock-to-output of               all five points
                         ``res_tvalid`` 3 ps short in every entry
``short_corner``         late rising clock-to-output of               ``clk_max_port_max``
                         ``res_tlast`` 3 ps short at the largest      alone
                         transition at ``clk`` and the largest load
\                        rising setup check of ``wgt_tvalid`` 3 ps    ``clk_min_port_max``
                         short at the smallest transition at ``clk``  alone
                         and the largest input transition
``short_combinational``  late rising arc from ``scan_en`` to          all five points
                         ``scan_out[7]`` 3 ps short in every entry
\                        early falling arc from ``scan_en`` to        ``clk_max_port_min``
                         ``scan_out[0]`` 3 ps long at the largest     alone
                         transition at ``scan_en`` and the smallest
                         load
======================== ============================================ ==========================

The combinational case is skipped only where the block's figures hold no
combinational arc, as on release 1.0, and the target then says so. A model
that has lost its combinational arcs fails the comparison itself, because
the block still has the path.

The arcs compared at each point and corner are 1,184 setup and 1,184 hold
checks, 152 early and 152 late clock-to-output arcs (16 of each at
``scan_out``) and 16 early and 16 late combinational arcs. A further 256
input checks have no arc in the model and no path in the block. The worst
margins on the release 1.1 layout and models, model less block (block less
model for the early arcs), are given in the following table. A worst arc is
named by its output pin and the edge there.

========================================== ======= ========== ========================= ============
Arcs                                       Corner  Nominal    Worst at nominal          Outer points
========================================== ======= ========== ========================= ============
1,184 setup                                SS      0.00 ps    ``act_tdata[102]`` rise   0.00 ps
1,184 hold                                 SS      0.00 ps    ``act_tdata[106]`` fall   0.00 ps
152 early clock-to-output                  SS      -0.01 ps   ``scan_out[1]`` fall      0.00 ps
152 late clock-to-output                   SS      -0.03 ps   ``res_tdata[3]`` rise     0.00 ps
16 late clock-to-output at ``scan_out``    SS      -0.03 ps   ``scan_out[6]`` rise      0.00 ps
16 early combinational                     SS      -0.01 ps   ``scan_out[1]`` fall      0.00 ps
16 late combinational                      SS      -0.03 ps   ``scan_out[6]`` rise      0.00 ps
1,184 setup                                FF      0.00 ps    ``act_tdata[116]`` fall   0.00 ps
1,184 hold                                 FF      0.00 ps    ``act_tdata[102]`` rise   0.00 ps
152 early clock-to-output                  FF      -0.02 ps   ``scan_out[1]`` rise      0.00 ps
152 late clock-to-output                   FF      -0.03 ps   ``scan_out[6]`` fall      0.00 ps
16 early combinational                     FF      -0.02 ps   ``scan_out[1]`` rise      0.00 ps
16 late combinational                      FF      -0.03 ps   ``scan_out[6]`` fall      0.00 ps
========================================== ======= ========== ========================= ============

The tables were filled from the block's timing at exactly the outer points,
so the models equal the block there to within the rounding of their
entries, and every margin at those points lies between -0.0003 and +0.0003
ps. The tables therefore keep their full range, from no transition and no
load up to the pins' limits, and none is cut to a narrower range for the
comparison's sake. The nominal point lies between index points, and its
shortfalls are those of interpolation. The early arcs of ``scan_out`` are
at most 0.015 ps long there (0.016 ps at FF), and the late ones at most
0.026 ps short (0.028 ps at FF).

Between the index points a timer interpolates the tables linearly, while
the block's timing is slightly curved, so there a model can be a little
short. The comparison meets this only at the nominal point, and points
inside the tables are not compared otherwise. The models of release 1.1
were probed at three such points, where the transition at ``clk``, every
input transition and every load lie at the middle of an interval of their
own axis, the second, the middle and the last interval in turn. At the last
of these, the transition at ``clk`` is 229.5 ps at SS, the input
transitions about 240 ps and the loads 69.12 fF (40.32 fF at ``scan_out``).
The largest shortfalls found are given in the following table, with the
transition at ``clk`` or at ``scan_en`` and the input transition or the
load of the point.

========================= ======= =========== ===============================================
Arcs                      Corner  Shortfall   At
========================= ======= =========== ===============================================
late clock-to-output      SS      0.28 ps     ``scan_out[7]`` rise, clk 30 ps, 14.4 fF
late clock-to-output      FF      0.18 ps     ``scan_out[7]`` fall, clk 30 ps, 14.4 fF
late clock-to-output      FF      0.12 ps     ``res_tvalid`` rise, clk 7.5 ps, 3.6 fF
setup                     SS      0.13 ps     ``wgt_tdata[43]`` fall, clk 229.5 ps, 239.9 ps
setup                     FF      0.11 ps     ``act_tdata[1]`` fall, clk 229.2 ps, 239.9 ps
hold                      SS      0.04 ps     ``wgt_tdata[465]`` fall, clk 229.5 ps, 239.9 ps
late combinational        SS      0.04 ps     ``scan_out[7]`` fall, ``scan_en`` 60 ps, 14.4 fF
late combinational        FF      0.05 ps     ``scan_out[6]`` rise, ``scan_en`` 239.8 ps, 40.32 fF
========================= ======= =========== ===============================================

In all, 435 figures at these points were short by more than 0.05 ps, 402
of them setup checks at the last point. The shortfall of ``scan_out``'s
clock-to-output lies between points of the transition at ``clk``. With that
transition at 30 ps and the load on an index point it is 0.26 ps at SS and
0.16 ps at FF, and with the transition on an index point and the load at
14.4 fF it is 0.03 ps, so the midpoints of the load axis do not remove it.
Such shortfalls are not sampled by ``make model-compare``, and the chip's
timing should allow 0.3 ps for them.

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
chains. In functional mode ``scan_en`` must be 0.

From release 1.1 each ``scan_out[c]`` is gated by ``scan_en`` behind the
chain's last stage, so it is 0 whenever ``scan_en`` is 0, in functional mode
and in every capture cycle. The tester takes the first unload bit after a
capture only once ``scan_en`` has risen, before the first shift edge, as the
interface specification gives (Scan section). Release 1.0 has no gate, and
its ``scan_out`` toggles with the last stage of each chain in every mode.

The functional constraints of release 1.1 set the path from ``scan_en`` to
``scan_out`` false, because ``scan_en`` is held low in that mode and the two
470 ps budgets leave the path no time. The chip's functional constraints
must do the same, or hold ``scan_en`` at 0. Every other path of ``scan_en``,
to the scan flip-flops and the clock gates' test enables, keeps its budget.
Scan shift holds ``scan_en`` at 1, so the path from ``scan_en`` to
``scan_out`` is timed in neither of the block's modes by the sign-off. The
project's own check ``make scan-enable`` times it with ``scan_en`` free in
the shift constraints and the 3 ns budgets outside both ports, and the
timing models carry it as a combinational arc for the chip's own timing of
the switch between capture and shift. The chip's test constraints must
leave ``scan_en`` free for that path, because the shift constraints of the
views hold it at 1. A test program that took the first unload bit after a
capture before ``scan_en`` rose reads 0 from release 1.1 on, and must be
timed again as the interface specification gives.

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

Release 1.1 is the first such change. It gates ``scan_out`` with 16 spare
gates, a ``NAND2x1`` and an ``INVx1`` of clusters ``c05``, ``c15``, ``c06``
and ``c14`` for each chain, as the design specification gives (section 9.1),
and 204 spare gates remain. Its build takes three additions to the stage,
kept as a patch that applies to a copy of the sources, so that the sources
themselves still build release 1.0. A net that only gains pins keeps its
wires, and the router joins the new pins to them. The nets routed again keep
to the layers that ``ECO_LAYERS`` gives (M2 to M6 for release 1.1). The
router makes no timing-driven choice, so it moves no other net's wires. The
report lists the layers whose wires changed and every other net whose wires
moved, and the sign-off of release 1.1 holds the cells, the clock tree, the
pins and every layer above M6 equal to release 1.0 (``[frozen]``).


9. The 1,250 MHz grade
======================

Release 2.0 replaces release 1.1 in a chip that runs the slice at 1.25 GHz.
Its abstract ``views/maunder_gemv_1250.lef`` is byte-equal to release 1.1's
``views/maunder_gemv.lef`` (``make grade-lef-compare``), and the sign-off's
frozen check holds its ports, pins, pin order, outline and its M8, V8 and M9
layers to release 1.1's final layout, so the chip's floorplan, its grid and
its 32 copies stay as they are. The top cell keeps the name
``maunder_gemv``. The grade's views are built by ``make grade-views`` into
``build/grade_1250/maunder_gemv/views/``, and those kept under version
control are given in the following table.

=================================== ==========================================================
Kept view                           Contents
=================================== ==========================================================
``maunder_gemv_1250.lef``           abstract, equal to release 1.1's
``maunder_gemv_1250_SS.lib``        timing model at SS 0.63 V 100 C, 800 ps
``maunder_gemv_1250_FF.lib``        timing model at FF 0.77 V 0 C
``maunder_gemv_1250_func.sdc``      functional constraints, 800 ps
``maunder_gemv_1250_shift.sdc``     scan shift constraints, 10 ns
=================================== ==========================================================

The chip changes its clock, its timing models and its functional
constraints, and nothing else. The grade's models differ from release 1.1's
in two ways that the chip's timing uses.

* Each table carries a margin for the interpolation between its points:
  twice the largest amount by which the table falls short of the block at
  the midpoints of its intervals, up to 1.65 ps on late arcs at SS. The model
  comparison checks every table point and every interval midpoint.
* Each output's ``max_capacitance`` is the load at which its transition
  table reaches the pin's ``max_transition`` (at SS every output drives at
  least 40 fF, and ``scan_out`` about 50 fF), so that a load within the limit
  never gives a transition beyond it. Release 1.1's models give 46.08 fF for ``scan_out``, at which its
  transition reaches 601 ps at SS, so a chip using release 1.1 should load
  ``scan_out`` with no more than about 25 fF.

The ports keep their outside delays (375 ps west, 470 ps east, 420 ps for
``rst_n``, 3 ns in shift), since the chip's wires do not shorten with the
clock. The scan protocol is release 1.1's. At the ports the grade differs
only as the interface specification, section 11, gives: a GEMV's first
weight pop comes one cycle later, a configuration with nothing ahead of it
is accepted exactly two cycles after its transfer, the input buffers hold
three beats, and a full result drain releases a stall one cycle later.

10. Release 2.1
===============

Release 2.1 replaces release 2.0 in the same chip with about 3.8 mW less
standard-cell power a copy. Its abstract ``views/maunder_gemv_1250_2_1.lef``
is byte-equal to release 1.1's, and the sign-off's frozen check holds its
ports, pins, pin order, outline and M8, V8 and M9 layers to release 1.1's
final layout, as for release 2.0. The views are built by ``make
release-2.1-views`` into ``build/release_2_1/maunder_gemv/views/``, and
those kept under version control are given in the following table.

=================================== ==========================================================
Kept view                           Contents
=================================== ==========================================================
``maunder_gemv_1250_2_1.lef``       abstract, equal to release 1.1's
``maunder_gemv_1250_2_1_SS.lib``    timing model at SS 0.63 V 100 C, 800 ps
``maunder_gemv_1250_2_1_FF.lib``    timing model at FF 0.77 V 0 C
``maunder_gemv_1250_2_1_func.sdc``  functional constraints, 800 ps
``maunder_gemv_1250_2_1_shift.sdc`` scan shift constraints, 10 ns
=================================== ==========================================================

The models are written as release 2.0's, with the same margins and
``max_capacitance`` rule. The chip changes its timing models and nothing
else. At the ports release 2.1 differs from release 2.0 only as the
interface specification, section 12, gives: row sums come one cycle earlier,
and under a held result port one weight beat fewer is taken before
``wgt_tready`` falls. A vector unit or fabric model that counts on release
2.0's cycle timing must allow for both.

11. Release 1.2
===============

Release 1.2 replaces release 1.1 in the 1.0625 GHz chip with about 3 mW less
standard-cell power a copy. Its abstract ``views/maunder_gemv_1_2.lef`` is
byte-equal to release 1.1's, and the sign-off's frozen check holds its
ports, pins, pin order, outline and M8, V8 and M9 layers to release 1.1's
final layout. The views are built by ``make release-1.2-views`` into
``build/release_1_2/maunder_gemv/views/``, and those kept under version
control are given in the following table.

=================================== ==========================================================
Kept view                           Contents
=================================== ==========================================================
``maunder_gemv_1_2.lef``            abstract, equal to release 1.1's
``maunder_gemv_1_2_SS.lib``         timing model at SS 0.63 V 100 C, 941 ps
``maunder_gemv_1_2_FF.lib``         timing model at FF 0.77 V 0 C
``maunder_gemv_1_2_func.sdc``       functional constraints, 941 ps
``maunder_gemv_1_2_shift.sdc``      scan shift constraints, 10 ns
=================================== ==========================================================

The models are written as the grade's are (section 9), with a margin for
the interpolation between table points and a ``max_capacitance`` at each
output where its transition reaches the limit, so they differ in form from
release 1.1's. The functional constraints are release 1.1's, with the path
from ``scan_en`` through the ``scan_out`` gates set false. The chip changes
its timing models and nothing else. At the ports release 1.2 differs from
release 1.1 only as the interface specification, section 13, gives: row
sums come one cycle earlier, and under a held result port one weight beat
fewer is taken before ``wgt_tready`` falls (29 at K = 128). A vector unit or
fabric model that counts on release 1.1's cycle timing must allow for both.

12. Release 1.3
===============

Release 1.3 replaces releases 1.1 and 1.2 in the 1.0625 GHz chip with about
1 mW less standard-cell power a copy than release 1.2. Its abstract
``views/maunder_gemv_1_3.lef`` is byte-equal to release 1.1's, and the
sign-off's frozen check holds its ports, pins, pin order, outline and M8, V8
and M9 layers to release 1.1's final layout. Its ports behave as release
1.2's, cycle for cycle. The views are built by ``make release-1.3-views``
into ``build/release_1_3/maunder_gemv/views/`` and kept as
``maunder_gemv_1_3*``, in the same five files as release 1.2's (section 11).

The clock tree has smaller leaves, so the registers are clocked about 24 ps
later at SS (mean latency 285.9 against 262.4 ps in the sign-off). The port
budgets count from the mean arrival and are met as before, but the timing
models' arcs move with the tree, as the view check of each build gives in
the following table.

=================================== ================= =================
Arc (largest or shortest of all     Release 1.2 (ps)  Release 1.3 (ps)
ports)
=================================== ================= =================
Largest input setup, SS             174.6             152.8
Largest input hold, SS              170.1             213.7
Largest input hold, FF              110.0             126.7
Longest clock to output, SS         504.8             542.3
Longest clock to output, FF         289.8             305.0
=================================== ================= =================

The largest input hold is now that of ``wgt_tvalid`` at SS and of a
``wgt_tdata`` bit at FF. A top that balances its own tree to the block's
models, or times hold at the weight port from its fabric's last stage,
takes release 1.3's models rather than release 1.2's. The block's hold at FF
is +4.7 ps at its own sign-off, less than release 1.2's +7.0 ps, so a top
that times the block flat keeps the margin for the 4 to 6 ps that a block's
hold was seen to lose in flat timing.

13. Release 3.0, the derivative on 256x128 SRAMs
================================================

Release 3.0 replaces releases 1.1 to 1.3 in the 1.0625 GHz chip. Its
activation buffer is four ``fakeram_256x128`` in place of eight
``fakeram_256x64``, which the specification's activation buffer does not
allow, so the chip takes it only where that departure is accepted (design
specification, section 16.1). Its abstract ``views/maunder_gemv_256x128.lef``
is byte-equal to release 1.1's, and the sign-off's frozen check holds its
ports, pins, pin order, outline and M8, V8 and M9 layers to release 1.1's
final layout. Its ports behave as release 1.3's, cycle for cycle. The views
are built by ``make release-3.0-views`` into
``build/release_3_0/maunder_gemv/views/`` and kept as
``maunder_gemv_256x128*``, in the same five files as release 1.3's.

The four SRAMs stand in one row across the middle of the block, and the
chip's floorplan sees no change, since the block's grid, pins and outline
are release 1.1's. Static drop is judged with each 256x128 at 10 mW, the
same current as eight 256x64 at 5 mW drawn from four places. With the bump
model of section 4 the drop is 1.10% (7.7 mV), against release 1.3's 1.17%.
The SRAMs take 43.44 mW in the sign-off, 40 mW of it the fixed access
power of the limits and 3.44 mW from the kit's typical view, 3.44 mW less
than release 1.3. That figure is an estimate and an upper bound on the
saving, since the kit's view gives the 256x128 the access energy of the
256x64.

The registers are clocked about 18 ps earlier at SS than in release 1.3
(mean latency 268.2 against 285.9 ps in the sign-off). The port budgets
count from the mean arrival and are met as before, and the timing models'
arcs move with the tree, as the view check of each build gives in the
following table.

=================================== ================= =================
Arc (largest or shortest of all     Release 1.3 (ps)  Release 3.0 (ps)
ports)
=================================== ================= =================
Largest input setup, SS             152.8             187.9
Largest input hold, SS              213.7             210.2
Largest input hold, FF              126.7             118.9
Longest clock to output, SS         542.3             534.4
Longest clock to output, FF         305.0             305.3
=================================== ================= =================

The largest input setup is that of ``wgt_tvalid`` in both releases. The
largest input hold is that of ``scan_en`` at SS and of an ``act_tdata`` bit
at FF. A top that takes release 3.0 in place of release 1.3 takes its own
models, as for any release. The block's hold at FF is +4.9 ps at its own
sign-off.

14. Releases 1.4, 2.2 and 3.1
=============================

Releases 1.4, 2.2 and 3.1 replace releases 1.1 to 1.3, 2.0 and 2.1, and
3.0 without a change in the chip. Their abstracts are byte-equal to release
1.1's, and the sign-off's frozen check holds their cells, places, clock
tree, ports and pins to those of releases 1.3, 2.1 and 3.0. Their ports
behave as interface specification, section 8 gives: from the first edge at
which ``rst_n`` is sampled low, ``wgt_tready``, ``act_tready`` and
``res_tvalid`` are 0, so the memory fabric, the vector unit and the result
sink see no transfer while the block is in reset, and a beat that they
offer from edge 1 waits until edge R+4. The views are built by
``make release-1.4-views`` and the like, and kept as ``maunder_gemv_1_4*``,
``maunder_gemv_1250_2_2*`` and ``maunder_gemv_256x128_3_1*``.

``rst_n`` now also reaches the register of ``wgt_tready`` at the west edge,
and the new gates stand on the data paths of the four registers. The port
budgets are unchanged and met, but the timing models' arcs of ``rst_n`` and
``wgt_tvalid`` grow, as the view check of each build and the models give in
the following table (first index point of the ``rst_n`` setup arc).

=================================== ========= ========= ========= ========= ========= =========
Arc at SS (ps)                      1.3       1.4       2.1       2.2       3.0       3.1
=================================== ========= ========= ========= ========= ========= =========
``rst_n`` setup                     -97.3     -14.5     -27.7     +59.3     -99.0     +7.2
Largest input setup                 152.8     199.8     86.6      86.6      187.9     252.4
Longest clock to output             542.3     542.4     460.4     460.4     534.4     534.4
=================================== ========= ========= ========= ========= ========= =========

The largest input setup is that of ``wgt_tvalid`` in the 941 ps releases,
whose path to ``wgt_tready``'s register now passes the new gates, and of a
``wgt_tdata`` bit in the grade. A top that takes one of these releases takes
its own models, as for any release. With the ``rst_n`` setup of 59.3 ps in
release 2.2, the port's delay of 420 ps and the uncertainty of 28 ps leave
292.7 ps of the 800 ps period.
