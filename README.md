# Maunder-GEMV

Maunder-GEMV is the sparse-weight INT4 GEMV slice of an LLM decode
accelerator. It multiplies a 2:4-sparse INT4 weight matrix, streamed in on a
512-bit AXI4-Stream port, by an INT8 activation vector held in eight
256x64 SRAMs, and returns exact INT32 row sums on a 64-bit stream. Eight row
lanes take 64 nonzeros a cycle. The block is a flat ASAP7 hard macro,
`maunder_gemv`, built in two grades: 941 ps (1.0625 GHz, releases 1.0, 1.1,
1.2 and 1.3) and 800 ps (1.25 GHz, releases 2.0 and 2.1), both at SS 0.63 V
100 C. A derivative at 941 ps, `maunder_gemv_256x128` (release 3.0), holds
the vector in four 256x128 SRAMs, which departs on purpose from the
specification's eight 256x64 SRAMs; releases 1.0 to 1.3 remain the block
that the specification defines.

<img src="doc/layout_1_3.png" alt="Routed layout of maunder_gemv, release 1.3" width="240">

## Status

Release 3.0, level `maunder_gemv_256x128`, is release 1.3 with each bank of
the activation buffer in one `fakeram_256x128`, in a floorplan with one row
of four SRAMs and the spine in the gap between the halves (design
specification, section 16). It is a drop-in replacement of releases 1.1 to
1.3, with an abstract byte-equal to release 1.1's. **It is not signed off.**
Its development build gave SIGNOFF OPEN (run r24, commit `dc9e7d9`), and so
did a clean clone of that commit in one `make signoff` of all seven levels
(run r25, 2 h 38 min in three lanes, the six earlier levels SIGNOFF PASS with
their checksums, release 3.0's build equal to its development build): every
check passed but the goal on standard-cell power, 18.989 mW against
18.95 mW, 0.28 mW above release 1.3, which stands in `tb/pending` after three
placements of the read path. Its SRAMs take 43.44 mW against release 1.3's
46.88 mW, an estimate on the kit's typical view.

Release 1.3, level `maunder_gemv-1.3`, is release 1.2's netlist and
placement laid out again with a planned clock tree and fewer delay cells:
18.71 mW of standard cells on the full-load window against release 1.2's
19.74 mW and the goal of 18.95 mW, in 3,747.5 um2 of cells (design
specification, section 15). It is a drop-in replacement of releases 1.1 and
1.2, with an abstract byte-equal to release 1.1's. Its development build
gave SIGNOFF PASS (run r21, commit `1a29c3a`). A clean checkout of commit
`91d0424` built and signed off all six releases with one `make signoff` in
two lanes in 2 h 52 min: SIGNOFF PASS on each, every project check passing,
and each release's checksums or GDS as released (run r23). Further DRC
draws reached all 208 windows of release 1.3's GDS, each with 0 markers
(runs r22 and r23). Release 1.2 (run r19) took
the register levers out of the block, and release 1.1 is the ECO of release
1.0 that gates `scan_out`.

Release 2.1, level `maunder_gemv_1250-2.1`, is the 1,250 MHz grade with
3.76 mW less standard-cell power (design specification, section 13). Its
development build gave SIGNOFF PASS (run r16), and a clean checkout of
commit `29a163a` built and signed off all four releases with `make signoff`
(run r17). Release 2.0, level `maunder_gemv_1250`, gave SIGNOFF PASS on its
development build (run r13), and its release build from a clean checkout is
run r14 (release notes, section 8). Both are drop-in replacements of release
1.1 (design specification, section 12), and releases 1.0, 1.1 and 2.0 still
build with the checksums of their release notes.

The bars of each grade and the figures of its current release, release 1.3
(run r21) and release 2.1 (run r16), and of the derivative's release 3.0
(run r24), which takes the 941 ps grade's bars with each SRAM at 10 mW for
static drop, are given in the following table. The
release notes give the figures of releases 1.0, 1.1, 1.2 and 2.0 in sections
7.2, 3, 10.2 and 8.2.

| Target | Bar, 941 ps grade | Release 1.3 (r21) | Release 3.0 (r24) | Bar, 1,250 MHz grade | Release 2.1 (r16) | Measured by |
|---|---|---| --- |---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps | +31.3 ps (func), +6,537 ps (shift) | +27.9 ps (func), +6,516 ps (shift) | 800 ps | +2.3 ps (func), +6,645 ps (shift) | `signoff` slack |
| Hold at FF | no negative slack | +4.7 ps | +4.9 ps | no negative slack | +7.6 ps | `signoff` slack |
| Uncertainty, OCV | 28 / 8 ps, 5% | in both SDCs | in both SDCs | 28 / 8 ps, 5% | in both SDCs | `signoff` sdc |
| Port delays | wgt 375, act/res 470, rst_n 420 ps | met, port skew 9.9 ps | met, port skew 14.0 ps | unchanged | met, port skew 10.3 ps | `signoff` sdc, slack, clocks |
| Starting utilization | 54% | 51.79%, release 1.2's placement | 51.72% | at most 60% in 1.1's outline | 55.21% | `make check-layout` |
| SLVT share | at most 35% of cells | 5.8% | 5.2% | at most 35% | 8.9% | `make vt-share` |
| Static IR drop | at most 3% a rail, SRAM at 5 mW | 1.17% (8.2 mV), estimate | 1.10% (7.7 mV), each 256x128 at 10 mW, estimate | at most 3%, SRAM at 5.9 mW | 1.73% (12.1 mV), estimate | `signoff` ir |
| Stalled standard-cell power | at most 18% of full load | 6.3% stalled, 6.3% bubble | 6.3% stalled, 6.3% bubble | at most 18% | 12.3% stalled, 12.3% bubble | `make stall-power` |
| Throughput | at least 60 nonzeros a cycle | 63.53 | 63.53 | at least 60 | 63.50 | testbench `+test=workload` |
| Keep-out | 25 x 25 um north-east | empty and blocked | empty and blocked | unchanged | empty and blocked | `make check-layout` |
| Routing layers | signals M1 to M7, grid to M9 | signals M2 to M7 | signals M2 to M7 | unchanged | signals M2 to M7 | `signoff` routing |
| Size | at most 40,000 cells | 18,081 synthesized, 20,635 in the final layout with 240 spare cells | 17,935 synthesized, 20,559 in the final layout with 240 spare cells | at most 40,000 | 22,840 synthesized, 30,010 in the final layout with 240 spare cells | `signoff` size |
| Outline | die at most 19,036 um2 | 19,035 um2, frozen check passed | 19,035 um2, frozen check passed | 19,034 to 19,036 um2, pins as 1.1 | 19,035 um2, frozen check passed | `signoff` goals, frozen |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 29 of 30 (30 of 30 with the extra bench), 20 of 20 | 100%; 29 of 30 (30 of 30 with the extra bench), 20 of 20 | same | 100%; 28 of 30 (30 of 30 with the extra bench), 20 of 20 | `signoff` coverage, mutants |
| `scan_out` in functional mode | 0 while `scan_en` is 0 | proved equal to the RTL's 0 | proved equal to the RTL's 0 | same | proved equal to the RTL's 0 | `signoff` equiv, rtl |
| Standard-cell power at full load | release 1.3 at most 18.95 mW | 18.71 mW | 18.99 mW, **missed**, in `tb/pending` | release 2.1 at most 28.8 mW | 26.58 mW | `signoff` goals |
| Cell area | release 1.3 at most 3,861.3 um2 | 3,747.5 um2 | 3,738.5 um2 | release 2.1 at most 5,350 um2 | 4,785 um2 | `signoff` goals |
| SRAM power at full load | release 3.0 at most 43.6 mW, estimate | 46.88 mW | 43.44 mW | none | not a goal | `signoff` goals |
| Timing models | no arc shorter than the block | 0 failures, between points too | 0 failures, between points too | same, between points too | worst margin 0.00 ps, between points too | `make model-compare` |

## Build and test

The installed sign-off command `signoff` is required. It is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the tools listed in [tools/](tools/README.rst),
which also gives their versions and the step that each tool runs. Layout
scripts are OpenROAD Tcl. The picture is drawn by OpenROAD and the GDS is
merged by KLayout. The test command, which CI runs:

    make ci

It runs, for the 941 ps block, its release 1.2, the 1,250 MHz grade and
release 2.1, `signoff` on the sources, testbench, coverage and mutants, the
twelve testbench runs in the team's simulator, the flow through global
placement with its checks and the proof that its netlist, with `scan_en` at
0, acts as the RTL at the outputs and SRAM inputs, the early sign-off of the
placed layout, the floorplan and scan check (for releases 1.2, 2.0 and 2.1
with their pins against release 1.1's abstract, and for release 1.2 with its
failing case of a start over 54%), and the four-state reset simulation. For
the 941 ps block it also runs the planted faults of the layout check and the
failing cases of the bench and four-state runs. On release 2.0 the flow
checks must fail on its 184 register bits that load a tie cell and on
nothing else, since that layout is their bad input for that check. For
release 1.3, whose netlist and placement are release 1.2's, it runs only the
early sign-off, on release 1.2's stitched layout (145 s alone). For release
3.0 it runs `signoff` on the sources, testbench, coverage and mutants, the
twelve runs in the team's simulator and the bench on a bad SRAM model, the
flow through global placement with its checks and proof, the early
sign-off, and the layout check with its planted faults and a start over its
ceiling (about 5 minutes alone). `.ci/run` passed
its 33 steps in 3,203 s on a clean clone of commit `75f9a61`, beside a
`make signoff` and DRC draws (run r25). It was not timed alone with release
3.0's steps. The 28 earlier steps took 941 s alone (run r23), and release
3.0's five, about a quarter of CI's work, add an estimated 4 to 5 minutes,
so CI alone stands near 21 minutes, just over its 20-minute aim, an estimate
that was not measured.

The main targets are listed in the following table. `build/` may be a link
to a cache folder. Each stage reruns only when the content of its inputs
changes.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to that stage, in `build/maunder_gemv/` |
| `make gds`, `picture`, `views`, `views-keep` | the merged GDS, the layout picture, the views for integration (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), and release 1.1's views into `views/` |
| `make checks`, `bench-sim`, `bench-sim-pending-case` | scan shift, four-state, threshold share, stalled power and `bench-sim`, which makes the twelve testbench runs in the team's simulator; a failing run listed in `tb/pending` as `bench-sim/LEVEL/RUN` is a miss, and a listed run that passes fails, as it does in the case |
| `make model-compare`, `scan-enable` | every arc of both timing models against the block's own timing, and the timing of `scan_en` through the `scan_out` gates in scan shift |
| `make survivors`, `survivors-case` | proofs from reset for the mutants that outlived the testbench, one line each, and the same proofs on a mutant that the testbench catches, which must fail |
| `make eco-case` | the ECO stage on a change list with an unknown instance, which it must refuse |
| `make eco-changes`, `release-1.1`, `release-1.1-views`, `release-1.1-checks` | release 1.1's change list, chosen by query on release 1.0's routed layout, into `eco/`, release 1.1 from it on a copy of that layout in `build/release_1_1/`, its views, and the project's checks on it |
| `make grade`, `grade-place`, `grade-cts`, `grade-route` | the 1,250 MHz grade up to that stage, from a copy of the sources with release 1.1's and the grade's patches, in `build/grade_1250/` |
| `make grade-views`, `grade-checks`, `grade-views-keep`, `grade-lef-compare`, `grade-picture`, `grade-scan-enable` | the grade's views, the project's checks on it (scan shift, four-state, threshold share, stalled power, bench, model comparison and its bad inputs, layout check), its views into `views/` as `maunder_gemv_1250*`, its abstract against release 1.1's, its picture `doc/layout_1250.png`, and its `scan_en` timing in scan shift with its failing case |
| `make release-2.1`, `release-2.1-views`, `release-2.1-checks` | release 2.1 from a copy of the grade's sources with `release_2_1/rtl.patch`, in `build/release_2_1/`, its views, and the project's checks on it |
| `make release-2.1-views-keep`, `release-2.1-lef-compare`, `release-2.1-picture`, `release-2.1-checksums` | its kept views, its abstract against release 1.1's, its layout picture, and a rebuild against its release notes |
| `make release-1.2`, `release-1.2-views`, `release-1.2-checks`, `release-1.2-layout-case` | release 1.2 from a copy of release 1.1's sources with the grade's flow and model patches and `release_1_2/`'s RTL and flow patches, in `build/release_1_2/`, its views, the project's checks on it, and the layout check on a start over its 54% ceiling, which must fail |
| `make release-1.2-views-keep`, `release-1.2-lef-compare`, `release-1.2-picture`, `release-1.2-checksums` | its kept views, its abstract against release 1.1's, its layout picture `doc/layout_1_2.png`, and a rebuild against its release notes |
| `make release-1.3`, `release-1.3-cts`, `release-1.3-route`, `release-1.3-views`, `release-1.3-checks`, `release-1.3-netlist-compare`, `release-1.3-netlist-compare-case` | release 1.3 from release 1.2's synthesized netlist and placement, byte for byte, with the clock tree and later stages from a copy of release 1.2's sources with `release_1_3/flow.patch`, in `build/release_1_3/`, its views, the project's checks on it, the comparison of its netlist and placed layout with release 1.2's, and the same comparison against a netlist with one cell changed, which must fail |
| `make release-1.3-views-keep`, `release-1.3-lef-compare`, `release-1.3-picture`, `release-1.3-checksums`, `release-1.3-power-split`, `release-1.3-overflow` | its kept views as `maunder_gemv_1_3*`, its abstract against release 1.1's, its layout picture `doc/layout_1_3.png`, a rebuild against `release_1_3/release_1_3.sha256`, its power by cell class and unit, and its global route overflow |
| `make power-split`, `grade-power-split`, `release-2.1-power-split`, `release-1.2-power-split` | standard-cell power of the last sign-off by cell class and by unit |
| `make power-estimate`, `release-1.3-power-estimate` | standard-cell power of a layout on the flow's extraction, priced with the activity of a sign-off (release 1.2's for release 1.3), for trials without a sign-off of their own |
| `make overflow`, `grade-overflow`, `release-2.1-overflow`, `release-1.2-overflow` | the global route's overflow of a level's layout, read in the router |
| `make release-3.0`, `release-3.0-place`, `release-3.0-views`, `release-3.0-checks`, `release-3.0-layout-cases` | release 3.0, the derivative on 256x128 SRAMs, from a copy of release 1.3's sources with `release_3_0/`'s RTL and flow patches, in `build/release_3_0/`, its views, the project's checks on it (the bench on an SRAM model with its two parts swapped, which must fail, included), and the layout check's planted faults and a start over its ceiling |
| `make release-3.0-views-keep`, `release-3.0-lef-compare`, `release-3.0-picture`, `release-3.0-checksums`, `release-3.0-power-split`, `release-3.0-overflow`, `release-3.0-path-classes`, `release-3.0-power-estimate` | its kept views as `maunder_gemv_256x128*`, its abstract against release 1.1's, its picture `doc/layout_3_0.png`, a rebuild against `release_3_0/release_3_0.sha256`, its power by class and unit, its global route overflow, the worst setup slack of its SRAM, read, broadcast, stall, weight and lane paths, and its power on the flow's extraction |
| `make signoff`, `release-1.0-checks` | every release from a clean build folder with its sign-off, views and the project's checks, the checksums of releases 1.0, 1.2, 1.3, 2.0, 2.1 and 3.0, the comparison of release 1.3's netlist and placement with release 1.2's, and the global route overflow of each layout but release 1.1's, whose global route is release 1.0's, in three lanes side by side (releases 1.0, 1.1 and the 1,250 MHz grade; releases 1.2, 1.3 and 2.1; release 3.0), with each part's outcome and time in `build/signoff_parts/times.log` and its output beside it; and release 1.0's checks alone, on its placed and routed layout |
| `make signoff-PART SIGNOFF_PART_ALONE=1` | one part of `make signoff` (`1.3-checks`, for instance; the parts are listed in the Makefile) alone, in the build folder as it stands, without the parts before it, with its outcome and time added to `build/signoff_parts/times.log` |

