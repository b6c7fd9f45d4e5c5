.. ====================================================================
.. 014-release-1p1p2.rst  Release 1.1.2 APB handshake ECO
.. ====================================================================

=====================================================
Run 014: release 1.1.2, APB handshake ECO, sign-off
=====================================================

1 Run
=====

Release 1.1.1 cleared the core half of the APB handshake on a core
reset only while the synchronized request was low. At power-up, with
both resets at their 3-cycle minimum from a common fall, a part whose
request register, request synchronizer, ``request_seen_q`` and
``ack_q`` powered up high in the idle state kept ``ack_q`` high for
ever, because the APB reset cleared the request only after the core
reset had ended (design review, AP-02). Release 1.1.2 brings the APB
reset into ``clk`` through a two-flop synchronizer and clears the core
half of the handshake with it at any time. The change is an ECO on
release 1.1's final database (``eco/handshake/``), made in one pass
that also holds the release 1.1.1 edits.

The run was made on a new machine with an empty build folder, at 8
threads, in the checkout itself, with the locked limits, testbench and
cases beside it. The calls are listed below. CI (``.ci/run`` in a
clean clone, 954 s, exit 0) ran beside the release 1.1 detailed
routing, so the routing times of this run are longer than they would
be alone.

===========  ==================================================  ======================================
Commit       Command                                             Result
===========  ==================================================  ======================================
c49edd5      ``make flow backend``                               Release 1.1 final database and views
e24d906      ``make handshake-patch handshake-finish``           The ECO and its finish
e24d906      ``signoff run signoff/fme.toml``                    Release 1.1 sign-off
e24d906      ``signoff run signoff/fme_1p1p2.toml --record``     Release 1.1.2 sign-off
e24d906      ``make handshake-views handshake-picture``          Views and picture
e24d906      ``make handshake-checks handshake-tests``           Own checks, power-up proof and test
===========  ==================================================  ======================================

The release 1.1 stages read the same inputs at both commits. The calls
after the first are the steps of ``make signoff``, started by hand so
that the release 1.1 sign-off could run beside the ECO's detailed
routing. They are not one uninterrupted ``make signoff``.

2 Release 1.1 rebuild
=====================

Every layout file of the rebuild has the MD5 sum that run 012 recorded,
as listed below. The synthesized netlist differs from run 012's, and
carries the path of the checkout in its ``src`` attributes; since the
routed database and every later file match, this was not traced
further.

========================================  ================================  ==========
File                                      MD5                               Run 012
========================================  ================================  ==========
``build/fme/synth/fme_synth.v``           779bb8ac181974d40fcd96d19e6233b9  Differs
``build/fme/route/fme_route.odb``         2ef8a21ba8e3e48984f27298f8bf4868  Same
``build/fme/eco/fme_eco.odb``             18ac2d9a67be49f9fff10e0b1e4acfd8  Same
``build/fme/final/fme_final.def``         7dc2c3e12b6a1e9d8e15edba2270e0d5  Same
``build/fme/final/fme_final.v``           d1f592fecd03c47a3d3f9fcc76dacafe  Same
========================================  ================================  ==========

The sign-off run of ``signoff/fme.toml`` on the rebuilt database ended
as below, with the record check comparing 17 figures with run 011's
rows (setup +6.8 ps at SS, hold +8.8 ps at FF, as in run 011).

.. code-block:: text

   SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 The patch
===========

``eco/handshake/eco.tcl`` makes the release 1.1.1 edits as that
release's script did: the request synchronizer and ``request_seen_q``
lose the core reset, and the five handshake registers take a new reset.
It then adds two flops of the reset synchronizer's cell
(``DFFHQNx1_ASAP7_75t_L``), named as the synthesis of the patched RTL
names ``u_apb.u_apb_rst_sync``'s registers, on the clock net of the
request synchronizer. The first takes ``prst`` from the sink of its
buffer tree nearest to that synchronizer, and an inverter turns its QN
back into ``prst`` for the second. The handshake reset is then
NAND2(NAND2(``rst``, request_sync_n), apb_rst_sync_n), with an AND2 for
its inverse. Its report ``edits.rpt`` is below.

