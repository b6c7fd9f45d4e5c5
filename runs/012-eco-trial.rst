.. ====================================================================
.. 012-eco-trial.rst  Release 1.2 ECO trial on a rebuilt release 1.1
.. ====================================================================

==================================================================
Run 012: release 1.2 ECO trial on a rebuilt release 1.1 database
==================================================================

1 Run
=====

Release 1.1 was rebuilt with ``make flow backend`` from a fresh clone of
commit b8e9cd0, whose flow scripts and RTL are those of release 1.1
(database commit 60a6a67), at 8 threads and with an empty build folder.
The release 1.2 ECO was then developed on the stitched, routed and final
databases of that build, and run on its final database by hand, stage by
stage, with the recipes of ``eco.mk``. This is a trial. It is not the
single ``make signoff`` from a clean checkout that a release needs, and
the stages after the ECO were not all reached (section 7).

The machine was shared with the bench, proof and CI runs of the same
work, so the stage times below are longer than those of run 011.

2 Release 1.1 rebuilt
=====================

The rebuilt database repeats run 011. The shift ECO pass touched 359
nets and inserted 152 hold buffers, as in run 011, detailed routing of
that pass started from 1,030 violations, as in run 011, and the final
summary gives +6.81 ps of setup and no negative hold. The sign-off run
of ``signoff/fme.toml`` on the rebuilt database (section 5) compares
its figures with run 011's rows of ``runs/signoff.csv``.

The MD5 sums of the rebuilt files are listed below, so that a later
run can be compared file by file. Run 011 recorded none.

========================================  ================================
File                                      MD5
========================================  ================================
``build/fme/synth/fme_synth.v``           05dac5a28660b46248c2f7868070666f
``build/fme/route/fme_route.odb``         2ef8a21ba8e3e48984f27298f8bf4868
``build/fme/eco/fme_eco.odb``             18ac2d9a67be49f9fff10e0b1e4acfd8
``build/fme/final/fme_final.def``         7dc2c3e12b6a1e9d8e15edba2270e0d5
``build/fme/final/fme_final.v``           d1f592fecd03c47a3d3f9fcc76dacafe
``build/fme/final/fme_final.spef``        0221fd1378932e368009173bb6de79e4
========================================  ================================

3 The patch
===========

``eco/eco.tcl`` reads the final database, removes the fill, starts
incremental global routing and edits the netlist. It copies the flops of
bit 124 of both queue entries and ``cur_tag[7]`` under the names that
the synthesis of the patched RTL gives bit 125 and ``cur_quarter``, on
the same gated clocks and scan enables, and copies the cells between
them and ``desc_data[124]`` for bit 125. Bit 0 of the state register
gets the end term (design specification, section 4.6), built from the
registered step, the step's next value, ``cur_quarter`` and a copy of
the core reset. New cells are legalized with every start cell locked,
each new flop follows its template on the template's scan chain, every
net with a changed pin loses its wires, and global and detailed routing
reach those nets alone.

On the stitched database the patch added 13 cells. On the routed and
final databases it added 18, because the path from ``desc_data[124]``
to its flops carries hold buffers there, which the copy repeats. The
table below gives the patch on the final database.

==========================  ======  ==========================================
Part                        Cells   Cells
==========================  ======  ==========================================
New flops                   3       SDFHx1, bit 125 of both entries, cur_quarter
Copied bit-124 slice        8       Port buffer, hold buffers, head multiplexer
Core reset copy             3       NOR2, NAND2, OA21
End term                    4       NOR3, NOR2, AND3, AO31
Total                       18
==========================  ======  ==========================================

The chain positions are given below, from ``reports/scan.rpt`` of the
stage.

.. code-block:: text

   u_step.u_queue.entry_q\[125\]$_DFF_P_ after u_step.u_queue.entry_q\[124\]$_DFF_P_, ahead of u_step.cur_tag\[5\]$_DFF_P_
   u_step.u_queue.entry_q\[253\]$_DFF_P_ after u_step.u_queue.entry_q\[252\]$_DFF_P_, ahead of u_step.u_queue.in_ready$_SDFF_PP0_
   u_step.cur_quarter$_DFF_P_ after u_step.cur_tag\[7\]$_DFF_P_, ahead of u_step.visited_q\[26\]\[7\]$_DFF_P_

