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
Memory reads of a block                  Each memory's reads equal the sum over the block's
                                         passes, design specification section 4.2
Idle memory reads                        None outside the passes of a block, counted
                                         against the next block or at the end of the run
APB reset                                PREADY low from the fourth reset edge
Unmapped APB address                     PSLVERR after at most one wait cycle
Leftover blocks                          Every accepted block produces a result
=======================================  ==================================================

Memory reads are counted at the ports of the memories. The seven
register files are black boxes whose behaviour the testbench supplies
through its own model, ``tb/fakeregfile_128x64.v``, and that model
counts each rising read clock edge with the read enable high. The count
is kept in the package ``fme_tb_memories`` (``tb/fme_tb_memories.sv``),
under a memory number that each model takes at time 0 from the last
``u_mem_`` in its own instance path. The path is a hierarchy in the RTL
and one escaped name in the flattened netlists (``\u_mem_s.u_regfile``),
and both forms give the memory number. The bench itself makes no
reference inside ``dut``, and the sign-off design check passes.

The monitor takes the counts at each falling ``clk`` edge. The reads of a
block are those between the appearance of the previous result and of its
own, so a read in an idle cycle counts against the next block. The
expected count of each memory comes from the bench model's passes and
H-row tags, with the reads per pass of section 4.2 of the design
specification, and a malformed block reads nothing. A core reset drops
the reads up to its fourth ``clk`` edge, which belong to the aborted
block, since the logic is reset on that edge. This is the only
tolerance. At the end of a run, with no block waiting, no memory may
have been read since the last result or core reset. A run fails when a
model does not find its memory number, when two models find the same
one, or when results were taken and no block had its reads checked.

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

The figures below come from sign-off runs on the release 1.1 RTL (the
gated register banks of section 4.5 of the design specification) and the
testbench, with the default mutant seed. Each run passed.

.. code-block:: sh

   signoff run signoff/fme.toml --only lock,design,bench
   signoff run signoff/fme.toml --only mutants,coverage

The table below gives the coverage and mutant figures against their
bars. The release 1.0 figures are those of run 009.

==========================  ===========================  ===========================  ======
Figure                      Release 1.1                  Release 1.0                  Bar
==========================  ===========================  ===========================  ======
Line coverage               99.78 % (894 of 896)         99.78 % (904 of 906)         90 %
Branch coverage             98.41 % (310 of 315)         98.71 % (382 of 387)         90 %
Mutants caught, all         100.00 % (30 of 30)          100.00 % (30 of 30)          85 %
Mutants caught, control     95.00 % (19 of 20)           80.00 % (16 of 20)           70 %
==========================  ===========================  ===========================  ======

Both draws had one mutant set aside by sign-off's rule (a change to a
memory's idle pins or to scan mode) and one proved equivalent by
sign-off and redrawn. The two lines not reached are the default arm of
the step controller's state case, which no state code reaches. The
branches not reached are the test-mode arms of the reset synchronizer,
the scan arm of the memory wrapper's assertion, that default arm, and a
malformed result waiting behind a result not yet taken.

For release 1.2 the testbench is patched like the RTL, and both
patches are kept in ``eco/``. The patched testbench searches a
``quarter_only`` block at step sizes 4 and 2 only, draws the bit in a
third of the random blocks from a generator of its own, and adds a
twelfth run, ``quarter``, with 16 golden blocks from the Python model
and directed blocks (``eco/README.rst``). On the release 1.2 RTL its
twelve runs pass, with 99.78 % of lines (895 of 897), 98.41 % of
branches (310 of 315), 30 of 30 mutants and 19 of 20 control mutants.
No drawn mutant lies in the changed logic, so twelve mutants of that
logic were made by hand in a copy, and the ``quarter`` run fails on
each of them. The locked testbench draws bits 127:125 at random, which
release 1.1 ignored, so on the release 1.2 RTL it fails the runs whose
random blocks draw bit 125. It stays the bench of release 1.1.

5 Surviving mutants
===================

