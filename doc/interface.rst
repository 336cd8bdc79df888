=====================================
Maunder-GEMV interface specification
=====================================

1. Overview
===========

Maunder-GEMV multiplies a 2:4-sparse INT4 weight matrix by an INT8 activation
vector and returns exact INT32 row sums. Weights stream in on the west edge,
activations and configuration words on the east edge, and row sums leave on
the east edge. All ports are synchronous to ``clk``. Every transfer is an
AXI4-Stream handshake: a beat moves on a rising edge of ``clk`` at which both
``*_tvalid`` and ``*_tready`` are 1. A source holds its beat stable while
``*_tvalid`` is 1 and ``*_tready`` is 0.

A testbench can be written from this document alone. The internal pipeline
is described in the design specification.

2. Ports
========

The ports of the block are listed in the following table. ``rst_n`` is the
only reset. The scan ports are used only in scan shift (section 9).

=============== ===== ===== ===== ==================================================
Port            Width Dir   Edge  Description
=============== ===== ===== ===== ==================================================
``clk``         1     in    east  core clock, 941 ps
``rst_n``       1     in    east  synchronous reset, active low
``wgt_tdata``   512   in    west  eight 64-bit weight segments
``wgt_tuser``   1     in    west  1 on the first beat of a GEMV
``wgt_tvalid``  1     in    west  weight beat valid
``wgt_tready``  1     out   west  weight beat accepted
``act_tdata``   128   in    east  sixteen INT8 activations, or a configuration word
``act_tuser``   1     in    east  1 marks a configuration beat
``act_tlast``   1     in    east  last data beat of a vector
``act_tvalid``  1     in    east  activation beat valid
``act_tready``  1     out   east  activation beat accepted
``res_tdata``   64    out   east  two INT32 row sums
``res_tlast``   1     out   east  beat that holds the last row of a GEMV
``res_tvalid``  1     out   east  result beat valid
``res_tready``  1     in    east  result beat accepted
``scan_en``     1     in    east  scan shift enable and clock gate test enable
``scan_in``     8     in    east  scan chain inputs
``scan_out``    8     out   east  scan chain outputs
=============== ===== ===== ===== ==================================================

``wgt_tready``, ``act_tready``, ``res_tvalid``, ``res_tlast`` and
``res_tdata`` come straight from registers. In functional mode ``scan_en``
must be 0, ``scan_in`` is ignored and ``scan_out`` is 0 (section 9).

3. Data formats
===============

3.1 Weight beat
---------------

A weight beat holds eight 64-bit segments. Segment ``s`` (0 to 7) lies in
``wgt_tdata[64s+63:64s]`` and belongs to row ``8b+s`` of the current row
block ``b``. A segment covers one 16-position slice of K. Its fields are
given in the following table, where ``j`` is the nonzero number (0 to 7).

=============== ============= ================================================
Bits            Field         Meaning
=============== ============= ================================================
4j+3 .. 4j      ``w[j]``      nonzero j, signed INT4 (-8 to 7)
33+2j .. 32+2j  ``pos[j]``    position of nonzero j within its group of four
55 .. 48        ``scale``     unsigned group scale (0 to 255)
63 .. 56        reserved      ignored
=============== ============= ================================================

Nonzero ``j`` belongs to group ``j/2``
(integer division) and multiplies activation ``16t + 4(j/2) + pos[j]`` of
slice ``t``. The two positions of one group may be equal. The block computes
exactly what the fields say. The scale belongs to the 128-weight group of the
segment, so the eight segments of one row that make up a group carry the same
scale in a well-formed stream. The block applies each segment's own scale and
does not check this.

3.2 Activation data word
------------------------

A data beat (``act_tuser`` = 0) holds word ``t`` of the vector, positions
``16t`` to ``16t+15``. Position ``16t+i`` is the signed INT8 in
``act_tdata[8i+7:8i]``.

3.3 Configuration word
----------------------

