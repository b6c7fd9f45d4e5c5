.. ====================================================================
.. spec.rst  Brioude-FME design specification
.. ====================================================================

=====================================
Brioude-FME subpel motion search unit
=====================================

1 Overview
==========

Brioude-FME refines the integer motion vector of one 16x16 luma block to
eighth-sample precision by diamond search. Prediction is AV1
single-reference prediction with the dual filter, bit-exact, and the cost
of a candidate is its 4x4 Hadamard SATD plus a rate term. The unit is one
flat hard macro, ``fme``, in ASAP7, clocked at 1.125 GHz (889 ps) at the
slow corner. Four copies sit in each of the eight encoder cores of the
transcoder die.

Ports, field layouts and registers are given in the interface
specification. This document gives the function, the cycle model, the
microarchitecture, the floorplan and the clocking.

2 Function
==========

2.1 Positions
-------------

Vectors are in eighth samples. The descriptor gives the integer vector
``(mv_col, mv_row)``, whose three low bits must be zero. A search position
is an offset ``(dx, dy)`` from it, with each component in -8..8, so there
are 17 x 17 positions. The candidate vector is the integer vector plus the
offset.

2.2 Search
----------

1. The center starts at offset (0, 0) and is costed.
2. For each step size ``s`` of 4, 2 and 1 (half, quarter and eighth
   sample), the precision runs as a loop of batches. A batch holds the
   four neighbors of the center, ``up = (0, -s)``, ``left = (-s, 0)``,
   ``right = (s, 0)`` and ``down = (0, s)``, less any neighbor that is
   skipped.
3. A neighbor is skipped when a component of its offset lies outside
   -8..8, when a component of its vector lies outside -16383..16383, or
   when its position was already costed in this block.
4. When all costs of a batch are known, the cheapest position among the
   center and the batch wins. Ties go to the center, then up, left, right
   and down, whatever the issue order.
5. If a neighbor wins, it becomes the center and the move count of the
   precision rises by one. The precision ends when the center wins, when
   the batch is empty, or after the third move.
6. After the eighth-sample precision the block ends. A block whose
   descriptor has ``quarter_only`` set ends after the quarter-sample
   precision instead, and no eighth-sample position is costed. The
   result is the center's vector and cost.

Skipping a costed position cannot change the outcome, because the center
is always the cheapest position costed so far, so a revisited position
can never win.

``quarter_only`` serves frames whose ``allow_high_precision_mv`` is 0.
In such a frame AV1 codes every motion vector difference in whole
quarter samples, and the motion vector prediction process rounds every
candidate to quarter samples (AV1 Bitstream and Decoding Process
Specification, the motion vector component syntax and the
``lower_mv_precision`` process). With the bit set, every costed offset
is a multiple of 2, so both components of a searched block's result
are even. A malformed block returns the descriptor's vector as given,
whatever the bit. The
predictors and the rate tables are used as given. Rounding the
predictors to quarter samples is left to whatever builds the
descriptor, as in AV1. A block with the bit clear is searched exactly
as in release 1.1.

2.3 Prediction
--------------

The prediction of a candidate is the AV1 block inter prediction process
(AV1 Bitstream and Decoding Process Specification, section 7.11.3.4) for
a 16x16 block, 10-bit samples, no scaling and a single reference. The
kernels are the 8-tap regular, smooth and sharp sets of the
``Subpel_Filters`` table of that section. The descriptor selects the
horizontal and the vertical set independently (codes 0 regular, 1 smooth,
2 sharp). Only even sixteenth-sample phases are used, since the phase of
a component ``d`` is ``2 * (d & 7)``.

The integer part of a component is ``i = d >> 3`` (arithmetic shift),
-1 or 0 for ``d`` in -8..7. The component ``d = 8`` is integer offset +1
at phase 0. It is computed as integer offset 0 with the phase-0 kernel
moved one tap later (128 on tap 4), which gives the same samples and
keeps every read inside the window.

