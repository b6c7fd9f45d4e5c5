.. ====================================================================
.. README.rst  Test changes of release 1.1.2 for the power-up handshake
.. ====================================================================

======================================
Brioude-FME release 1.1.2 test changes
======================================

1 Content
=========

Release 1.1.2 also clears the core half of the APB handshake from the
APB reset, which a two-flop synchronizer brings into the ``clk``
domain. After any power-up in which each reset pin is held low for its
minimum (integration notes, section 7), in any order and overlap of
the two, the handshake comes up idle with the acknowledge low, and the
first APB access gets PREADY after the usual crossing wait states. The
release 1.1 testbench is locked, so the bench changes are kept in this
folder as a patch and applied to a copy. The files are listed below.

===============  ===========================================================
File             Content
===============  ===========================================================
``rtl.patch``    Handshake cleared by the synchronized APB reset in ``fme_apb``,
                 with the release 1.1.1 change
``tb.patch``     Unified diff against ``tb/fme_tb.sv`` with ``read_reset`` and the
                 power-up step
``sdc.patch``    The APB reset synchronizer's sources in the crossing bound
``eco.tcl``      The ECO on release 1.1's final database
``design.json``  The patched copy in ``build/handshake/src``, twelve runs
===============  ===========================================================

Outside sign-off, ``tests/power_up`` forces the power-up state that
hangs release 1.1.1 and draws random ones (section 3), and
``scripts/xcheck.sh --min-reset`` runs the four-state check after the
shortest resets (section 4).

2 Power-up step of the bench
============================

2.1 Stimulus
------------

Every run of the patched bench starts with a power-up step ahead of
its own first reset. ``rst_n`` is held low on exactly three ``clk``
edges and ``presetn`` on three to five ``pclk`` edges, each released on
a falling edge of its clock. In the common fall both pins are low from
time 0. The bus then stays idle, and a read of STATUS (104h) is set up
on a ``pclk`` edge counted from the later release. The run then goes on
as in release 1.1.1. The step of each run is given below.

============  =============  =======================================  ============
Run           ``presetn``    ``rst_n``                                Read set up
              low (cycles)                                            on edge
============  =============  =======================================  ============
filters       3              Common fall                              7
search        3              Common fall                              29
edges         3              Common fall                              12
reuse         3              Common fall                              18
backpressure  4              Common fall                              9
framing       5              Common fall                              23
tables        3              0 to 2.67 ns, before ``presetn`` falls   7
                             at 13.3 ns
apb_reset     3              8.90 to 11.57 ns, inside ``presetn``     10
core_reset    3              32.04 to 34.71 ns, across the rise of    7
                             ``presetn`` at 33.31 ns
golden        3              48.95 to 51.62 ns, two ``pclk`` cycles   14
                             after ``presetn`` rises
workload      3              Common fall                              25
read_reset    5              Common fall                              7
============  =============  =======================================  ============

The step is placed in every run rather than in one. Sign-off's
``gatesim`` repeats every run on the synthesized and the final netlist
from three random starts and from all ones, so each of those 96
simulations is also a power-up check from its own start. The RTL runs
start from zeros, where the step cannot meet the fault, and it adds
at most 0.4 us of simulated time to a run. The monitors of the bench
are armed only by the run's own reset, which clears whatever the step
leaves, so the step changes no other check.

2.2 Checks
----------

The read must complete within the bound of section 2.3, without
PSLVERR, and return 000h. A read without PREADY is abandoned after 20
wait states beyond the bound, and the run then fails. The run prints
the edges of both pins, the number of wait states and the bound in two
lines that start with ``power-up:``.

2.3 Bound
---------

The read is launched on the ``pclk`` edge that ends its setup phase,
called L here. The table below follows it through the crossing.

=====================================  ===============  ====================
Step                                   Edges            Latest, at 889 ps
=====================================  ===============  ====================
Request synchronizer                   2 ``clk``        L + 1.78 ns
Handshake to EXECUTE, acknowledge set  2 ``clk``        L + 3.56 ns
Acknowledge synchronizer               2 ``pclk``       L + 2 edges
PREADY register                        1 ``pclk``       L + 3 edges
Transfer completes                     1 ``pclk``       L + 4 edges
=====================================  ===============  ====================

