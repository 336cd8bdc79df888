=====================================================
Run r06: clean rebuild with views, release bars
=====================================================

1. Run
======

A fresh clone of commit ``61c9422`` was rebuilt with ``make signoff``, which
now also runs the layout check and builds and checks the hand-off views. The
same build was then judged against the release bars, with which nothing may
stand open::

    make signoff
    signoff run signoff/maunder_gemv.toml -j 8 --release

The first took 11 minutes 11 seconds and the second 6 minutes 28 seconds of
wall time, at eight threads.

2. Result
=========

Both runs gave SIGNOFF PASS. The layout and every figure equal those of r05,
since no input of the flow changed. The own checks gave the same figures as
in r05 (stalled 6.8%, bubble 6.8%, SLVT 7.5%, chains of 814 and 815
flip-flops), and the layout check passed 11 of 11. The summary of the release
run is::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  macros       7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 72 s
    PASS  corners      11 of 11 items passed, 75 s
    PASS  crossings    2 of 2 items passed, 83 s
    PASS  lvs          7 of 7 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  rtl          7 of 7 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  power        3 of 3 items passed, 344 s
    PASS  exceptions   3 of 3 items passed, 351 s
    PASS  constrained  19 of 19 items passed, 351 s
    PASS  clocks       10 of 10 items passed, 352 s
    PASS  sdc          20 of 20 items passed, 354 s
    PASS  drc          3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  ir           2 of 2 items passed, 383 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS maunder_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view check's summary is::

    corner figure                     port                   ps
    SS     largest input setup        wgt_tvalid          154.2
    SS     largest input hold         wgt_tdata[109]      172.1
    SS     shortest clock to output   res_tdata[63]       337.6
    SS     longest clock to output    wgt_tready          460.5
    FF     largest input setup        scan_en              61.2
    FF     largest input hold         wgt_tdata[67]       119.7
    FF     shortest clock to output   res_tdata[63]       195.4
    FF     longest clock to output    scan_out[6]         263.5
    733 ports, 76 outputs, 0 failures

3. Layout check, clocks and wiring
==================================

The layout check of the rebuilt layout printed::

    starting utilization         PASS  53.96% against 54.0%
    placed utilization           PASS  54.82% after repair
    every instance placed        PASS  0 unplaced of 25885
    keep-out placement blockage  PASS  96.554 131.600 121.554 156.600 um
    keep-out routing blockage    PASS  on M1 M2 M3 M4 M5 M6 M7
    keep-out empty               PASS  no cell, row, pin or wire
    pin sides and order          PASS  weight port west, others east from north to south
    SRAM band                    PASS  two rows of mirrored pairs, half 0 south
    scan chains                  PASS  8 chains of 814 814 814 814 814 814 814 815 flip-flops
    routing layers               PASS  no signal wire above M7, supply on M8 M9
    keep-out signal wires        PASS  0 nets cross it below M8

The clock report (``make clock-report``) of the same layout, in ps, with the
clock port driven by ``BUFx4_ASAP7_75t_L``, printed::

    ---- SS ----
    group                    pins       min       max      mean    spread
    registers                6513     262.2     273.5     268.6      11.3
    port registers           1240     266.4     273.5     268.6       7.1
    clock gates                75      80.4     215.7     178.0     135.3
    SRAM 1                            148.6                        -120.0
    SRAM 7                            155.5                        -113.1
    ---- FF ----
    registers                6513     151.9     165.1     158.4      13.2
    port registers           1240     155.3     162.2     158.5       6.8
    SRAM 1                             82.6                         -75.8
    SRAM 7                             90.1                         -68.3

The timing models' sessions, which leave the port driver out, printed a mean
arrival at the registers of 243.0 ps at SS and 148.4 ps at FF. The sign-off
measured signal wire of 0 um on M1, 24,668 on M2, 44,524 on M3, 34,306 on
M4, 35,779 on M5, 45,414 on M6, 14,557 on M7 and 0 on M8 and M9, and a port
skew of 6.8 ps at SS.

4. Mutants of other draws
=========================

The sign-off draws its mutants from a fixed seed, and its draw is caught in
full. Seven other draws were run on the testbench before its last round of
phases, with ``signoff run --only mutants --seed N`` for N from 1 to 7. Every
draw met the bars, and four mutants survived, each in one draw::

    seed 1  rtl/act_buffer.sv:221: activations.half[1].bank[0].write_select stuck at 1
            in 'write_select | read_select', in the logic of ...part[1].sram.gate.enable
    seed 1  rtl/act_buffer.sv:182: bit 0 of a constant inverted in 'write_valid_q <= 1'b0;'
    seed 4  rtl/act_buffer.sv:142: '~reset_any' stuck at 1, in the logic of activations.config_valid
    seed 5  rtl/result_drain.sv:62: bit 0 of '2'(full_q[0]) + 2'(full_q[1])' stuck at 0

Targeted phases were added for each, and none was caught. By reasoning, and
not by proof, none can be seen at the ports. The first clocks one SRAM for
an extra read at the row of the word in flight, since both words of a row
are read back to back, so only power changes. The second writes the write
register's word again after a reset, which is either the word last written
or, after power-up, a word that the specification leaves unknown. The third
accepts a configuration while the reset is asserted, which the reset of the
sequencer then clears. The fourth undercounts the drain's entries only while
a second row block is being written, and row blocks end at least eight
cycles apart. Draws 1, 4 and 5 were run again on the final testbench and
left the same four survivors.

5. What went unchecked
======================

The DRC deck ran on 42 of the die's 208 windows of 10 um, as in every run.
The SRAM figures are estimates, as in r05.
