# Maunder-GEMV

Maunder-GEMV is the sparse-weight INT4 GEMV slice of an LLM decode
accelerator. It multiplies a 2:4-sparse INT4 weight matrix, streamed in on a
512-bit AXI4-Stream port, by an INT8 activation vector held in eight
256x64 SRAMs, and returns exact INT32 row sums on a 64-bit stream. Eight row
lanes take 64 nonzeros a cycle. The block is a flat ASAP7 hard macro,
`maunder_gemv`, built in two grades: 941 ps (1.0625 GHz, releases 1.0 to
1.4) and 800 ps (1.25 GHz, releases 2.0 to 2.2), both at SS 0.63 V 100 C. A
derivative at 941 ps, `maunder_gemv_256x128` (releases 3.0 and 3.1), holds
the vector in four 256x128 SRAMs, which departs on purpose from the
specification's eight 256x64 SRAMs; releases 1.0 to 1.4 remain the block
that the specification defines.

<img src="doc/layout_1_4.png" alt="Routed layout of maunder_gemv, release 1.4" width="240">

## Status

Releases 1.4, 2.2 and 3.1, levels `maunder_gemv-1.4`,
`maunder_gemv_1250-2.2` and `maunder_gemv_256x128-3.1`, hold `wgt_tready`,
`act_tready`, `res_tvalid` and `res_tlast` at 0 from the first edge at which
`rst_n` is sampled low, so no port transfers while the logic behind it is in
reset (interface specification, section 8). Each is an ECO of the routed
layout of release 1.3, 2.1 or 3.0 made of spare gates, and a drop-in
replacement of it (design specification, section 17). Their development
builds gave SIGNOFF PASS on releases 1.4 and 2.2 and a goal failure on
release 3.1, which keeps release 3.0's miss of the standard-cell power goal
(run r26, commit `d60579f`). One `make signoff` of all ten levels on a clean
clone of commit `d8a866b`, moved on to `079987f` before release 3.1's checks
(run r27, 2 h 54 min in three lanes), gave SIGNOFF PASS on releases 1.4
and 2.2 and SIGNOFF OPEN on release 3.1 with that goal alone open, every
project check passing and every release's checksums held. **Release 3.1 is
not signed off.** Every earlier release keeps the fault: its handshake
outputs fall one edge later, so a weight, data and result beat can transfer
at edge 1 of a reset. The locked testbench's runs `+test=reset_mid` and
`+test=reset_min` fail on those releases and stand in `tb/pending`, so their
sign-offs are OPEN. The runs named below for the earlier releases ran the
testbench as it stood before its reset checks.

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

The bars of each grade and the figures of its current release, release 1.4
and release 2.2, and of the derivative's release 3.1, which takes the 941 ps
grade's bars with each SRAM at 10 mW for static drop, are given in the
following table. The figures are those of run r26, which run r27's clean
build gave again with the same checksums. Release 1.4 keeps release 1.3's
cells and places, release 2.2 release 2.1's and release 3.1 release 3.0's,
with 13 cells added. The release notes give the figures of releases 1.0, 1.1, 1.2,
1.3, 2.0, 2.1 and 3.0 in sections 7.2, 3, 10.2, 11.2, 8.2, 9.2 and 12.2.