5.1 Status
----------

The release 1.1 draw leaves one survivor, control mutant 106, which sets
bit 2 of the reset value of ``u_hfilter.index_q``. It is the same change
as mutant 109 of the release 1.0 draw, and it is proved equivalent to the
RTL at the outputs of ``fme_hfilter`` (section 5.3).

The release 1.0 draw left mutants 90, 94, 105 and 109, each proved at its
module's outputs by ``tests/formal/prove.py`` as it stands at commit
1c7db60, with the reasoning of sections 5.4 to 5.7. Those texts describe
the release 1.0 RTL.

5.2 Proof method
----------------

Each proof is run from the repository root by one command, with the
survivor's number.

.. code-block:: sh

   python3 tests/formal/prove.py 106 --work /tmp/fme_formal

The miters have one clock, so the script first maps every register gate
of the module back to a load enable, as ``tests/formal/gating.py`` does
(section 6). It then applies the mutant as a text change that matches
exactly once, and renames the copy. A miter module under
``tests/formal`` instantiates the original and the mutant with shared
inputs and raises ``mismatch`` when an output differs. Yosys reads the
sources with ``read_slang``, without assertions, and every flop starts
at zero, as in the sign-off prover. Reset and every other input are free
in every cycle. ABC then merges equivalent signals by induction
(``&scorr``) and proves with property directed reachability (``pdr``)
that ``mismatch`` never rises. The script prints ``PROOF PASS`` only on
that result, and fails on a counterexample, on a PDR run longer than
600 s, on an edit that does not match, or on a tool error.

The read data of every memory are free inputs shared by both copies,
and the miter also compares the memory pins, so any memory content is
covered. Mutant 106 was proved in 14 s. A mutant that sets the reset
value of ``row_q`` to 4 instead gave a counterexample.

5.3 Mutant 106
--------------

``index_q`` is loaded from the command when a pass is accepted, so its
reset value lives only until the first pass. Until then it reaches only
the lane group tag. The tag's index feeds the H-row read address
register, which loads only for a valid H-row lane group, and the H-row
write address, whose write enable is low. The only change is on the
address pins of an idle memory.

5.4 Release 1.0, mutant 27
--------------------------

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
cycle after the true last lane group.

After a reset the stale tag is row 0, group 0, and the cost stage can
then read the source memory in idle cycles until the first pass. These
reads break the rule of section 4.2 of the design specification that no
memory is read outside the passes of a block, and the memory read check
of section 1 counts them against the first block after the reset. In the
sign-off mutant run of section 4 the mutant fails ``search`` on its
first result, as follows.

.. code-block:: text

   ERROR: 8061.2 ns: result 1 tag 78: 7105 reads of S, expected 1152

The same change was applied by hand to a copy of the RTL outside the
repository, with the RTL assertions off (Verilator ``--no-assert``) as in
the sign-off mutant runs. All eleven runs then fail. Ten fail on their
first result, with 5,953 extra source reads (6,014 in ``backpressure``)
since the reset at the start of the run, and ``core_reset`` fails on the
first result after four of its core resets, with 105 to 107 extra reads
each. No other result has a wrong
count, so the extra reads fall only between a reset and the first pass.
The testbench as it was before the check passes all eleven runs on the
same copy.

5.5 Release 1.0, mutant 90
--------------------------

With the mutant, ``rate_s06_q`` is loaded from every valid lane group
except the first of a pass. ``hout_rate`` holds its value from the first
lane group of a pass to the first of the next, and a pass sends a lane
group in every cycle, so ``rate_s06_q`` takes the pass's rate one cycle
late. It is read only by the cost stage on the first output lane group,
at least three cycles after the first lane group leaves the horizontal
filter, and by then it holds the right value. The proof drives both
vertical filters from one horizontal filter, because the argument rests
on the lane group timing of real passes.

5.6 Release 1.0, mutant 94
--------------------------

