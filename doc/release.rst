==========================
Maunder-GEMV release notes
==========================

1. Release 1.1
==============

Release 1.1 of ``maunder_gemv`` is the block built from commit ``83bcefb``.
It is release 1.0's layout with one metal-only change, made by the ECO
stage from spare gates: each ``scan_out[c]`` is the last stage of chain c
gated by ``scan_en``, so it is 0 whenever ``scan_en`` is 0 (interface
specification, Scan section). A clean rebuild of that commit with ``make
signoff`` rebuilt release 1.0 with the checksums of section 7, gave SIGNOFF
PASS on it, built the change and gave SIGNOFF PASS on release 1.1, and both
passed against the release bars, with every check of the project passing on
both (run r12). The limits are those of release 1.0.

2. Change
=========

The change was made by the ECO stage, which runs between routing and filler.
The stage repairs the routed layout only where it breaks timing, and takes a
list of metal-only netlist changes that use the spare cells, in the format
that the integration notes give. The change list of release 1.1 was chosen
by a query on release 1.0's routed layout and is kept in ``eco/``. The
release's flow and test changes are patches in ``eco/release_1_1/``, which
make applies to a copy of the sources, so that the sources themselves still
build release 1.0 with the checksums of section 7.

The gate of each chain is a ``NAND2x1`` of the port buffer's output and
``scan_en`` and an ``INVx1`` that drives the port, two chains to a cluster
of spares (design specification, section 9.1). The change is given in the
following table, as the frozen check of the sign-off counts it against
release 1.0's final layout.

==================================== ======================================
Item                                 Release 1.1 against release 1.0
==================================== ======================================
Cells added, removed, moved, resized 0, 0, 0, 0
Spare gates put to use               16 of 220, in clusters c05, c15, c06, c14
Nets routed again                    32
Layers with changed wires            M1 to M6, and V1 to V5
Unchanged                            ports, pins and their order, outline,
                                     placement, base layers, clock tree,
                                     V6, M7, V7, M8, V8, M9, V9
==================================== ======================================

The functional constraints set the path from ``scan_en`` to ``scan_out``
false, because functional mode holds ``scan_en`` at 0. The timing models
gain a combinational arc from ``scan_en`` to each ``scan_out`` for the
chip's scan timing, and the first unload bit after a capture is taken only
once ``scan_en`` has risen. The integration notes (sections 2 and 7) give
what the chip's constraints and test program must change.

3. Figures
==========

The main figures of release 1.1 (run r12) are given in the following table,
beside those of release 1.0.

==================================== ==================== ====================
Figure                               Release 1.0          Release 1.1
==================================== ==================== ====================
Setup slack, func at SS              +29.1 ps             +29.1 ps
Hold slack, func at FF               +8.5 ps              +8.5 ps
Setup slack, shift at SS             +6,533.1 ps          +6,532.9 ps
clk to scan_out, func setup at SS    +168.9 ps            +56.3 ps
scan_en to scan_out in shift         no path              +3,656.3 ps setup, +123.5 ps hold
Static IR drop                       1.42% (9.9 mV)       1.42% (9.9 mV), estimate
Power at TT, full load               69.7 mW              69.7 mW
Stalled and bubble power             7.0% and 7.0%        7.0% and 7.0%
Router and DRC markers               0, 0                 0, 0
==================================== ==================== ====================

The figures of release 1.1 against the bars of the 941 ps grade that the
table above does not give are listed in the following table, each with the
run that gave it.

================================ =================================== =================================== ===
Target                           Bar                                 Release 1.1                         Run
================================ =================================== =================================== ===
Clock uncertainty, OCV           28 ps setup, 8 ps hold, 5%          in both constraint files            r12
Port delays                      wgt 375, act and res 470,           met, port skew 13.1 ps              r12
                                 rst_n 420 ps
Starting utilization             54%                                 53.96%                              r12
SLVT share                       at most 35% of cells                7.1%                                r12
Throughput                       at least 60 nonzeros a cycle        63.5                                r12
Keep-out                         25 x 25 um north-east               empty and blocked                   r12
Routing layers                   signals M1 to M7, grid to M9        signals M2 to M7                    r12
Size                             at most 40,000 cells                19,900 synthesized                  r12
Outline                          die at most 19,036 um2              19,035 um2                          r12
Coverage, mutants                90%, 26 of 30, 14 of 20             100%, 30 of 30, 20 of 20            r12
``scan_out`` in functional mode  0 while ``scan_en`` is 0            proved equal to the RTL's 0         r12
Standard-cell power, full load   none                                22.79 mW                            r15
Cell area                        none                                4,273 um2                           r12
Timing models                    no arc shorter than the block       worst -0.03 ps at the nominal point r12
================================ =================================== =================================== ===

4. Views
========

The views of release 1.1 and their SHA-256 are given in the following
table. The files kept in ``views/`` equal these, and the sign-off of release
1.1 holds them equal to a rebuild. The abstract and the shift constraints
equal those of release 1.0 byte for byte, since pins, outline and blocked
layers are unchanged. The timing models and the functional constraints
differ in the arcs and the false path of ``scan_out``.

=========================== ============ ==================================================================
View                        Kept         SHA-256
=========================== ============ ==================================================================
``maunder_gemv.gds``        build only   ``c4d0b4b3ad4efdc24847b832f6e8a9a63f758da7332409e248e109cbed996a34``
``maunder_gemv.lef``        ``views/``   ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``     ``views/``   ``095b39dfa399d467b838e3d806b4856f6de98109db245df5cf855ef09d9b796d``
``maunder_gemv_FF.lib``     ``views/``   ``8cc22e72d92c121a7ede627f90aae35d8828b7be02fb88be9273bcae3844b1fa``
``maunder_gemv.v``          build only   ``184f2caaa155423f04bfe3c7ef6a665fd2bb3652cd2151fdad41f89cafaf48b4``
``maunder_gemv.spef``       build only   ``f51b7e4160aedd5e59b01ded25189800d33def7273a27160617601cc625981e3``
``maunder_gemv_func.sdc``   ``views/``   ``f87007be9e7c14db673898d8f3301affa8b7684713170876d3be6897735c8118``
``maunder_gemv_shift.sdc``  ``views/``   ``7aa1808f495594d7627a726158635ec97d1518eddcbb42bb8c58bd8c6ba526ad``
=========================== ============ ==================================================================

5. Known limitations
====================

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 1.4 mends it (section 13).
* The SRAM has a typical timing view and no layout in the kit. Figures on
  SRAM paths, the SRAMs' power and the static drop are estimates, and DRC
  and LVS take the macro as a black box.
* DRC covers 42 of the die's 208 windows in each run. The release 1.1
  layout was checked by 129 further draws of the sign-off's DRC (seeds 101
  to 197, 214, 227, 1069, 3001 to 3019 and 4001 to 4010), each passing with
  0 markers, and they reached 202 windows. The six others (column,line:
  10,3 5,5 10,5 2,11 10,12 10,15) hold the same shapes as in release 1.0,
  since the change touches only 19 windows (``scripts/gds_changed_windows.py``),
  and release 1.0's 182 further draws reached them. Every window of release
  1.1 has thus been checked on its own shapes, 202 of them on its own GDS
  (run r12).
* The equivalence checks hold ``scan_en`` at 0 and so prove only the
  functional side of the gate. Its shift side rests on the scan shift
  simulation, and the path from ``scan_en`` to ``scan_out`` on the project's
  own check (``make scan-enable``), as the sign-off holds ``scan_en``
  constant in both modes.
* The sign-off's comparison of the final netlist with the RTL (``rtl``),
  with ``scan_en`` held at 0, proves the 76 outputs, the clocks, edges,
  resets and sets of 6,513 registers and the 600 SRAM inputs, but the next
  states of only 5,823 of the 6,521 registers (run r20). The next states of
  the other 698 rest on 64 random runs of 20,000 cycles, which showed no
  difference, and the check notes 698 of its 20,223 compare points as not a
  full proof. They are bits of the lanes' arithmetic registers in all eight
  lanes: 433 of ``product_q``, 152 of ``scaled_q``, 112 of ``sum_q`` and bit
  20 of lane 5's ``accumulator_q``.
