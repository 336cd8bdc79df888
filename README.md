# Maunder-GEMV

Maunder-GEMV is the sparse-weight INT4 GEMV slice of an LLM decode
accelerator. It multiplies a 2:4-sparse INT4 weight matrix, streamed in on a
512-bit AXI4-Stream port, by an INT8 activation vector held in eight
256x64 SRAMs, and returns exact INT32 row sums on a 64-bit stream. Eight row
lanes take 64 nonzeros a cycle. The block is a flat ASAP7 hard macro,
`maunder_gemv`, built in two grades: 941 ps (1.0625 GHz, releases 1.0 and
1.1) and 800 ps (1.25 GHz, releases 2.0 and 2.1), both at SS 0.63 V 100 C.

<img src="doc/layout_2_1.png" alt="Routed layout of maunder_gemv, release 2.1" width="240">

## Status

Release 2.1, level `maunder_gemv_1250-2.1`, is the 1,250 MHz grade with
3.76 mW less standard-cell power: 26.58 mW on the full-load window against
release 2.0's 30.34 mW and the goal of 28.8 mW, in 4,785 um2 of cells. It
drops the broadcast's second register level, the weight distribution
register and the lanes' 184 constant register bits, so the pipeline behind
the SRAM read is one cycle shorter (design specification, section 13). It is
a drop-in replacement of releases 1.1 and 2.0, with an abstract byte-equal
to theirs. Its development build gave SIGNOFF PASS (run r16), and a clean
checkout of commit `29a163a` built and signed off all four releases with
`make signoff` (run r17). Release 2.1's sources are the grade's with the
patch `release_2_1/rtl.patch`, so that releases 1.0, 1.1 and 2.0 still build
with the checksums of their release notes.

Release 2.0 is the 1,250 MHz grade, level `maunder_gemv_1250`. It is a
drop-in replacement of release 1.1: the same top module, ports, outline
(121.554 x 156.600 um), pins and their order, keep-out, routing layers and
M8/M9 grid, held to release 1.1's final layout by the sign-off's frozen
check, and an abstract byte-equal to release 1.1's. Its lanes hold carry-save
pairs between stages, `wgt_tvalid` and `act_tvalid` are registered at their
pins with three-entry input buffers, its clock gates are copied until each
clocks at most 32 registers, and the SRAMs' gates hang on the leaf tree
(design specification, section 12). The development build gave SIGNOFF PASS
(run r13); the release build from a clean checkout is run r14 (release
notes, section 8). Releases 1.0 and 1.1 are unchanged and still build with
the checksums of their release notes. The chip's integration owner has not
yet accepted the views of any release.

The targets of the specification against the measured figures are given in
the following table, for release 1.1 (run r12), release 2.0 (run r13) and
release 2.1 (run r16).