``tag_s04_q.first`` is set without ``valid_s04_q`` only between a reset
and the first pass, because the row counter is cleared by reset and
stops at 15 or 22 at the end of a pass. The extra loads of
``rate_s05_q``, ``vcoef_s05_q`` and ``src_buf_s05_q`` in that interval
are overwritten by the first lane group of the first pass before they
are used. The proof compares these three outputs only with a valid lane
group, since they differ in the idle cycles before the first pass.

5.7 Release 1.0, mutant 105
---------------------------

When the center wins a batch, ``best_rank_q`` is 0 in DECIDE and
``best_dx_q`` already equals the center. The center's own cost sets it at
the start of the block, and afterwards it changes only when a neighbor
wins, in which case DECIDE moves the center there. Loading the center
from it unconditionally therefore loads the value it already holds. The
sign-off mutant removes the condition from the load of ``center_dx_q``
alone, and the proof applies the same change.

This holds only while ``cost_valid`` follows the commands, because a
cost arriving in DECIDE with no candidate outstanding would make the two
differ. The proof therefore takes the timing of ``cost_valid`` from the
horizontal filter, vertical filter and cost stage, driven by the original
controller, and leaves the cost value free. It runs in two steps. PDR
first proves the lemma on the original controller that ``best_dx_q``
equals ``center_dx_q`` in every DECIDE of a neighbor batch with
``best_rank_q`` at 0. Signal correspondence then takes the lemma as a
constraint and reduces ``mismatch`` to a constant 0, which SAT confirms.

5.8 Release 1.0, mutant 109
---------------------------

``index_q`` is loaded from the command when a pass is accepted, so its
reset value lives only until the first pass. Until then it reaches only
the lane group tag. The tag's index feeds the H-row read address
register, which loads only for a valid H-row lane group, and the H-row
write address, whose write enable is low. The only change is on the
address pins of an idle memory.

6 Equivalence of the gated units
================================

Every unit with register gates is proved equivalent to its release 1.0
RTL (commit 1c7db60) by one command.

.. code-block:: sh

   python3 tests/formal/gating.py

For each unit the script takes the release 1.0 text from git and maps
every ``fme_register_gate`` of the current text back to a load enable of
the registers on its gated clock. This rests on the gate loading its
bank exactly in the cycles where its enable is high, with ``scan_en``
low. Yosys then pairs the two designs by register name and proves every
pair equal by induction over five cycles (``equiv_simple``,
``equiv_induct``). Arrays that release 1.0 wrote at a variable index are
words of an inferred memory there, and separate registers here, so the
script aliases each entry to its word before pairing. A wrong alias can
only leave cells unproven.

The cost table of ``fme_step`` (``table_value_q``, four units of 17
entries of 8 bits) is a two-dimensional array, which release 1.0
inferred as one memory word of 544 bits. In that word unit 0 is in the
low 136 bits and the units run upwards, while the gated text packs unit
0 at the top of its wire. The 17 entries of a unit run the same way in
both. The script therefore aliases the word in four slices of 136 bits,
unit ``u`` of the word to unit ``3 - u`` of the wire (``WORD_ARRAYS`` in
the script). With one alias of the whole word, as for the
one-dimensional arrays, the table's 544 bits and the 18 bits of the
sums read from it stay unproven (562 cells).

The table below gives the result on the release 1.1 RTL. The run took
6.0 minutes of wall-clock time on one core.

=======  =====  =================  ======
Unit     Gates  Equivalence cells  Result
=======  =====  =================  ======
hfilter  10     2,078              Proved
vfilter  5      3,435              Proved
cost     8      1,685              Proved
skid     1      35                 Proved
loader   1      793                Proved
apb      7      1,306              Proved
step     13     3,228              Proved
=======  =====  =================  ======

Changing one gate's enable in ``fme_cost`` to the next stage's valid
flag made the cost proof fail with 669 unproven cells.

7 Equivalence of release 1.2
============================

7.1 Method
----------