* CI's proof against the RTL ran on release 1.0's netlist after placement
  and scan stitching, which release 1.1 keeps, and gave EQUIVALENT with no
  compare point open (CI run on a clean clone of commit ``e7000a3``). It
  claims that for every power-up of that netlist some power-up of the RTL
  gives the same 68 outputs other than ``scan_out`` and the same 600 SRAM
  inputs at every cycle, with ``scan_en`` at 0. It pairs no registers, so it
  proves what the 698 registers pass on to the outputs and the SRAMs but
  decides nothing at each of them, and it does not cover what the flow
  changes after scan stitching or the change of section 2.
* The timing models are compared with the block at the nominal point and at
  the four outer points of every table. Between index points they can be
  short of the block by up to 0.28 ps at the writer's own points and 1.02 ps
  at SS on a grid of interval midpoints (the late clock-to-output of
  ``scan_out[6]`` at a clock transition of 60 ps, run r13), which the chip's
  timing should allow for. The minimum period,
  pulse width, clock tree tables and output transitions are not compared
  (integration notes, section 2.2). ``scan_out``'s transition tables reach
  601 ps at their ``max_capacitance`` of 46.08 fF, beyond the 320 ps
  limit, so ``scan_out`` of release 1.1 should drive no more than about
  25 fF at SS, the load at which its transition reaches 320 ps (run r13).
* One mutant of the sign-off's draw with seed 5 survives the testbench. It
  makes ``drain.reserved_next`` count one full drain entry as none. Only
  reasoning holds that it cannot change the stall and so cannot be seen at
  the ports, because two row blocks never finish within two edges of each
  other (run r12). Its proof from reset ended undecided (run r08), so
  ``make survivors`` exits 1.
* Releases 1.0 and 1.1 keep their ECO stage, which runs each repair once.
  Its repairs have run only on trials with tightened constraints (run r12),
  where its slew and load repair left setup and hold broken and the stage
  stopped with the violations listed.
* The SRAM access rule of the design specification, section 6, states what
  the frozen RTL does around a reset. Reads of a configured GEMV go on up to
  the third edge of a reset, and a beat already in the write register is
  written at its first edge. The plan asked for nothing to be written or
  read in reset. No stored word that a later GEMV reads is changed by these
  accesses.
* The reference model and the testbench were written from the
  specification at the same time as the RTL, without reference to it, and
  were committed after it.
* The resets are tested from a random start state only by the sign-off's
  gate-level runs, which start every run of the testbench from three random
  states and from all ones.

6. Open items
=============

* The chip's integration owner has not accepted the views.
* The figures that rest on the SRAM's typical-only view stay estimates until
  the memory's own views at SS and FF are available.

7. Release 1.0
==============

Release 1.0 stays buildable from these sources: ``make signoff`` rebuilds it
first, and ``make release-1.0-checksums`` holds its GDS, netlist,
parasitics and five kept views equal to the checksums below. Its notes
follow as released, but for one change of fact: ``views/`` now holds the
views of release 1.1, so release 1.0's views are kept only in a build.
The windows of all 182 further DRC draws of release 1.0 were listed since,
and they reached 207 of its 208 windows, all but 8,14 (run r12). Release
1.1's change leaves 8,14's shapes as they are, and its draws reached that
window, so every window of release 1.0 has been checked on its own shapes
or equal ones (run r23, section 4). Three of
the four surviving mutants of section 7.4 are now caught by the testbench's
check of every SRAM access, and the fourth is the one of section 5 (run
r12).

The sign-off's comparison of release 1.0's final netlist with the RTL was
read since, on the clean build of run r20. It proves the 68 outputs other
than ``scan_out``, which release 1.0 leaves undefined in functional mode and
the check does not compare, the clocks, edges, resets and sets of 6,513
registers and the 600 SRAM inputs, but the next states of only 5,823 of the
6,521 registers. The next states of the other 698, the lane registers that
section 5 lists for release 1.1, rest on 64 random runs of 20,000 cycles
with no difference, and the check notes 698 of its 20,215 compare points as
not a full proof. CI's proof of the netlist after placement and scan
stitching against the RTL gave EQUIVALENT with no compare point open (CI run
on a clean clone of commit ``e7000a3``). As section 5 gives, it compares
only the outputs and the SRAM inputs and pairs no registers, so it decides
nothing at the 698 registers themselves.

7.1 Release
-----------

Release 1.0 of ``maunder_gemv`` is the block built from commit ``22e4658``.
A clean rebuild of that commit with ``make signoff`` gave SIGNOFF PASS, and
the same build gave SIGNOFF PASS against the release bars, with every check
of the project passing (run r09). The limits are the specification's, with
the cell bar at 40,000 and the outline frozen with the RTL as a goal of at
most 19,036 um2 of die. The RTL has been frozen since commit ``ba22a27``.

7.2 Design
----------

The block multiplies a 2:4-sparse INT4 weight matrix, streamed on a 512-bit
AXI4-Stream port, by an INT8 activation vector held in eight 256x64 SRAMs,
and returns exact INT32 row sums on a 64-bit stream. Eight row lanes take 64
nonzeros a cycle, and the workload run measures 63.5. It is a flat ASAP7
hard macro of 121.554 by 156.600 um, with one clock at 941 ps at SS and one
synchronous reset. The main figures of the release build are given in the
following table.

==================================== ==============================
Figure                               Release 1.0 (run r09)
==================================== ==============================
Setup slack, func at SS              +29.1 ps
Hold slack, func at FF               +8.5 ps
Setup slack, shift at SS             +6,533 ps
Synthesized cells                    19,900
Placed cells (fill and taps aside)   24,138, of which 240 spare
Utilization after routing            56.1%
Static IR drop                       1.42% (9.9 mV), estimate
Power at TT, full load               69.7 mW, SRAMs 46.9 mW
Stalled and bubble power             7.0% and 7.0% of full load
SLVT share                           7.1%
Router and DRC markers               0, 0
==================================== ==============================

Since the block was first signed off (run r07), the flow places 220 spare gates
in 20 clusters for metal-only changes, runs an ECO stage between routing
and filler, and rewrites the timing models so that every arc carries the
block's own derates. The design specification and the integration notes
describe each.

7.3 Views
---------

The views of the release build and their SHA-256 are given in the
following table. The files kept in ``views/`` equal these, and the sign-off
holds them equal to a rebuild. The GDS is written without dates, so a
rebuild of the same commit gives the same file.

=========================== ============ ==================================================================
View                        Kept         SHA-256
=========================== ============ ==================================================================
``maunder_gemv.gds``        build only   ``10884eab8f00b7cff878f854d3ebbbdfb9d1ecc14cb6e234a321026132715566``
``maunder_gemv.lef``        ``views/``   ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``     ``views/``   ``4ed60939094c6783921a252935307f59acb2f545581c22e60f1ceeee55a6d31f``
``maunder_gemv_FF.lib``     ``views/``   ``fd3361fd4aa8a2418fa37232bdec60120acddcc06604d2dddd53f8644f7af76e``
``maunder_gemv.v``          build only   ``9a56faa6b680b4bb5cab287bdf5fafea8da733aa378e6eb3d44e3ac10f211467``
``maunder_gemv.spef``       build only   ``032857e252642cbd8d6c17f474b9b90829f838a7a0fb74051fa348d450879c2e``
``maunder_gemv_func.sdc``   ``views/``   ``572c6652b425148c4ebdd067b0ac91865fa9df70154280e6f2b2dcd3d647cf88``
``maunder_gemv_shift.sdc``  ``views/``   ``7aa1808f495594d7627a726158635ec97d1518eddcbb42bb8c58bd8c6ba526ad``
=========================== ============ ==================================================================

The reference model is the package ``gemv_model`` in
``model/gemv_model.sv``. The integration notes say how each view is built
and what the chip supplies.