Output sample (r, c), with r and c in 0..15, is computed in two passes.
Window sample (y, x) is the reference sample at row y and column x from
the block's integer position, y and x in -4..19.

* Horizontal: ``h(y, c) = Round2(sum over t of kx[t] * w(y, c + ix - 3 + t), 3)``,
  held as a signed 16-bit intermediate.
* Vertical: ``p(r, c) = Round2(sum over t of ky[t] * h(r + iy - 3 + t, c), 11)``,
  clipped to 0..1023.

``Round2(v, n)`` is ``(v + 2^(n-1)) >> n`` with an arithmetic shift.
``kx`` and ``ky`` are the kernels of the horizontal and vertical set at
the component's phase, shifted one tap later for a component of 8.

When the vertical phase is 0, only the 16 rows that carry weight are
filtered. The vertical pass is then exactly ``Round2(128 * h, 11)``,
which the vertical filter computes directly.

2.4 Cost
--------

The residual is the source sample minus the prediction. SATD is the sum
of the absolute coefficients of the unnormalised 4x4 Hadamard transform
of the residual, over the sixteen 4x4 sub-blocks. The rate of a
candidate vector ``v`` is

``R = min over k in {0, 1} of RATE_ROW[idx(|v.row - pred_k.row|)] + RATE_COL[idx(|v.col - pred_k.col|)]``

with the differences computed 18 bits wide, and
``idx(a) = a`` for ``a < 8``, else ``min(31, 2 * m + a[m - 1] + 2)``
where ``m`` is the index of the most significant set bit of ``a``.
The cost is ``SATD + ((lambda * R) >> 8)``. Lambda is the descriptor's,
or LAMBDA_DEFAULT when the descriptor's flag selects it.

The SATD of a block is below 2^20 (by Parseval, each 4x4 sub-block
contributes at most 16 * 4 * 1023), the rate term below 2^17, so the
cost is below 2^21 and is carried in a 23-bit field.

2.5 Malformed input
-------------------

A block is malformed when its window or source packet had a framing
error, when a filter code is 3, or when the integer vector has a
non-zero fraction or a component outside -16383..16383, or a predictor
has a component outside that range. A malformed block is not searched.
Its result carries the integer vector, cost 7FFFFFh and the error bit,
and the matching sticky bit in STATUS is set.

3 Cycle model
=============

3.1 Candidate passes
--------------------

A candidate is issued as one pass through the datapath. An issue cycle
is a cycle in which the pass reads the window or an H-row memory. A
window row is read once and held while the sample-align mux walks across
it, two samples a cycle, so a row takes eight issue cycles.

The table below gives the issue cycles ``P`` of each kind of pass.

============================  ========================================  ======
Pass                          Rows                                      P
============================  ========================================  ======
Window, vertical phase > 0    23, from ``iy - 3``                       184
Window, vertical phase 0      16, from ``iy`` (``iy + 1`` for dy = 8)   128
H-row, vertical phase > 0     7 at 4 cycles, then 16 at 8               156
H-row, vertical phase 0       16 at 8                                   128
============================  ========================================  ======

3.2 H-row reuse
---------------

Every window pass writes its horizontal intermediates into one of the
two H-row memories, H0 and H1, and sets that memory's tag to the pass's
``dx`` and its row range. A candidate is an H-row pass when a memory's
tag has the candidate's ``dx`` and a row range that holds every row the
candidate needs, H0 first. Both tags are cleared at the start of each
block and by a core reset.

A window pass writes to the memory that does not hold the center's pass.
The center's pass is found as a reuse would find it: the first memory,
H0 first, whose tag would serve the current center as an H-row pass.
When neither memory holds it, the pass writes to the memory not written
by the previous window pass of the block, and the first window pass of a
block writes H0.

