.. ====================================================================
.. verification.rst  Brioude-FME functional verification
.. ====================================================================

===================================
Brioude-FME functional verification
===================================

1 Testbench
===========

``fme`` is verified at its ports by one self-checking SystemVerilog
testbench, ``fme_tb``, built with Verilator. The testbench sees nothing
inside the design. It drives the window, source and descriptor streams,
takes the results, and reads and writes the registers over APB from its
own ``pclk``, which drifts against ``clk`` by a non-integer phase.

The monitor counts accepted beats as the unit counts them, closes each
packet with or without a framing error, and pairs the n-th window, source
and descriptor. Each result is compared with the testbench's own model
of the search. Every table write creates a new table version, and a
result must match a version that the write timing allows, so a block
that is costed with part of a write, or with a write that should have
waited, fails.

The checks below are made in every run.

=======================================  ==================================================
Check                                    Rule
=======================================  ==================================================
Result word                              Equal to the model, all 64 bits
Block period                             ``T = sum(P) + B * 19 + E`` between result rises,
                                         when the block's inputs were complete 12 cycles
                                         ahead and the previous result was taken at once
Table write against a block              Applied at a block boundary, never inside a block
Result hold                              ``res_valid`` and ``res_data`` stable until taken
Core reset                               Ready and valid outputs low from the fourth reset
                                         edge to the third edge after release
APB reset                                PREADY low from the fourth reset edge
Unmapped APB address                     PSLVERR after at most one wait cycle
Leftover blocks                          Every accepted block produces a result
=======================================  ==================================================

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run
that stalls, and a gap of 60,000 cycles without a result while blocks are
waiting is an error. Block content comes from the testbench's own
xorshift generator, so every run is the same whatever the simulator seed.
Stall patterns use a second generator, so the content does not depend on
the design's timing.

2 Runs
======

The testbench has the eleven runs of ``design.json``, selected by
``+test=``. They are listed below with the simulated time and the
wall-clock time of one Verilator run on the RTL.

==============  ======  =======  ======  ===================================================
Run             Blocks  Sim      Wall    Content
==============  ======  =======  ======  ===================================================
filters         8       30 us    0.22 s  Blocks picked until every kernel set and even phase
                                         is costed in both directions
search          8       27 us    0.16 s  Flat windows under stepped tables: a tie decided
                                         between every pair of center, up, left, right and
                                         down, the three-move cap at each step, visited
                                         skips. Valley windows reach the cap at steps 2 and 1
edges           26      59 us    0.33 s  Offsets of -8 and 8, vectors at the range limit
                                         with an empty batch, six malformed descriptors,
                                         saturated and clipped predictions, Hadamard basis
                                         patterns, rate index 31 with lambda 65535, STATUS
                                         descriptor error bit
reuse           13      40 us    0.23 s  Center blocks that leave the tag of (0, 0), H-row
                                         passes, offsets of 8 while the next window arrives
backpressure    20      70 us    0.41 s  Random stalls on every input and on the result,
                                         late descriptors, a result held past the next load,
                                         queue depth of two descriptors and of two packets
                                         per stream
framing         17      35 us    0.25 s  Early, late and missing tlast on both streams,
                                         sticky bits cleared one at a time, core resets in
                                         the middle of a window
tables          61      173 us   1.08 s  Table and LAMBDA_DEFAULT writes between and during
                                         blocks, STATUS during a block, rate entries 13 to
                                         31, per-offset lookups of both predictors
apb_reset       21      87 us    0.49 s  APB reset during a waiting write, LAMBDA_DEFAULT
                                         writes at -3 to 3 pclk cycles from a block
                                         boundary, unmapped and misaligned addresses
core_reset      7       42 us    0.29 s  Core resets against each phase of an APB write and
                                         read, reset during traffic, long reset with a
                                         window half sent, STATUS cleared by reset
golden          13      40 us    0.24 s  Case file from the reference model
workload        16      68 us    0.33 s  Case file from the reference model, block period
                                         and cost latency figures
==============  ======  =======  ======  ===================================================

The eleven runs take about 4 s of wall-clock time together.

Two parts of the ``edges`` and ``tables`` runs target datapath bits that
random blocks rarely reach.

