.. ====================================================================
.. README.rst  Test changes of release 1.1.1 for the APB crossing
.. ====================================================================

======================================
Brioude-FME release 1.1.1 test changes
======================================

1 Content
=========

Release 1.1.1 clears the core half of the APB handshake on a core reset
only while the synchronized request is low (design specification,
section 5.3). A read that meets a core reset then returns STATUS as
interface specification, section 7.1, gives it. The release 1.1
testbench is locked, so the run that checks this rule is kept in this
folder as a patch and applied to a copy. The files are listed below.

===============  ==========================================================
File             Content
===============  ==========================================================
``rtl.patch``    Gated core reset of the handshake in ``fme_apb``
``tb.patch``     Unified diff against ``tb/fme_tb.sv`` that adds ``read_reset``
``design.json``  The patched copy, with ``+test=read_reset`` as twelfth run
===============  ==========================================================

2 Run read_reset
================

2.1 Stimulus
------------

Before each read a malformed block sets the three sticky bits. Its
window and source packets carry tlast on their first beat, and its
descriptor has filter code 3. A well-formed block follows and is still
being searched during the read, so STATUS holds 107h. A plain read of
STATUS first checks that value against the bench's model.

The swept read of STATUS (104h) is set up on a pclk edge, and ``rst_n``
falls at an offset from that edge. The slave launches the request one
pclk cycle after the setup edge, and PREADY rises 40 ns after it when
no reset intervenes. The reset aborts the searched block and clears
STATUS, so every read starts from the same state. The two sweeps are
given in the table below.

=====  ===========================  ======================  ======  =====
Sweep  ``rst_n`` low                Offset                  Step    Reads
=====  ===========================  ======================  ======  =====
Short  3 ``clk`` cycles (2.667 ns)  -16.05 ns to 45.95 ns   0.2 ns  311
Long   60 ns                        -56.05 ns to 45.95 ns   0.3 ns  341
=====  ===========================  ======================  ======  =====

An edge of ``rst_n`` that would lie within 20 ps of a ``clk`` edge is
moved 30 ps later, so the reset synchronizer samples it on a defined
edge. The long reset outlasts the lag of the APB side's view of the
reset, which makes the slave refuse the earliest reads of that sweep.

2.2 Checks
----------

The fall of ``rst_n`` is taken from the bench's own drive and the rise
of PREADY from the port. Every read is held to the rules in the table
below.

=====  =================================================================
Check  Rule
=====  =================================================================
a      A read started before ``rst_n`` fell gets no PSLVERR. One started
       more than four pclk cycles into the reset and before its end gets
       PSLVERR (the rule of the ``core_reset`` run).
b      A read without PSLVERR returns 107h or 000h.
c      A read whose PREADY rose less than two pclk cycles after
       ``rst_n`` fell returns 107h.
d      A read without PSLVERR set up on or after the fall of ``rst_n``
       returns 000h.
=====  =================================================================

Check d also follows from section 7.1, because such a request reaches
the core at least one pclk cycle after the fall, when the reset has
already cleared STATUS.

The run counts the reads by when ``rst_n`` fell (before the setup edge,
two or more pclk cycles before PREADY, less than two pclk cycles before
PREADY, after PREADY) and by outcome (107h, 000h, PSLVERR), and prints
the counts in one line. It fails if any of these seven classes has no
read, so a sweep that misses the handshake cannot pass.

A reset of three ``clk`` cycles ends before the monitor drops the memory
reads of the aborted block. The run therefore drops them itself four
pclk cycles after each read and its reset, when the core is idle.

3 Applying the changes
======================

``make apb-src`` copies ``rtl/`` and ``tb/`` to ``build/apb/src`` and
applies both patches there. ``make apb-bench`` runs the lock, design
and bench checks of ``signoff/fme_1p1p1.toml``, and ``make ci-apb``
adds coverage and mutants.

4 Results
=========

4.1 Bench runs
--------------

The figures of this section come from the commands below. The release
1.1 line used a scratch configuration kept out of the repository. It
is a copy of ``design.json`` that names the RTL in ``rtl/`` and the
patched bench, read by a configuration that includes the limits as
``signoff/fme_1p1p1.toml`` does.

.. code-block:: sh

   make apb-src
   signoff run signoff/fme_1p1p1.toml --only lock,design,bench -j 4 --out build/signoff-tb-patched
   signoff run signoff/fme_1p1p1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-tb-ci
   signoff run <scratch configuration> --only design,bench -j 4

