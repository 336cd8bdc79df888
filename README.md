# Maunder-GEMV

Maunder-GEMV is the sparse-weight INT4 GEMV slice of an LLM decode
accelerator. It multiplies a 2:4-sparse INT4 weight matrix, streamed in on a
512-bit AXI4-Stream port, by an INT8 activation vector held in eight
256x64 SRAMs, and returns exact INT32 row sums on a 64-bit stream. Eight row
lanes take 64 nonzeros a cycle. The block is a flat ASAP7 hard macro,
`maunder_gemv`, at 941 ps (1.0625 GHz) at SS 0.63 V 100 C.

<img src="doc/layout.png" alt="Routed layout of maunder_gemv" width="240">

## Status

Release 1.0. A clean rebuild of commit `22e4658` gave SIGNOFF PASS, and the
same build also passed against the release bars, with every project check
passing (run r09). Only documents change after that commit. The RTL is
frozen at commit `ba22a27`, and the die is 121.554 by 156.600 um
(19,035 um2), the outline frozen with it. The chip's integration owner has
not yet accepted the views. The release notes are in
[doc/release.rst](doc/release.rst).

The targets of the specification against the measured figures of run r09
are given in the following table.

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
| Size | about 20,000 synthesized cells, at most 40,000 | 19,900 synthesized, 24,138 placed with 240 spare cells | `signoff` size, placement |
| Outline | die at most 19,036 um2 | 19,035 um2 | `signoff` goals |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 20 of 20 | `signoff` coverage, mutants |
| Timing models | no arc shorter than the block's own timing | worst -0.03 ps, within 0.05 ps | `make model-compare` |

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
| `make signoff` | everything from a clean checkout, then the whole sign-off, the project's checks, the views and the model comparison |

`build/` may be a link to a cache folder. Each stage reruns only when the
content of its inputs changes.

The ECO stage between routing and filler repairs the routed layout only
where it breaks timing, and takes a list of metal-only netlist changes that
use the spare cells. The integration notes give the format.

## Documents

- [Design specification](doc/spec.rst): units, pipeline, clocking, reset, floorplan, budgets.
- [Interface specification](doc/interface.rst): ports, formats and every outcome at the ports.
- [Integration notes](doc/integration.rst): views, pins, supply and rules for the neighbours.
- [Design review](doc/design_review.rst): findings on the plan and what covers them.
- [Release notes](doc/release.rst): release 1.0, its views and checksums.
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
| `views/` | abstract, timing models and constraints as handed off, written by `make views` |
| `runs/` | run table and records |

## Open items

- The integration owner has not accepted the views.
- The SRAM has a typical timing view and no layout in the kit. Every figure
  on an SRAM path, and the SRAMs' power and drop, is an estimate, and the
  layout checks take the macro as a black box.
- DRC covers 42 of the die's 208 windows in each run. The release layout was
  checked by 182 further draws of the sign-off's DRC (seeds 101 to 228, and
  odd seeds 1001 to 1107), each of 42 windows, and every draw passed with 0
  markers. The windows of the first 86 draws to finish were listed by
  `scripts/drc_windows.py`, and they reached 191 of the die's 208 windows.
  The windows of the other 96 draws were not listed. The 17 windows that no
  listed draw reached (column,line: 10,0 11,0 10,3 5,5 10,5 10,6 7,9 10,9
  7,10 11,10 2,11 5,11 7,11 11,13 8,14 10,14 12,15) are over the SRAMs or
  the keep-out, where the draw, which favours windows with more signal wire,
  rarely goes. They are unchecked unless one of the unlisted draws reached
  them (run r09).
- Four mutants of other draws of the sign-off survive the testbench. Their
  proofs from reset end undecided, and by reasoning, not by proof, none can
  be seen at the ports (run r08).
- The ECO stage's hold, slew and load repairs have not run on any layout.
- The timing models are compared at one operating point, with no input
  transition and the constraints' loads. The minimum period and pulse width
  of `clk` and the output transitions are left as the writer gives them.
- The reference model and the testbench were written from the specification
  at the same time as the RTL, without reference to it, and were committed
  after it.
- The resets are tested from a random start state only by the sign-off's
  gate-level runs, which start every run of the testbench from three random
  states and from all ones.
- `scan_out` is undefined in functional mode once the chains are stitched,
  because most chains end on datapath flip-flops without reset.