Within a batch the neighbors are issued in the order up, down, left,
right, because up and down share the center's ``dx``.

3.3 Block schedule
------------------

Cycle 0 is the first cycle of a block. Let ``L`` be the cost latency,
the number of cycles from the read of a candidate's last row to the
comparator stage for its last lane group (``L = 21``, section 4.3).

1. The center's pass starts issue in cycle 2.
2. The passes of a batch issue back to back, with no idle cycle.
3. If the last issue cycle of a batch is ``c``, its last row is read in
   cycle ``c - 7`` and the comparator holds the batch's last cost at the
   end of cycle ``K = c - 7 + L``. The decision is registered at the end
   of cycle ``K + 1`` and the next batch is formed in cycle ``K + 2``.
   The next batch starts issue in cycle ``K + 6``, which is ``c + L - 1``.
4. A batch found empty is replaced by the next one in the following
   cycle, so each empty batch delays every later event of the block by
   one cycle.
5. After the last batch, the result is loaded into the result register
   at the end of cycle ``K + 2``, provided the register is empty or its
   result is being taken in that cycle. Otherwise the load waits.
6. The controller is idle in the cycle after the load. The next block's
   cycle 0 follows the first idle cycle in which a descriptor, a full
   window buffer and a full source buffer are present and no table write
   waits (section 7.4). When the controller is already idle and no table
   write waits, cycle 0 begins on the second ``clk`` edge after the edge
   that takes the last beat of a window or source packet, or on the
   fourth after the edge that takes the descriptor, whichever of the
   three comes last.

A malformed block loads its result at the end of cycle 1.

For a steady stream of well-formed blocks, the block period is
therefore

``T = sum(P) + B * (L - 2) + E``

cycles, where ``B`` is the number of non-empty batches, the center's
included, and ``E`` the number of empty batches. At ``L = 21`` a batch
costs 19 cycles beyond its passes. A malformed block takes 3 cycles. The
cost latency is measured at the ports from two blocks whose searches
differ by one batch of known passes.

3.4 Throughput
--------------

The reference model enumerates every block that settles in exactly two
moves at each precision. The limit is 4,700 cycles for the worst such
block. The enumeration and its result are kept with the model.

4 Microarchitecture
===================

4.1 Units
---------

Each unit is one module and one file.

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``fme``                Top level, memories, reset and clock wrappers
``fme_loader``         Stream slaves, window and source memory writes, buffers
``fme_hfilter``        Pass sequencer, window and H-row reads, align mux, horizontal filter
``fme_vfilter``        Row history, vertical filter and clip
``fme_cost``           Source read, residual, Hadamard, SATD, rate preload
``fme_step``           Descriptor queue, search control, rate, comparator, result
``fme_apb``            APB slave, rate tables, lambda default, crossing
``fme_skid``           Two-entry skid buffer
``fme_sram_2p``        Two-port memory wrapper with clock gates
``fme_clock_gate``     Memory clock gate (ICGx8DC)
``fme_register_gate``  Register bank clock gate (ICGx4)
``fme_sync``           Two-flop synchronizer
``fme_reset_sync``     Reset synchronizer with test bypass
=====================  ==========================================================

4.2 Memories
------------

All seven memories are the kit's ``fakeregfile_128x64`` two-port register
file. Both ports are clocked by ``clk`` through a clock gate that the
port's enable opens, because the Liberty charges each clock edge.

========  ================================  ===============================  =========
Memory    Content                           Word                             Words used
========  ================================  ===============================  =========
W0..W3    Window, two buffers of 24 rows    6 samples, columns 6k..6k+5      48
S         Source, two buffers of 16 rows    4 samples of one beat            128
H0, H1    Horizontal intermediates          4 intermediates of 16 bits       96
========  ================================  ===============================  =========