7.4 Known limitations
---------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 1.4 mends it (section 13).
* The SRAM has a typical timing view and no layout in the kit. Figures on
  SRAM paths, the SRAMs' power and the static drop are estimates, and DRC
  and LVS take the macro as a black box.
* The release layout was checked by 182 further draws of the sign-off's DRC
  (seeds 101 to 228, and odd seeds 1001 to 1107), each of 42 windows, and
  every draw passed with 0 markers. The windows of the first 86 draws to
  finish were listed by ``scripts/drc_windows.py``, and they reached 191 of
  the die's 208 windows. The windows of the other 96 draws were not listed.
  The 17 windows that no listed draw reached (column,line: 10,0 11,0 10,3
  5,5 10,5 10,6 7,9 10,9 7,10 11,10 2,11 5,11 7,11 11,13 8,14 10,14 12,15)
  are over the SRAMs or the keep-out, where the draw, which favours windows
  with more signal wire, rarely goes. They are unchecked unless one of the
  unlisted draws reached them (run r09).
* Four mutants of other draws of the sign-off survive the testbench. Their
  proofs from reset ended undecided, so they stay open (run r08).
* The timing models are compared with the block at one operating point, with
  no input transition and the constraints' loads. The minimum period and
  pulse width of ``clk`` and the output transitions are as the model writer
  gives them.
* The ECO stage's setup repair has run only on a deliberately slowed copy of
  an earlier layout, and its hold, slew and load repairs on none.
* ``scan_out`` is undefined in functional mode.

7.5 Open items
--------------

* The chip's integration owner has not accepted the views.
* The figures that rest on the SRAM's typical-only view stay estimates until
  the memory's own views at SS and FF are available.

8. Release 2.0
==============

8.1 Release
-----------

Release 2.0 is the 1,250 MHz grade of ``maunder_gemv``, the level
``maunder_gemv_1250``, at 800 ps at SS 0.63 V 100 C with hold at FF. It
replaces release 1.1 in the chip without a change there: its ports, pins
and their order, outline and M8, V8 and M9 layers are held to release 1.1's
final layout by the sign-off's frozen check, and its abstract is byte-equal
to release 1.1's. Its function is release 1.1's, judged by the same
testbench and reference model, and its port behaviour differs only as the
interface specification, section 11, gives. It also keeps release 1.1's
top module, the outline of 121.554 by 156.600 um, the keep-out and the
routing layers.

The design is given in the design specification, section 12. Its lanes hold
carry-save pairs between stages, ``wgt_tvalid`` and ``act_tvalid`` are
registered at their pins with three-entry input buffers, its clock gates are
copied until each clocks at most 32 registers, and the SRAMs' clock gates
hang on the leaf tree. The grade's RTL stands in ``rtl/grade_1250/``, its
design file in ``design_1250.json`` and its functional constraints in
``constraints/func_1250.sdc``. Its flow, check and model-writer changes are
patches in ``grade_1250/``, which make applies to a copy of the sources
after release 1.1's, and its repairs run at high effort through a hook in
``tools/``. Releases 1.0 and 1.1 are unchanged.

A clean checkout of commit ``fe093d4`` built with ``make signoff`` rebuilt
release 1.0 with the checksums of section 7 and release 1.1 with those of
section 4, each with SIGNOFF PASS, then built the grade and gave SIGNOFF
PASS on it, with every check of the project passing (run r14). The grade's
figures and views are those of the development build of run r13, byte for
byte. ``make grade-checksums`` holds a rebuild of the grade to the
checksums of section 8.3.

8.2 Figures
-----------

The main figures of release 2.0 are given in the following table beside
those of release 1.1.

==================================== ==================== =========================
Figure                               Release 1.1 (r12)    Release 2.0 (r13, r14)
==================================== ==================== =========================
Period                               941 ps               800 ps
Setup slack, func at SS              +29.1 ps             +3.0 ps
Hold slack, func at FF               +8.5 ps              +3.9 ps
Setup slack, shift at SS             +6,532.9 ps          +6,652 ps
Port skew at SS                      13.1 ps              11.9 ps
Synthesized cells                    19,900               25,759
Cells in the final layout            24,138               32,948
Starting utilization                 53.96%               58.24%
SLVT share                           7.1%                 8.4%
Static IR drop                       1.42%, estimate      1.63% (11.4 mV), estimate
Stalled and bubble power             7.0% and 7.0%        9.9% and 9.9%
Throughput (nonzeros a cycle)        63.5                 63.47
Coverage, mutants                    100%; 30/30, 20/20   100%; 29/30, 20/20
==================================== ==================== =========================

The figures of release 2.0 against the bars of the 1,250 MHz grade that the
table above does not give are listed in the following table, each with the
run that gave it. The timing models' margins are given in section 8.3.

================================ =================================== =================================== ===
Target                           Bar                                 Release 2.0                         Run
================================ =================================== =================================== ===
Clock uncertainty, OCV           28 ps setup, 8 ps hold, 5%          in both constraint files            r13
Port delays                      as the 941 ps grade                 met                                 r13
Keep-out                         25 x 25 um north-east               empty and blocked                   r13
Routing layers                   signals M1 to M7, grid to M9        signals M2 to M7                    r13
Size                             at most 40,000 cells                240 spare cells in the final layout r13
Outline                          die of 19,034 to 19,036 um2, pins   19,035 um2, frozen check passed     r13
                                 as release 1.1
``scan_out`` in functional mode  0 while ``scan_en`` is 0            proved equal to the RTL's 0         r13
Standard-cell power, full load   none                                30.34 mW                            r15
Cell area                        none                                5,350 um2                           r13
================================ =================================== =================================== ===

8.3 Views
---------

The views of release 2.0 and their SHA-256 are given in the following
table. The files kept in ``views/`` under the names ``maunder_gemv_1250*``
equal these, and the grade's sign-off holds them equal to a rebuild. The top
cell of every view is ``maunder_gemv``.

=================================== ============ ==================================================================
View                                Kept         SHA-256
=================================== ============ ==================================================================
``maunder_gemv.gds``                build only   ``4b03a4f44d22e47cc298faf5005e5ed11c20450e7d9f33f258ba46a58955e0ac``
``maunder_gemv.lef``                as ``_1250`` ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1250`` ``abeeccc44c7ae47f365b82b1e1c13b95ccde78c8905fdf46d7de336b2bc477d0``
``maunder_gemv_FF.lib``             as ``_1250`` ``4ec2469676281d470b89215f4783cf895a20af3ba19525d1ed57d7af51e1cc61``
``maunder_gemv.v``                  build only   ``b2a16c8f800bd8bf4337231a720956f8507750a2b3f19037e1f57ddedc4ac8b9``
``maunder_gemv.spef``               build only   ``a635658a74b847032067bed24f62b5bc10898a9d86a15056f38f695596bd66bd``
``maunder_gemv_func.sdc``           as ``_1250`` ``d4e4addee64ca2a8588a46cdbb0a8b13c560dd3e5f6d420515b96eda6f65e819``
``maunder_gemv_shift.sdc``          as ``_1250`` ``1c0128dc9057207a35a72efe69647cdaa7008a77104b790a49f0ec9d6c4102fa``
=================================== ============ ==================================================================

The abstract has the same checksum as release 1.1's. The timing models
carry a margin for interpolation between their points, and each output's
``max_capacitance`` is cut to the load at which its transition reaches
``max_transition`` (integration notes, section 9).

8.4 Known limitations
---------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 2.2 mends it (section 13).
* Both slacks are thin, +3.0 ps setup and +3.9 ps hold. The lanes' edges 7
  and 8 and ``scan_en`` to the copied clock gates' test enables lie within
  3 to 8 ps of the period.
* 184 register bits of the lanes' carry-save pairs load a constant from a
  tie cell. They are the bits that the scale tree's bias fixes and bit 0 of
  a carry word (design specification, section 13.6). They serve no function
  and are kept because registers are kept as written for the equivalence
  checks. The flow checks now fail on any register input that a tie cell
  drives, and release 2.0's layout is their bad input in CI. Release 2.1
  removes them.