| Target | Bar, 941 ps grade | Release 1.4 (r26) | Release 3.1 (r26) | Bar, 1,250 MHz grade | Release 2.2 (r26) | Measured by |
|---|---|---| --- |---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 941 ps | +31.3 ps (func), +6,489 ps (shift) | +16.5 ps (func), +6,451 ps (shift) | 800 ps | +2.6 ps (func), +6,645 ps (shift) | `signoff` slack |
| Hold at FF | no negative slack | +4.7 ps | +4.9 ps | no negative slack | +7.7 ps | `signoff` slack |
| Uncertainty, OCV | 28 / 8 ps, 5% | in both SDCs | in both SDCs | 28 / 8 ps, 5% | in both SDCs | `signoff` sdc |
| Port delays | wgt 375, act/res 470, rst_n 420 ps | met, port skew 10.0 ps | met, port skew 14.0 ps | unchanged | met, port skew 10.3 ps | `signoff` sdc, slack, clocks |
| No transfer in reset | handshake outputs 0 after edge 0 | met | met | same | met | testbench `+test=reset_mid`, `+test=reset_min` |
| Starting utilization | 54% | 51.79%, release 1.2's placement | 51.72%, release 3.0's placement | at most 60% in 1.1's outline | 55.21%, release 2.1's placement | `make check-layout` |
| SLVT share | at most 35% of cells | 5.8% | 5.2% | at most 35% | 8.9% | `make vt-share` |
| Static IR drop | at most 3% a rail, SRAM at 5 mW | 1.17% (8.2 mV), estimate | 1.10% (7.7 mV), each 256x128 at 10 mW, estimate | at most 3%, SRAM at 5.9 mW | 1.73% (12.1 mV), estimate | `signoff` ir |
| Stalled standard-cell power | at most 18% of full load | 6.3% stalled, 6.3% bubble | 6.3% stalled, 6.3% bubble | at most 18% | 12.3% stalled, 12.3% bubble | `make stall-power` |
| Throughput | at least 60 nonzeros a cycle | 63.53 | 63.53 | at least 60 | 63.50 | testbench `+test=workload` |
| Keep-out | 25 x 25 um north-east | empty and blocked | empty and blocked | unchanged | empty and blocked | `make check-layout` |
| Routing layers | signals M1 to M7, grid to M9 | signals M2 to M7 | signals M2 to M7 | unchanged | signals M2 to M7 | `signoff` routing |
| Size | at most 40,000 cells | 17,951 resynthesized, 20,635 in the final layout with 240 spare cells, 9 of them used | 17,932 resynthesized, 20,572 in the final layout with 240 spare cells, 9 of them used | at most 40,000 | 22,738 resynthesized, 30,010 in the final layout with 240 spare cells, 9 of them used | `signoff` size |
| Outline | die at most 19,036 um2 | 19,035 um2, frozen check passed | 19,035 um2, frozen check passed | 19,034 to 19,036 um2, pins as 1.1 | 19,035 um2, frozen check passed | `signoff` goals, frozen |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 29 of 30 (30 of 30 with the extra bench), 19 of 20 (20 of 20 with the extra bench, run r27) | 100%; 29 of 30 (30 of 30 with the extra bench), 19 of 20 (20 of 20 with the extra bench, run r27) | same | 100%; 28 of 30 (30 of 30 with the extra bench), 20 of 20 | `signoff` coverage, mutants |
| `scan_out` in functional mode | 0 while `scan_en` is 0 | proved equal to the RTL's 0 | proved equal to the RTL's 0 | same | proved equal to the RTL's 0 | `signoff` equiv, rtl |
| Standard-cell power at full load | release 1.3 at most 18.95 mW | 18.71 mW | 18.99 mW, **missed**, in `tb/pending` | release 2.1 at most 28.8 mW | 26.58 mW | `signoff` goals |
| Cell area | release 1.3 at most 3,861.3 um2 | 3,747.5 um2 | 3,739.3 um2 | release 2.1 at most 5,350 um2 | 4,785 um2 | `signoff` goals |
| SRAM power at full load | release 3.0 at most 43.6 mW, estimate | 46.88 mW | 43.44 mW | none | not a goal | `signoff` goals |
| Timing models | no arc shorter than the block | 0 failures, between points too | 0 failures, between points too | same, between points too | 0 failures, between points too | `make model-compare` |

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
failing cases of the bench and four-state runs, and the bench on a pending
row of a run that passes, which must fail. On release 2.0 the flow
checks must fail on its 184 register bits that load a tie cell and on
nothing else, since that layout is their bad input for that check. For
release 1.3, whose netlist and placement are release 1.2's, it runs only the
early sign-off, on release 1.2's stitched layout (145 s alone). For release
3.0 it runs `signoff` on the sources, testbench, coverage and mutants, the
twelve runs in the team's simulator and the bench on a bad SRAM model, the
flow through global placement with its checks and proof, the early
sign-off, and the layout check with its planted faults and a start over its
ceiling (about 5 minutes alone). For releases 1.4, 2.2 and 3.1, whose
layouts are ECOs of placed and routed layouts, it runs `signoff` on the
sources, testbench, coverage and mutants and the twelve runs in the team's
simulator. `.ci/run` passed its 40 steps in 1,184 s (19.7 min) alone on a
clean clone of commit `9c1d1ec`, within its 20-minute aim, and in 1,851 s
beside the `make signoff` of run r27 and DRC draws.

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
| `make release-1.4`, `release-2.2`, `release-3.1` and each one's `-changes`, `-changes-check`, `-synth`, `-views`, `-checks`, `-scan-enable` | releases 1.4, 2.2 and 3.1, the ECOs of releases 1.3, 2.1 and 3.0 on copies of their routed layouts in `build/release_1_4/` and the like, with the change list chosen by query on the released layout (into `eco/` with `-changes`, and held to the kept one with `-changes-check`), the resynthesized RTL that their equivalence takes as reference, the views, and the project's checks on them (with the proofs on the res_tvalid mutant for releases 1.4 and 3.1) |
| `make release-1.4-views-keep`, `-lef-compare`, `-picture`, `-checksums`, `-power-split`, and the same for 2.2 and 3.1 | their kept views as `maunder_gemv_1_4*`, `maunder_gemv_1250_2_2*` and `maunder_gemv_256x128_3_1*`, their abstracts against release 1.1's, release 1.4's picture `doc/layout_1_4.png`, a rebuild against `eco/release_1_4/release_1_4.sha256` and the like, and their power by class and unit |
| `make release-3.0-views-keep`, `release-3.0-lef-compare`, `release-3.0-picture`, `release-3.0-checksums`, `release-3.0-power-split`, `release-3.0-overflow`, `release-3.0-path-classes`, `release-3.0-power-estimate` | its kept views as `maunder_gemv_256x128*`, its abstract against release 1.1's, its picture `doc/layout_3_0.png`, a rebuild against `release_3_0/release_3_0.sha256`, its power by class and unit, its global route overflow, the worst setup slack of its SRAM, read, broadcast, stall, weight and lane paths, and its power on the flow's extraction |
| `make signoff`, `release-1.0-checks` | every release from a clean build folder with its sign-off, views and the project's checks, the checksums of releases 1.0, 1.2, 1.3, 1.4, 2.0, 2.1, 2.2, 3.0 and 3.1, the comparison of release 1.3's netlist and placement with release 1.2's, and the global route overflow of each layout but those of releases 1.1, 1.4, 2.2 and 3.1, whose global routes are those of the releases they change, in three lanes side by side (releases 1.0, 1.1 and the 1,250 MHz grade; releases 1.2, 1.3 and 1.4; releases 3.0, 3.1, 2.1 and 2.2), with each part's outcome and time in `build/signoff_parts/times.log` and its output beside it; and release 1.0's checks alone, on its placed and routed layout |
| `make signoff-PART SIGNOFF_PART_ALONE=1` | one part of `make signoff` (`1.3-checks`, for instance; the parts are listed in the Makefile) alone, in the build folder as it stands, without the parts before it, with its outcome and time added to `build/signoff_parts/times.log` |

