============================
Maunder-GEMV design review
============================

1. Scope
========

The plan was reviewed against the requirements before design work, in one
round of three independent readings: ordinary operation; limits, errors and
mode changes; and budgets. A second reading of the plan added three cases
(R1 to R3), a reading of the signed-off block for hand-off added four
more (H1 to H4), and a reading of the plan of release 1.1, the metal-only
change that gates ``scan_out``, added nine (E1 to E9). Each finding gives the failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that covers it.
Testbench runs are named by their plusargs. The readings of the 1,250 MHz
grade are given in section 6, those of release 2.1 in section 7, the
reading of release 1.2 in section 8, that of release 1.3 in section 9 and
that of the derivative on 256x128 SRAMs in section 10.

2. First round
==============

The findings of the first round are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR1
     - Eight lanes over the cell estimate would make the sizing rule pick seven lanes, which take two cycles a beat (32 nonzeros a cycle).
     - serious
     - The throughput goal holds for eight lanes. A lane count below eight returns to the plan before the RTL changes.
     - First synthesis count in runs/, and ``FIGURE nonzeros_per_cycle`` of ``+test=workload``
   * - DR2
     - A pause in the weight stream between GEMVs froze the previous GEMV's last results behind the next GEMV's first pop, a deadlock if the fabric waits for them.
     - serious
     - A GEMV's reads start only when its flagged first beat is at the head of the skid buffer.
     - ``+test=pause``
   * - DR3
     - ``res_tready`` held low while the vector unit sends the next vector and configuration stalls the block and keeps ``act_tready`` low.
     - serious
     - Interface rule: ``act_tready`` may wait on ``res_tready``, and ``res_tready`` never waits on the activation port.
     - ``+test=res_hold``
   * - DR4
     - A reset in mid-GEMV that the fabric does not see shifts every later GEMV by the beats still in flight.
     - serious
     - ``wgt_tuser`` marks a GEMV's first beat, and after a reset the block discards beats until a flagged one.
     - ``+test=reset_mid``, ``+test=tuser``
   * - DR5
     - A row count of 0 or a K code above 64 hung the activation port or read past word 511.
     - moderate
     - A 6-bit K code and a 12-bit row code, 0 meaning the largest value. Every code is legal.
     - ``+test=extremes``
   * - DR6
     - ``wgt_tready`` is still 1 while the reset reaches the skid buffer, so a beat is accepted and lost.
     - moderate
     - The handshake outputs are 0 from the first edge at which ``rst_n`` is sampled low, because ``rst_n`` itself enters their hold term beside the three reset registers, and the minimum reset length is three cycles. Fixed in releases 1.4, 2.2 and 3.1. In releases 1.0 to 1.3, 2.0, 2.1 and 3.0 the outputs fall one edge late, so the case remains at edge 1 of a reset.
     - ``+test=reset_mid`` and ``+test=reset_min`` of the locked testbench. They require the three outputs to be 0 after edge 0 of each reset until edge R+3, no transfer once ``rst_n`` has been sampled low, and a data beat and a configuration offered from edge 1 to wait and move at edge R+4.
   * - DR7
     - The kit's SRAM model ORs a write into the old word, so a reload reads the OR of two vectors.
     - moderate
     - The project's own macro model writes plainly and is the macro's model in every simulation.
     - ``+test=swap`` in both simulators
   * - DR8
     - Static IR drop above 3% at about 3 W/mm2 with one feed point a bump, while feeding every M9 strap shows nothing.
     - serious
     - M7 straps and an M8/M9 mesh. Feed points are modelled as a 16 um pad at each bump on a 50 um pitch per rail.
     - Sign-off ``ir`` with the bump sources
   * - DR9
     - A throughput window with a stall in it reads 51 nonzeros a cycle.
     - serious
     - The workload run is one bubble-free GEMV, counted from the first weight beat to the last result. The stalled window is a separate run.
     - ``+test=workload``, ``+test=stalled``
   * - DR10
     - The cell limit of 100,000 allows three times the planned size.
     - serious
     - The planned size was corrected after the first synthesis to about 20,000 synthesized and 24,000 placed cells at eight lanes, and the cell bar is now 40,000, twice the synthesized count. The planned size is held by the sizing rule and the counts at each synthesis.
     - Cell counts in runs/, sign-off ``size``
   * - DR11
     - A 45 ps clock-to-output and a 10% SRAM derate overstate the stage budget at SS.
     - moderate
     - 760 ps of logic a stage. SRAM delays are derated by the kit's flip-flop ratios (1.42 late at SS, 0.74 early at FF).
     - Placed timing at SS, sign-off ``slack``
   * - DR12
     - A 125 by 163 um die leaves too little area for 50,000 cells at 54%.
     - moderate
     - The outline is recomputed from the first synthesis, with columns and pin channels reserved. Frozen with the RTL at 121.554 by 156.600 um, it stands in the limits as a goal of at most 19,036 um2 of die.
     - The floorplan check's utilization, sign-off ``goals``

