.. ====================================================================
.. 013-release-1p1p1.rst  Release 1.1.1 APB handshake ECO
.. ====================================================================

===================================================
Run 013: release 1.1.1, APB handshake ECO, sign-off
===================================================

1 Run
=====

Release 1.1 cleared the core half of the APB handshake with the core
reset, so a core reset between the core's acknowledge of a STATUS read
and the APB side's sampling made the core take the held request again
and reload the read data under the sampling edge (design review,
AP-01). Release 1.1.1 fixes this by an ECO on release 1.1's final
database (``eco/apb/``).

The run was made in a fresh clone of the repository with the locked
limits, testbench and cases beside it, at 8 threads, in three make
calls and one sign-off call, listed below. Nothing else ran on the
machine during the layout stages.

===========  ==================================================  =================================
Commit       Command                                             Result
===========  ==================================================  =================================
2c68620      ``make finish FLOW_THREADS=8``                      Release 1.1 final database
8d59c40      ``make -j2 backend apb-views apb-picture``          Release 1.1 views, the ECO, its
                                                                 finish, views and picture
8d59c40      ``make signoff SIGNOFF_FLAGS=--record``             Both sign-off runs ``SIGNOFF
                                                                 PASS``, make status 2 (views check)
5c83ad0      ``make apb-checks``                                 Every own check passes
5c83ad0      ``signoff run signoff/fme_1p1p1.toml --release``    See section 8
===========  ==================================================  =================================

The release 1.1 stages have the same inputs at both commits, so the
second and third calls rebuilt nothing of release 1.1 but the image of
the placed design, the release 1.1 views and a pass-through of the
functional ECO pass, whose output has the same content (the known
effect of its SPEF copy keeping the old date). The views check of the
third call failed because the ECO run folder did not link ``doc/``,
from which the check reads the port budgets (``cannot run: ports not
read``). Commit 5c83ad0 adds the link, and the own checks were run again
on the same database.

2 Release 1.1 rebuild
=====================

The rebuilt files have the MD5 sums that run 012 recorded for its
rebuild of release 1.1, and the sign-off run of ``signoff/fme.toml``
on them ended ``SIGNOFF PASS fme: 29 passed``, with the record check
comparing 17 figures with run 011's rows. The SPEF differs from run
012's by its ``*DATE`` line.

========================================  ================================  ==========
File                                      MD5                               Run 012
========================================  ================================  ==========
``build/fme/synth/fme_synth.v``           05dac5a28660b46248c2f7868070666f  Same
``build/fme/route/fme_route.odb``         2ef8a21ba8e3e48984f27298f8bf4868  Same
``build/fme/eco/fme_eco.odb``             18ac2d9a67be49f9fff10e0b1e4acfd8  Same
``build/fme/final/fme_final.def``         7dc2c3e12b6a1e9d8e15edba2270e0d5  Same
``build/fme/final/fme_final.v``           d1f592fecd03c47a3d3f9fcc76dacafe  Same
========================================  ================================  ==========

3 The patch
===========

``eco/apb/eco.tcl`` finds the core reset (``rst``) and its inverse as the
OA21 and OAI21 behind the NOR of the reset synchronizer's two last
stages, follows each through buffers, and takes the reset pin of the D
gate of each changed register. The synchronizer and ``request_seen_q``
lose the reset: each reset pin takes the gate's other input. The other
five registers take a gated reset from two new cells on the
synchronizer's last stage, an AND2 (``eco_apb_handshake_rst``) and a
NAND2 (``eco_apb_handshake_rst_n``) of ``rst`` and the inverted
synchronized request. Its report ``edits.rpt`` gives the eight moved
pins.

.. code-block:: text

   u_apb.u_request_sync.meta_q: _95672_/B from net6035 to _50177_
   u_apb.u_request_sync.sync_out: _95644_/B from _46928_ to _00591_
   u_apb.request_seen_q: _95670_/B from net6035 to _50168_
   u_apb.core_state_q[0]: _95706_/A from net6035 to eco_apb_handshake_rst_n_y
   u_apb.core_state_q[1]: _95708_/B from _46928_ to eco_apb_handshake_rst_y
   u_apb.core_state_q[2]: _95696_/A from net6035 to eco_apb_handshake_rst_n_y
   u_apb.core_state_q[3]: _95713_/B from _46928_ to eco_apb_handshake_rst_y
   u_apb.ack_q: _95669_/B from net6035 to eco_apb_handshake_rst_n_y

The two cells were legalized with every start cell locked (largest
move 4.0 um in a trial on the global-routed database) and the eight
touched nets lost their wires. Detailed routing took 27.7 minutes at a
peak of 21.6 GB. Its first pass over the die left 503 violations, and
the optimization passes took them to 478, 477 and 0. The router moved
wires of 466 nets in all, which sign-off counts as rerouted. The
functional and shift ECO passes of the release flow found both modes
met (``ECO func: worst setup slack 6.6 ps, worst hold slack 7.7 ps``,
``ECO shift: worst setup slack 709.9 ps, worst hold slack 8.8 ps``) and
passed the database through.