* One mutant survives the locked testbench, a propagate bit of edge 8's
  15-bit adder in lane 4 stuck at 1, because its extremes run gives that
  lane a scale of 0 on the patterns that would show it. The project's extra
  bench, ``tests/lane_extremes_tb.sv``, catches it (run r15). The sign-off
  counts an extra bench only outside ``--release``, so a release run gives
  29 of 30 against a bar of 26.
* The SRAM has a typical timing view only, so SRAM paths, the SRAMs' power
  and the static drop are estimates, and DRC and LVS take the macro as a
  black box. DRC covers 42 of the die's 208 windows in each run. The 32
  further draws of run r16, each with 0 markers, reached 205 windows with
  the sign-off's own draw. The other three (11,14 11,15 12,15) hold the same
  shapes as release 1.1's (``scripts/gds_changed_windows.py --flat``), whose
  draws reached them, so every window has been checked on its own shapes.
* The grade's ECO stage repeats its repairs until nothing is violated or a
  pass gains nothing. It has run only on trials (run r13), since the grade's
  routed layout needed no repair, and its passes can still trade setup
  against hold and stop with both short.
* The comparison of the timing models leaves out, as in release 1.1, the
  minimum period and pulse width of ``clk``, the clock tree tables and the
  output transitions. Their margins are given in section 8.3.
* The path from ``scan_en`` to ``scan_out`` in scan shift is timed by
  ``make grade-scan-enable`` since run r15 (+3,672 ps setup at SS, +113.7 ps
  hold at FF).
* The sign-off's comparison of the final netlist with the RTL proves the
  76 outputs, the next states of all 7,567 registers, the clocks, edges,
  resets and sets of 7,559 and the 600 SRAM inputs, with ``scan_en`` held at
  0, so none rests on random cycles (run r20). CI's proof of the netlist
  after placement and scan stitching gave EQUIVALENT with no compare point
  open, on the 68 outputs other than ``scan_out`` and the 600 SRAM inputs
  without pairing registers (CI run on a clean clone of commit
  ``e7000a3``).
* The chip's integration owner has not accepted the views.

9. Release 2.1
==============

9.1 Release
-----------

Release 2.1 is the 1,250 MHz grade with 3.76 mW less standard-cell power,
the level ``maunder_gemv_1250-2.1``. It replaces release 2.0 in the chip
without a change there: its ports, pins and their order, outline and M8, V8
and M9 layers are held to release 1.1's final layout by the sign-off's
frozen check, and its abstract is byte-equal to release 1.1's. Its function
is release 2.0's, judged by the same testbench and reference model, and its
port behaviour differs only as the interface specification, section 12,
gives. It can therefore replace release 1.1 or release 2.0 in the chip.

The design is given in the design specification, section 13. It drops the
broadcast's second register level, the weight distribution register and the
lanes' 184 constant register bits, so the pipeline behind the SRAM read is
one cycle shorter. Its sources are a copy of the grade's with
``release_2_1/rtl.patch`` applied, built by ``make release-2.1``, so that
the sources themselves still build releases 1.0, 1.1 and 2.0 with the
checksums of sections 7, 4 and 8.3. Its development build gave SIGNOFF PASS
(run r16). ``make release-2.1-checksums`` holds a rebuild to the checksums
of section 9.3, and ``make signoff`` on a clean checkout of commit
``29a163a`` built and signed off releases 1.0, 1.1, 2.0 and 2.1 (run r17).

9.2 Figures
-----------

The main figures of release 2.1 are given in the following table beside
those of release 2.0.

==================================== ========================= =========================
Figure                               Release 2.0 (r13, r14)    Release 2.1 (r16, r17)
==================================== ========================= =========================
Standard-cell power, full load       30.34 mW                  26.58 mW (goal 28.8 mW)
Cell area                            5,350 um2                 4,785 um2 (goal 5,350 um2)
Setup slack, func at SS              +3.0 ps                   +2.3 ps
Hold slack, func at FF               +3.9 ps                   +7.6 ps
Setup slack, shift at SS             +6,652 ps                 +6,645 ps
Port skew at SS                      11.9 ps                   10.3 ps
Synthesized cells                    25,759                    22,840
Cells in the final layout            32,948                    30,010
Starting utilization                 58.24%                    55.21%
SLVT share                           8.4%                      8.9%
Static IR drop                       1.63% (11.4 mV), estimate 1.73% (12.1 mV), estimate
Stalled and bubble power             9.9% and 9.9%             12.3% and 12.3%
Throughput (nonzeros a cycle)        63.47                     63.50
Coverage, mutants                    100%; 29/30, 20/20        100%; 28/30, 20/20
Registers that load a constant       184                       0
==================================== ========================= =========================

The mutant figures are those of the design's own bench, which a release run
counts. With the project's extra bench every drawn mutant of either release
is caught or proved equivalent.

9.3 Views
---------

The views of release 2.1 and their SHA-256 are given in the following
table. The files kept in ``views/`` under the names ``maunder_gemv_1250_2_1*``
equal these, and release 2.1's sign-off holds them equal to a rebuild. The
top cell of every view is ``maunder_gemv``.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``70da9354362f12bfeeef49f35c34eba72e28e283258a4c6efda84aa598f5966a``
``maunder_gemv.lef``                as ``_1250_2_1``   ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1250_2_1``   ``509a9f3797a2fec3cfc16551bcfd00a95b0e7d29f866d5408f60c022c639f6f4``
``maunder_gemv_FF.lib``             as ``_1250_2_1``   ``1c4c91f54b6af23ee043162dedbb428a66f76cf9126cd231eff00f201e246735``
``maunder_gemv.v``                  build only         ``327bff95352581948c019e1f6e5eb4ddd37982a1ddb5b86b2b6f7b9cede0d9c9``
``maunder_gemv.spef``               build only         ``f3f6d38f2a3d48f64afa5627a31674d87675204d9927ea070058456ea20fe87e``
``maunder_gemv_func.sdc``           as ``_1250_2_1``   ``7a16c6360fc134279f86fe29cd12781a0c8a274c20e0d84b9277290b6f0667f6``
``maunder_gemv_shift.sdc``          as ``_1250_2_1``   ``06c8426a424cf4b898a6e801b65a79f84033c3a7b9ea1fc2ead198dcbfd1f44a``
=================================== ================== ====================================================================

The abstract has the same checksum as release 1.1's and release 2.0's.

9.4 Known limitations
---------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 2.2 mends it (section 13).
* Setup slack is thin, +2.3 ps, at ``scan_en`` to a copied clock gate's
  test enable.
* The stalled share of the power rose to 12.3%, within the 18% bar, and the
  stalled power itself from 2.62 to 2.84 mW with a larger clock tree (536
  buffers against 414). The added buffers drive small leaf clusters, which
  the tree builder chose under the 20 ps skew limit on this placement (run
  r18). Section 9.5 gives a trial at a wider limit.
* No clock gate copies were merged and no power recovery was run after
  routing (design specification, section 13.4).
* One mutant survives the locked testbench, the stall prediction's row-end
  term stuck at 1 while the pipeline runs. The project's extra bench,
  ``tests/lane_extremes_tb.sv``, catches it (run r16). A release run counts
  the design's own bench alone and gives 28 of 30 against a bar of 26.
* The SRAM figures are estimates, as for release 2.0. DRC covers 42 of the
  die's 208 windows in each run. The 35 further draws of run r16, each with
  0 markers, reached 206 windows with the sign-off's own draw. The other two
  (11,15 12,15) hold the same shapes as releases 2.0 and 1.1, which the
  draws of release 1.1 reached on its own GDS, so every window has been
  checked on its own shapes (run r16, section 6).
* The sign-off's comparison of the final netlist with the RTL proves the 76
  outputs, the next states of all 6,422 registers, the clocks, edges, resets
  and sets of 6,414 and the 600 SRAM inputs, with ``scan_en`` held at 0, so
  none rests on random cycles (run r20). CI's proof of the netlist after
  placement and scan stitching gave EQUIVALENT with no compare point open,
  on the 68 outputs other than ``scan_out`` and the 600 SRAM inputs without
  pairing registers (CI run on a clean clone of commit ``e7000a3``).