.. code-block:: text

   u_apb.u_request_sync.meta_q: _95672_/B from net6035 to _50177_
   u_apb.u_request_sync.sync_out: _95644_/B from _46928_ to _00591_
   u_apb.request_seen_q: _95670_/B from net6035 to _50168_
   prst taken from _49896_, 9.72 um from u_apb.u_request_sync.sync_out$_SDFF_PP0_
   u_apb.core_state_q[0]: _95706_/A from net6035 to eco_apb_handshake_rst_n_y
   u_apb.core_state_q[1]: _95708_/B from _46928_ to eco_apb_handshake_rst_y
   u_apb.core_state_q[2]: _95696_/A from net6035 to eco_apb_handshake_rst_n_y
   u_apb.core_state_q[3]: _95713_/B from _46928_ to eco_apb_handshake_rst_y
   u_apb.ack_q: _95669_/B from net6035 to eco_apb_handshake_rst_n_y

Before the layout run the script was tried twice. With placement and
routing left out, on the release floorplan database, its netlist passed
sign-off's ``equiv`` against the synthesis of the patched RTL (6 of 6
items), and the netlist of the release 1.1.1 script failed it (5
registers' next states differ, the 2 new registers without partner).
On the global-routed database of the rebuild it placed the six cells
(largest move 4.8 um) and routed the 14 touched nets globally, and
timing with global-route parasitics gave the crossing from
``u_apb_reset.sync_q`` to the new first flop 721.8 ps of slack under
its 889 ps bound, and the changed registers at least 153 ps of setup
and 12 ps of hold slack.

4 Layout of the ECO
===================

The script placed the six cells with every start cell locked (largest
move 4.8 um) and took the wires off the 14 touched nets. Detailed
routing took 58.4 minutes at a peak of 21.8 GB. Its first pass over the
die left 501 violations, and the optimization passes took them to 479,
477 and 0. The functional and shift ECO passes of the release flow
found both modes met and passed the database through.

.. code-block:: text

   ECO func: worst setup slack 6.6 ps, worst hold slack 7.7 ps
   ECO shift: worst setup slack 709.1 ps, worst hold slack 8.8 ps

The script's own report of the changed paths (``paths.rpt``) gives the
new first flop 5.8 ps of setup and -164 ps of hold. The script reads the
SDC before it creates the flop, so the crossing bound, which names the
clk registers' data pins when it is read, does not cover that pin in the
script's session, and the path is timed as one between two unrelated
clocks. The ECO passes, which read the SDC on the patched database, and
the trial of section 3 time it under its bound (721.8 ps). The report
line was wrong; the script now reads the SDC again before it reports
(section 8). The other changed registers have at least 170 ps of setup and
19 ps of hold slack there.

5 Sign-off of release 1.1.2
===========================

``signoff run signoff/fme_1p1p2.toml --record`` on the ECO database
started at 07:31 and ended as below after 21 minutes. Its record check
wrote 15 figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fme_1p1p2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slack by mode and corner, in ps, is given below with release
1.1's from the same run.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.1      Setup, 1.1.2    Hold, 1.1       Hold, 1.1.2
=====  ======  ==============  ==============  ==============  ==============
func   SS      +6.8            +6.6            +23.7           +23.5
func   TT      +133.6          +132.9          +14.4           +14.9
func   FF      +186.7          +186.9          +8.8            +8.8
shift  SS      +718.5          +709.1          +23.7           +23.5
shift  TT      +775.0          +768.5          +14.4           +14.9
shift  FF      +805.6          +800.6          +8.8            +8.8
=====  ======  ==============  ==============  ==============  ==============

The figures of ``frozen`` and ``goals`` are given below. ``frozen`` kept
placement, clock tree, pins, pin order, outline, ports and logic, with
the changed and new registers under ``except``.

=========================  ==============  ===========
Figure                     Value           Bar
=========================  ==============  ===========
Cells added                6               at most 10
Cells removed              0
Cells resized              0
Cells moved                0
Nets rerouted              476
Die area                   18,383.5 um2    19,000 um2
Power, workload at TT      40.79 mW        51.3 mW
=========================  ==============  ===========

``crossings`` passed 10 of 10 items with the new synchronizer,
``equiv`` 6 of 6 against the synthesis of the patched RTL, ``gatesim``
24 of 24 (every run of the patched bench, power-up step included, on
both netlists from three random starts and from all ones), coverage
99.55 % of lines and 98.08 % of branches, and mutants 29 of 30 and 19
of 20 (survivors 8 and 106). Placed cells 62,706 (62,700 in release
1.1), cell area 8,607.2 um2, IR drop 1.23 %, clock skew 64.0 ps, port
skew 18.0 ps.

6 Stage times
=============

The release 1.1 stages of this machine took longer than those of run
013, as the table of stage times below shows. Detailed routing of the
release (1 hour 44 minutes, 12.5 CPU hours) ran beside CI for its
first 16 minutes.

=====================================  ==========================
Stage                                  Time
=====================================  ==========================
Synthesis to global route              40 min
Detailed routing and extraction        109 min
Functional ECO pass (pass-through)     4 min
Shift ECO pass (152 hold buffers)      76 min
Finish                                 6 min
Sign-off of release 1.1                34 min, beside the ECO
Patched synthesis                      3 min
ECO script                             78 min
ECO passes and finish                  13 min
Sign-off of release 1.1.2              21 min
=====================================  ==========================

7 Tests on the RTL
==================

The checks of the patched RTL that need no layout were run at commit
9db6900 or later, with the results below.

==============================================  ============================================
Check                                           Result
==============================================  ============================================
``tests/formal/apb_power_up.py``                PASS, 7 of 7 assertions proved, 25 s
``tests/power_up/power_up.py --mode both``      1001 of 1001 passed (forced case, 1000
                                                random power-ups, 7 in the hang state)
Same on release 1.1.1's RTL                     Forced case hangs (exit 1), 7 of 1000 hang
``signoff run signoff/fme_1p1p2.toml --only``   lock, design and bench pass (12 of 12 runs)
``lock,design,bench``
CI (``.ci/run``, clean clone of ea6aae5)        Exit 0 in 954 s, mutants and coverage of the
                                                patched bench passed
==============================================  ============================================

8 Checks after the record
=========================

The calls below ran on the same database after the record was written,
at commit 2446bb5 and, for the script rerun, with its change.

==============================================  ============================================
Check                                           Result
==============================================  ============================================
``make handshake-checks``                       Pass: both xcheck runs, scan shift (16
                                                chains, 2,185 bits), ``MEASURE PASS``, stage
                                                slack (8,175 flops), clone chains (29
                                                registers, 99 copies), ``VIEWS PASS`` 20/20
``make handshake-tests``                        Proof 7 of 7 proved (31 s); power-up 1001
                                                of 1001 passed
``signoff run signoff/fme_1p1p2.toml            ``SIGNOFF PASS fme_1p1p2: 30 passed``
--release``
``eco/handshake/eco.tcl``, SDC read again       Rerun by ``make handshake-patch``: database
before its report                               MD5 equal to the first run's, SPEF MD5
                                                differs (not compared); ``paths.rpt`` now
                                                gives the new first flop 729.1 ps of setup
                                                under its bound and no hold check
==============================================  ============================================

``runs/stage_slack.rst`` and ``runs/clone_list.rst`` and the run
figures of the integration notes were regenerated from this database
(``scripts/integration_figures.py --label "run 014"``).

9 Not checked
=============

The calls of section 1 are not one ``make signoff``. The finish, views
and sign-off were not run again after the script rerun, whose database
equals the signed-off one; the rerun's SPEF was not compared line by
line with the first. The xcheck at minimum resets passes on release
1.1.1's RTL too, so it does not cover AP-02. The bench's power-up step
meets the hang state only from random starts at gate level (about one
start in 128), and ``tests/power_up`` is the test that always meets it.