Release 1.2 adds descriptor bit 125, ``quarter_only`` (design
specification, section 2.2). The change is confined to ``fme_step`` and
is kept as a patch against the release 1.1 RTL, ``eco/rtl.patch``. With
the bit at 0 every block must be searched exactly as in release 1.1
(commit 60a6a67). One command proves this for each unit of section 6
and for the top.

.. code-block:: sh

   python3 tests/formal/eco_equiv.py

The script takes the release 1.1 RTL from git, applies the patch to a
copy, and maps the register gates of both back to load enables as in
section 6. In ``fme_step`` and the top, ``desc_data[125]`` is held at 0
on both sides. Each unit is flattened, and Yosys pairs the registers by
name and proves every pair equal by induction over five cycles. The
units other than the top are proved a second time by a miter of the two
sides in which every register starts at zero. ABC's signal
correspondence (``&scorr``) reduces each miter to a constant 0, which
SAT confirms. Where it does not, PDR decides, and a PDR run longer than
600 s fails. The run prints ``PASS`` or ``FAIL`` per unit and a summary
line, and it exits non-zero on any unproven cell, failed invariant or
undecided miter.

In the top, the seven memory wrappers are removed from both sides.
Their pins become outputs that are compared, and their read data become
inputs shared by both sides, so any memory content is covered.

The patched ``fme_step`` has one register with no counterpart in
release 1.1, ``cur_quarter``. Bit 125 of the two queue entries is
present on both sides, because the RTL stores it even where nothing
reads it, so it is paired. An induction from a free state could start
``cur_quarter`` at 1. Before pairing, the script therefore proves with
``sat -tempinduct`` that ``cur_quarter`` and bit 125 of both entries
are 0 in every cycle. They are 0 in the start of zeros, and one cycle
from any state in which they are 0 keeps them at 0. ``cur_quarter``
alone is not inductive, because an entry can hold a 1 for any number of
cycles. Only after this proof is ``cur_quarter`` tied to 0 on the
patched side. The script then checks that every register of the patched
side has a counterpart on the same clock net. The miter takes the
patched side without the tie, so signal correspondence has to find the
invariant itself.

7.2 Assumptions
---------------

The proof rests on the conditions in the table below.

===============================================  ====================================
Condition                                        Needed for
===============================================  ====================================
``desc_data[125]`` is 0 in every cycle           The claim of release 1.1 behaviour
Every register starts at zero                    Base case of the invariant and of
                                                 the miters
A register gate loads its bank exactly when its  Gates mapped to load enables
enable is high, with ``scan_en`` low             (section 6)
The ``pclk`` and ``clk`` registers step          ``fme_apb`` and the top, whose
together                                         models have one clock
===============================================  ====================================

``cur_quarter`` and the queue entries have no reset. A start with their
bit 125 at 1 is not covered. The argument that a reset makes that start
harmless (``cur_quarter`` is loaded at every block start before it is
read, and an entry is written before it is read) was not proved.

7.3 Results
-----------

The table below gives the result of one run on the patched RTL. Both
sides are gated texts, so no memory alias is needed, and the cell
counts differ a little from section 6.

=======  =================  =============  =========  =======  ====
Unit     Equivalence cells  Register bits  Induction  Miter    Time
=======  =================  =============  =========  =======  ====
hfilter  2,088              1,696          Proved     Proved   19 s
vfilter  3,440              3,015          Proved     Proved   50 s
cost     1,693              1,247          Proved     Proved   9 s
skid     39                 22             Proved     Proved   0 s
loader   801                281            Proved     Proved   3 s
step     3,278              2,219          Proved     Proved   41 s
apb      1,376              1,262          Proved     Proved   3 s
fme      17,121             12,034         Proved     Not run  93 s
=======  =================  =============  =========  =======  ====

The run took 104 s of wall-clock time, with four units at a time on
four cores. The invariant was proved in ``fme_step`` and in the top.
The cost table, which section 6 has to alias against the memory word of
release 1.0, is the same array on both sides here and is among the
proved cells of ``step``.

