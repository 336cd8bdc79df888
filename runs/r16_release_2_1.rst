Run r16: release 2.1, power recovery of the 1,250 MHz grade
===========================================================

1. Cause
========

Release 2.0 takes 30.34 mW of standard-cell power on the full-load window,
and release 2.1 must take at most 28.8 mW with every other bar of the grade
unchanged. Run r15 split release 2.0's power by unit and measured the cells
of each lever of the plan. Half of the power is in the flip-flops, mostly
their clock pins, so the levers that remove registers are the strong ones.
The constant bits of the lanes' pairs reach about 0.4 mW with their share of
the clock tree, and no gate's copies may be merged under design review PR2.
The broadcast's second level and the weight distribution register, 960
registers with their gates, were therefore taken as one change of the
pipeline, reviewed before the RTL (design review, section 7).

2. Change
=========

The RTL patch ``release_2_1/rtl.patch`` on the grade's copy of the sources
makes the following changes.

* The broadcast keeps one register level, a copy for each side of the SRAM
  band, which loads the lanes' operand registers at edge 4.
* The lanes' segment registers load straight from the skid buffer's head at
  edge 4, the edge at which the head is popped, and the distribution
  register is gone. A three-bit select register drives the head's data
  multiplexer and moves only onto an entry that holds a counted beat.
* The lane stages move to edges 4 to 8, and the sequencer's lane taps move
  one edge earlier, each as the design specification, section 13.5, lists.
* Bit 0 of the segment sum's carry word and the 22 constant bits of the
  scaled pair are not registered, and enter the adders as constants.

The flow, the constraints and the floorplan are release 2.0's. The first
layout met every bar, so no second run was needed.

3. Result
=========

The sign-off of the development build gave SIGNOFF PASS with the record
written (``signoff run ... --record``). Release 2.1's figures against release
2.0's are given in the following table.

==================================== ====================== ======================
Figure                               Release 2.0 (r14)      Release 2.1 (r16)
==================================== ====================== ======================
Standard-cell power, full load       30.34 mW               26.58 mW
Power, full load, with the SRAMs     85.46 mW               81.69 mW
Cell area                            5,350 um2              4,785 um2
Setup slack, func at SS              +3.0 ps                +2.3 ps
Hold slack, func at FF               +3.9 ps                +7.6 ps
Synthesized cells                    25,759                 22,840
Cells in the final layout            32,948                 30,010
Starting, placed utilization         58.24%, 59.74%         55.21%, 58.97%
SLVT share                           8.4%                   8.9%
Stalled and bubble power             9.9% and 9.9%          12.3% and 12.3%
Throughput (nonzeros a cycle)        63.47                  63.50
Registers that load a constant       184                    0
==================================== ====================== ======================

The power fell by 3.76 mW, against the 1.54 mW needed. By class it is given
in the following table (``make release-2.1-power-split``).

=============================== ============ ============
Class                           Release 2.0  Release 2.1
=============================== ============ ============
flip-flops                      14.94 mW     12.28 mW
combinational logic             6.34 mW      6.17 mW
clock buffers and inverters     4.85 mW      4.49 mW
other buffers and inverters     3.63 mW      3.16 mW
clock gates                     0.58 mW      0.47 mW
standard cells                  30.34 mW     26.58 mW
=============================== ============ ============

The levers' cells took 2.96 mW in release 2.0, and their share of the clock
tree about 0.73 mW more, 3.70 mW in all, close to the 3.76 mW measured.
The broadcast's copies now drive four operand registers a bit and the head
drives the lanes directly, and neither path came near the period. The worst
setup path is again ``scan_en`` to a copied clock gate's test enable
(``activations.entry[1].gate.gate_cell_copy4``).

The stalled share rose from 9.9% to 12.3%, within the 18% bar. The stalled
power itself rose from 2.62 to 2.84 mW in the project's check, and the tree
has 536 clock buffers against 414. Why the tree grew was not found in this
run. Run r18 traced it to small leaf clusters, which the tree builder chose
under the 20 ps skew limit on this placement.

4. Checks
=========