A configuration beat (``act_tuser`` = 1) starts a GEMV. Its fields are given
in the following table. Every code is legal. ``act_tlast`` is ignored on a
configuration beat.

=========== ============ =======================================================
Bits        Field        Meaning
=========== ============ =======================================================
5 .. 0      ``k_code``   K = 128 x ``k_code``, with 0 for 64, so K is 128 to 8,192
15 .. 6     reserved     ignored
27 .. 16    ``row_code`` rows = 8 x ``row_code``, with 0 for 4,096, so 8 to 32,768
31 .. 28    reserved     ignored
32          ``swap``     1: the loaded half becomes the read half
127 .. 33   reserved     ignored
=========== ============ =======================================================

A GEMV has ``W`` = K/16 words per row (8 to 512) and ``B`` = rows/8 row
blocks (1 to 4,096). It takes exactly ``W x B`` weight beats.

3.4 Result beat
---------------

The row sums of row block ``b`` leave as four beats. Beat ``i`` (0 to 3)
holds row ``8b+2i`` in ``res_tdata[31:0]`` and row ``8b+2i+1`` in
``res_tdata[63:32]``, each a two's complement INT32. Row blocks leave in
order. ``res_tlast`` is 1 on beat 3 of the last row block of a GEMV and 0 on
every other beat.

4. Function
===========

The row sum of row ``r = 8b+s`` is

    sum over t = 0 .. W-1 of  scale(t) x ( sum over j = 0 .. 7 of  w[j](t) x a[16t + 4(j/2) + pos[j](t)] )

where the fields are those of segment ``s`` of beat ``t`` of row block ``b``
and ``a`` is the vector in the read half. The arithmetic is exact. A product
lies in -1,016 to 1,024, a segment sum in -8,128 to 8,192, a scaled segment
sum in -2,072,640 to 2,088,960, and a row sum at K = 8,192 in
-1,061,191,680 to 1,069,547,520, so INT32 never overflows.

Weight beats arrive row block by row block. Within row block ``b``, beat
``t`` (0 to W-1) carries slice ``t``. The first beat of the GEMV (row block 0,
slice 0) has ``wgt_tuser`` = 1.

5. Activation buffer
====================

The block holds two vector halves of 512 words each, half 0 and half 1. At any
time one is the load half and the other the read half. After reset, half 0 is
the load half and half 1 the read half.

5.1 Loading
-----------

Data beats write the load half. A load pointer starts at word 0. Each accepted
data beat writes the word at the pointer and advances it. A data beat with
``act_tlast`` = 1 ends the vector, and the pointer returns to 0. The outcomes
of uncommon loading sequences are given in the following table.

======================================================= ==========================================================
Case                                                    Outcome
======================================================= ==========================================================
more than 512 data beats before ``act_tlast``           beats past word 511 are accepted and discarded
data beats after ``act_tlast`` and before a swap        they start a new vector at word 0 of the same load half,
                                                        and overwrite the previous one word by word
a vector shorter than K                                 the GEMV reads the half's older contents past the
                                                        vector's end, and a word never written since power-up
                                                        reads as an unknown value and makes the row sums unknown
======================================================= ==========================================================

5.2 Configuration and swap
--------------------------

A configuration beat is accepted only when the previous GEMV has issued its
last read, so GEMVs run back to back and beats behind a configuration wait
behind it. When it is accepted, the new ``k_code`` and ``row_code`` take
effect for the GEMV that it starts, and:

* with ``swap`` = 1, the load half becomes the read half, the old read half
  becomes the load half, and the load pointer returns to 0. Loading of the new
  load half waits until the previous GEMV has read it for the last time.
* with ``swap`` = 0, the halves and the load pointer are unchanged and the GEMV
  reads the same vector again. A vector being loaded is not affected.