Window row ``y`` of buffer ``b`` is at address ``24 * b + y + 4`` in each
of W0..W3. Source beat ``n`` of buffer ``b`` is at ``64 * b + n``. Row
``y`` of an H-row memory is at ``4 * (y + 4) + q`` for the four quarters
``q`` of the row. H-row words are written two intermediates at a time
under the bit mask.

A word is never read in the cycle in which it is written: the loader
writes only a free buffer, and the H-row schedule of section 3.2 keeps at
least two cycles between a write and a read of one word. The wrapper
asserts this, and each reader asserts that its reads stay inside its
buffer.

Each candidate pass reads the memories as given in the table below. A
window pass reads each of its rows (section 3.1) once, at the same
address in each of W0..W3. An H-row pass reads only the memory that
serves it (section 3.2), four words for each row. Every pass reads the
source memory for its 16 output rows. A source word holds the samples of
two lane groups and is held by the memory between reads, so the residual
stage reads each of the 64 words of the block's buffer once.

============================  ===========  ====================  ====
Pass                          W0..W3 each  Serving H-row memory  S
============================  ===========  ====================  ====
Window, vertical phase > 0    23           0                     64
Window, vertical phase 0      16           0                     64
H-row, vertical phase > 0     0            92 (7 x 4 + 16 x 4)   64
H-row, vertical phase 0       0            64 (16 x 4)           64
============================  ===========  ====================  ====

The reads of a block are the sum over its passes, and a malformed block
reads no memory. No memory is read in the idle cycles between blocks.
After a core reset no memory is read until the next block starts. A
block in progress when ``rst_n`` falls may still read on the first four
``clk`` edges at which ``rst_n`` is low, because the logic is reset on
the fourth (section 5.2).

4.3 Pipeline
------------

The stages of a lane group, counted from the read of its row, are as
follows. Pipeline registers carry their stage in their names
(``_s05_``).

=====  ====================================================
Stage  Work
=====  ====================================================
s00    Window row read (address register)
s01    Memory output register
s02    Sample align, 9 samples of 24
s03    Horizontal half products
s04    Horizontal pair sums
s05    Horizontal sum and round
s06    Row history, vertical half products
s07    Vertical pair sums
s08    Vertical sum, round and clip
s09    Residual
s10    Hadamard rows (every second lane group)
s11    Hadamard columns (every fourth row)
s12    Absolute values, 16 to 4
s13    4 to 1, accumulated onto the rate term
s14    Comparator
=====  ====================================================

The align mux walks the row in eight steps, so the last lane group of a
row reaches the comparator 7 + 14 = 21 cycles after the row is read,
against the limit of 22. The plan had 12 stages and three spare cycles.
Placed timing of the first netlist showed each product stage, a 10 x 8
and a 16 x 8 multiply behind a coefficient fanout of every tap of both
lanes, about 700 ps too long, so each multiply was split into half
products and pair sums, which used two of the spare cycles.

An H-row pass reads one memory word a cycle during its first seven rows
and one every two cycles after that. Its read address is delayed so that
its data enter the row history in the cycle in which the horizontal
filter's would, so switching between the two sources needs no bubble.

The row history is a shift register of 56 lane-group entries (seven rows
of eight groups), which shifts by one entry for each lane group and by
two during the first rows of an H-row pass.

Coefficients, the pass kind and the rate term of a candidate are loaded
into registers when it is issued and taken by each stage when its first
lane group arrives there. These registers fan out to every tap of every
lane and are cloned after placement.

4.4 Lane count
--------------

``LANES``, the samples per cycle of each filter, is 2. The latency bound
rules out one lane, since the walk alone then takes 15 cycles. Four
lanes would double the filter, history and cost datapath to about
80,000 cells.

The size of the macro follows from two lanes. The row history holds 56
lane-group entries of 32 bits (1,792 flops), the vertical and
horizontal half products 660 and 448, and the Hadamard rows 624, so the
filters and the cost stage hold about 8,100 flops in all. Their logic,
chiefly the multiplies, adders and the align mux, is about 3,800 um2.
The table below gives the synthesized size of both releases, from the
synthesis reports and the area breakdown of run 010.