Every project check passed on release 2.1 (``make release-2.1-checks``)::

    scan shift PASS (8 chains of 801 or 802 flip-flops)
    four-state rtl PASS, four-state synth PASS, four-state final PASS
    PASS SLVT share 8.9% within 35%
    stall_power_pct 12.3, bubble_power_pct 12.3
    12 of 12 bench runs passed
    model comparison: worst margin 0.00 ps, every bad model failed as it must
    PASS scan_en to scan_out, SS setup slack 3734.7 ps at scan_out[4]
    PASS scan_en to scan_out, FF hold slack 92.3 ps at scan_out[1]
    layout check passed: 13 of 13 (starting utilization 55.21%, pins as released)

The flow checks found 0 tied register inputs, and the stitched netlist was
proved equal to the RTL (``make ci-r21-flow``). The abstract is byte-equal
to release 1.1's.

5. Mutants
==========

The sign-off's draw on release 2.1 left one survivor of the locked
testbench, the row-end term of the stall prediction stuck at 1 when the
pipeline runs::

    survivor 17 (all): sequencer.sv:203: 'valid_q[6] & last_q[6]' stuck at 1 ...
        in the logic of control.block_done_next

With the drain full it stalls on every edge at which the pipeline would
move, and the pipeline then crawls to the place where the real stall holds
it, so it takes the same 30 beats. The extra bench's run ``+test=held``
fails on it, because ``wgt_tready`` drops eight times before the stall,
where the design drops it once, for the four cycles at the start of a GEMV.

6. DRC windows
==============

Each sign-off run checks 42 of the die's 208 windows, drawn by the seed and
favouring windows with more signal wires, so that a window over an SRAM is
drawn by about one seed in a hundred. Seeds were therefore screened first:
``scripts/drc_screen.sh`` starts the sign-off's DRC draw of a seed, stops it
once its 42 window files are written and lists their windows, and
``scripts/drc_plan.py`` chose, greedily, seeds whose draws reach the windows
not yet reached. The chosen seeds then ran as full draws, ``signoff run
CONFIG --only drc --seed N --out ... -j 2`` (some at ``-j 1``), on the GDS
files of run r17's clean build, which equal those of the release notes.
``scripts/drc_windows.py`` listed the windows of every full draw. Draws run
on an earlier machine, before run r17, were lost with it and are not
counted.

Release 2.0 (GDS ``4b03a4f4...``): 354 seeds were screened, and 32 further
draws ran (seeds 1001, 1002, 1011, 1015, 1017, 1019, 1021, 1039, 1040, 1046,
1047, 1058, 1070, 1072, 1087, 1101, 1103, 1107, 1112, 1122, 1126, 1149, 1160,
1165, 1176, 1195, 1196, 1207, 1225, 3001, 3019 and 3049). Every draw passed
with 0 markers. With the sign-off's own draw of run r17 they reached 205 of
the 208 windows. The other three, 11,14, 11,15 and 12,15, were compared with
release 1.1's GDS by ``scripts/gds_changed_windows.py --flat``, which
flattens every layer of both layouts and lists each window within 1 um of a
difference. It left four windows equal (11,14 11,15 12,14 12,15), and
release 1.1's draws of run r12 reached all four on its own GDS. Every window
of release 2.0 has therefore been checked on its own shapes, 205 of them on
its own GDS. The comparison listed the same 19 windows as the routing
comparison for release 1.1 against 1.0, and none for a layout against
itself.

Release 2.1 (GDS ``70da9354...``): 579 seeds were screened, and 35 further
draws ran. The first 12 (seeds 5006, 5009, 5017, 5018, 5019, 5035, 5042,
5044, 5045, 7007, 7016 and 7030) reached 167 windows with the sign-off's own
draw of run r17. The screening then chose 23 seeds to reach the other 39
(seeds 5011, 5043, 5053, 5063, 5064, 5072, 5073, 5078, 5085, 5123, 5134,
5166, 5175, 5198, 5212, 5259, 7066, 7122, 7174, 7209, 7217, 7234 and 7240),
and their draws ran seven at a time at ``-j 2``, in about 22 minutes each.
Every draw passed with 0 markers. ``scripts/drc_windows.py`` on all 36
draws gives::

    206 of 208 windows reached by 36 draws
    never reached: 11,15 12,15

The flat comparison with release 2.0 leaves only those two windows equal,
and with release 1.1 they were equal for release 2.0 too, so they hold
release 1.1's shapes, which its draws of run r12 reached. Every window of
release 2.1 has therefore been checked on its own shapes, 206 of them on
its own GDS.
