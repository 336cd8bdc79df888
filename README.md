# Maunder-GEMV

Maunder-GEMV is the sparse-weight INT4 GEMV slice of an LLM decode
accelerator. It multiplies a 2:4-sparse INT4 weight matrix, streamed in on a
512-bit AXI4-Stream port, by an INT8 activation vector held in eight
256x64 SRAMs, and returns exact INT32 row sums on a 64-bit stream. Eight row
lanes take 64 nonzeros a cycle. The block is a flat ASAP7 hard macro,
`maunder_gemv`, at 941 ps (1.0625 GHz) at SS 0.63 V 100 C.

<img src="doc/layout.png" alt="Routed layout of maunder_gemv, release 1.1" width="240">

## Status

Release 1.1. It is release 1.0's layout with one metal-only change: each
`scan_out` port is gated by `scan_en` from 16 spare gates, so it is 0 in
functional mode. No cell is added, removed, moved or resized, 32 nets are
routed again, and only M1 to M6 and the vias V1 to V5 change. A clean
rebuild of commit `83bcefb` rebuilt release 1.0 with the GDS and views of
its release notes and gave SIGNOFF PASS on it, then built the change and
gave SIGNOFF PASS on release 1.1, and both also passed against the release
bars, with every project check passing on both (run r12). Only documents
and the listing of the DRC windows change after that commit. The RTL is frozen at commit `ba22a27`, and the die
is 121.554 by 156.600 um (19,035 um2), the outline frozen with it. The
chip's integration owner has not yet accepted the views. The release notes
are in [doc/release.rst](doc/release.rst).

The targets of the specification against the measured figures of release
1.1 in run r12 are given in the following table.

| Target | Bar | Measured | Measured by |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps | +29.1 ps slack (func), +6,533 ps (shift) | `signoff` slack |
| Hold at FF | no negative slack | +8.5 ps | `signoff` slack |
| Uncertainty, OCV | 28 ps setup, 8 ps hold, 5% derates | in both SDCs | `signoff` sdc |
| Port delays | wgt 375 ps, act and res 470 ps, rst_n 420 ps | met, port skew 13.1 ps | `signoff` sdc, slack, clocks |
| Starting utilization | 54% | 53.96% | `make check-layout` |
| SLVT share | at most 35% of cells | 7.1% | `make vt-share` |
| Static IR drop, each SRAM at 5 mW | at most 3% a rail | 1.42% (9.9 mV), estimate | `signoff` ir |
| Stalled standard-cell power | at most 18% of full load | 7.0% stalled, 7.0% in a bubble | `make stall-power` |
| Throughput | at least 60 nonzeros a cycle | 63.5 | testbench `+test=workload` |
| Keep-out | 25 x 25 um, north-east, no cells or M1-M7 routing | empty and blocked | `make check-layout` |
| Routing layers | signals M1 to M7, grid to M9 | signals M2 to M7 | `signoff` routing |
| Size | about 20,000 synthesized cells, at most 40,000 | 19,900 synthesized, 24,138 placed with 240 spare cells, 16 gates of them in use | `signoff` size, placement |
| Outline | die at most 19,036 um2 | 19,035 um2 | `signoff` goals |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 20 of 20 | `signoff` coverage, mutants |
| Metal-only change | no cell changed, cells, clock tree, pins and layers above M6 as in release 1.0 | 0 cells added, removed, moved or resized; 32 nets routed again | `signoff` frozen, goals |
| `scan_out` in functional mode | 0 while `scan_en` is 0 | proved equal to the RTL's 0 | `signoff` equiv, rtl |
| Timing models | no arc shorter than the block's own timing | worst -0.03 ps at the nominal point, within 0.05 ps | `make model-compare` |

## Build and test

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the tools listed in [tools/](tools/README.rst),
which also gives their versions and the step that each tool runs. Layout
scripts are OpenROAD Tcl. The picture is drawn by OpenROAD and the GDS is
merged by KLayout.

The test command, which CI runs:

    make ci

It runs `signoff` on the sources, testbench, coverage and mutants, the
twelve testbench runs in the team's simulator, the flow
through global placement with its checks and the proof that its netlist
equals the RTL, the early sign-off of the placed layout, the floorplan and
scan check and its planted faults, and the four-state reset simulation.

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
| `make signoff` | release 1.0 from a clean checkout with its sign-off, checks, views and model comparison, then release 1.1 with the same |

`build/` may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes.

The ECO stage between routing and filler repairs the routed layout only
where it breaks timing, and takes a list of metal-only netlist changes that
use the spare cells. The integration notes give the format. Release 1.1 is
such a change. Its flow and test changes are patches in `eco/release_1_1/`,
applied by make to a copy of the sources, so that the sources themselves
still build release 1.0 with the checksums of its release notes.

## Documents

- [Design specification](doc/spec.rst): units, pipeline, clocking, reset, floorplan, budgets.
- [Interface specification](doc/interface.rst): ports, formats and every outcome at the ports.
- [Integration notes](doc/integration.rst): views, pins, supply and rules for the neighbours.
- [Design review](doc/design_review.rst): findings on the plan and what covers them.
- [Release notes](doc/release.rst): releases 1.0 and 1.1, their views and checksums.
- [Runs](runs/runs.rst): the table of runs and a record of each decisive one.

## Repository

The folders of the repository are listed in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the SRAM model |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines and synthesis script |
| `scripts/` | the project's checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `tests/cases/` | bad inputs that the project's checks must fail on |
| `eco/` | release 1.1: change list, its query, and the patches of its flow and tests |
| `views/` | abstract, timing models and constraints of release 1.1 as handed off |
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
- The ECO stage's repairs have run only on trials with tightened
  constraints (runs r08 and r12). Its hold repair closed hold there, but its
  slew and load repair left setup at -67.3 ps and hold at -2.7 ps, because
  the stage runs each repair once and does not mend what an earlier repair
  breaks. It then stops with the violations listed.
- The timing models are compared with the block at the nominal point and at
  the four outer points of each table. Between index points they can be
  short by up to 0.28 ps (the late clock-to-output of `scan_out[7]` at SS),
  which the chip's timing should allow for. The minimum period and pulse
  width of `clk`, the clock tree tables and the output transitions are not
  compared, and `scan_out`'s transition tables reach 567 ps at 46.08 fF,
  beyond the 320 ps limit, as the writer gives them.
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