The acknowledge is therefore high within 4 ``clk`` periods of L, and
the read has 3 + floor(4 Tclk / Tpclk) wait states, which is 3 at
0.889 ns and 10 ns. This is the count of every STATUS read.

After ``presetn`` rises, the two synchronizer flops that still carry
the reset hold the slave for two ``pclk`` edges, and the slave then
waits two more edges to see the acknowledge low (interface
specification, section 7.2). A read set up on the fourth edge after
the rise of ``presetn``, or on a later one, must therefore get no extra
wait state. The runs set it up on edge 7 to 29 after the later release.
On the release 1.1.2 RTL a scratch bench measured 6, 5 and 4 wait
states for reads set up on the first, second and third edge after
``presetn`` rose, and 3 from the fourth on.

3 Power-up test outside sign-off
================================

``tests/power_up/power_up.py --rtl FOLDER`` builds
``tests/power_up/power_up_tb.sv`` on the RTL in the folder with
Verilator, with ``--x-initial unique``, and runs it with
``+verilator+rand+reset+2`` and ``+verilator+seed+N``. Every register
and memory word powers up at a random value. Both reset pins fall at
time 0, ``rst_n`` is held for 3 ``clk`` cycles, and a STATUS read is set
up a given number of ``pclk`` edges after ``presetn`` rises. It must
complete within 3 wait states, without PSLVERR, and return 000h. The
bench drives and samples the bus on falling edges of ``pclk``, because
with the design's registers written from the bench Verilator was seen
to let the slave take a bus change made on its own rising edge. The
RTL assertions are off until both resets have acted, because their
reset gate itself powers up at random.

The forced case writes the state below at time 0, over the random
start, and then holds ``presetn`` for 3 ``pclk`` cycles and sets the read
up 7 edges after its rise.

=============================================  ===========
Register in ``fme_apb``                        Value
=============================================  ===========
``request_q``                                  1
``u_request_sync.meta_q``, ``sync_q``          1, 1
``request_seen_q``                             1
``core_state_q``                               CORE_IDLE
``ack_q``                                      1
=============================================  ===========

The sweep draws ``--count`` power-ups (1000 by default) from
``--seed``, each with its own simulator seed, ``presetn`` low for 3 to 5
cycles and the read set up 7 to 29 edges after its rise. Each run also
reports whether it started in the state above. A run passes only on
its own pass line. A hang, a crash, a simulator time-out of 60 s, a run
without verdict, a missing file and a missing Verilator fail, and the
script then exits non-zero. Its last line has the form ``N passed, M
failed``. The model is kept in ``build/power_up`` and built again only
when a source changes.

4 Four-state check with the shortest resets
===========================================

``scripts/xcheck.sh --min-reset`` runs the four-state check of the
control outputs with ``rst_n`` low on three ``clk`` edges and ``presetn``
on three ``pclk`` edges from a common fall, and samples from the rise of
``presetn``. Without the option the check is unchanged. The check bench
makes no APB access, so it sees the handshake only through the control
outputs.

5 Applying the changes
======================

The patched copy is made and checked by the commands below.
``make handshake-src`` applies the three patches to a copy of the RTL,
the bench and the constraints, ``make handshake-bench`` runs the lock,
design and bench checks of ``signoff/fme_1p1p2.toml``, and ``make
handshake-tests`` runs the power-up proof and ``tests/power_up``.

.. code-block:: sh

   make handshake-src handshake-bench handshake-tests

6 Results
=========

6.1 Bench runs
--------------

The patched bench was run by ``signoff run`` on the release 1.1.2 RTL
with the lock, design, bench, coverage and mutant checks, and with the
design and bench checks on copies whose RTL is that of release 1.1.1
and 1.1. Every run starts from zeros. The verdicts are given below.

=============  ====  ============================================  ==============
RTL            Runs  Result                                        Power-up step
=============  ====  ============================================  ==============
Release 1.1.2  12    All pass                                      3 wait states
Release 1.1.1  12    All pass                                      3 wait states
Release 1.1    12    ``read_reset`` fails with 62 errors, the      3 wait states
                     other eleven pass
=============  ====  ============================================  ==============