| Target | Bar, 941 ps grade | Release 1.1 (r12) | Bar, 1,250 MHz grade | Release 2.0 (r13) | Release 2.1 (r16) | Measured by |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps | +29.1 ps (func), +6,533 ps (shift) | 800 ps | +3.0 ps (func), +6,652 ps (shift) | +2.3 ps (func), +6,645 ps (shift) | `signoff` slack |
| Hold at FF | no negative slack | +8.5 ps | no negative slack | +3.9 ps | +7.6 ps | `signoff` slack |
| Uncertainty, OCV | 28 / 8 ps, 5% | in both SDCs | 28 / 8 ps, 5% | in both SDCs | in both SDCs | `signoff` sdc |
| Port delays | wgt 375, act/res 470, rst_n 420 ps | met, port skew 13.1 ps | unchanged | met, port skew 11.9 ps | met, port skew 10.3 ps | `signoff` sdc, slack, clocks |
| Starting utilization | 54% | 53.96% | at most 60% in 1.1's outline | 58.24% | 55.21% | `make check-layout` |
| SLVT share | at most 35% of cells | 7.1% | at most 35% | 8.4% | 8.9% | `make vt-share` |
| Static IR drop | at most 3% a rail, SRAM at 5 mW | 1.42%, estimate | at most 3%, SRAM at 5.9 mW | 1.63% (11.4 mV), estimate | 1.73% (12.1 mV), estimate | `signoff` ir |
| Stalled standard-cell power | at most 18% of full load | 7.0% stalled, 7.0% bubble | at most 18% | 9.9% stalled, 9.9% bubble | 12.3% stalled, 12.3% bubble | `make stall-power` |
| Throughput | at least 60 nonzeros a cycle | 63.5 | at least 60 | 63.47 | 63.50 | testbench `+test=workload` |
| Keep-out | 25 x 25 um north-east | empty and blocked | unchanged | empty and blocked | empty and blocked | `make check-layout` |
| Routing layers | signals M1 to M7, grid to M9 | signals M2 to M7 | unchanged | signals M2 to M7 | signals M2 to M7 | `signoff` routing |
| Size | at most 40,000 cells | 19,900 synthesized | at most 40,000 | 25,759 synthesized, 32,948 in the final layout with 240 spare cells | 22,840 synthesized, 30,010 in the final layout with 240 spare cells | `signoff` size |
| Outline | die at most 19,036 um2 | 19,035 um2 | 19,034 to 19,036 um2, pins as 1.1 | 19,035 um2, frozen check passed | 19,035 um2, frozen check passed | `signoff` goals, frozen |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 30 of 30, 20 of 20 | same | 100%; 29 of 30, 20 of 20 | 100%; 28 of 30 (30 of 30 with the extra bench), 20 of 20 | `signoff` coverage, mutants |
| `scan_out` in functional mode | 0 while `scan_en` is 0 | proved equal to the RTL's 0 | same | proved equal to the RTL's 0 | proved equal to the RTL's 0 | `signoff` equiv, rtl |
| Standard-cell power at full load | none | 22.79 mW (r15) | release 2.1 at most 28.8 mW | 30.34 mW | 26.58 mW | `signoff` goals |
| Cell area | none | 4,273 um2 | release 2.1 at most 5,350 um2 | 5,350 um2 | 4,785 um2 | `signoff` goals |
| Timing models | no arc shorter than the block | worst -0.03 ps at the nominal point | same, between points too | see the release notes | worst margin 0.00 ps, between points too | `make model-compare` |

## Build and test

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the tools listed in [tools/](tools/README.rst),
which also gives their versions and the step that each tool runs. Layout
scripts are OpenROAD Tcl. The picture is drawn by OpenROAD and the GDS is
merged by KLayout.

The test command, which CI runs:

    make ci