The verdicts on each RTL are given below.

=============  ====  ======================================  ===================
RTL            Runs  Result                                  ``read_reset``
=============  ====  ======================================  ===================
Release 1.1.1  12    All pass                                206 us, 1.08 s wall
Release 1.1    12    ``read_reset`` fails with 63 errors,    211 us, 1.15 s wall
                     the other eleven pass
=============  ====  ======================================  ===================

The twelve runs together took 4.6 s of wall time in the first sign-off
run and 4.9 s in the second. On release 1.1 the first error is the
following.

.. code-block:: text

   ERROR: 60098.3 ns: STATUS read with PREADY rising 19.85 ns after rst_n fell: 000h, expected 107h (before reset)

The read classes of both runs are compared below.

====================================================  =============  ===========
Class                                                 Release 1.1.1  Release 1.1
====================================================  =============  ===========
``rst_n`` fell before the setup edge                  268            268
Fell two or more pclk cycles before PREADY            167            167
Fell less than two pclk cycles before PREADY          167            167
Fell after PREADY                                     50             50
Returned 107h                                         305            164
Returned 000h                                         191            333
PSLVERR                                               156            155
====================================================  =============  ===========

On release 1.1 the reset clears the acknowledge, the core takes the
held request again and reloads the read data with 000h before the APB
side samples them. On release 1.1.1 no read broke a rule.

4.2 Checks on bad inputs
------------------------

Each check of the run was seen to fail once. The release 1.1 RTL
fails check c. Edits of ``fme_apb.sv`` in a scratch copy of the patched
RTL, each simulated with the ``read_reset`` run alone, fail the others,
as the table below shows.

==========================================================  =======
Edit                                                        Fails
==========================================================  =======
Sticky bits reset to 001b                                   Check b
STATUS held at its value from before the reset during it    Check d
Slave refuses no access on a core reset                     Check a
PSLVERR on an acknowledge seen during the core reset        Check a
==========================================================  =======

A bench copy whose offsets all lie after PREADY failed the class
check for three timing classes and two outcomes.

4.3 Coverage and mutants
------------------------

The coverage and mutant figures of the patched RTL and testbench are
given below, with the default mutant seed.

==========================  =====================  ==========
Figure                      Release 1.1.1          Bar
==========================  =====================  ==========
Line coverage               99.78 % (891 of 893)   90 %
Branch coverage             98.40 % (308 of 313)   90 %
Mutants caught, all         29 of 30               26 of 30
Mutants caught, control     19 of 20               14 of 20
==========================  =====================  ==========

Eight drawn mutants lie in ``fme_apb.sv`` and one in its request
synchronizer, and every one is caught. The two survivors lie outside
``fme_apb.sv``. Mutant 8 changes the test-mode arm of a reset
synchronizer, which no run reaches because ``test_mode`` is held low,
and control mutant 106 is the survivor of release 1.1, proved
equivalent there (Brioude-FME functional verification, section 5.3).

Five further edits of the changed logic were made in a scratch copy of
the patched RTL and run through the sign-off bench check. Their results
are given below.

===============================================================  ==============================
Edit                                                             Runs that fail
===============================================================  ==============================
Handshake cleared by every core reset                            ``core_reset``, ``read_reset``
Request synchronizer reset by the core reset, as in release 1.1  ``read_reset``
Handshake cleared while ``request_seen_q`` is low                ``core_reset``, ``read_reset``
``request_seen_q`` cleared by the core reset                     None
Handshake never cleared by a core reset                          None
===============================================================  ==============================

The first and third edits leave an access without PREADY. The second
fails check c as release 1.1 does.

The last two edits pass every run. With the request low, the core half
returns to idle within two cycles on its own, so the handshake reset
only moves the fall of an acknowledge, and clearing ``request_seen_q``
matters only in a state that the gated reset no longer reaches. This
reasoning was not proved.

4.4 Not run
-----------

The figures of this section come from RTL runs. The release 1.1 run
had no lock check, because its configuration is a scratch one. The
gate-level runs were made later by sign-off's ``gatesim`` in run 013,
on the synthesis of the patched RTL and on the ECO netlist (24 of 24
passed, ``runs/013-release-1p1p1.rst``).