* The chip's integration owner has not accepted the views.

9.5 Clock tree trial
--------------------

The clock tree stage was run again on release 2.1's placement with the tree
builder's skew limit at 45 ps instead of the flow's 20 ps, and the copy was
taken through routing (run r18). Its figures are given in the following
table beside those of the release.

==================================== ================== ==================
Figure                               Release 2.1 (r17)  Trial, 45 ps (r18)
==================================== ================== ==================
Clock buffers                        536                342
Standard-cell power, full load       26.58 mW           25.59 mW
Stalled power                        2.84 mW            2.26 mW
Hold slack, func at FF               +7.6 ps            -0.4 ps
Slew violations at SS                0                  5
==================================== ================== ==================

The trial missed hold at FF by 0.4 ps and slew at five hold buffers, so the
wider limit is a lever for a later release and is not part of release 2.1.

10. Release 1.2
===============

10.1 Release
------------

Release 1.2 is the 941 ps block with 3.05 mW less standard-cell power, the
level ``maunder_gemv-1.2``. It replaces release 1.1 in the 1.0625 GHz chip
without a change there: its ports, pins and their order, outline and M8, V8
and M9 layers are held to release 1.1's final layout by the sign-off's
frozen check, and its abstract is byte-equal to release 1.1's. Its function
is release 1.1's, judged by the same testbench and reference model, and its
port behaviour differs only as the interface specification, section 13,
gives.

The design is given in the design specification, section 14. It drops the
broadcast's second register level and the weight distribution register, so
the pipeline behind the SRAM read is one cycle shorter. Its sources are a
copy of release 1.1's with the grade's flow and model patches, the
broadcast hunk of ``release_2_1/rtl.patch`` and the patches of
``release_1_2/``, built by ``make release-1.2``, so that the sources
themselves still build releases 1.0, 1.1, 2.0 and 2.1 with the checksums
of sections 7, 4, 8.3 and 9.3. Its development build gave SIGNOFF PASS (run
r19, commit ``d540148``), ``make release-1.2-checksums`` holds a rebuild
to the checksums of section 10.3, and ``make signoff`` on a clean checkout
of commit ``3d9c53c`` built and signed off releases 1.0, 1.1, 1.2, 2.0 and
2.1 with those checksums (run r20).

10.2 Figures
------------

The main figures of release 1.2 are given in the following table beside
those of release 1.1.

==================================== ========================= =========================
Figure                               Release 1.1 (r12, r15)    Release 1.2 (r19)
==================================== ========================= =========================
Standard-cell power, full load       22.79 mW                  19.74 mW (goal 20.5 mW)
Cell area                            4,273 um2                 3,861 um2 (goal 4,273 um2)
Setup slack, func at SS              +29.1 ps                  +32.8 ps
Hold slack, func at FF               +8.5 ps                   +7.0 ps
Setup slack, shift at SS             +6,533 ps                 +6,540 ps
Port skew at SS                      13.1 ps                   10.9 ps
Synthesized cells                    19,900                    18,081
Cells in the final layout            24,138                    21,990
Starting utilization                 53.96%                    51.79% (at most 54%)
SLVT share                           7.1%                      8.9%
Static IR drop                       1.42%, estimate           1.35% (9.4 mV), estimate
Stalled and bubble power             7.0% and 7.0%             7.5% and 7.5%
Throughput (nonzeros a cycle)        63.50                     63.53
Coverage, mutants                    100%; 30/30, 20/20        100%; 29/30, 20/20
Global route overflow                0                         0
==================================== ========================= =========================

The mutant figures are those of the design's own bench, which a release run
counts. With the project's extra bench every drawn mutant is caught.

10.3 Views
----------

The views of release 1.2 and their SHA-256 are given in the following
table. The files kept in ``views/`` under the names ``maunder_gemv_1_2*``
equal these, and release 1.2's sign-off holds them equal to a rebuild. The
top cell of every view is ``maunder_gemv``.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``e2a8a297b40d3b580c827fa53f3ff808b61a30faab5eb6dd03d0b42fd48c8514``
``maunder_gemv.lef``                as ``_1_2``        ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1_2``        ``73bdfdb4f2018ca4e1bbd6577f345fecbf439da5de8bf0834b1294afd4538710``
``maunder_gemv_FF.lib``             as ``_1_2``        ``199d429f6209ed325b50e1d06b508fa2bdf3ff09bc81e073a7d26db521f36766``
``maunder_gemv.v``                  build only         ``f6db36048f4294765031f82417d344252c0e352cb2e580e4add31c1ac67a572c``
``maunder_gemv.spef``               build only         ``9305855ef046b9a4a2ee2f89ea43c7ae5c404b576201fa3262f9d2b2a929b369``
``maunder_gemv_func.sdc``           as ``_1_2``        ``6fdf8cedb0b2334e115e519c810706b32fc762736573806a392ce5b2a3a4e3e6``
``maunder_gemv_shift.sdc``          as ``_1_2``        ``db682b7393f968521dea5a912b1b96034d3e318854f83659ab4ae45ae8847752``
=================================== ================== ====================================================================

The abstract has the same checksum as release 1.1's, 2.0's and 2.1's.

10.4 Known limitations
----------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 1.4 mends it (section 13).
* One mutant survives the locked testbench, the stall prediction's
  row-end term stuck at 1 while the pipeline runs, as in release 2.1. The
  project's extra bench catches it in its held run (run r19). A release run
  counts the design's own bench alone and gives 29 of 30 against a bar of
  26.
* The timing models are written as the grade's, with a margin for the
  interpolation and a ``max_capacitance`` at each output where its
  transition reaches the limit, so they differ in form from release 1.1's
  (integration notes, section 11).
* No power recovery after routing was run, and the clock tree was left as
  the flow built it, with 406 buffers against release 1.1's 384 (run r19,
  section 3).
* The SRAM figures are estimates. DRC covers 42 of the die's 208 windows in
  each run. The 40 further draws of run r20, each with 0 markers, reached
  206 windows with the sign-off's own draw. The other two (11,14 11,15)
  hold the same shapes as release 1.1, which the draws of release 1.1
  reached on its own GDS, so every window has been checked on its own
  shapes (run r20, section 5).
* The sign-off's comparison of the final netlist with the RTL, with
  ``scan_en`` held at 0, proves the 76 outputs, the clocks, edges, resets
  and sets of 5,550 registers and the 600 SRAM inputs, but the next states
  of only 4,844 of the 5,558 registers (run r20). The next states of the
  other 714 rest on 64 random runs of 20,000 cycles, which showed no
  difference, and the check notes 714 of its 17,334 compare points as not a
  full proof. They are bits of the lanes' arithmetic registers in all eight
  lanes: 450 of ``product_q``, 152 of ``scaled_q`` and 112 of ``sum_q``.
* CI's proof of release 1.2's netlist after placement and scan stitching
  against the RTL gave EQUIVALENT with no compare point open (CI run on a
  clean clone of commit ``e7000a3``). It claims that for every power-up of
  that netlist some power-up of the RTL gives the same 68 outputs other than
  ``scan_out`` and the same 600 SRAM inputs at every cycle, with ``scan_en``
  at 0. It pairs no registers, so it proves what the 714 registers pass on
  to the outputs and the SRAMs but decides nothing at each of them, and it
  does not cover what the flow changes after scan stitching.
* The chip's integration owner has not accepted the views.

11. Release 1.3
===============

11.1 Release
------------

Release 1.3 is the 941 ps block with 1.03 mW less standard-cell power than
release 1.2, the level ``maunder_gemv-1.3``. Its RTL, synthesized netlist
and placement up to detailed placement are release 1.2's, byte for byte,
and only the clock tree, the routing and the stages after them differ. It
replaces releases 1.1 and 1.2 in the 1.0625 GHz chip without a change there:
its ports, pins and their order, outline and M8, V8 and M9 layers are held
to release 1.1's final layout by the sign-off's frozen check, and its
abstract is byte-equal to release 1.1's. Its ports behave as release 1.2's
(interface specification, section 13).