4 Findings during development
=============================

The first end term read the state register's own next value, to keep
the core reset out of it. On the routed database the next value of
``state_q[3]`` arrives with 6.5 ps of slack, so the term would have
missed setup at ``state_q[0]`` by about 30 ps. The term now reads the
registered step and the step's next value (57 ps of slack) and a copy
of the core reset. At global route ``state_q[0]`` then kept +39.2 ps
of setup (+58.1 ps before the patch).

Incremental global routing stopped with GRT-0010 on a new cell that was
not yet placed. Every new cell is now placed on a neighbour when it is
created, and legalized later.

The first scan rule put each new flop ahead of the nearest ``clk`` flop.
At global route the two hops of the queue flops had only +2.0 and
+2.5 ps of hold. Each new flop now follows its template on the same
clock net and takes over the template's path to the next scan input.

A make run started in the working checkout, with the rebuilt build
folder linked in, began to redo release 1.1's functional ECO pass and
was stopped before it wrote a database. The pass copies its input SPEF
with the input's date when it has nothing to repair, so a later make
takes the pass as out of date. Only a second make invocation sees
this, so ``eco-checks`` no longer depends on the views, and the ECO's
own passes touch their outputs. The release 1.1 rule in
``backend.mk`` is left as it is, since its database must rebuild
unchanged. The log of release 1.1's functional pass in the rebuilt
folder was overwritten by the stopped run.

5 Release 1.1 sign-off on the rebuilt database
==============================================

``signoff run signoff/fme.toml -j 4`` ran on the rebuilt release 1.1
database from the working checkout, beside the ECO's detailed routing, and
ended ``SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` after 3,694 s. A selection of its lines is
given below, with times in seconds from the start of the run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  slack        36 of 36 items passed, 1018 s
   PASS  clocks       16 of 16 items passed, 1831 s
   PASS  bench        15 of 15 items passed, 2667 s
   PASS  power        4 of 4 items passed, 2687 s
   PASS  equiv        6 of 6 items passed, 2872 s
   PASS  ir           2 of 2 items passed, 3016 s
   PASS  routing      6 of 6 items passed, 3199 s
   PASS  rtl          7 of 7 items passed, 3396 s
   PASS  gatesim      22 of 22 items passed, 3497 s

   PASS  drc          3 of 3 items passed, 3562 s
   PASS  mutants      2 of 2 items passed, 3694 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each of the 15 figures that run 011 recorded for ``fme`` in
``runs/signoff.csv`` equals this run's figure to the digits recorded
there (setup, hold, areas, power 40.89 mW, wire length 282,088 um and
the rest), so release 1.1 rebuilds from its scripts.

6 ECO stage
===========

The ECO stage started at 14:33 UTC on the final database. It added 18
cells, legalized them with a largest move of 11.0 um, and left 40 nets
to route. Pin access took about 17 minutes, and the first pass of
detailed routing over the whole die ended with 516 violations around
the rerouted nets. The router was still in its first optimization
iteration (589 violations at 30%) when this record was written, about
65 minutes after the stage started.

On the same machine the release 1.1 shift ECO pass, which reroutes 359
nets, needed 90 minutes of detailed routing in the rebuild, against 44
in run 011, so the machine ran about half as fast as in run 011. A
whole ``make signoff`` of release 1.2 will therefore take about four
to five hours on an unloaded machine: release 1.1 to its views (about
three hours), its sign-off run, and the ECO with its views, sign-off
and own checks.

7 Not run
=========

The ECO's functional and shift timing passes, its fill, GDS and views,
the sign-off run of ``signoff/fme_1p2.toml`` on the ECO database (its
``frozen`` check with the exceptions listed, ``equiv`` against the
patched synthesis, timing and the rest) and the own checks on the ECO
database (scan shift simulation, four-state check, views check, stage
slack table, clone list, targets) were not reached. The stage slack
table and the clone list in ``runs/`` stay those of run 011. No figure
of release 1.2's layout is claimed here beyond those of sections 3, 4
and 6.