## Documents and folders

- [Design specification](doc/spec.rst): units, pipeline, clocking, reset, floorplan, budgets.
- [Interface specification](doc/interface.rst): ports, formats and every outcome at the ports.
- [Integration notes](doc/integration.rst): views, pins, supply and rules for the neighbours.
- [Design review](doc/design_review.rst): findings on the plan and what covers them.
- [Release notes](doc/release.rst): releases 1.0 to 1.4, 2.0 to 2.2, 3.0 and 3.1, their views, checksums and limitations.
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
| `eco/` | the ECO releases: release 1.1's change list, its query and the patches of its flow and tests, and for releases 1.4, 2.2 and 3.1 their make include, query and test patch, and in `eco/release_1_4/` and the like each one's RTL and flow patches, change list and checksums |
| `grade_1250/` | the 1,250 MHz grade: make include and the patches of its flow, checks and model writer |
| `release_2_1/` | release 2.1: make include, the RTL patch on the grade's sources, checksums |
| `release_1_2/` | release 1.2: make include, the RTL and flow patches on release 1.1's sources, checksums |
| `release_1_3/` | release 1.3: make include, the flow patch on release 1.2's sources, checksums |
| `release_3_0/` | release 3.0: make include, the RTL and flow patches on release 1.3's sources, checksums |
| `views/` | abstract, timing models and constraints of release 1.1, of release 1.2 as `maunder_gemv_1_2*`, of release 1.3 as `maunder_gemv_1_3*`, of release 1.4 as `maunder_gemv_1_4*`, of release 3.0 as `maunder_gemv_256x128*`, of release 3.1 as `maunder_gemv_256x128_3_1*`, of the grade as `maunder_gemv_1250*`, of release 2.1 as `maunder_gemv_1250_2_1*` and of release 2.2 as `maunder_gemv_1250_2_2*`, as handed off |
| `runs/` | run table and records |