## Documents and folders

- [Design specification](doc/spec.rst): units, pipeline, clocking, reset, floorplan, budgets.
- [Interface specification](doc/interface.rst): ports, formats and every outcome at the ports.
- [Integration notes](doc/integration.rst): views, pins, supply and rules for the neighbours.
- [Design review](doc/design_review.rst): findings on the plan and what covers them.
- [Release notes](doc/release.rst): releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1 and 3.0, their views, checksums and limitations.
- [Runs](runs/runs.rst): the table of runs and a record of each decisive one.

The folders of the repository are listed in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the grade's own units in `rtl/grade_1250/` |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, the models of both SRAMs, and the open items (`pending`) |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | the tools' layer: command lines, synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `scripts/` | the project's checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `tests/` | the project's own extra bench, `lane_extremes_tb.sv` |
| `tests/cases/` | bad inputs that the project's checks must fail on, and the bench's G1 cases |
| `eco/` | release 1.1: change list, its query, and the patches of its flow and tests |
| `grade_1250/` | the 1,250 MHz grade: make include and the patches of its flow, checks and model writer |
| `release_2_1/` | release 2.1: make include, the RTL patch on the grade's sources, checksums |
| `release_1_2/` | release 1.2: make include, the RTL and flow patches on release 1.1's sources, checksums |
| `release_1_3/` | release 1.3: make include, the flow patch on release 1.2's sources, checksums |
| `release_3_0/` | release 3.0: make include, the RTL and flow patches on release 1.3's sources, checksums |
| `views/` | abstract, timing models and constraints of release 1.1, of release 1.2 as `maunder_gemv_1_2*`, of release 1.3 as `maunder_gemv_1_3*`, of release 3.0 as `maunder_gemv_256x128*`, of the grade as `maunder_gemv_1250*` and of release 2.1 as `maunder_gemv_1250_2_1*`, as handed off |
| `runs/` | run table and records |