The twelve runs on release 1.1.2 took 7.2 s to 11.0 s of simulation
together, as the load of the machine varied. In
``read_reset`` the timing classes are those of release 1.1.1 (268, 167,
167, 50), and one read moved from PSLVERR to 107h (306, 191, 155),
because the power-up step shifts the run against ``clk``.

From zeros the step cannot tell release 1.1.1 from 1.1.2. The same
binaries were therefore run with random starts (``+verilator+rand+reset+2``,
assertions off). With the step alone, by a run name that the bench
does not know, on 1000 starts each, release 1.1.2 and 1.1 passed every
start and release 1.1.1 failed 4 with the line below.

.. code-block:: text

   ERROR: 398.3 ns: first access after power-up: no PREADY after 24 wait states, bound 3

All twelve runs from three random starts and from all ones passed on
release 1.1.2 and 1.1.1 (48 of 48 each).

6.2 Coverage and mutants
------------------------

The coverage and mutant figures of the release 1.1.2 RTL and the
patched bench are given below, with the default mutant seed.

==========================  =====================  ==========
Figure                      Release 1.1.2          Bar
==========================  =====================  ==========
Line coverage               99.55 % (889 of 893)   90 %
Branch coverage             98.08 % (307 of 313)   90 %
Mutants caught, all         29 of 30               26 of 30
Mutants caught, control     19 of 20               14 of 20
==========================  =====================  ==========

The survivors are mutants 8 and 106, as in release 1.1.1. Coverage
lost two lines and one branch against release 1.1.1. They are the
return of the handshake from CORE_WAIT on a falling request. The
synchronized APB reset now clears the handshake before the core sees
the request that the APB reset abandons fall, so no run reaches them.

6.3 Power-up test
-----------------

``tests/power_up/power_up.py`` was run with its defaults on each RTL.
The results are given below, with the wall time including the build.

=============  ===========  ===================  ===========  ====  ======
RTL            Forced case  Sweep of 1000        Hang state   Exit  Time
                                                 at start
=============  ===========  ===================  ===========  ====  ======
Release 1.1.2  Pass         1000 pass            7            0     13.7 s
Release 1.1.1  Hang         993 pass, 7 hang     7            1     15.3 s
Release 1.1    Pass         1000 pass            7            0     14.3 s
=============  ===========  ===================  ===========  ====  ======

On release 1.1.1 exactly the starts in the hang state hung, with
``ack_q`` high and the handshake idle at the end. Release 1.1 passes
because its core reset also clears the request synchronizer.

6.4 Four-state check
--------------------

``scripts/xcheck.sh`` and ``scripts/xcheck.sh --min-reset`` passed on
the RTL of release 1.1, 1.1.1 and 1.1.2, with 511 samples by default
and 500 with ``--min-reset``. The
check does not see the fault of release 1.1.1. In the Icarus
elaboration the unknown handshake state becomes idle once the request
synchronizer is known, because the case functions that Yosys writes
take their default on an unknown select.

6.5 Checks on bad inputs
------------------------

Each check was seen to fail once. The inputs and results are given
below. The RTL edits were made in scratch copies of the release 1.1.2
RTL.

=====================================================  ================================
Input                                                  Result
=====================================================  ================================
Release 1.1.1, random starts (bench)                   No PREADY, 4 of 1000 starts
Slave waits one more edge for the acknowledge          4 wait states, bound 3
STATUS sticky bits reset to 001b                       STATUS 001h, expected 000h
PSLVERR on every acknowledged access                   PSLVERR on the first access
Release 1.1.1 (``power_up.py``)                        Hang, exit 1
RTL assertion that fails at the first read             Crash, exit 1
``$finish`` before the read                            No verdict, exit 1
Empty RTL folder                                       Missing file, exit 2
No Verilator on the path                               Missing tool, exit 2
Reset synchronizer that needs four edges (``xcheck``)  ``--min-reset`` fails with 6 of
                                                       500 samples unknown, the default
                                                       passes
=====================================================  ================================

6.6 Not run
-----------

``gatesim`` was not run, because no synthesis or ECO netlist of
release 1.1.2 was built for these changes. The random starts of
section 6.1 are Verilator's on the RTL. The hang state is one start in
128, so the 72 random starts of a ``gatesim`` run meet it in about one
run of two on a design with the fault. ``tests/power_up`` forces it on
every run. The lock check was not applicable, because no locked copies
lie beside the clone.