3. Second reading
=================

The cases of the second reading are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - After a reset the block resumes at the fabric's next flagged GEMV, which the vector unit cannot tell from the one it reloads, so rows are multiplied by the wrong vector with no error.
     - serious
     - After a reset every weight beat, flagged or not, is discarded until the first configuration is accepted. The system finishes or cancels old weight requests before that configuration.
     - ``+test=reset_mid``
   * - R2
     - Readies reset from the first reset register alone rise while the logic behind them is still in reset, so the first activation word or flagged weight beat is lost.
     - serious
     - The handshake outputs are held at 0 after every edge at which ``rst_n`` is sampled low or any of the three reset registers is asserted, so they fall after edge 0 and rise one cycle after the logic is released. They fall after edge 0 from releases 1.4, 2.2 and 3.1 on, and one edge later before them (DR6).
     - ``+test=reset_min``, ``+test=reset_mid``
   * - R3
     - An HBM bubble between GEMVs leaves every datapath clock running, and the only power window measured was a stall inside a GEMV.
     - serious
     - A bank's clock gate opens only when the stall is off and the data entering it is valid. A second window measures the bubble against the same 18% limit.
     - ``+test=bubble`` and the stalled-power script

4. Hand-off reading
===================

The signed-off block was read again as chip integration would take it, with
32 copies on the chip and only metal-only changes cheap after tape-out. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A logic fix after tape-out finds no spare gate, so it needs a new mask set for all 32 copies.
     - serious
     - 220 spare gates in 20 clusters (inverters, buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and one scan flip-flop each), inputs tied, outputs open, placed more densely near the control than in the lanes. Starting utilization still counts the function's cells alone.
     - Layout check ``spare cells``, the flow's spare report, run r08
   * - H2
     - A change that brings a violation can only be mended by running the flow again from an earlier stage, which moves every cell.
     - serious
     - An ECO stage between routing and filler repairs setup, hold, slew and load only where they fail, routes the changes incrementally, and takes a list of metal-only netlist changes that use the spares.
     - ``make eco`` on the signed-off layout (no change), ``make eco-case``, the sample change list, run r08
   * - H3
     - The timing models carry the derates in their checks but not in their clock-to-output arcs, while the integration notes told the chip to derate them, so checks were derated twice and outputs once. Two setup arcs were 2 to 8 ps and the late clock-to-output up to 3.4 ps short of the block's own timing at SS.
     - serious
     - Every arc of both models carries the block's own derates, and the chip applies none to them. The model's tables are rewritten from the block's timing, and every arc is compared with it.
     - ``make model-compare``, ``make model-compare-case``, run r08
   * - H4
     - Four mutants of other draws of the sign-off survive the testbench, and only a reasoning, no proof, holds that none can be seen at the ports.
     - moderate
     - Each mutant is proved against the RTL from reset by the equivalence checker, with the SRAM model read as logic wherever the mutant can change an SRAM's pins. All four proofs end undecided, so the four stay open with their reasons. No test was added, because by the same reasoning none is visible at the ports.
     - ``make survivors`` (four open), ``make survivors-case`` (a caught mutant found not equivalent), run r08

5. Release 1.1 reading
======================

