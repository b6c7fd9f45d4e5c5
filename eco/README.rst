.. ====================================================================
.. README.rst  Test changes of release 1.2 for quarter_only
.. ====================================================================

====================================
Brioude-FME release 1.2 test changes
====================================

1 Content
=========

Release 1.2 adds descriptor bit 125, ``quarter_only``, which ends the
search after the quarter-sample precision (design specification,
section 2.2, and interface specification, section 3). The release 1.1
testbench and case files are locked, so the test changes for the bit
are kept in this folder and applied to a copy. The files are listed
below.

=====================================  ==============================================
File                                   Content
=====================================  ==============================================
``tb.patch``                           Unified diff against ``tb/fme_tb.sv``
``cases/golden_quarter.hex``           16 golden blocks, 13 with the bit set
``cases/golden_quarter_tables.hex``    Rate tables and LAMBDA_DEFAULT of those blocks
=====================================  ==============================================

Both case files are written by ``model/gen_cases.py`` in the format of
``tests/cases/golden.hex``. The reference model's README describes
their blocks.

2 Testbench changes
===================

2.1 Model and checks
--------------------

The testbench model searches a block with the bit set at step sizes 4
and 2 only. The cycle model, the H-row tags and the memory read counts
are otherwise those of release 1.1, so the result word, the block
period and the reads of a quarter_only block are checked by the same
code as those of any other block. The malformed test does not read the
bit.

2.2 Random blocks
-----------------

Random descriptors still draw bits 127:125 from the content generator
as in release 1.1, and bit 125 is then replaced by a draw from a
generator of its own. Every other draw is therefore unchanged, and the
bit is set in 33% of descriptors. ``+quarter_percent=N`` sets the share,
and 0 keeps the bit clear in every run.

Runs that pick blocks for coverage may keep fewer. The ``filters`` run
keeps none, because a quarter_only block costs no odd phase. The lookup
blocks of the ``tables`` run and the valley blocks of the ``search`` run
keep the bit clear, because their goals are eighth-sample positions.

Every run ends with a line that gives the quarter_only blocks it
checked, how many of their periods were checked, and how many of their
results the eighth-sample precision would have changed.

2.3 Run quarter
---------------

The twelfth run, ``+test=quarter``, first runs
``cases/golden_quarter.hex`` like the ``golden`` run and then sends the
directed blocks below.

=========================================  =====================================================
Blocks                                     Purpose
=========================================  =====================================================
Two descriptors queued ahead of their      Each queue entry holds each value of the bit while
windows, bits 1 and 0, then 0 and 1        the other entry holds the opposite one
Three blocks sent with the bit set and     Same content, so that only the bit separates the
then clear                                 results and periods
Three flat blocks and two valley blocks    Rate ties and long zig-zag searches at quarter sample
A malformed block (filter code 3) with     Same malformed result with either value
the bit set and then clear
A block with bits 127:125 all set, then    Ignored bits
with bit 125 clear
A core reset 400 cycles into a             The aborted block leaves no result, and the restart
quarter_only block                         blocks (bit 0, 1, 1) load the bit again
=========================================  =====================================================

The run fails unless a quarter_only block reached the three-move cap at
quarter sample, one met an empty batch at quarter sample, three
malformed blocks had the bit set, at least half of the quarter_only
results differ from the full search, and no more than six quarter_only
periods went unchecked.

3 Applying the changes
======================

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies ``rtl.patch`` and ``tb.patch`` there. ``design.json`` in this
folder describes the patched copy, with ``eco/cases`` added to the
bench data and ``+test=quarter`` to the plusargs, and
``signoff/fme_1p2.toml`` names it. ``make eco-bench`` runs the lock,
design and bench checks of that configuration, and ``make ci`` runs its
coverage and mutants as well.

.. code-block:: sh

   make eco-src
   make eco-bench

4 Results
=========

The table below gives the sign-off bench runs of the patched testbench
and of the locked one, on the release 1.1 RTL and on the RTL with the
release 1.2 change to ``fme_step``. Wall time is the sum over the
Verilator runs.

===========  ===============================  ====  ===================================  =====
RTL          Testbench                        Runs  Result                               Wall
===========  ===============================  ====  ===================================  =====
Release 1.2  Patched                          12    All pass                             8.4 s
Release 1.1  Patched                          12    ``quarter`` fails, and 8 random      5.8 s
                                                    runs fail
Release 1.1  Patched, ``+quarter_percent=0``  11    All pass                             5.8 s
Release 1.2  Locked                           11    9 fail, ``golden`` and ``workload``  5.8 s
                                                    pass
===========  ===============================  ====  ===================================  =====

On the release 1.1 RTL the ``quarter`` run ends with 201 errors, the
first being the following.

.. code-block:: text

   ERROR: 8167.1 ns: result 1 tag 160: got 5000000224fffba1 (mv -1119,9471 cost 2 err 0), expected 500008cf2500fba2 (mv -1118,9472 cost 2255 err 0)

The locked testbench cannot pass on the release 1.2 RTL. Its generator
draws descriptor bits 127:125 at random, which release 1.1 ignored, so
about half of its random blocks have ``quarter_only`` set and end at
quarter sample. Only the case-file runs, whose descriptors have the bit
clear, pass.

Coverage and mutants of the patched testbench on the release 1.2 RTL
are given in the table below, with the default mutant seed.

==========================  =========================  ======
Figure                      Release 1.2 RTL            Bar
==========================  =========================  ======
Line coverage               99.78 % (895 of 897)       90 %
Branch coverage             98.41 % (310 of 315)       90 %
Mutants caught, all         100.00 % (30 of 30)        85 %
Mutants caught, control     95.00 % (19 of 20)         70 %
==========================  =========================  ======

The lines and branches not reached are those of release 1.1. The draw
and the verdict of every mutant are the same as in a run of the release
1.1 configuration on the release 1.1 RTL, and no mutant of the draw lies
in the changed logic. The one survivor is control mutant 106 of
release 1.1.

Twelve further mutants of the changed logic, made as text edits of a
copy of the release 1.2 RTL, were run through the sign-off bench check
with the patched testbench. They hold bit 125 of the queue head at 0
and at 1, hold that bit of each queue entry at 0 and at 1, invert
``cur_quarter``, hold ``cur_quarter`` at 0 and at 1 in ``final_step``,
compare ``step_q`` with 4 in place of 2, and replace ``final_step`` by
``step_q == 1`` in the decide state and in the form state. The ``quarter`` run fails on every one of them. The form-state
mutant is caught by that run alone, through a golden_quarter block that
meets an empty batch at quarter sample.