Before the layout run, the script was run on the scan-swapped netlist
of the rebuild with placement and routing left out, and sign-off's
``equiv`` proved the result equal to the synthesis of the patched RTL
(6 of 6). A trial on the global-routed database of the rebuild placed
the cells and routed the nets globally. On the patched database, before
finish, ``frozen``, ``equiv``, ``structure`` and ``crossings`` passed in a
scratch configuration.

4 Timing
========

The table below gives the worst slack of the two sign-off runs of this
run by mode and corner, in ps. Sign-off gives the same hold figures in
both modes.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.1      Setup, 1.1.1    Hold, 1.1       Hold, 1.1.1
=====  ======  ==============  ==============  ==============  ==============
func   SS      +6.8            +6.6            +23.7           +23.5
func   TT      +133.6          +132.9          +14.4           +14.9
func   FF      +186.7          +187.5          +8.8            +8.8
shift  SS      +718.5          +709.9          +23.7           +23.5
shift  TT      +775.0          +769.1          +14.4           +14.9
shift  FF      +805.6          +801.0          +8.8            +8.8
=====  ======  ==============  ==============  ==============  ==============

The worst setup path at SS is release 1.1's (``u_hfilter.hout_vcoef[42]``
to ``u_vfilter.vprod_low_s06_q[274]``), 0.19 ps slower after the
neighbouring wires were rerouted. The shift setup figure at SS is now
the crossing from ``u_apb.request_q`` to the synchronizer's first stage
under its 889 ps bound. The changed paths have setup slack of 170 ps
(``ack_q``) and more and hold slack of 15 ps (``core_state_q[1]``) and
more at the ECO's own extraction (``paths.rpt``).

5 Frozen figures and goals
==========================

The figures of sign-off's ``frozen`` and ``goals`` checks on the ECO
database are given below.

=========================  ==============  ===========
Figure                     Value           Bar
=========================  ==============  ===========
Cells added                2               at most 10
Cells removed              0
Cells resized              0
Cells moved                0
Nets rerouted              466
Die area                   18,383.5 um2    19,000 um2
Power, workload at TT      40.89 mW        51.3 mW
=========================  ==============  ===========

``frozen`` kept placement, clock tree, pins, pin order, outline, ports
and logic, with the eight changed registers under ``except``. The other
figures against release 1.1: cell area 8,606.5 um2 (8,606.3), placed
cells 62,702 (62,700), wire length 282,067 um (282,088), IR drop 1.24%
(1.24%), clock skew 64.1 ps (63.9), port skew 18.0 ps (17.8). The
excepted endpoints fell from 504 to 498, which was not traced further.

6 Stage times
=============

Stage times at 8 threads, from the databases' dates.

=====================================  ===========
Stage                                  Time
=====================================  ===========
Release 1.1, synthesis to GDS          116 min
Synthesis of the patched RTL           3 min
ECO script                             36 min
Detailed routing in the ECO script     28 min
ECO passes and finish                  3 min
ECO views and picture                  5 min
Sign-off of release 1.1                10 min
Sign-off of release 1.1.1              12 min
=====================================  ===========

The ECO took 42 minutes from the synthesis of the patched RTL to the
GDS, against 116 for the whole release 1.1 flow, most of it in the one
detailed routing.

7 Own checks
============

On the ECO database, after the link fix, ``make apb-checks`` ended with
every check passing.

.. code-block:: text

   XCHECK PASS: 511 samples, every control output known
   SCAN PASS: 16 chains, 2185 bits compared, longest chain 518
   MEASURE PASS
   stage_slack: PASS 15 stages and 13 other rows hold 8173 flops and 144 latches, each in one row
   clone_chains: PASS 29 registers and 99 copies, every one on a chain
   VIEWS PASS  20 of 20 items passed

``runs/stage_slack.rst`` and ``runs/clone_list.rst`` are regenerated
from the ECO database. The clone list is unchanged. The layout picture
``runs/fme_final.png`` is the ECO's final GDS.

8 Release run
=============

``signoff run signoff/fme_1p1p1.toml --release`` on the ECO database,
with ``runs/signoff.csv`` holding the rows that the run's ``--record``
wrote, ended as follows.

.. code-block:: text

   SIGNOFF PASS fme_1p1p1: 30 passed; not applicable: antenna, rebuilt, levels, faults

9 Not checked
=============

The make calls of section 1 are not one uninterrupted ``make
signoff``. The bench on gate level ran inside sign-off (``gatesim``, 24
of 24). The ``read_reset`` run and the handshake proof hold the ECO's
function at RTL and on the netlists by equivalence, not on the layout
with delays. Two hand edits of the patched logic pass every bench run
(``eco/apb/README.rst``, section 4.3), and the handshake reset may be
nearly redundant at the ports, which was not proved. Because the
handshake now takes its first reset only once the APB reset has
cleared the request, a power-up with both resets at their 3-cycle
minimum can leave the acknowledge high in the idle state and hang the
APB side. A scratch simulation showed it, and the power-up rule added
to interface specification, section 7.1, avoids it (design review,
AP-02). A request synchronizer that powers up at 1 can also let the
core take a phantom request during the first reset and apply a table
write of unknown data, which the specification allows, since the
tables have no reset value and must be written after power-up.