* Hadamard basis patterns. Two blocks have a flat window at 512 and a
  source of ``512 + 187 * p``, where ``p`` is a different 4x4 Hadamard
  basis pattern (values +1 and -1) in each sub-block. Each candidate
  then has exactly one coefficient of magnitude 2992 per sub-block, so
  each of the 16 coefficient positions carries 2992 in one block and
  -2992 in the other, with bit 11 of the magnitude set.
* Per-offset lookups. The rate tables are loaded with ``8 * i`` at index
  ``i``, and 34 flat blocks are sent with lambda 1024. Each places one
  predictor at offset ``(dy + 1, dy)`` for ``dy`` of -8 to 8 (``dy = 8``
  uses ``dx = -8``) and the other predictor 4000 eighth samples away.
  The search ends at that offset, which the testbench checks on its
  model, so the cost of the final center holds the per-offset table value
  of both axes of one predictor. The offset (0, 0) is avoided, because
  the center's rate is looked up on its own path.

3 Reference model
=================

The testbench model (package ``fme_tb_model``) holds the AV1 filters with
the ``Subpel_Filters`` kernels of the AV1 Bitstream and Decoding Process
Specification, section 7.11.3.4, the 4x4 Hadamard SATD, the rate and
cost, the diamond search with its skip rules, tie order and move cap,
the H-row tags and the cycle model of the design specification.

It is cross-checked against the Python reference model
(``model/fme_model.py``), which is written separately. The Python model
generates the golden and workload case files with the expected result
and figures of each block. In the ``golden`` and ``workload`` runs, each
result must equal the case file, and the testbench model must give the
same result word, ``sum(P)``, ``B``, ``E``, candidate count and period as
the case file. Both runs pass, so the two models agree on all 29 blocks.
The workload run measures the cost latency at the ports from the
periods of the 15 blocks whose period is checked. It is 21 cycles for
each of them, against the limit of 22, and the mean block period is
4,415.9 cycles.

4 Coverage and mutants
======================

The figures below were given by one sign-off run of the lock, design,
bench, coverage and mutants checks, on the RTL and testbench as they are
now and with the default mutant seed. All five checks passed, and the
eleven runs took 4.2 s of RTL simulation together.

.. code-block:: sh

   signoff run signoff/fme.toml --only lock,design,bench,mutants,coverage

The same checks run in CI on every landing since RTL freeze. The full
sign-off runs of runs 006 and 007 gave the same figures on the frozen RTL.

==========================  ===========================  ==========
Figure                      Value                        Bar
==========================  ===========================  ==========
Line coverage               99.78 % (904 of 906)         90 %
Branch coverage             98.71 % (382 of 387)         90 %
Mutants caught, all         96.67 % (29 of 30)           85 %
Mutants caught, control     80.00 % (16 of 20)           70 %
==========================  ===========================  ==========

One further control mutant was proved equivalent by sign-off and
replaced. The two lines not reached are the default arm of the step
controller's state case, which no state code reaches. The branches not
reached are the test-mode arms of the reset synchronizer, the scan arm
of the memory wrapper's assertion, that default arm, and a malformed
result waiting behind a result not yet taken.

5 Surviving mutants
===================

Before the per-offset lookup blocks were added, the draw left the six
survivors below. Mutants 105 and 109 were numbered 104 and 108 before
the last step controller change. The draw of section 4 leaves 27, 90,
94, 105 and 109, all five argued below to be unobservable at the ports.
Each mutant was also
applied by hand to a scratch copy of the RTL and run through all eleven
runs with assertions off, as in the sign-off mutant runs, with the
outcome given in the table.

======  ==============================================  ========================
Number  Change                                          Verdict
======  ==============================================  ========================
27      ``u_hfilter.valid_s05_q`` stuck at 1            Not observable (5.1)
29      Bit 2 of a per-offset table value stuck at 1    Caught by ``tables``
        as written (``u_step.table_value_q``)
90      ``hout_first`` inverted in the load of          Not observable (5.2)
        ``u_vfilter.rate_s06_q``
94      ``valid_s04_q`` stuck at 1 in the load of       Not observable (5.3)
        ``u_hfilter.rate_s05_q``
105     ``best_rank_q != 3'd0`` stuck at 1 in the       Not observable (5.4)
        load of ``u_step.center_dx_q``