## Open items

Each item is detailed in the release notes, in the section given.

- Release 3.0 misses its goal on standard-cell power, 18.989 mW against 18.95 mW, so it is not signed off (section 12.4).
- Release 3.0's first global route leaves an overflow of 4 on M6, which detailed routing clears (section 12.4).
- Release 3.0's DRC draws reached 184 of its 208 windows, each with 0 markers; 24, most of them over the SRAMs, have not been checked (section 12.5).

- The chip's integration owner has not accepted the views (sections 6, 8.4, 9.4, 10.4 and 11.4).
- Every SRAM figure is an estimate, since the kit's SRAM has a typical view only (section 5).
- DRC covers 42 of 208 windows a run, so further draws were needed. They reached every window of every release on its own shapes or on equal shapes of an earlier or later release (sections 5, 7, 8.4, 9.4, 10.4 and 11.4).
- A mutant of the seed-5 draw survives with its proof undecided, so `make survivors` exits 1 (section 5).
- Release 1.2's, 1.3's, 2.0's and 2.1's surviving mutants are caught only by the extra bench (sections 8.4, 9.4, 10.4 and 11.4).
- Release 1.3's hold at FF is +4.7 ps, less than release 1.2's +7.0 ps, and its clock arrives about 24 ps later (section 11.4).
- The grade's slacks are thin, +2.3 to +3.9 ps (sections 8.4 and 9.4).
- The timing models can be short between index points (sections 5 and 8.4).
- Release 1.1's `scan_out` should drive no more than about 25 fF at SS (section 5).
- The ECO stage's repairs have run only on trials (sections 5 and 8.4).
- Release 2.1's clock tree grew, and a 45 ps skew limit is a lever for a later release (section 9.5).
- The equivalence checks see only the functional side of the `scan_out` gate (section 5).
- In releases 1.0 to 1.3 the sign-off compares the next states of 698 to 716 lane registers with the RTL over random cycles only (sections 5, 7, 10.4 and 11.4).
- The frozen RTL reads and writes the SRAMs at the first edges of a reset (section 5).
- The reference model and the testbench were committed after the RTL (section 5).
- Resets from a random start state are tested only by gate-level runs (section 5).