Signal correspondence does not reduce the top's miter. Run once outside
the script, it left 15,988 of the miter's 16,134 registers after 8
minutes, and a bounded check from the start of zeros found no mismatch
in 19 cycles (300 s). The top therefore rests on its equivalence cells
and the invariant.

7.4 Failing inputs
------------------

Two wrong copies of the patch, kept outside the repository, were run
through the script. In the first, ``final_step`` takes the inverse of
``cur_quarter``, so a block with the bit clear ends after the
quarter-sample precision. The other six units pass, and the run
fails in the two that hold the step controller and exits with 1.

.. code-block:: text

   FAIL step: 3278 equivalence cells, 1 unproven, first state_q[0] (77 s)
   FAIL fme: 17121 equivalence cells, 1 unproven, first u_step.state_q[0] (375 s)
   eco equivalence: FAIL, 2 of 8 units (step, fme), 391 s

In the second, ``head_quarter`` is tied to 1. The invariant then fails
in ``step`` and ``fme``, and neither unit reaches its pairing. With the
correct patch, the pairing check bypassed and ``cur_quarter`` left
untied, ``step`` leaves one cell unproven (``state_q[0]``), so the
invariant is needed.

8 APB handshake of releases 1.1.1 and 1.1.2
===========================================

8.1 Proof
---------

Release 1.1.1 changes the reset of the core half of the APB handshake
(design specification, section 5.3), kept as ``eco/apb/rtl.patch``. One
command proves on ``fme_apb`` alone that the read data hold from the
acknowledge rising until the request has fallen, whatever the resets
do.

.. code-block:: sh

   python3 tests/formal/apb_handshake.py --rtl build/apb/src/rtl

The script adds two assertions to a copy of the unit, checked at every
``clk`` edge after the first one at which the core reset meets a low
synchronized request.

==========  ==================================================================
Assertion   Claim
==========  ==================================================================
held        The acknowledge falls only at an edge before which the
            synchronized request was low
unchanged   The read data change only at an edge before which the
            acknowledge was low
==========  ==================================================================

``pclk`` and ``clk`` run at any rate against each other (SymbiYosys
``multiclock``), the request, the held access and both resets are free
inputs, ``scan_en`` is held low, and the register gates are modelled as
a latch and an AND gate. ABC's PDR proves both in about 1 s. On release
1.1's RTL (``--rtl rtl``) it fails ``held`` at step 13, and with the
read data gate opened in every state but idle it fails ``unchanged``.
The script exits with 0 on a proof, 1 on a counterexample, and 2 when
no verdict is reached.

8.2 Testbench
-------------

The bench patch ``eco/apb/tb.patch`` adds a twelfth run,
``read_reset``, which sweeps core resets of two lengths across 652
STATUS reads and holds each read to the value that interface
specification, section 7.1, gives (``eco/apb/README.rst``). On the
patched RTL the twelve runs pass, with 99.78 % of lines, 98.40 % of
branches, 29 of 30 mutants and 19 of 20 control mutants. On release
1.1's RTL ``read_reset`` fails with 63 errors, the first a read whose
PREADY rose 19.85 ns after ``rst_n`` fell and that returned 000h in
place of 107h. Two hand edits of the changed logic pass every run: the
handshake never cleared by a core reset, and ``request_seen_q`` cleared
by it. With the request low the core half returns to idle by itself, so
these resets only move the fall of an acknowledge, which was argued and
not proved.

8.3 Proof from power-up, release 1.1.2
--------------------------------------

Release 1.1.2 (``eco/handshake/rtl.patch``) also clears the core half
of the handshake from the APB reset, brought into ``clk`` by a two-flop
synchronizer. That reset can drop the acknowledge with the request
high, so the proof of section 8.1 fails ``held`` on it at step 7. A
second proof runs on a wrapper that holds both reset synchronizers and
``fme_apb``, with ``test_mode`` and ``scan_en`` low.

.. code-block:: sh

   python3 tests/formal/apb_power_up.py --rtl build/handshake/src/rtl