=======  ======  =====  ==========  ==========================================
Release  Cells   Flops  Area (um2)  Note
=======  ======  =====  ==========  ==========================================
1.0      66,543  8,082  10,117.2    Enable mux at each of 7,100 flops
1.1      54,031  8,074  8,969.1     127 bank clock gates in place of the muxes
=======  ======  =====  ==========  ==========================================

Placement adds clock tree, repair and hold buffers and the scan flops'
extra area. Release 1.0 placed 70,008 cells. The first estimate of
about 50,000 cells (10,000 scan flops and 40,000 other cells) is
superseded by these figures.

4.5 Register clock gating
-------------------------

ASAP7 has no flop with an enable, so a register that holds its value
would need a feedback mux in front of its D pin. From release 1.1 the
clock of each such register bank is gated instead, and a gated flop
loads on every edge of its gated clock. Function, cycle timing, clock
and every target are those of release 1.0.

A bank is a group of registers of one unit that load under the same
conditions. Its gate, an ``fme_register_gate`` (ICGx4_ASAP7_75t_R), is
enabled by the OR of every condition under which the bank loads, the
synchronous reset included for a bank that has one, and a data mux
remains where the bank loads different values under different
conditions. The gated design therefore takes the same value as release
1.0 in every register on every edge. Banks of fewer than 8 flops keep
their enable, because a gate and the root of its subtree cost more than
their muxes. Arrays (queue, skid buffer, cost and rate tables) are gated
per entry with the entry's write. The APB slave's banks are gated on
``pclk``, the rest on ``clk``.

The table below gives the gates of the frozen RTL by unit, from a Yosys
census of the RTL (``proc``, ``flatten``, ``opt``, ``memory``).

=======  ======  =====  ===========  ==================================================
Unit     Flops   Gated  With enable  Gates
=======  ======  =====  ===========  ==================================================
vfilter  2,735   2,701  0            5, among them 1,792 history flops on ``valid_s05_q``
step     2,099   1,321  26           31, with 17 for the cost table
hfilter  1,411   1,268  18           10
cost     1,088   1,064  0            8
apb      628     608    8            69, with 64 for the rate tables
loader   268     212    40           4 for the skid buffer entries
Total    8,235   7,174  92           127 bank gates, and 14 memory gates
=======  ======  =====  ===========  ==================================================

The 969 flops neither gated nor enabled load on every edge. Every unit
is proved equivalent to its release 1.0 RTL with each gate mapped back
to a load enable (``tests/formal/gating.py``).

The enables of the pipeline banks are the valid flags of the previous
stage, which now drive one gate pin each instead of every flop's mux.
The enable must settle before the rising edge at the gate's CLK pin,
which runs ahead of its flops' clock by the gate's delay and the
subtree below it. The enable paths are timed with propagated clocks
from the clock tree on, and the stage table of the sign-off run gives
them a row of their own.

Each gate's test enable is ``scan_en``, as for the memory gates. In the
``shift`` mode every gate is open and every gated flop is on a scan
chain like any other flop. In capture each gate follows its functional
enable. OpenSTA passes no clock edge through a gate whose test enable
is held at 1 by case analysis. The flow's shift-mode repair therefore
lifts the case on ``scan_en`` in its own session, while the shift SDC
and sign-off hold it at 1.

Run 010 measured the enable logic of the release 1.0 netlist at
996.2 um2 and predicted a die of about 18,760 um2 with one ICGx4 per
bank. The goal of release 1.1 is a die of at most 19,000 um2 and a
power on the workload at TT of at most 51.3 mW, the release 1.0 figure.

4.6 Quarter-only search
-----------------------