A swap with no new vector since the last swap still exchanges the halves, so
the GEMV reads whatever the other half holds. ``act_tready`` may drop while a
configuration or a data beat waits. Otherwise the port takes one beat a
cycle, so a vector loads at one word a cycle both into an idle block and
while a GEMV reads the other half. Beats keep their order.

6. Weight stream
================

The weight port accepts beats into a buffer. ``wgt_tuser`` is examined only
on the beat that the block expects to be the first of a GEMV. The port's
behaviour in each state is given in the following table.

=============================================== ==================================================================
State                                           Weight beats
=============================================== ==================================================================
after reset, before any configuration           accepted at one beat a cycle and discarded, ``wgt_tuser`` = 1
                                                included
configuration accepted, first beat expected     a beat with ``wgt_tuser`` = 0 is accepted and discarded, and the
                                                first beat with ``wgt_tuser`` = 1 starts the GEMV
inside a GEMV, after its first beat             each beat is the next beat of the GEMV, whatever its
                                                ``wgt_tuser``, and the GEMV ends after ``W x B`` beats
GEMV ended, next configuration not accepted     beats are held in order until it is, then treated as above
=============================================== ==================================================================

At the start of each GEMV the read path fills for four cycles while the
flagged first beat waits at the head of the buffer, so ``wgt_tready`` drops
for up to four cycles there. Within a GEMV a continuously valid stream passes
at one beat a cycle.

A flag inside a GEMV therefore has no effect. A GEMV whose stream is shorter
than the configured count takes the first beats of the next GEMV as its own,
and its row sums are computed over the ``W x B`` beats that it takes, as
section 4 defines them. The next configuration then discards beats up to the
next flagged beat, which belongs to the GEMV after its own. Each later
configuration meets the weights of the GEMV after its own in the same way,
until a reset restarts both streams (section 8).

6.1 State visible at the ports
------------------------------

The block has no register interface. The state that decides what the ports
do is held in the registers listed in the following table, with their values
after a reset. A configuration beat writes the GEMV fields when it is
accepted.

================= ================================================= ===================
State             Meaning                                           After reset
================= ================================================= ===================
``k_code``        K of the current GEMV, from the configuration     unset
``row_code``      row count of the current GEMV                     unset
read half         half that the GEMV reads                          1
load half         half that data beats write                        0
load pointer      next word of the load half                        0
weight state      discard all, seek first beat, in a GEMV, or held  discard all
GEMV position     row block and word of the next weight beat        none
result buffer     row sums to leave: two row blocks and one beat    empty
================= ================================================= ===================

7. Results and ordering rules
=============================

Row sums leave in row order, four beats a row block, and GEMVs leave in the
order of their configurations. A GEMV's results never wait for a later GEMV's
weights: its reads start only when its flagged first beat is in the block, and
a pause in the weight stream between GEMVs leaves the previous GEMV's results
free to drain.

Two rules bind the block's neighbours, because the ports depend on each
other:

1. ``act_tready`` may wait on ``res_tready``. The vector unit must never make
   ``res_tready`` wait on a transfer of the activation port.
2. Once the first beat of a GEMV is sent, its remaining beats must follow
   without waiting on this block's results.

The block itself never makes ``wgt_tready`` wait on ``act_tvalid`` within a
GEMV, nor ``res_tvalid`` on any input other than the GEMV's own weights.

8. Reset
========

``rst_n`` is synchronous and active low. It must be held low for at least 3
consecutive cycles. A reset clears every GEMV in progress, every buffered
weight, activation and configuration beat, and every result beat not yet
transferred. Until ``rst_n`` is first sampled low after power-up, every
output other than ``scan_out`` (section 9) is undefined. The effects of a
reset at the ports, the first one after power-up included, are given in the
following table, where edge 0 is the first rising edge at which ``rst_n`` is
sampled low and edge R the first at which it is sampled high again.