Every register of the design starts free. The first low pulse of
``rst_n`` and every low pulse of ``presetn`` last at least three edges
of the pin's own clock, in any order and overlap, and later pulses of
``rst_n`` are free. A shorter APB reset is outside interface
specification, section 7.2, and is excluded because it breaks the
handshake. After a ``presetn`` pulse of two cycles, the next access can
be answered by the acknowledge of the access that the reset abandoned.
``clk`` is taken to be at least as fast as ``pclk`` in the sense that
every interval between two ``pclk`` edges holds a ``clk`` edge, which
may coincide with the second. Otherwise both clocks are free (SymbiYosys
``multiclock``). The checks start once both pins have been sampled low
three times.

The assertions and their claims are listed below.

============  ==============================================================
Assertion     Claim
============  ==============================================================
held          The acknowledge falls only at a ``clk`` edge before which the
              synchronized request was low or the handshake reset was high
unchanged     The read data change only at a ``clk`` edge before which the
              acknowledge was low, the handshake reset was high or the APB
              slave was in reset
abandoned     While the handshake reset acts on a core half that sees a
              request, holds the acknowledge or is not idle, the APB slave
              is in reset or has no access waiting
idle          At every launch the core half is idle, with the acknowledge
              and both flops of the request synchronizer low
matched       The APB side takes an answer only after the core has
              executed the access launched last
ack_bound     The acknowledge of a read rises at most 4 ``clk`` edges after
              its launch, unless an APB reset intervenes
answer_bound  PREADY of a read rises at most 7 ``pclk`` edges after its
              launch, unless an APB reset intervenes
============  ==============================================================

With the request high, the handshake reset can only be the APB reset, and
``abandoned`` shows that the APB side then has no access it could
complete, so the early fall that ``held`` allows is never taken as an
answer. The exception in ``unchanged`` covers a core half that powers up
executing with the acknowledge high. Core resets stay free during both
bounds. ABC's PDR proves all seven assertions in about 20 s. On release
1.1.1's RTL it fails ``idle``, ``matched``, ``unchanged`` and
``abandoned`` in 6 s, and so does release 1.1.2 with the APB reset
synchronizer taken out of the handshake reset. With a bound one edge
lower, each bound fails. The synchronizers are modelled without
metastability, and ``matched`` counts launches modulo eight, so eight
abandoned launches in a row could hide an old answer. Exit codes are
those of section 8.1.

8.4 Power-up tests, release 1.1.2
---------------------------------

The bench patch of release 1.1.2 (``eco/handshake/tb.patch``) keeps
``read_reset`` and starts every run with a power-up step: ``rst_n`` low
on three ``clk`` edges and ``presetn`` on three to five ``pclk`` edges, in
five orders, then a STATUS read that must return 000h within 3 wait
states. From the zero start of the RTL runs the step cannot meet the
fault of release 1.1.1, but sign-off's ``gatesim`` repeats it from
random starts on both netlists. ``tests/power_up/power_up.py`` forces
the power-up state that hangs release 1.1.1 and draws 1,000 random
power-ups with the minimum resets. On release 1.1.1 it fails the forced
case and 7 of the 1,000, and on release 1.1.2 and 1.1 every case
passes. The stimulus, the derivation of the bound and the results are
in ``eco/handshake/README.rst``.

9 Scope
=======

The results above come from Verilator runs of the RTL and from the
proofs of sections 5.2, 6, 7 and 8. Gate-level simulation, timing and the
physical checks were not run for this document. The mutant figures are for the
default seed only. The proofs cover the modules named in section 5.2,
from a start of zeros, and rest on the consumer conditions given there.
Mutant 27 was also applied by hand to a copy of the RTL kept out of the
repository, with assertions off. That run shows the effect of the change
but is not the sign-off mutant run, which catches it on its own. The
memory read check was run on the RTL only. Its memory numbers were
found from the escaped instance names of a flattened netlist in a small
Icarus test, but no gate-level run was made.