Release 1.2 adds the ``quarter_only`` bit (section 2.2) as a functional
ECO on the routed database of release 1.1, whose RTL and scripts stay
frozen. The RTL change is a patch to ``fme_step``, kept in ``eco/``, and
the table below lists what it adds.

==========================================  ==========================================================
Logic                                       Function
==========================================  ==========================================================
``u_queue.entry_q`` bit 125, both entries   Bit 125 of each queued descriptor, on the entry's gate
``cur_quarter``                             The block's bit, loaded at start on the current-block gate
``final_step``                              ``step == 1``, or ``step == 2`` with ``cur_quarter`` set
==========================================  ==========================================================

``final_step`` replaces ``step == 1`` in the two places where the
controller ends a block, after a batch that the center wins or after
the third move (DECIDE), and on an empty batch (FORM). Every other
register, the step and move counts included, is updated as in release
1.1, so the step still halves once more as the block ends. Nothing
reads the step between LOAD and the next start, which sets it to 4.
Release 1.1's synthesis removed the queue's bit 125, which nothing read.

In the netlist the change is one term on bit 0 of the state register.
The state's next value is FORM (8) exactly where a quarter-sample
precision ends without ending the block, which is where the step's next
value is 1 while the step is 2. With ``cur_quarter`` set the next value
becomes LOAD (9), which differs from FORM in bit 0 alone. The ECO adds
this term as four gates beside the state register, copies the bit-124
slice of the queue and of the current block for bit 125, and puts the
three new flops on scan chains (section 6). A block with the bit
clear runs exactly as in release 1.1, so the cycle model, the cost
latency and every figure of the locked workload are unchanged.

5 Clocks and resets
===================

5.1 Clocks
----------

======  ===========  =====================================================
Clock   Period       Domain
======  ===========  =====================================================
clk     889 ps       Everything but the APB slave
pclk    10 ns        APB slave, asynchronous to ``clk``
======  ===========  =====================================================

Either clock may run slower than its rated period, provided that
``clk`` runs at least as fast as ``pclk``. The proof of the APB
handshake from power-up assumes this limit (Brioude-FME functional
verification, section 8.3).

In scan shift both clocks run at 10 ns from the tester.

5.2 Resets
----------

Each domain has a synchronizer that synchronizes both the assertion and
the release of its reset pin, ``rst_n`` or ``presetn``. All flops use a
synchronous reset, because no ASAP7 scan flop has an asynchronous one,
so a reset needs its clock running for three cycles.

The synchronized reset first clears the ready and valid outputs of the
domain, and one cycle later resets the logic behind them, so a transfer
that completes on the first edge is still taken normally. Both are
released together. In test mode the synchronizer is bypassed and the pin
drives both resets.

Section 7 of the interface specification gives what a reset of each
domain alone does.

5.3 Crossings
-------------

=================================  ====================  ==========================
Signal                             Direction             Scheme
=================================  ====================  ==========================
APB request                        pclk to clk           Two-flop synchronizer
APB acknowledge                    clk to pclk           Two-flop synchronizer
APB address, data and write flag   pclk to clk           Held while request is high
Read data                          clk to pclk           Held while acknowledge is high
Core reset view                    clk to pclk           Two-flop synchronizer
APB reset                          pclk to clk           Two-flop synchronizer
Reset pins                         outside to domain     Reset synchronizer
=================================  ====================  ==========================

A core reset clears the core half of the APB handshake only while the
synchronized request is low, and the request synchronizer has no reset
of its own. An access in flight is then taken once, and the acknowledge
and the read data hold until the request has fallen, so the read data
are stable for at least two ``pclk`` cycles before the APB side samples
them, whatever the core reset does.

The APB reset, brought into ``clk`` by a two-flop synchronizer, clears
the core half at any time. It reaches the core about one ``pclk``
cycle before the fall of the request that it clears and holds the core
half idle for as long as the APB reset lasts, so the core takes no new
access from the abandoned request. At power-up it clears whatever
state the handshake came up in, however short the core reset was.