The design is given in the design specification, section 15. It is built by
``make release-1.3`` from release 1.2's netlist and placement and a copy of
release 1.2's sources with ``release_1_3/flow.patch`` and the tool layer's
hook ``tools/release_1_3_repair.tcl``, so that the sources still build
releases 1.0 to 2.1 with the checksums of their sections.
``make release-1.3-netlist-compare`` holds the netlist and placement to
release 1.2's. Its development build gave SIGNOFF PASS (run r21, commit
``1a29c3a``), ``make release-1.3-checksums`` holds a rebuild to the
checksums of section 11.3, and ``make signoff`` on a clean checkout of
commit ``91d0424`` built and signed off all six releases with those
checksums in one uninterrupted run of 2 h 52 min, every project check
passing (run r23; in run r22, on commit ``32b0613``, release 2.1's checks
ran a second time after the disk filled).

11.2 Figures
------------

The main figures of release 1.3 are given in the following table beside
those of release 1.2.

==================================== ========================= =========================
Figure                               Release 1.2 (r19)         Release 1.3 (r21)
==================================== ========================= =========================
Standard-cell power, full load       19.74 mW                  18.71 mW (goal 18.95 mW)
Cell area                            3,861 um2                 3,747.5 um2 (goal 3,861.3 um2)
Setup slack, func at SS              +32.8 ps                  +31.3 ps (goal +10 ps)
Hold slack, func at FF               +7.0 ps                   +4.7 ps
Setup slack, shift at SS             +6,540 ps                 +6,537 ps
Port skew at SS                      10.9 ps                   9.9 ps
Clock slew at TT                     25.2 ps                   39.6 ps (limit 60 ps)
Synthesized cells                    18,081                    18,081, the same netlist
Cells in the final layout            21,990                    20,635
Starting utilization                 51.79% (at most 54%)      51.79%, the same placement
SLVT share                           8.9%                      5.8%
Static IR drop                       1.35% (9.4 mV), estimate  1.17% (8.2 mV), estimate
Throughput (nonzeros a cycle)        63.53                     63.53
Coverage, mutants                    100%; 29/30, 20/20        100%; 29/30, 20/20
==================================== ========================= =========================

Its stalled and bubble windows take 6.3% and 6.3% of the full-load figure
(``make stall-power``), and its global route overflow is 0 (runs r21 to
r23).

11.3 Views
----------

The views of release 1.3 and their SHA-256 are given in the following
table. The files kept in ``views/`` under the names ``maunder_gemv_1_3*``
equal these, and release 1.3's sign-off holds them equal to a rebuild. The
top cell of every view is ``maunder_gemv``.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``9bbeb1c4ea4141b82884f3fc741a517c8fd168d23c1e61bee821c1a1e31d4927``
``maunder_gemv.lef``                as ``_1_3``        ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1_3``        ``609294ae7d786fbe220aad13dd8d425b172b72141a87b0b43760525936d3a578``
``maunder_gemv_FF.lib``             as ``_1_3``        ``69af6dabdb7bfc4335ec26212ce53e7c873061787a068383afbec2641f925aa2``
``maunder_gemv.v``                  build only         ``04d62a873643b8c7735f2c2362c72ff299fa10eba116ce3a6d017c24c7b0e0ce``
``maunder_gemv.spef``               build only         ``26da03538461858c8b3ae3d0a324451a78c2b0951f2d23f9a35e16a86c672cfe``
``maunder_gemv_func.sdc``           as ``_1_3``        ``638ed1cd2f4c0d675bd1cf9654142ae5f7259951dae737d8da0b1af3bbf61132``
``maunder_gemv_shift.sdc``          as ``_1_3``        ``8cbab3a9fa236b353f238a8d8d8e3c9fafd0af6177efc4f643aee3ddea791dd1``
=================================== ================== ====================================================================

The abstract has the same checksum as release 1.1's, 1.2's, 2.0's and 2.1's.

11.4 Known limitations
----------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 1.4 mends it (section 13).
* Hold at FF is +4.7 ps at sign-off against release 1.2's +7.0 ps, since
  hold repair now pads only the ends that miss its 5 ps margin. The routed
  layout read +3.9 ps on the flow's extraction before the recovery stage's
  hold repair took it to +5.1 ps. A top that times the block flat keeps the
  4 to 6 ps that the block's own hold may lose there (integration notes,
  section 12).
* The clock reaches the registers about 24 ps later than in release 1.2
  (285.9 against 262.4 ps mean latency at SS in the sign-off), since the
  leaves are ``BUFx4``. The port delays count from the mean arrival, so the
  budgets are unchanged, but the timing models' clock arcs differ
  (integration notes, section 12).
* The recovery stage after routing recovered nothing (run r21, section 3).
* One mutant survives the locked testbench, as in release 1.2, and the
  project's extra bench catches it in its held run. A release run counts
  29 of 30 against a bar of 26.
* The sign-off's comparison of the final netlist with the RTL, with
  ``scan_en`` held at 0, proves the 76 outputs, the clocks, edges, resets
  and sets of 5,550 registers and the 600 SRAM inputs, and the next states
  of 4,842 of the 5,558 registers (run r21). The next states of the other
  716 rest on 64 random runs of 20,000 cycles, which showed no difference,
  and the check notes 716 of its 17,334 compare points as not a full proof.
  They are bits of the lanes' arithmetic registers in all eight lanes: 452
  of ``product_q``, 152 of ``scaled_q`` and 112 of ``sum_q``. CI's proof of
  the stitched netlist is release 1.2's (section 10.4), since the netlist
  and placement are the same.
* The SRAM figures are estimates. DRC covers 42 of the die's 208 windows in
  each run. The 45 further draws of runs r22 and r23, each with 0 markers,
  reached all 208 windows with the sign-off's own draw, so every window has
  been checked on release 1.3's own shapes (run r23, section 3).
* The chip's integration owner has not accepted the views.

12. Release 3.0
===============

12.1 Release
------------

Release 3.0 is the first release of the derivative on four 256x128 SRAMs,
the level ``maunder_gemv_256x128``. Each bank of the activation buffer is one
``fakeram_256x128`` in place of two ``fakeram_256x64`` parts, with the same
16 KB, function, ports and pipeline as release 1.3. It departs on purpose
from the specification's activation buffer of eight 256x64 SRAMs and keeps
every numeric target. Releases 1.0 to 1.3 remain the block that the
specification defines, and release 3.0 is not offered as meeting that
definition (design specification, section 16.1).

It replaces releases 1.1 to 1.3 in the 1.0625 GHz chip without a change
there: its ports, pins and their order, outline and M8, V8 and M9 layers are
held to release 1.1's final layout by the sign-off's frozen check, and its
abstract is byte-equal to release 1.1's. Its ports behave as release 1.3's
(interface specification, section 15). It is built by ``make release-3.0``
from a copy of release 1.3's sources with ``release_3_0/rtl.patch`` and
``release_3_0/flow.patch``, from synthesis, and ``make release-3.0-checksums``
holds a rebuild to the checksums of section 12.3.

Release 3.0 is not signed off. Its development build gave SIGNOFF OPEN, with
every check passing but the goal on standard-cell power, which it misses by
0.039 mW and which stands in ``tb/pending`` (run r24, commit ``dc9e7d9``).
``make signoff`` on a clean clone of that commit built all seven levels in
2 h 38 min, with SIGNOFF PASS on the six earlier ones and the same SIGNOFF
OPEN on release 3.0, every project check passing and every release's
checksums held, release 3.0's included (run r25).

12.2 Figures
------------

The main figures of release 3.0 are given in the following table beside
those of release 1.3.