================================ ==============================================================
Signal or beat                   Behaviour
================================ ==============================================================
``wgt_tready``, ``act_tready``   0 after edge 0, and 1 again after edge R+3 if there is space
``res_tvalid``                   0 after edge 0 until at least edge R+3
``res_tlast``                    0 whenever ``res_tvalid`` is 0
edges 1 to R+3                   no transfer on any port, and beats and ``res_tready`` offered
                                 from edge 1 wait through the reset
weight beat or configuration     discarded
transferred at edge 0
result beat transferred at       a real transfer, in order, and later result beats of the
edge 0                           interrupted GEMV are dropped
first possible transfer          at edge R+4 on ``wgt_*`` and ``act_*``
after the reset                  half 0 loads, half 1 is read, load pointer 0, no configuration,
                                 and weight beats are discarded as given below
================================ ==============================================================

Releases 1.0 to 1.3, 2.0, 2.1 and 3.0 have a fault here. Their readies and
``res_tvalid`` fall one edge late, after edge 1, so one beat on each port
can transfer at edge 1. A weight, data or configuration beat transferred
there is lost. A result beat transferred there is a real transfer, in
order, except at the first reset after power-up, where its data is
undefined. Releases 1.4, 2.2 and 3.1 behave as the table gives, and
otherwise as releases 1.3, 2.1 and 3.0.

The system must finish or cancel weight requests issued before the reset
before it sends the first configuration after it, and start new ones only
after that. Weight beats transferred up to and including the edge at which
that configuration transfers are discarded. No weight beat may be
transferred in the two cycles after that edge, and weight beats transferred
from the third cycle after it count as section 6 gives. The rule holds also
when data beats come right ahead of the configuration.

The contents of both halves survive a reset, except for data beats that
were accepted before the reset but not yet written. Those are among the
last two activation beats transferred before edge 0 (three in releases 2.0
to 2.2, where a beat transferred at edge -1 is never written). Their words
may or may not be written, so a vector whose load a reset interrupted must
be loaded again. A data beat transferred at edge 0 is never written.

9. Scan
=======

Every flip-flop is on one of eight scan chains, from ``scan_in[c]`` to
``scan_out[c]``. With ``scan_en`` = 1 every clock gate is open and each chain
shifts one bit a cycle. The chains invert at some stages, and their lengths and
orders follow placement. The SRAMs are not on the chains. Scan shift leaves
every register and every SRAM word undefined, so a reset and new vectors
must follow it before functional use.

``scan_out[c]`` is the last stage of chain c gated by ``scan_en``, through
logic and with no register. It is 0 whenever ``scan_en`` is 0, so it is 0 in
functional mode and in every capture cycle, and it shows the chain while
``scan_en`` is 1. The tester therefore strobes ``scan_out`` as given in the
following table, where a shift edge is a rising edge of ``clk`` with
``scan_en`` = 1.

=============================== ========= ==============================================
Phase                           scan_en   scan_out
=============================== ========= ==============================================
Functional mode                 0         0
Capture                         0         0
First unload bit after capture  1         valid once ``scan_en`` is 1, before the first shift edge
Shift                           1         next bit, valid before each shift edge
=============================== ========= ==============================================

The first bit of an unload is the one that the capture left in the last
stage. It is valid only once ``scan_en`` has risen, and a strobe taken while
``scan_en`` is still 0 reads 0. With the shift budgets of 3 ns outside the
block at ``scan_en`` and at ``scan_out``, the path from ``scan_en`` to
``scan_out`` leaves more than 3.6 ns of the 10 ns shift cycle.

Release 1.0 has no gate, and its ``scan_out`` shows the last stage of each
chain in every mode, so that it is undefined in functional mode. Release 1.1
adds the gate as a metal-only change of the same layout. The RTL gives 0 in
both.

10. Performance
===============

With both streams free of bubbles, every row block of ``W`` beats takes
``W`` cycles, so eight lanes take 64 nonzeros a cycle. A GEMV adds a fixed
latency of about 16 cycles from its first weight beat to its last result beat,
the same for every shape and size, and back-to-back GEMVs lose four cycles
each between them. A GEMV of 512 or more beats therefore sustains at least
60 nonzeros a cycle.