109     Reset value of ``u_hfilter.index_q`` bit 2      Not observable (5.5)
        inverted
======  ==============================================  ========================

Two survivors of an earlier draw were checked in the same way. The
current draw holds three mutants of these kinds (1, 16 and 22), all
caught.

================================================  =================================
Change                                            Verdict
================================================  =================================
Bit 11 of a Hadamard coefficient magnitude in     Caught by ``edges`` at all 16
``u_cost``, stuck at 0, or stuck at 1 before the  coefficient positions
negation
Bit 4 of the RATE_ROW read address inverted       Caught by ``tables``,
                                                  ``apb_reset`` and ``core_reset``
================================================  =================================

Mutant 29 sets bit 2 of the value that one of the four rate units (row or
column, predictor 0 or 1) stores for one offset. In the sign-off netlist
it is the row unit of predictor 1 at ``dy = -1``. The ``tables`` run
fails on the lookup block that ends at (0, -1), with a cost of 13,934 in
place of 13,918. The same fault was applied on the scratch RTL to each of
the 68 unit and offset pairs, and ``tables`` fails on every one. Before
the lookup blocks were added, 22 of the 68 passed every run.

5.1 Mutant 27
-------------

``valid_s05_q`` drives only ``hout_valid``. Held high, it makes the
vertical filter shift its row history and produce lane groups in the
idle cycles between passes, from a stale tag (row 22 or 15, group 7, last
flag clear). A pass never reads history that it did not write itself,
because a long pass produces nothing before its own first seven rows (56
entries) are in, and a short pass uses only the newest row. The stale
lane groups reach the cost stage ahead of the next pass and in order.
They add to the cost accumulator, which the first lane group of the next
pass reloads, and they never raise ``cost_valid``, because their last
flag is clear. The comparator takes a cost only on ``cost_valid``, in the
cycle after the true last lane group. After a core reset the stale tag
can also start source memory reads, which only change the memory's read
port while no result depends on it.

5.2 Mutant 90
-------------

With the mutant, ``rate_s06_q`` is loaded from every valid lane group
except the first of a pass. ``hout_rate`` holds its value from the first
lane group of a pass to the first of the next, and a pass sends a lane
group in every cycle, so ``rate_s06_q`` takes the pass's rate one cycle
late. It is read only by the cost stage on the first output lane group,
at least three cycles after the first lane group leaves the horizontal
filter, and by then it holds the right value.

5.3 Mutant 94
-------------

``tag_s04_q.first`` is set without ``valid_s04_q`` only between a reset
and the first pass, because the row counter is cleared by reset and
stops at 15 or 22 at the end of a pass. The extra loads of
``rate_s05_q``, ``vcoef_s05_q`` and ``src_buf_s05_q`` in that interval
are overwritten by the first lane group of the first pass before they
are used. Each user is qualified by a valid flag, except the source
memory read address, which changes only while the read enable is low.

5.4 Mutant 105
--------------

When the center wins a batch, ``best_rank_q`` is 0 in DECIDE and
``best_dx_q`` and ``best_dy_q`` already equal the center. The center's
own cost sets them at the start of the block, and afterwards they change
only when a neighbor wins, in which case DECIDE moves the center there.
Loading the center from them unconditionally therefore loads the value
it already holds.

5.5 Mutant 109
--------------

``index_q`` is loaded from the command when a pass is accepted, so its
reset value lives only until the first pass. Until then it reaches only
the lane group tag. The tag's index feeds the H-row read address
register, which loads only for a valid H-row lane group, and the H-row
write address, whose write enable is low. The only change is on the
address pins of an idle memory.

6 Scope
=======

The results above come from Verilator runs of the RTL. Gate-level
simulation, timing and the physical checks were not run for this
document. The mutant figures are for the default seed only. The scratch
mutants of section 5 were applied by hand to a copy of the RTL kept out
of the repository, so they show the effect of each change but are not
the sign-off mutants themselves. The six survivors were also run on
the mutated netlist that sign-off built for the earlier draw. There
mutant 29 fails ``tables``, and the other five pass every run, as on the
scratch RTL. The equivalence arguments of sections 5.1 to 5.5 are
by inspection and were not proved formally.