## Open items

Each item is detailed in the release notes, in the section given.

- Releases 1.0 to 1.3, 2.0, 2.1 and 3.0 keep the reset fault that releases 1.4, 2.2 and 3.1 mend: one beat on each port can transfer at edge 1 of a reset, and their sign-offs are OPEN on the locked testbench's two reset runs, its coverage and its mutants (sections 5, 7.4, 8.4, 9.4, 10.4, 11.4 and 12.4).
- Releases 3.0 and 3.1 miss the goal on standard-cell power, 18.989 and 18.993 mW against 18.95 mW, so they are not signed off (sections 12.4 and 13.4).
- Release 3.1 is not a metal-only change of release 3.0: its ECO stage added 13 hold buffers and swapped one cell's threshold (section 13.4).
- Release 3.0's first global route leaves an overflow of 4 on M6, which detailed routing clears, and release 3.1 keeps that route (section 12.4).
- DRC draws on the windows that the ECOs changed reached 36 of 38 for release 1.4, 37 of 38 for release 2.2 and 43 of 46 for release 3.1, each with 0 markers, so windows 7,8 and 10,4 of release 1.4 and 7,8 of release 2.2 have not been checked (section 13.5).
- Releases 3.0 and 3.1 have each been checked in 190 of their 208 DRC windows; 18, most of them over the SRAMs, have not (sections 12.5 and 13.5).

- The chip's integration owner has not accepted the views (sections 6, 8.4, 9.4, 10.4 and 11.4).
- Every SRAM figure is an estimate, since the kit's SRAM has a typical view only (section 5).
- DRC covers 42 of 208 windows a run, so further draws were needed. They reached every window of releases 1.0 to 1.3, 2.0 and 2.1 on its own shapes or on equal shapes of an earlier or later release (sections 5, 7, 8.4, 9.4, 10.4 and 11.4).
- A mutant of the seed-5 draw survives with its proof undecided, so `make survivors` exits 1 (section 5).
- Release 1.2's, 1.3's, 2.0's and 2.1's surviving mutants are caught only by the extra bench (sections 8.4, 9.4, 10.4 and 11.4).
- Release 1.3's hold at FF is +4.7 ps, less than release 1.2's +7.0 ps, and its clock arrives about 24 ps later (section 11.4).
- The grade's slacks are thin, +2.3 to +3.9 ps (sections 8.4 and 9.4).
- The timing models can be short between index points (sections 5 and 8.4).
- Release 1.1's `scan_out` should drive no more than about 25 fF at SS (section 5).
- The ECO stage's repair after a change list ran only on trials and on release 3.1 (sections 5, 8.4 and 13.4).
- Release 2.1's clock tree grew, and a 45 ps skew limit is a lever for a later release (section 9.5).
- The equivalence checks see only the functional side of the `scan_out` gate (section 5).
- In releases 1.0 to 1.3 the sign-off compares the next states of 698 to 716 lane registers with the RTL over random cycles only (sections 5, 7, 10.4 and 11.4).
- The frozen RTL reads and writes the SRAMs at the first edges of a reset (section 5).
- The reference model and the testbench were committed after the RTL (section 5).
- Resets from a random start state are tested only by gate-level runs (section 5).
