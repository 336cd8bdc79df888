Run r18: release 2.1's clock tree, cause of its growth and a trial
===================================================================

1. Cause
========

Release 2.1 has 6,414 clock sinks against release 2.0's 7,559 and 258 clock
gates against 298, yet its tree has 536 buffers against 414, and its stalled
power rose from 2.62 to 2.84 mW (run r16). The two trees were compared on
run r17's build of both releases, which equals the release notes.

``scripts/clock_tree_leaves.py`` walks the ungated tree, from ``clk`` to the
clock gates and to the registers that no gate drives, and lists its leaf
buffers with the span of each cluster in the placement::

    release 2.0
    ungated tree: 73 buffers, by level 0:1 1:4 2:12 3:34 4:11 5:11
    loads       leaves  sinks  fanout 2-4  median fanout  median span um
    gates           32    256           4            9.0            29.0
    registers       11    122           2           13.0             8.6

    release 2.1
    ungated tree: 149 buffers, by level 0:1 1:3 2:16 3:69 4:13 5:47
    loads       leaves  sinks  fanout 2-4  median fanout  median span um
    gates           64    210          59            3.0            10.5
    registers       47    121          47            3.0             1.9

Of the 122 added buffers, 76 are in the ungated tree. In release 2.1, 59 of
its 64 leaves at gates and all 47 at registers drive two to four sinks, and
the 121 ungated registers (the sequencer, ``stall_q``, the reset registers
and the buffers' pointers and counts) hang on 47 buffers where release 2.0
used 11. The gated trees grew by the other 46 buffers in the same way.
``row_sum_gate``, for example, drives its 32 registers through three
buffers where release 2.0 used one. The tree builder reports a skew of
10.7 ps for release 2.1 against 15.7 ps, with 11,843 um of wire against
13,433 um, so the added buffers bought balance, not reach.

2. Trials
=========

The clock tree stage was run again on each release's placed database
(``3_5_place``) of run r17, with only the tree builder's options changed.
The stage's script ran up to the tree and its report, with the options
added to its ``clock_tree_synthesis`` command. The first two rows repeat
the released trees exactly.

=========== ============================== ======== ========== ============
Placement   Tree builder options           Buffers  Skew (ps)  Wire (um)
=========== ============================== ======== ========== ============
release 2.0 ``-max_skew 20`` (as released)  414      15.7       13,433
release 2.1 ``-max_skew 20`` (as released)  536      10.7       11,843
release 2.0 ``-max_skew 45``                423      14.2       12,962
release 2.1 ``-max_skew 45``                342      14.1       10,977
release 2.1 ``-max_skew 20``, clusters of
            at most 32 sinks                331      21.6       11,305
=========== ============================== ======== ========== ============

At 20 ps the builder reports that its reserve for routing (36 ps) takes up
the whole limit, and on release 2.1's placement it then builds the small
clusters above. At 45 ps, or with clusters filled to 32 sinks, it builds
fewer buffers than release 2.0 has. On release 2.0's placement the limit
changes little. Why the builder chose small clusters on one placement and
not on the other is not in its messages. The flow sets the 20 ps limit
because, without one, the banks behind clock gates were clocked up to 57 ps
after the rest and the weight port's hold paid for it (the clock tree
stage's script says so). At 45 ps the skew stays at 14.1 ps.

A copy of release 2.1's sources and build was then taken through routing
with ``CTS_MAX_SKEW`` at 45 in the copy's flow settings (clock tree, route,
ECO and final stages, as the flow runs them). The ECO stage found 5 slew
violations at SS on hold buffers after routing, and its slew repair upsized
them and left hold at FF at -21.4 ps, so the stage failed::

    setup slack SS (ps)                     4.4            4.4
    hold slack FF (ps)                      0.4          -21.4
    slew violations SS                        5              0
    Error: eco.tcl, 557 violations remain after the ECO: hold

The final stage was then run on the routed database without the ECO, and
the sign-off's power, slack and electrical checks and the project's stalled
power check ran on it. It is a trial layout, not a release: DRC, LVS, the
other sign-off checks and the project's other checks were not run.

==================================== ================== ==================
Figure                               Release 2.1 (r17)  Trial, 45 ps
==================================== ================== ==================
Clock buffers                        536                342
Standard-cell power, full load       26.58 mW           25.59 mW
of it, clock buffers                 4.49 mW            3.85 mW
of it, combinational logic           6.17 mW            5.87 mW
Stalled power (project's check)      2.84 mW, 12.3%     2.26 mW, 10.2%
Cell area                            4,785 um2          4,592 um2
Cells                                30,010             27,571
Setup slack, func at SS (sign-off)   +2.3 ps            +8.7 ps
Hold slack, func at FF (sign-off)    +7.6 ps            -0.4 ps
Slew violations at SS (sign-off)     0                  5
==================================== ================== ==================

The sign-off's lines on the trial::

    fail slew/func/SS: 5 pins over; worst hold10134/Y 0.3933 ns (at most 0.32)
    fail hold/func/FF: -0.000433 ns (at least 0), activations.write_data_q[82]$_DFF_P_/QN
        to activations.half[0].bank[1].part[1].sram.macro/wd_in[18];
        2 of 20350 endpoints miss, by 0.000645 ns in all
    figures: period_ns=0.8 setup_slack_ns=0.008711 hold_slack_ns=-0.000433

3. Outcome
==========

The growth of release 2.1's tree is in its leaf clusters, and follows from
the tree builder's answer to the 20 ps skew limit on that placement. A 45 ps
limit gives 0.99 mW less standard-cell power at full load and 0.57 mW less
while stalled, with 6 ps more setup slack, but leaves hold at the SRAMs'
write data and the slew of five hold buffers to be closed. Release 2.1 is
released and keeps its layout. The limit is a lever for a later release,
whose ECO stage must repair slew without giving up hold.