It runs, for the 941 ps block, the 1,250 MHz grade and its release 2.1,
`signoff` on the sources, testbench, coverage and mutants, the twelve testbench runs
in the team's simulator, the flow through global placement with its checks
and the proof that its netlist equals the RTL, the early sign-off of the
placed layout, the floorplan and scan check (for the grades with their pins
against release 1.1's abstract), and the four-state reset simulation; for
the 941 ps block also the planted faults of the layout check and the
failing cases of the bench and four-state runs. On release 2.0 the flow
checks must fail on its 184 register bits that load a tie cell, and on
nothing else, since that layout is their bad input for that check. The run
took about 16 minutes on a clean clone of commit `73cd701`.

The other targets are listed in the following table.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to that stage, in `build/maunder_gemv/` |
| `make eco-case` | the ECO stage on a change list with an unknown instance, which it must refuse |
| `make gds`, `make picture` | the merged GDS and the layout picture |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC for integration |
| `make model-compare` | every arc of both timing models against the block's own timing |
| `make checks` | scan shift, four-state, threshold share, stalled power and `bench-sim` |
| `make bench-sim` | the twelve testbench runs in the team's simulator |
| `make survivors` | proofs from reset for the mutants that outlived the testbench, one line each |
| `make survivors-case` | the same proofs on a mutant that the testbench catches, which must fail |
| `make eco-changes` | the change list of release 1.1, chosen by query on release 1.0's routed layout, into `eco/` |
| `make release-1.1` | release 1.1: the change list on a copy of release 1.0's routed layout, in `build/release_1_1/` |
| `make release-1.1-views`, `release-1.1-checks` | its views, and the project's checks on it |
| `make scan-enable` | timing of `scan_en` through the `scan_out` gates in scan shift |
| `make views-keep` | the views of release 1.1 into `views/` |
| `make release-1.0-checksums` | release 1.0's GDS, netlist, parasitics and views against its release notes |
| `make grade`, `grade-place`, `grade-cts`, `grade-route` | the 1,250 MHz grade up to that stage, from a copy of the sources with release 1.1's and the grade's patches, in `build/grade_1250/` |
| `make grade-views`, `grade-checks` | the grade's views, and the project's checks on it (scan shift, four-state, threshold share, stalled power, bench, model comparison and its bad inputs, layout check) |
| `make grade-views-keep`, `grade-lef-compare` | the grade's views into `views/` as `maunder_gemv_1250*`, and its abstract against release 1.1's |
| `make grade-picture` | the grade's layout picture, `doc/layout_1250.png` |
| `make grade-scan-enable` | timing of `scan_en` through the grade's `scan_out` gates in scan shift, and its failing case |
| `make release-2.1`, `release-2.1-views`, `release-2.1-checks` | release 2.1 from a copy of the grade's sources with `release_2_1/rtl.patch`, in `build/release_2_1/`, its views, and the project's checks on it |
| `make release-2.1-views-keep`, `release-2.1-lef-compare`, `release-2.1-picture`, `release-2.1-checksums` | its kept views, its abstract against release 1.1's, its layout picture, and a rebuild against its release notes |
| `make power-split`, `grade-power-split`, `release-2.1-power-split` | standard-cell power of the last sign-off by cell class and by unit |
| `make signoff` | release 1.0 from a clean checkout with its sign-off, checks, views and model comparison, then release 1.1, the 1,250 MHz grade and release 2.1 with the same |

`build/` may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes.

The ECO stage between routing and filler repairs the routed layout only
where it breaks timing, and takes a list of metal-only netlist changes that
use the spare cells. The integration notes give the format. Release 1.1 is
such a change. Its flow and test changes are patches in `eco/release_1_1/`,
applied by make to a copy of the sources, so that the sources themselves
still build release 1.0 with the checksums of its release notes. The
1,250 MHz grade is built the same way: its RTL stands in `rtl/grade_1250/`,
its design file in `design_1250.json`, its constraints in
`constraints/func_1250.sdc`, and its flow, check and model-writer changes
are patches in `grade_1250/`, applied after release 1.1's. Its repairs run
at high effort through a hook in `tools/`.

## Documents

- [Design specification](doc/spec.rst): units, pipeline, clocking, reset, floorplan, budgets.
- [Interface specification](doc/interface.rst): ports, formats and every outcome at the ports.
- [Integration notes](doc/integration.rst): views, pins, supply and rules for the neighbours.
- [Design review](doc/design_review.rst): findings on the plan and what covers them.
- [Release notes](doc/release.rst): releases 1.0, 1.1, 2.0 and 2.1, their views and checksums.
- [Runs](runs/runs.rst): the table of runs and a record of each decisive one.

## Repository

The folders of the repository are listed in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/grade_1250/` holds the grade's own units |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the SRAM model |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines and synthesis script |
| `scripts/` | the project's checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `tests/` | the project's own extra bench, `lane_extremes_tb.sv` |
| `tests/cases/` | bad inputs that the project's checks must fail on, and the bench's G1 cases |
| `eco/` | release 1.1: change list, its query, and the patches of its flow and tests |
| `grade_1250/` | the 1,250 MHz grade: make include and the patches of its flow, checks and model writer |
| `release_2_1/` | release 2.1: make include, the RTL patch on the grade's sources, checksums |
| `views/` | abstract, timing models and constraints of release 1.1, of the grade as `maunder_gemv_1250*` and of release 2.1 as `maunder_gemv_1250_2_1*`, as handed off |
| `runs/` | run table and records |

## Open items

- The integration owner has not accepted the views.
- The SRAM has a typical timing view and no layout in the kit. Every figure
  on an SRAM path, and the SRAMs' power and drop, is an estimate, and the
  layout checks take the macro as a black box.
- DRC covers 42 of the die's 208 windows in each run. The release 1.1
  layout was checked by 129 further draws of the sign-off's DRC (seeds 101
  to 197, 214, 227, 1069, 3001 to 3019 and 4001 to 4010), and every draw
  passed with 0 markers. They reached 202 of the 208 windows. The other six
  (column,line: 10,3 5,5 10,5 2,11 10,12 10,15) lie where the two layouts
  are equal, since the change touches only 19 windows
  (`scripts/gds_changed_windows.py`), and the 182 further draws of release
  1.0 reached all of them. Every window of release 1.1 has thus been
  checked on its own shapes, 202 on its own GDS (run r12).
- Release 2.0's layout was checked by 32 further draws (run r16, section 6),
  each passing with 0 markers. With the sign-off's own draw they reached 205
  of the 208 windows, and the other three (11,14 11,15 12,15) hold the same
  shapes as release 1.1's, whose draws reached them
  (`scripts/gds_changed_windows.py --flat`). Every window of release 2.0 has
  thus been checked on its own shapes.
- Release 2.1's layout was checked by 35 further draws (run r16, section 6),
  each passing with 0 markers. With the sign-off's own draw they reached 206
  of the 208 windows, and the other two (11,15 12,15) hold the same shapes
  as releases 2.0 and 1.1, whose draws reached them on release 1.1's GDS.
  Every window of release 2.1 has thus been checked on its own shapes.
- One mutant of the sign-off's draw with seed 5 survives the testbench
  (`drain.reserved_next` counting one full entry as none). By reasoning,
  not by proof, it cannot change the stall and so cannot be seen at the
  ports, because two row blocks never finish within two edges of each other
  (run r12). Its proof from reset ended undecided (run r08), so `make
  survivors` exits 1. The three other survivors of release 1.0 are now
  caught by the testbench's check of every SRAM access.
- The SRAM access rule of the design specification (section 6) states what
  the frozen RTL does around a reset: reads of a configured GEMV go on up
  to the third edge of a reset, and a beat already in the write register is
  written at its first edge. The plan asked for nothing to be written or
  read in reset. No stored word that a later GEMV reads is changed by them.
- Releases 1.0 and 1.1 keep their ECO stage, which runs each repair once.
  The grade's ECO stage repeats its repairs until nothing is violated or a
  pass gains nothing (run r13, on trials only, since the grade's routed
  layout needed no repair). Its passes can still trade setup against hold
  and stop with both short.
- Release 1.1's timing models are compared with the block at the nominal
  point and at the four outer points of each table. Between index points
  they can be short by up to 1.02 ps at SS (the late clock-to-output of
  `scan_out[6]` at a clock transition of 60 ps, measured in run r13 on a
  grid of midpoints; 0.28 ps was the figure at the writer's own points),
  which the chip's timing should allow for. Their `scan_out` transition
  tables reach 601 ps at the 46.08 fF `max_capacitance`, beyond the 320 ps
  limit, so `scan_out` should drive no more than about 25 fF at SS. The
  grade's models carry a margin for the interpolation and honest
  `max_capacitance` values. In both, the minimum period and pulse width of
  `clk`, the clock tree tables and the output transitions are not compared.
- The grade's slacks are thin: setup +3.0 ps and hold +3.9 ps in release
  2.0, and setup +2.3 ps in release 2.1. The lanes' arithmetic stages and
  `scan_en` to the copied clock gates' test enables lie within 3 to 8 ps of
  the period.
- One mutant of release 2.0 (a propagate bit of edge 8's 15-bit adder in
  lane 4 stuck at 1) and one of release 2.1 (the stall prediction's row-end
  term stuck at 1 while the pipeline runs) survive the locked testbench. The
  project's extra bench `tests/lane_extremes_tb.sv` catches both (runs r15
  and r16). The sign-off counts an extra bench only outside `--release`, so
  a release run gives 29 of 30 for release 2.0 and 28 of 30 for release 2.1,
  against a bar of 26.
- 184 register bits of release 2.0's lanes load a constant from a tie cell,
  bits of the carry-save pairs that the scale tree's bias fixes and bit 0 of
  a carry word. They serve no function. The flow checks now fail on any
  register input that a tie cell drives, so release 2.0's layout is their
  bad input in CI. Release 2.1 removes them.
- Release 2.1 merged no clock gate copies and ran no power recovery after
  routing (design specification, section 13.4). Its stalled power rose from
  2.62 to 2.84 mW, 12.3% of full load, with 536 clock buffers against 414
  in release 2.0. The added buffers drive small leaf clusters, which the
  tree builder chose under the flow's 20 ps skew limit on that placement. A
  trial at 45 ps (run r18) gave 342 buffers, 25.59 mW at full load and
  2.26 mW stalled, but missed hold at FF by 0.4 ps and slew at five hold
  buffers, so it is a lever for a later release, not part of 2.1.
- The equivalence checks see only the functional side of the `scan_out`
  gate. Its shift side rests on the scan shift simulation, and the path
  from `scan_en` to `scan_out` on the project's own check (`make
  scan-enable`), since the sign-off holds `scan_en` constant in both modes.
- The reference model and the testbench were written from the specification
  at the same time as the RTL, without reference to it, and were committed
  after it.
- The resets are tested from a random start state only by the sign-off's
  gate-level runs, which start every run of the testbench from three random
  states and from all ones.
- Release 1.0's layout leaves `scan_out` undefined in functional mode.
  Release 1.1 is the change that mends it.