6 Test
======

Scan runs in the ``shift`` mode over 16 chains within 10% of each other
in length. Flops are replaced by scan flops and stitched by location in
the flow, and each chain crosses a clock domain at most once, through a
lockup latch. The reset synchronizers and the APB reset's synchronizer into ``clk``
are kept off the chains, and
``test_mode`` gives the tester direct control of both resets. Clock gates
take ``scan_en`` as their test enable.

The release 1.2 ECO puts each of its new flops on the chain of the
flop that it copies, right after it and on the same clock net, so no
new flop passes a lockup latch. Each chain then inverts its
data once more per new flop, and the shift simulation traces the chains
from the final netlist on every run.

7 Physical design
=================

7.1 Floorplan
-------------

The outline is fixed for the netlist synthesized from the frozen RTL.
The die, which the chip places, is a 1.6:1 rectangle. The core sits
2.160 um inside each die edge, a margin of eight rows and of 45 M4
tracks (0.048 um), so the memory pins on both core edges land on track.

The core area is the area of the cells and memories at a starting
utilization of 56%. Every flop is counted at the area of the scan flop
(SDFHx1_ASAP7_75t_L) that replaces it after the outline is fixed. The
die height ``h`` then solves ``(1.6 h - 4.320)(h - 4.320) = A``, where
``A`` is the core area and 4.320 um the two margins. The core height is
rounded up to whole rows of 0.270 um. The core width is 1.6 times the
resulting die height, less the margins, rounded to whole sites of
0.054 um. The table below gives the figures that
``flow/scripts/floorplan.tcl`` derives for the frozen netlist.

=======================  ==============  ==========================================
Quantity                 Value           Derivation
=======================  ==============  ==========================================
Cells                    7,631.4 um2     8,074 flops at the scan flop's area, and
                                         the other cells
Memories                 1,966.3 um2     7 x 8.360 x 33.600 um
Core area ``A``          17,138.8 um2    (7,631.4 + 1,966.3) / 0.56
Die height, solved       107.011 um      From the equation above
Core height              102.870 um      381 rows, rounded up from 102.691 um
Die height               107.190 um      102.870 + 2 x 2.160
Core width               167.184 um      3,096 sites, 1.6 x 107.190 - 2 x 2.160
Die width                171.504 um      167.184 + 2 x 2.160
=======================  ==============  ==========================================

The outline is therefore as follows.

=====  =====================  ==========  ============
Area   Width x height (um)    Ratio       Area (um2)
=====  =====================  ==========  ============
Die    171.504 x 107.190      1.6000:1    18,383.5
Core   167.184 x 102.870      1.6252:1    17,198.2
=====  =====================  ==========  ============

Because the rows are rounded up, the starting utilization is 55.8%. The
release 1.0 netlist (8,082 flops, 8,780.1 um2 of cells) gave a die of
181.008 x 113.130 um (20,477.4 um2) by the same rule.

Data flow from west to east. Streams and the descriptor enter on the
west edge, the result leaves on the east edge, and APB, clocks and resets
are on the north edge. Scan pins are on the south edge.

The regions below were planned for an estimate of 10,000 scan flops and
40,000 other cells, about 7,300 um2 of cells and 1,970 um2 of memories,
which at 56% gave a core of about 162 x 101 um. Their x bounds, counted
from the core's west edge for that 162 um core, are scaled by
167.184 / 162 = 1.0320 and rounded to whole sites. The table gives the
plan bounds and the built bounds, the latter in die coordinates.

============  ==========  =================  ==========================================
Region        Plan x      Built x (um)       Content
              (um)
============  ==========  =================  ==========================================
West band     0..16       2.160..18.684      Port registers, descriptor queue, loader
Window        16..58      18.684..61.992     W0, W1 (pins east), W2, W3 (pins west),
                                             with a 26.578 um channel between pin edges