The plan of release 1.1 (design specification, section 9.1, the interface
specification's Scan section, the change list, the patches and the sign-off
configuration) was read against the requirements by a reading that had no
part in it, with the release 1.0 and release 1.1 layouts and their timing at
SS and FF. The findings are listed in the following table. None showed a
timing violation on the layout of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Functional constraints that hold ``scan_en`` at 0 by case analysis drop every path of ``scan_en``. Release 1.0 times it to 6,608 scan-enable and test-enable pins, the worst with 50.85 ps of setup at SS (an SRAM clock gate's ``SE``) and 35.61 ps of hold at FF, and no later change would be checked there.
     - serious
     - Only the path from ``scan_en`` to ``scan_out`` is set false in functional mode, with its reason. ``scan_en`` keeps its 470 ps budget to the scan flip-flops and test enables, and the chain ends to ``scan_out`` stay timed.
     - Sign-off slack, func, run r11
   * - E2
     - The path from ``scan_en`` to ``scan_out``, which the tester meets at the first unload bit after a capture, is timed in neither mode, since shift holds ``scan_en`` at 1 and functional mode sets the path false. The documents claimed that shift times it.
     - moderate
     - An own check times the path with ``scan_en`` free in the shift constraints and the 3 ns budgets outside both ports. The timing models carry it as a combinational arc.
     - ``make scan-enable``, ``make scan-enable-case``, run r11
   * - E3
     - The layout check fails on the changed layout: its chain trace stops at the gate's ``NAND2``, and it counts 204 spare gates against 220.
     - moderate
     - The check of release 1.1 passes a ``NAND2`` whose other input is driven from ``scan_en``, and counts the cluster's gates in use among its cells.
     - ``make check-layout`` of release 1.1, run r11
   * - E4
     - The ECO report said that every net that only gained pins kept its wires, while the router rebuilt most of ``net2655``.
     - minor
     - The report gives, for each such net, how many of its old wire lines stayed (35 of 148 for ``net2655``).
     - The ECO report, run r11
   * - E5
     - The two ``NAND2`` gates of cluster ``c06`` took two ``scan_en`` nets 0.3 um apart, so one net more than needed was routed again.
     - minor
     - The gates of one cluster share one ``scan_en`` net, and 32 nets are routed again instead of 33.
     - Frozen check's ``nets_rerouted`` goal, run r11
   * - E6
     - The plan said that only short nets near the east edge change, while chains 4 to 7 run 52 to 60 um to their clusters and back. The port of chain 6 then sees 17 fF, and the timing budget section still said that every port meets a register next to its pin.
     - minor
     - The design specification gives the lengths, the transition of 221 ps against the limit of 320 ps, and the gated ``scan_out`` in its budget section.
     - Sign-off electrical and slack, run r11
   * - E7
     - Once ``views/`` holds the views of release 1.1, nothing holds release 1.0's views equal to its release notes.
     - moderate
     - ``make release-1.0-checksums`` holds release 1.0's GDS, netlist, parasitics and five kept views equal to the release notes in every ``make signoff``, and release 1.0's sign-off no longer compares ``views/``.
     - ``make signoff``, run r12
   * - E8
     - The integration notes did not say what the chip's constraints and test program must change: the functional false path or a hold of ``scan_en``, a test mode with ``scan_en`` free for the switch between capture and shift, and the strobe of the first unload bit.
     - moderate
     - The integration notes state the three rules (section 7).
     - Integration notes
   * - E9
     - The four-state run checked that ``scan_en`` stays 0, which it drives itself, so that check can never fail.
     - minor
     - The run of the final netlist also requires ``scan_out`` to be 0 at every edge, from before the reset on, and fails on release 1.0's netlist. The ``scan_en`` check stays as a guard of the run's own premise.
     - ``make four-state`` of release 1.1, run r11
   * - \-
     - The equivalence checks hold ``scan_en`` at 0, so a gate whose ``scan_en`` input stayed on its tie net would pass them, and the frozen and timing checks too.
     - no fault
     - The scan shift simulation sends every chain through its gate with ``scan_en`` at 1. Such a gate would hold its port at 0 and fail the comparison from the chain's first known bit on. This follows by reasoning, as no such layout was built, and the run was seen to fail on release 1.0's ungated netlist.
     - ``make scan-shift`` of release 1.1, run r11

6. 1,250 MHz grade
==================

The plan of the 1,250 MHz grade (design specification, section 12) and its
change plan, which lists every change of a stage boundary, of the stall's
timing, of a buffer's depth and of the scan protocol, were each read before
the RTL by a reviewer with no part in the plan. The change plan was read
twice, once whole (G1 to G6) and once for a scan enable registered at the
pin that was added to it later (S1 to S8). Each reading worked concrete
cases through the plan and reported only faults that it could show. The
grade's runs are recorded as run r13, whose final layout was signed off.

6.1 Plan of the grade
---------------------

The findings on the plan of the grade are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SG1
     - Outside delays scaled with the clock (400 ps east, 360 ps for ``rst_n``) do not hold, because the chip's floorplan and its wires are unchanged. A path closed against 400 ps fails by 70 ps in every copy, and ``res_tready`` to ``stall_q`` misses by 103 ps, not 33 ps.
     - serious
     - Every port keeps release 1.1's outside delay (375, 470 and 420 ps, 3 ns in shift), in the specification and the locked limits.
     - Sign-off ``timing`` with the locked port delays, run r13
   * - SG2
     - The grade's added cells take the starting utilization toward 60%, which the 54% check fails, and an outline derived at 54% grows the die to about 21,000 um2 and moves every pin.
     - serious
     - The grade takes release 1.1's core and does not derive it. Its starting utilization is held to at most 60%, and the die goal to 19,034 to 19,036 um2.
     - Layout check of the grade, sign-off ``frozen``, run r13
   * - SG3
     - A grade based on release 1.0 brings back a ``scan_out`` that toggles in functional mode and is never compared, since release 1.0 lists it as an inserted port.
     - serious
     - The grade's function is release 1.1's. The flow builds the ``scan_out`` gate at each port when it stitches the chains, and ``scan_out`` is compared with the RTL's 0.
     - Sign-off ``equiv`` and ``rtl``, scan shift and four-state checks of the grade, run r13
   * - SG4
     - A balanced ``scan_en`` tree gives the SRAM clock gates, which are clocked ahead of the registers and miss by 88 ps, the delay of the farthest flip-flop.
     - moderate
     - The SRAM clock gates hang on the leaf tree, and the repairs build the ``scan_en`` tree, with a branch of its own for the test enables only where they fall short. A registered scan enable was proposed for what remains and withdrawn (section 6.3).
     - Sign-off ``timing`` in functional mode, run r13
   * - SG5
     - The extra entry of the first draft went to the skid buffer, while the failing term is ``res_tready``'s, which guards the drain. An added lane stage needs no entry, because the stall holds every lane stage.
     - moderate
     - A term registered at the pin costs an entry only in the buffer that it guards, and a lane stage moves only the prediction's row-end tap. G3 settles the drain.
     - ``+test=workload``, ``+test=stalled``, ``+test=res_hold``, ``+test=random``, run r13
   * - SG6
     - A die goal of at most 19,036 um2 passes a 100 by 190 um outline with moved pins.
     - moderate
     - The goal is 19,034 to 19,036 um2, and the grade's frozen table keeps the ports, pins, pin order and outline, and the M8, V8 and M9 layers, of release 1.1's final layout.
     - Sign-off ``frozen``, layout check of the pins against release 1.1's abstract, run r13

6.2 Change plan
---------------

The findings on the change plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - Edge 8 scaled the two words of the edge-7 pair one by one. Weights of -8 and 7 at one position against an activation of -64, at a scale of 1, give a pair of 0x4040 and 0x4000 and a row sum off by 2^15. The 23-bit scaled pair, extended word by word into the accumulator, wraps the same way.
     - serious
     - Edge 8 resolves the edge-7 pair with a 15-bit adder before the scale, the scale tree is built at 32 bits, and the edge-8 pair is exact modulo 2^32. No word of a pair is multiplied or extended alone.
     - ``+test=workload``, ``+test=random``, ``+test=extremes`` against the reference model, sign-off ``rtl`` and ``mutants``, run r13. The finding's two cases are not kept as test inputs.
   * - G2
     - Entries written at every edge whatever their valid clock about 580 flip-flops and the head's select at full rate while ``+test=stalled`` and ``+test=bubble`` hold the ports idle with ready at 1, an estimated 4 to 6 points of stalled power.
     - moderate
     - The entries keep release 1.1's clock-gate enable, valid AND ready AND the write pointer, the one gate between the valid and a register. Pointers, occupancy, ready and the stall prediction use the valid registered at the pin.
     - ``+test=stalled``, ``+test=bubble``, the stalled-power check, sign-off ``timing``, run r13
   * - G3
     - With ``res_tready`` held low for 100 cycles at K = 128, the waiting row block completes one cycle late with a third drain entry as without it, because the third entry is full whenever the drain is. Without back-pressure the drain never holds two blocks.
     - moderate
     - The drain keeps two row blocks and one beat. A full drain releases the stall one cycle later than in release 1.1, which the interface specification states (section 11).
     - ``+test=res_hold``, ``+test=workload``, ``+test=random``
   * - G4
     - Ready taken from the occupancy after the edge, which already counts the beat in flight, lets a fourth beat overwrite the unpopped head when weights wait for their configuration with ``wgt_tvalid`` held at 1. The activation input has the same fault.
     - minor
     - Ready for the next cycle is (count + registered push - pop + present ready) <= 2 in both input buffers (design specification, section 12.6).
     - ``+test=random``, ``+test=pause``, ``+test=res_hold``, sign-off ``mutants``
   * - G5
     - A beat counted one cycle after its transfer moves a GEMV's first pop one cycle later (2,065 cycles for the workload run, not 2,064) and makes a configuration accepted exactly two cycles after its transfer, while the plan said that only depths change at the ports.
     - minor
     - Both are stated in the interface specification, section 11. No change of the RTL.
     - ``+test=workload``, ``+test=reset_mid``, ``+test=reset_min``, run r13
   * - G6
     - Edge 9 gains a row of 3:2 compressors ahead of its 32-bit adder, and the change plan gave no trial figure for that path.
     - minor
     - Edge 9 keeps the row and the adder, and its slack is taken from the grade's placed layout. If it falls short, the accumulator is kept as a carry-save pair and resolved between the row-sum register and the drain, which adds no stage.
     - Sign-off ``timing``, run r13

6.3 Registered scan enable
--------------------------

The addition registered ``scan_en`` once at the east pin, in a flip-flop
outside the chains (``scan_enable_q``) that drove every clock gate's test
enable and every scan flip-flop's scan enable. The tester was to raise
``scan_en`` one cycle before the first shift edge and lower it one cycle
before the capture edge, with ``scan_out`` gated by the port ``scan_en``.
After the findings below the addition was withdrawn. A routed trial of
release 1.1's RTL at 800 ps, with the SRAM clock gates on the leaf tree and
the repairs at high effort, brought ``scan_en`` within 18 ps of its budget
at the test enables, with every scan enable met, so the grade keeps release
1.1's scan protocol. The flow closed the rest by copying the clock gates
until each clocks at most 32 registers (run r13). The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - With a free-running clock every edge shifts or captures. Lowering ``scan_en`` one cycle before the capture edge shifts every chain once more than the pattern assumes, and raising it one cycle before the first shift edge captures twice, so every pattern fails on a good die.
     - serious
     - Registered scan enable withdrawn. The protocol of the interface specification, section 9, is unchanged.
     - Scan shift check of the grade, run r13
   * - S2
     - With ``scan_out`` gated by the port ``scan_en``, the strobe before the last shift edge reads 0, so one captured bit of the longest chain is never observed.
     - moderate
     - Withdrawn with the registered scan enable. ``scan_en`` is 1 before every shift edge, so every strobe shows the chain.
     - Scan shift check of the grade, run r13
   * - S3
     - A registered scan enable that starts at 1 makes the first edge after power-up a shift edge, so the reset registers miss a low ``rst_n``, the handshake outputs rise at edge 2 and a read comes from uncleared state, which ``+test=reset_min`` reports on the netlists.
     - serious
     - Withdrawn. The first reset register samples ``rst_n`` at edge 0 from any start, as in release 1.1.
     - ``+test=reset_min`` on the RTL and the netlists (sign-off ``gatesim``), four-state check
   * - S4
     - The equivalence set-up holds only the port ``scan_en`` at 0, so a registered copy that starts at 1 makes every netlist flip-flop load its scan input where the RTL loads its data.
     - serious
     - Withdrawn. With no register in between, holding the port at 0 holds every scan enable and test enable.
     - Sign-off ``equiv`` and ``rtl``, run r13
   * - S5
     - The layout check counts the registered copy as a flip-flop without scan and rejects scan enables that do not trace to the port, and neither the layout check nor the scan shift check passes the ``AND2`` that a first draft of the grade's flow built as the ``scan_out`` gate.
     - moderate
     - The registered copy is withdrawn, and the flow builds release 1.1's gate, a ``NAND2`` and an inverter, which both checks pass.
     - Layout check and scan shift check of the grade, run r13
   * - S6
     - The scan shift simulation holds ``scan_en`` at 1 from the start, so a netlist with the scan enables on the port and the test enables on the registered copy passes, although it fails on the tester.
     - moderate
     - Withdrawn. With ``scan_en`` unregistered every scan enable and test enable follows the port, as the simulation assumes.
     - Scan shift check of the grade
   * - S7
     - The path from each chain end through its gate to ``scan_out`` stays timed in functional mode against 470 ps, estimated at -85 ps through release 1.1's spare gates, although it cannot switch while ``scan_en`` is 0.
     - moderate
     - Not tied to the registered copy, so it stands for the grade. The gate now sits at the port, which shortens the path. If the path still fails, a false path through the gates' chain-end inputs to ``scan_out``, with the reason that ``scan_en`` is 0 in functional mode, goes into the grade's functional constraints. They do not hold it yet.
     - Sign-off ``timing`` in functional mode, run r13
   * - S8
     - The interface and design specifications would state the old shift rule, strobe table and test enables for a block that registers ``scan_en``.
     - moderate
     - Withdrawn with the registered copy. The specifications state that the grade keeps release 1.1's scan protocol (interface specification, section 11).
     - Scan shift check of the grade

7. Release 2.1
==============

The plan of release 2.1 (design specification, section 13) took its levers
from a plan of the power recovery that had been read first (PR1 to PR4).
Its change plan, which removes registers, moves a stage boundary and the
sequencer's lane taps, and adds a select register to the skid buffer, was
then read before the RTL by a reviewer with no part in it (P1 to P5). The
reviewer evaluated the scale tree as the RTL writes it for all 2^23 inputs
and the segment-sum tree on four million inputs, and worked the sequencer's
cases cycle by cycle. The release's runs are recorded as run r16.

7.1 Plan of the power recovery
------------------------------

The findings on the plan of the power recovery are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - PR1
     - The costed levers (constant registers, gate copies, power recovery) gave 1.0 to 1.8 mW against the 1.54 mW that 28.8 mW needs, so at the low end the block lands at 29.3 mW.
     - serious
     - The broadcast's second level was added as a lever, reviewed as a stage change, and each lever's cells were measured in release 2.0's sign-off before the change. The constant bits reach about 0.4 mW there and no gate's copies may be merged under PR2, so the pipeline change was taken.
     - Sign-off goal ``stdcell_power_mw`` of release 2.1 (26.58 mW) and the lever table of the design specification, section 13.4, run r16
   * - PR2
     - Merged clock gate copies regain a buffer level behind them and bring ``scan_en`` at the test enables back to -8 to -28 ps, as before the copies.
     - serious
     - Gate copies are merged only where release 2.0's routed test-enable slack exceeds 35 ps on every copy, by a list. No gate of release 2.0 qualifies (13 of 298 gates and copies exceed 35 ps), so release 2.1 merges none.
     - Sign-off ``slack`` of release 2.1, run r16
   * - PR3
     - The bias added once in the first slice's base comes out 7 x 2^23 too high for eight slices, and as a fourth operand at edge 9 it adds a compressor level to the accumulator loop.
     - moderate
     - The bias stays in the scale tree, and the constant bits enter the accumulator's existing 3:2 row as constants. No operand is added and nothing depends on K.
     - The testbench's workload, random and extremes runs against the model, sign-off ``rtl`` and ``equiv``, run r16
   * - PR4
     - A recovery to 0 ps that then takes a hold buffer at FF fails at SS, and the ``scan_en`` tree carries the worst path while it never switches in the workload.
     - moderate
     - A recovery stops at +3 ps, repairs hold before its last pass and leaves the ``scan_en`` tree, the enable and test-enable nets and the ``scan_out`` gates alone. Release 2.1 ran no recovery, since the target was met without it.
     - Sign-off ``slack`` of release 2.1, run r16

7.2 Change plan
---------------

The findings on the change plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The plan moved the lane taps but left the end of a GEMV on ``end_q[8]``. With K = 128 and one row block, the row-end load comes with the end bit of the item before the last, which is always 0, so no GEMV ends with ``res_tlast`` at 1. It also left open where the first-slice flag is taken, and taken from ``first_q[7]`` every row sum loses its slice 0.
     - serious
     - Every tap is stated in the design specification, section 13.5: ``end_q[7]``, ``first_q[6]``, the row-end load of stage 8 with ``last_q[7]``, and the shift registers one bit shorter.
     - Every testbench run checks ``res_tlast`` and the row sums against the model, ``+test=workload`` and ``+test=random`` above all, run r16
   * - P2
     - The plan's list of constant bits had bit 4 of the carry word, which a segment sum of -1 at a scale of 9 sets, so that row sum comes out 16 too low. It swapped the RTL's names of the two words, and it kept ``sum_low_q[0]``, a constant bit of the segment-sum pair, so 8 constant registers would remain.
     - serious
     - 22 bits of the scaled pair and bit 0 of the segment-sum pair are removed, with the RTL's names (design specification, section 13.6). The lanes register 42 bits of the scaled pair.
     - Exhaustive evaluation of the scale tree, the flow checks' count of tied register inputs (0), sign-off ``equiv`` and ``rtl``, ``tests/lane_extremes_tb.sv``, run r16
   * - P3
     - The lever table had no power figures and referred to a section that did not exist, and the specification stated neither PR2's rule for merging gate copies nor PR4's floor and exclusions for a recovery.
     - moderate
     - The lever table gives each lever's power in release 2.0, and section 13.4 states both rules.
     - Design specification, section 13.4
   * - P4
     - The ports' changes were not in the interface specification. With ``res_tready`` holding a full drain and the weights streaming at K = 128, release 2.1 accepts 30 weight beats before ``wgt_tready`` stays low, against 31 in release 2.0, and row sums come one cycle earlier.
     - minor
     - The interface specification, section 12, states the changes. Reset length, buffer depths, configuration timing and the four-cycle gap between GEMVs are unchanged.
     - ``+test=held`` of ``tests/lane_extremes_tb.sv`` (30 and 31 beats measured), ``+test=workload`` (2,064 cycles), run r16
   * - P5
     - Without the distribution register the 448 segment nets follow the head's select, which after a pop that empties the buffer points at an entry holding an old beat. Beats every third cycle switch about 224 nets twice a beat, about 0.5 mW that the full-load window does not show.
     - minor
     - A three-bit select register follows the read pointer only when the entry it moves to holds a counted beat (design specification, section 13.7).
     - ``+test=bubble``, ``+test=stalled``, the stalled-power check of release 2.1, run r16

8. Release 1.2
==============

Release 1.2, as the design specification gives it in section 14, was read
against the requirements by one reviewer before the RTL was changed. The
reading worked release 2.1's change of the RTL through the 941 ps RTL and
computed the budgets again. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - Release 2.1's first-slice tap, ``first_q[6]``, gives wrong row sums at 941 ps, where the lane takes the flag from the sequencer at the accumulating edge. Each slice then sees the next slice's flag. With K = 128 and one row block, the first GEMV after a reset adds slice 0 to an accumulator that was never cleared (unknown in simulation), and with two row blocks block 0 returns its slice 7 alone.
     - serious
     - Release 1.2's taps are taken from the 941 ps sequencer and listed in a table of their own, with the flag on ``first_q[7]`` (design specification, section 14.5).
     - ``+test=workload``, ``+test=random`` and ``+test=extremes`` against the reference model, and the extra bench ``tests/lane_extremes_tb.sv``, in release 1.2's sign-off
   * - L2
     - Release 1.1's frozen table starts from release 1.0's layout and keeps its placement, base layers and clock tree, with goals of no cell added, removed, resized or moved. Release 1.2 removes the 966 registers and clock gates of the two levels and is placed anew, so its sign-off would fail.
     - moderate
     - Release 1.2 takes the grade's drop-in table, which holds the ports, pins, pin order and outline and the M8, V8 and M9 layers to release 1.1's final layout.
     - Sign-off ``frozen`` in release 1.2's sign-off, ``make release-1.2-lef-compare``
   * - L3
     - A core derived from release 1.2's netlist moves every pin. Release 1.1's core, kept as it is, fails release 1.1's check of a 54% start within 0.5 points, because the start in it falls to about 52%.
     - moderate
     - Release 1.2 keeps release 1.1's core, and its layout check holds the start at no more than 54% and reports it (design specification, section 14.7).
     - Release 1.2's layout check, ``make release-1.2-layout-case`` (a floorplan with buffers added until the start is a point over the ceiling must fail), ``make release-1.2-lef-compare``
   * - L4
     - Release 1.2's ports do not behave as release 2.1's. With the drain held full at K = 128 it takes 29 weight beats before ``wgt_tready`` stays low, not 30, and the workload run takes one cycle less than release 1.1's, so release 2.1's ``+held_beats=30`` fails on it.
     - moderate
     - The interface specification states release 1.2's differences from release 1.1 in a section of their own (section 13), and release 1.2's extra bench expects 29 beats.
     - ``+test=held +held_beats=29`` of the extra bench and ``+test=workload``, in release 1.2's sign-off
   * - L5
     - The power estimate counted release 2.0's 32 gate copies of the two register levels, while release 1.1 clocks them through 4 broadcast gates and 2 distribution gates.
     - minor
     - The estimate counts 6 gates, with their power measured in release 1.1's sign-off.
     - The lever table of the design specification, section 14.4, run r15

9. Release 1.3
==============

Release 1.3, as the design specification gives it in section 15, was read
by one reviewer before any layout work. The reading took release 1.2's flow
scripts and the per-instance power of its sign-off, and costed the levers
again from the kit's typical tables. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - At their low ends the three levers of the first plan gave 0.4, 0.3 and 0 mW, 0.70 mW against the 0.99 mW that a target of 18.75 mW needed. The 320 leaf buffers hold 0.91 mW of internal power, the upsized flip-flops save only the difference of their internal power, and 1,387 of the 1,980 delay cells sit on the ``wgt_tdata`` and ``act_tdata`` input paths, which the plan had not costed.
     - serious
     - Every lever is costed from release 1.2's per-instance power, the input ports' delay cells are a lever of their own, and the target is 18.95 mW (4%). A shortfall after three different attempts is listed as pending with its best figure.
     - The lever table of section 15.4 and run r21, and the goal on standard-cell power in release 1.3's sign-off
   * - T2
     - Hold repaired after the last recovery pass cannot close against the floor. A removed buffer makes a short path faster, and on paths such as ``first_q[7]`` to the lane accumulators, recovered to the floor, the next delay cell costs 32 to 53 ps at SS, more than the setup left.
     - serious
     - The recovery stage removes buffers first, repairs hold next, and ends with a pass that only makes cells smaller and takes back any change to a larger cell or a lower threshold.
     - Hold at FF in release 1.3's sign-off, and the ECO stage's report, which must show no repair of slew or capacitance
   * - T3
     - Three targets had no check. The sign-off's setup bar is 0, so a recovery that ended at +8.7 ps would pass a +10 ps floor unseen. The sign-off's equivalence compares release 1.3 with its own synthesized netlist, not with release 1.2's. Nothing showed that the SRAM paths were left out of the recovery.
     - moderate
     - A goal on ``setup_slack_func_SS_ns`` of at least 0.010, a make target that compares the synthesized netlist and the placed layout with release 1.2's and is seen to fail on a changed netlist, and a recovery report that lists every SRAM-path cell and stops the stage if one changed.
     - Release 1.3's sign-off goals, ``make release-1.3-netlist-compare`` and ``release-1.3-netlist-compare-case``, ``reports/5_1_recover.rpt``
   * - T4
     - Copying release 1.2's CI steps for a level with the same RTL, netlist and placement adds about 312 s to the 1,194 s of CI and tests nothing new.
     - moderate
     - CI gains only release 1.3's early sign-off, on the stitched layout that release 1.2's steps place.
     - The CI time given in the README

10. Derivative on 256x128 SRAMs
===============================

The derivative, as the design specification gives it in section 16, was
read by one reviewer before any work on it. The reading took the whole plan,
the derivative's locked limits, the testbench's SRAM access check, the kit's
views of both SRAMs, and release 1.2's sign-off power and placed layout, and
recomputed the floorplan and the power figures. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - The vertical spine could not hold what the plan put in it. With the flow's 2 um halo round every SRAM, the 6.61 um gap between the pairs leaves 2.6 um of rows, one ``SDFHx1`` wide, at most 311 flip-flops over 84 um and nothing else. Release 1.2's placed spine holds 452 flip-flops and the 128-bit select, about 230 to 250 um2 of cells, and both sides of the gap are SRAMs.
     - serious
     - The gap is derived with the halos counted and widened to about 9.5 um from the channels. Each half's bank select sits in its channel, so 128 read wires a half cross an SRAM, and the broadcast copies and the rest of the sequencer may sit beyond the gap's ends.
     - The derivation of section 16.5, the layout check with its halo rule, and run r24: the cells of the gap and channels, the path classes of the stall, broadcast and SRAM paths, the global route overflow and the picture
   * - D2
     - The derivative is not the specification's activation buffer. The specification defines it as eight 256x64 single-port SRAMs in two 8,192-byte halves, and four 256x128 SRAMs do not meet that definition, however well they meet every numeric target.
     - moderate
     - No target changes, and the static-drop load of each SRAM is the stricter 10 mW. The design specification, the release notes and the README say that the derivative departs from the specification's memory organisation on purpose and that releases 1.0 to 1.3 remain the block that the specification defines.
     - Section 16.1, the release notes' section on release 3.0, and the README's status
   * - D3
     - The power goals disagreed, and the SRAM saving was overstated. Two read-half 256x128 at 1.44 mW, 0.08 mW of read-data switching and four times 0.129 mW of leakage give 3.48 mW, not 3.40 mW, so the saving is 3.40 mW. A total of at most 62.4 mW with 43.48 mW of SRAMs needs standard cells of at most 18.92 mW, while the standard-cell goal allowed 18.95 mW.
     - minor
     - The figures are corrected, and the total-power goal is replaced by a goal on ``macro_power_mw`` of at most 43.6 mW, so that standard-cell and SRAM power have one goal each and total power follows from them.
     - The goals of release 3.0's sign-off configuration and section 16.4

The plan was fixed before any work. The broadcast copies, which the plan
first put at the gap's ends, were tried there in run r24 and left to global
placement, which costs less power (section 16.6).