The workload run is one GEMV of 2,048 beats, of any shape, whose vector has
been loaded and whose configuration has been accepted before its first
weight beat. Neither stream pauses, and ``res_tready`` is held at 1. Its
cycles are counted from the edge at which the first weight beat transfers
to the edge at which the last result beat transfers, both included, so that
N beats at one a cycle with no latency would take N cycles. The workload run
takes 2,064 cycles.

11. 1,250 MHz grade (release 2.0)
=================================

Release 2.0 runs ``clk`` at 800 ps (1.25 GHz). It keeps the ports, their
edges and data formats, the function, the activation buffer, the states of
the weight stream, the ordering rules and the two rules on the neighbours,
the reset with its minimum of three cycles, and the scan protocol, all as
sections 1 to 10 give them. The differences at the ports are given in the
following table. Each stays within AXI4-Stream.

================================== ============================ ============================
Item                               Release 1.1                  Release 2.0
================================== ============================ ============================
``clk`` period                     941 ps                       800 ps
Beats held by the weight input     two                          three
and by the activation input
Workload run, first weight beat    2,064 cycles                 2,065 cycles
to last result beat
Configuration with nothing         within two cycles of its     exactly two cycles after its
waiting ahead of it                transfer                     transfer
Result buffer                      two row blocks and one beat  unchanged
Stall after back-pressure on a     released as an entry frees   released one cycle later
full result buffer
================================== ============================ ============================

11.1 Input buffers
------------------

The weight port and the activation port each hold up to three beats that
the block has not yet taken, one more than in release 1.1. A source that is
continuously valid from an empty buffer, while nothing is taken from it, has
three beats accepted before its ready falls. Within a GEMV a continuously
valid weight stream still passes at one beat a cycle, and ``wgt_tready``
still drops for up to four cycles at the start of a GEMV (section 6).

11.2 Start of a GEMV and configuration
--------------------------------------

The block counts a beat one cycle after its transfer. A GEMV's first weight
beat therefore leaves the buffer one cycle later than in release 1.1, and the
fixed latency of section 10 grows by one cycle. The workload run takes 2,065
cycles for its 2,048 beats, which is 63.5 nonzeros a cycle. Back-to-back
GEMVs still lose four cycles each.

A configuration beat with no earlier activation beat waiting ahead of it,
whose previous GEMV has issued its last read, is accepted exactly two cycles
after its transfer. The rule of section 8, that the first weight beat after
a reset is transferred at least three cycles after the first configuration
beat, stands and now has no cycle to spare.

11.3 Result buffer
------------------

The result buffer holds two row blocks and one beat, as in section 6.1.
When ``res_tready`` has held a full buffer and returns to 1, the row block
that waits to complete is taken one cycle later than in release 1.1. This
costs one cycle at each release of the back-pressure, and ``res_tvalid``
does not drop for it. A result stream without back-pressure is not
affected.

11.4 Scan
---------

The scan protocol and the strobe table of section 9 hold unchanged.
``scan_en`` is not registered in the block, so a shift edge is still a
rising edge of ``clk`` at which ``scan_en`` is 1, and ``scan_out`` is still
0 whenever ``scan_en`` is 0.

12. Release 2.1
===============

Release 2.1 is the 1,250 MHz grade with fewer registers in its pipeline
(design specification, section 13). It keeps release 2.0's clock, ports,
formats, function, buffers, configuration timing, reset with its minimum of
three cycles, and scan protocol. The pipeline behind the activation read is
one cycle shorter, while the weight beat still leaves the skid buffer four
cycles after its read address. The differences at the ports are given in
the following table. Each stays within AXI4-Stream.