==================================== ========================= ===============================
Figure                               Release 1.3 (r21)         Release 3.0 (r24)
==================================== ========================= ===============================
Standard-cell power, full load       18.71 mW                  18.99 mW (goal 18.95 mW, missed)
SRAM power, full load                46.88 mW                  43.44 mW (goal 43.6 mW), estimate
Total power, full load               65.59 mW                  62.43 mW
Cell area                            3,747.5 um2               3,738.5 um2 (goal 3,861.3 um2)
Setup slack, func at SS              +31.3 ps                  +27.9 ps (goal +10 ps)
Hold slack, func at FF               +4.7 ps                   +4.9 ps
Setup slack, shift at SS             +6,537 ps                 +6,516 ps
Port skew at SS                      9.9 ps                    14.0 ps
Clock slew at TT                     39.6 ps                   42.1 ps (limit 60 ps)
Synthesized cells                    18,081                    17,935
Cells in the final layout            20,635                    20,559
Starting utilization                 51.79% (at most 54%)      51.72%
SLVT share                           5.8%                      5.2%
Static IR drop                       1.17% (8.2 mV), estimate  1.10% (7.7 mV), each SRAM at
                                                               10 mW, estimate
Global route overflow                0                         4, on M6
Throughput (nonzeros a cycle)        63.53                     63.53
Coverage, mutants                    100%; 29/30, 20/20        100%; 29/30, 20/20
==================================== ========================= ===============================

Its stalled and bubble windows take 6.3% and 6.3% of the full-load figure
(``make stall-power``).

12.3 Views
----------

The views of release 3.0 and their SHA-256 are given in the following
table. The files kept in ``views/`` under the names ``maunder_gemv_256x128*``
equal these, and release 3.0's sign-off holds them equal to a rebuild. The
top cell of every view is ``maunder_gemv``.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``9946751d7c43d212e5d80b94641e2e676a7b801ff8b208d3fe4a1b322052e21f``
``maunder_gemv.lef``                as ``_256x128``    ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_256x128``    ``3354cdad9032a331a34ed9a78aaad045549fe000a42d52f7c0ddaa609814bb68``
``maunder_gemv_FF.lib``             as ``_256x128``    ``a2f5db229a030b0642478cd8282eceded49c328198696819a9cc9dd00e67c262``
``maunder_gemv.v``                  build only         ``3f8b4a9cc1f2b6c146212fe2651f3dd341b08608f213e678ca390511bdff1237``
``maunder_gemv.spef``               build only         ``fe60ae7928b3536ba429f7a12738647e5a38a846665cb4e413c39285419fdb24``
``maunder_gemv_func.sdc``           as ``_256x128``    ``732a5643fb2dabbbff514c8905477e60ca3e248bedaf26a4f76ea0d44d97d02c``
``maunder_gemv_shift.sdc``          as ``_256x128``    ``fbc15872528833679673a4a7d21a4f2847df4857f4735ee82b7b09de2a780f95``
=================================== ================== ====================================================================

The abstract has the same checksum as release 1.1's, 1.2's, 1.3's, 2.0's
and 2.1's.

12.4 Known limitations
----------------------

* The handshake outputs fall one edge after ``rst_n`` is first sampled
  low, so a weight beat, a data beat and a result beat can transfer at
  edge 1 of a reset, and at power-up a result beat of undefined data
  (interface specification, section 8). The locked testbench's runs
  ``+test=reset_mid`` and ``+test=reset_min`` fail on this release and
  stand in ``tb/pending``. Release 3.1 mends it (section 13).
* Standard-cell power is 18.989 mW against the goal of 18.95 mW, 0.28 mW
  above release 1.3. With one row of SRAMs the read-data register and the
  broadcast copies stand between SRAMs, and the buses to the lanes' operand
  registers take more repair buffers and longer wires. Two further
  placements of the read path cost 0.31 and 0.39 mW more (run r24, section
  4). The miss stands in ``tb/pending``, so the sign-off is OPEN.
* The first global route leaves an overflow of 4 on M6 beside the SRAMs'
  read pins. Detailed routing ends with no violation and the sign-off's
  routing check passes.
* The SRAM figures, the 3.44 mW saving included, rest on the kit's typical
  view, which gives the 256x128 the access energy of the 256x64. A memory
  compiler's 256x128 takes more, so the saving is an upper bound.
* One mutant survives the locked testbench, as in releases 1.2 and 1.3, and
  the project's extra bench catches it in its held run. A release run counts
  29 of 30 against a bar of 26.
* The sign-off's comparison of the final netlist with the RTL, with
  ``scan_en`` held at 0, notes 728 of its 17,286 compare points as resting
  on random cycles, bits of the lanes' arithmetic registers (run r24).
* DRC covers 42 of the die's 208 windows in each run. Further draws reached
  184 of the 208 windows, each with 0 markers, and the draws of release 3.1
  six more on equal shapes, so 18 have not been checked (section 12.5).
* The chip's integration owner has not accepted the views.

12.5 DRC windows
----------------

Each sign-off runs the deck on 42 of the die's 208 windows. 40 further draws
on release 3.0's GDS (``9946751d...``), chosen from 110 screened seeds,
passed with 0 markers that the sign-off judges, and with the development
build's own draw they reached 184 of the 208 windows (run r25, section 4).
The 24 windows not reached are 20 over the SRAMs, in columns 2, 4 and 8
between lines 4 and 11, and 10,6, 9,13, 6,14 and 8,14. The draws of release
3.1, whose change leaves six of them alone, reached those six (2,5, 2,7,
2,11, 10,6, 9,13 and 6,14) with 0 markers (run r27, section 4). The other
18 (2,4, 4,4 to 4,11, 8,4 to 8,11 and 8,14) have not been checked.

13. Releases 1.4, 2.2 and 3.1
=============================

13.1 Release
------------

Releases 1.4, 2.2 and 3.1 hold the handshake outputs at 0 from the first
edge at which ``rst_n`` is sampled low, as interface specification, section
8 gives. Each replaces the release that it changes without a change in the
chip: release 1.4 replaces releases 1.1 to 1.3 at 941 ps, release 2.2
releases 2.0 and 2.1 at 1,250 MHz, and release 3.1 release 3.0 among the
derivatives on 256x128 SRAMs. Their abstracts are byte-equal to release
1.1's, and their ports behave otherwise as those of releases 1.3, 2.1 and
3.0.

Each is an ECO of the released routed layout, built of spare gates (design
specification, section 17), in its own build folder: ``make release-1.4``,
``release-2.2`` and ``release-3.1`` copy the released sources with the
patches in ``eco/release_1_4/``, ``eco/release_2_2/`` and
``eco/release_3_1/``, check the kept change list against its query, and run
the ECO stage, filler and stream-out on a copy of the released layout. The
released RTL and scripts are unchanged, so every earlier release still
builds with its checksums. ``make release-1.4-checksums`` and the like hold
a rebuild to the checksums of section 13.3.

Release 1.4's and 2.2's development builds gave SIGNOFF PASS, and release
3.1's sign-off failed on release 3.0's miss of the standard-cell power goal
and on a net count that its goal stated wrongly (run r26, commit
``d60579f``). ``make signoff`` on a clean clone of commit ``d8a866b``, moved
on to ``079987f`` before release 3.1's checks, built all ten levels in
2 h 54 min: SIGNOFF PASS on releases 1.4 and 2.2, and SIGNOFF OPEN on
release 3.1 with the power goal alone open, every project check passing and
every release's checksums held (run r27). Release 3.1 is not signed off.

13.2 Figures
------------

The main figures of the three releases are given in the following table
(run r26). Releases 1.4 and 2.2 keep every cell and place of releases 1.3
and 2.1, and their figures differ from those releases' only in the last
digit.

==================================== ================== ================== ==================
Figure                               Release 1.4        Release 2.2        Release 3.1
==================================== ================== ================== ==================
Period                               941 ps             800 ps             941 ps
Standard-cell power, full load       18.71 mW           26.58 mW           18.99 mW (goal
                                                                           18.95 mW, missed)