Filter        58..86      61.992..90.936     Horizontal filter
H-row         86..95      90.936..100.224    H0 south, H1 north, pins east
Vertical      95..125     100.224..131.166   Row history and vertical filter
Cost          125..162    131.166..169.344   S south, residual, Hadamard, rate,
                                             comparator, result
============  ==========  =================  ==========================================

Only the memories are placed from these bounds. The logic has no region
constraint and is placed by the timing-driven placer. The plan puts the
step controller on the north side between the vertical filter and the
cost stage, and the APB slave and rate tables near the north edge. The
window read address has its own register stage over its path of about
70 um.

The memories are placed as the table below gives, from the floorplan
log. South memories sit on the core's south edge. North memories sit
against the north edge, with their lower edge rounded down to the M4
pitch. Orientation R0 puts the memory pins on the west side, and MY on
the east side.

======  ======================  =====  ========  ========  ===========  =====
Memory  Instance                Row    x (um)    y (um)    Orientation  Pins
======  ======================  =====  ========  ========  ===========  =====
W0      ``u_mem_w0.u_regfile``  South  18.684    2.160     MY           East
W1      ``u_mem_w1.u_regfile``  North  18.684    71.424    MY           East
W2      ``u_mem_w2.u_regfile``  South  53.622    2.160     R0           West
W3      ``u_mem_w3.u_regfile``  North  53.622    71.424    R0           West
H0      ``u_mem_h0.u_regfile``  South  90.936    2.160     MY           East
H1      ``u_mem_h1.u_regfile``  North  90.936    71.424    MY           East
S       ``u_mem_s.u_regfile``   South  131.166   2.160     MY           East
======  ======================  =====  ========  ========  ===========  =====

The north row thus holds W1, W3 and H1, and the south row W0, W2, H0 and
S. Coordinates are the lower-left corner of each memory in the die. W0,
W1, H0, H1 and S have their west edge on the scaled plan bound, and W2
and W3 their east edge, rounded down to whole sites. Every memory has a
placement keep-out of 2 um on every side, its pin side included, for the
input buffers that hold repair adds there. The window channel has no
placement blockage, because the detailed placer takes a partial blockage
as a hard one and empties the channel.

7.2 Power
---------

M1 and M2 carry the rails, M5 to M7 sparse straps, and M8 and M9 power
only, with the block's power pins on M9. Straps on M5 cross each memory's
M4 rails. Signals use M1 to M7. The static IR drop limit is 3% per rail,
counting each memory's Liberty power plus 2 mW.

7.3 Clock trees
---------------

``clk`` is distributed by a buffered tree of BUFx12 cells on M4 to M7,
which the tree builder balances over the registers. The 14 memory clock
gates are kept off the tree while it is built. Each gate is then placed
beside the clock pin of its memory and connected to the nearest register
leaf, so a memory is clocked one gate delay after the registers around
it, and the enable path into the gate has a full cycle. Each memory clock
pin is 25 fF, which an ICGx8DC drives within the clock slew limit of
60 ps at TT. ``pclk`` has a small tree of its own.

The register bank gates of section 4.5 stay on the clock while the tree
is built. The tree builder takes each gate's CLK pin as a sink of the
root tree, builds the subtree of its bank below it and balances the
gated subtrees against the ungated registers. It still left the banks
behind some gates up to 70 ps early, so after the tree is built each
gate whose bank arrives 10 ps or more before its clock's mean register
arrival gets one BUFx2 in front of its CLK pin for every 14 ps of the
difference, in two rounds. Port registers behind a gate are held to the
same band around the mean arrival as the rest.

Port budgets count from the mean clock arrival at the registers. Every
register on a port path must lie within 44 ps (5% of the period) of that
mean at every corner.

7.4 Table writes
----------------

A table or lambda write waits until no block is in progress and is then
applied in one cycle. A block does not start in that cycle.