=================================== ============================ ============================
Item                                Release 2.0                  Release 2.1
=================================== ============================ ============================
Row sums of a row block after its   as in section 11             one cycle earlier
last weight beat
Workload run, first weight beat     2,065 cycles                 2,064 cycles
to last result beat
Weight beats accepted while         31 with K = 128              30 with K = 128
``res_tready`` holds a full drain
and the weights stream freely
=================================== ============================ ============================

The count under back-pressure starts from an idle block whose configuration
has been accepted, in a GEMV of at least four row blocks, with
``res_tready`` at 0 from before its first weight beat. It is one fewer
because the row block that waits for a drain entry holds one item fewer
behind it in the shorter pipeline. The drain still holds two row blocks and
one beat, and ``res_tvalid`` still does not drop when the stall is released.

13. Release 1.2
===============

Release 1.2 is the 941 ps block with fewer registers in its pipeline
(design specification, section 14). It keeps release 1.1's clock, ports,
formats, function, input buffers of two beats, result buffer of two row
blocks and one beat, configuration timing, and scan protocol, all as
sections 1 to 10 give them. The pipeline behind the activation read is one
cycle shorter, while the weight beat still leaves the buffer four cycles
after its read address. The differences at the ports are given in the
following table, with the counts of the sign-off's bench runs on release
1.1 (run r17) and release 1.2 (run r19). Each stays within AXI4-Stream.

=================================== ============================ ============================
Item                                Release 1.1                  Release 1.2
=================================== ============================ ============================
Row sums of a row block after its   as in section 10             one cycle earlier
last weight beat
Workload run, first weight beat     2,064 cycles                 2,063 cycles
to last result beat
Weight beats accepted while         30 with K = 128              29 with K = 128
``res_tready`` holds a full drain
and the weights stream freely
=================================== ============================ ============================

The count under back-pressure is taken as in section 12. It is one fewer
because the row block that waits for a drain entry holds one item fewer
behind it in the shorter pipeline. Back-to-back GEMVs still lose four cycles
each, and ``wgt_tready`` still drops for up to four cycles at the start of a
GEMV (section 6).

The reset pipeline is release 1.1's, so the minimum reset stays three
cycles and the handshake outputs fall and rise at release 1.1's edges
(section 8). A configuration with nothing waiting ahead of it is accepted
within two cycles of its transfer. A full result buffer releases the stall
as an entry frees, and ``res_tvalid`` does not drop for it. The two held row
blocks and the one behind them leave as twelve consecutive beats.

Release 1.2's ports do not behave as release 2.1's (section 12). Release
2.1 registers ``wgt_tvalid`` and ``act_tvalid`` at the pin and holds three
beats at each input, while release 1.2 holds two and counts a beat at its
transfer. At K = 128 release 2.1 accepts 30 weight beats under a full
drain, and its workload run takes 2,064 cycles.

14. Release 1.3
===============

Release 1.3 has release 1.2's RTL and netlist, so its ports behave as
section 13 gives, cycle for cycle, with 29 weight beats under a full drain
at K = 128. Only the clock's arrival at the registers and the timing models
differ (integration notes, section 12).

15. Release 3.0, the derivative on 256x128 SRAMs
================================================

Release 3.0 holds each bank of the activation buffer in one 256x128 SRAM in
place of two 256x64 parts (design specification, section 16). Its RTL is
release 1.3's with that change alone, so its ports behave as section 14
gives, cycle for cycle: the workload run makes 63.53 nonzeros a cycle, and
29 weight beats are accepted under a full drain at K = 128 (run r24).

The buffer's word, bank and row mapping is that of section 5 and of the
design specification, section 6. SRAM number ``2h + b`` holds half ``h`` and
bank ``b``, and each access clocks that one SRAM with the whole 128-bit
word, where release 1.3 clocks the two parts of the bank together. Bits
63..0 of a word are bits 63..0 of the SRAM's word. The accesses, their
edges and their order around a reset are those of release 1.3, one SRAM for
each bank.