SRAM power, full load, estimate      46.88 mW           55.12 mW           43.44 mW
Cell area                            3,747.5 um2        4,785.2 um2        3,739.3 um2
Setup slack, func at SS              +31.3 ps           +2.6 ps            +16.5 ps
Hold slack, func at FF               +4.7 ps            +7.7 ps            +4.9 ps
Setup slack, shift at SS             +6,489 ps          +6,645 ps          +6,451 ps
Port skew at SS                      10.0 ps            10.3 ps            14.0 ps
Cells in the final layout            20,635             30,010             20,572
Cells added, resized by the ECO      none               none               13, 1
Nets routed again                    18                 17                 44
Static IR drop, estimate             1.17% (8.2 mV)     1.73% (12.1 mV)    1.10% (7.7 mV)
Throughput (nonzeros a cycle)        63.53              63.50              63.53
Mutants caught, all and control      30/30, 20/20 (r27) 30/30, 20/20       30/30, 20/20 (r27)
==================================== ================== ================== ==================

The one control mutant that survived in releases 1.4 and 3.1 in run r26,
the last flag of the result drain loaded without its reset gating, is caught
by the extra bench's run ``+test=reset_last``, which was added after it, so
run r27 counts 20 of 20 control mutants on both with the extra bench (19 of
20 by the locked testbench alone).

13.3 Views
----------

The views of the three releases and their SHA-256 are given in the
following tables. The files kept in ``views/`` under the names
``maunder_gemv_1_4*``, ``maunder_gemv_1250_2_2*`` and
``maunder_gemv_256x128_3_1*`` equal these, and each release's sign-off holds
them equal to a rebuild. The top cell of every view is ``maunder_gemv``.
The checksum files also hold the resynthesized netlist of each release's
RTL, the reference of its equivalence check.

The views of release 1.4 are given in the following table.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``68f77bc954a81243651dac8029950b50de74305ca7d634bca81bf727c6007bfd``
``maunder_gemv.lef``                as ``_1_4``        ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1_4``        ``a7a1cd1fa559536c04967fa9ce1f24b7a15ab8a966092c4892446be5a17be674``
``maunder_gemv_FF.lib``             as ``_1_4``        ``08459f52e864f0b79bd1b4f57b1d5405b9b6dac3f9975c17a709f72f0293ab1a``
``maunder_gemv.v``                  build only         ``801b517b720e16ba650fa336ba4670b01676d9b67a073b93cd02f12e650bb38a``
``maunder_gemv.spef``               build only         ``0bd1e233cf08261c12b57b7039877a60a037b47f012f96e6629f661df3916db6``
``maunder_gemv_func.sdc``           as ``_1_4``        ``638ed1cd2f4c0d675bd1cf9654142ae5f7259951dae737d8da0b1af3bbf61132``
``maunder_gemv_shift.sdc``          as ``_1_4``        ``8cbab3a9fa236b353f238a8d8d8e3c9fafd0af6177efc4f643aee3ddea791dd1``
=================================== ================== ====================================================================

The views of release 2.2 are given in the following table.

=================================== ================== ====================================================================
View                                Kept               SHA-256
=================================== ================== ====================================================================
``maunder_gemv.gds``                build only         ``6407e27ffb408cb7f6c4e8e0165e1021d2aae6f65fc7b79c19b96830171d0bd0``
``maunder_gemv.lef``                as ``_1250_2_2``   ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_1250_2_2``   ``33a20f12e120e691043ac6d1b1b560708d68654a4832480c2c1e7f827ba4be98``
``maunder_gemv_FF.lib``             as ``_1250_2_2``   ``569a60fc1b80e506c8a6087cacc0c26beba78ffc629d0127199aead318a04756``
``maunder_gemv.v``                  build only         ``69d9b5fd701b7c9ac1ecc9578457751cfae0e1344245b45ada993572bc650641``
``maunder_gemv.spef``               build only         ``14cf55e3abc8794ae2eec6b3fd5d133e26e473f9f04fd2d90b43db63a6ac161d``
``maunder_gemv_func.sdc``           as ``_1250_2_2``   ``7a16c6360fc134279f86fe29cd12781a0c8a274c20e0d84b9277290b6f0667f6``
``maunder_gemv_shift.sdc``          as ``_1250_2_2``   ``06c8426a424cf4b898a6e801b65a79f84033c3a7b9ea1fc2ead198dcbfd1f44a``
=================================== ================== ====================================================================

The views of release 3.1 are given in the following table.

=================================== ==================== ====================================================================
View                                Kept                 SHA-256
=================================== ==================== ====================================================================
``maunder_gemv.gds``                build only           ``ebf9bc27c4524c6c4cf637b20223d9de8e897ff7011818179bdd884629ab61c2``
``maunder_gemv.lef``                as ``_256x128_3_1``  ``6432bdeb5ff1ac2b9e2bf155d78b55daba4c90a422593b407cad708da05b6624``
``maunder_gemv_SS.lib``             as ``_256x128_3_1``  ``cf84bcfaabef5446b19c0a643acab69f37211047508221e9e22f2b362f2ce93f``
``maunder_gemv_FF.lib``             as ``_256x128_3_1``  ``ddfcd07561418080ceaadbc00eca1fd74078497addd4815247fadbce4bdd336e``
``maunder_gemv.v``                  build only           ``dbbdb36e03440cd5a092b20b6d45f530d4f18516bbe189681262d0f050fa3000``
``maunder_gemv.spef``               build only           ``f24e2fcc1c48bf84dabf79394bf772dc1ee15602c9996c2090aafd107434bf55``
``maunder_gemv_func.sdc``           as ``_256x128_3_1``  ``732a5643fb2dabbbff514c8905477e60ca3e248bedaf26a4f76ea0d44d97d02c``
``maunder_gemv_shift.sdc``          as ``_256x128_3_1``  ``fbc15872528833679673a4a7d21a4f2847df4857f4735ee82b7b09de2a780f95``
=================================== ==================== ====================================================================

The constraints of releases 1.4 and 3.1 equal those of releases 1.3 and
3.0, since the ports and their budgets are unchanged.

13.4 Known limitations
----------------------

* Release 3.1 misses the goal on standard-cell power, 18.993 mW against
  18.95 mW, as release 3.0 does. The miss stands in ``tb/pending``, so
  its sign-off is OPEN and it is not signed off.
* Release 3.1 is not a metal-only change: its ECO stage added 13 hold
  buffers and swapped one full adder to LVT (design specification, section
  17.3). Its cells and places are otherwise release 3.0's.
* The checks' four-state run of the synthesized netlist in each copy takes
  the released netlist, which the copy keeps. A second run takes the
  resynthesized one.
* The sign-off's comparison of the final netlist with the RTL notes 717
  (release 1.4) and 724 (release 3.1) compare points of the lanes'
  arithmetic registers as resting on random cycles, as in releases 1.3 and
  3.0.
* The SRAM figures are estimates, on the kit's typical view.
* DRC has not checked windows 7,8 and 10,4 of release 1.4, 7,8 of release
  2.2, and 18 windows of release 3.1 (section 13.5).
* The chip's integration owner has not accepted the views.

13.5 DRC windows
----------------

Each sign-off runs the deck on 42 of the die's 208 windows. A window that
no change comes near holds the shapes of the release that the ECO changes,
which that release's draws checked. The windows within 1 um of a change, by
``scripts/gds_changed_windows.py``, and the further draws on them, each of
which passed with 0 markers that the sign-off judges (run r27, section 4),
are given in the following table.

============ ================ ========= ================ ====================== =====================
Release      Changed windows  Draws     Reached          Not reached            Windows checked
============ ================ ========= ================ ====================== =====================
1.4          38               10        36               7,8 and 10,4           206 of 208
2.2          38               10        37               7,8                    207 of 208
3.1          46               20        43               4,4, 8,4 and 10,4      190 of 208
============ ================ ========= ================ ====================== =====================

No screened seed draws the windows not reached, which lie over the SRAMs or
beside them. Release 3.1's draws also reached six windows that release
3.0's draws never reached and that the change leaves alone (2,5, 2,7, 2,11,
10,6, 9,13 and 6,14), so release 3.0 has now been checked in 190 of its
windows as well (section 12.5).
