.. ====================================================================
.. 008-outline-1p6.rst  First full run on the 1.6:1 die
.. ====================================================================

===============================================================
Run 008: the 1.6:1 die, one slew miss left after routing
===============================================================

1 Run
=====

One uninterrupted ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 787c26d with
an empty build folder and the locked limits beside the clone, so that
the lock check ran. It took 152 minutes and ended ``SIGNOFF FAIL`` on
the electrical check alone. The own checks passed.

2 Outline
=========

Run 007 applied 1.6:1 to the core, which left the die, the boundary the
chip places, at 1.576:1. The floorplan now solves the die height from
the core area (56% of the frozen netlist's cells and memories) and the
2.16 um margins, rounds the core up to whole rows and to whole sites,
and lands within half a site of 1.6:1.

.. code-block:: text

   Floorplan: 8082 flops, cells 8780.1 um2, memories 1966.3 um2
   Floorplan: core 176.688 x 108.810 um (1.6238:1), die 181.008 x 113.130 um
     (1.6000:1, 20477.4 um2), utilization 55.9%

Both ``scripts/check_floorplan.tcl`` and ``scripts/measure_targets.tcl``
fail on run 007's final and stitched databases, which have the old die:

.. code-block:: text

   FAIL  die_aspect   die 179.550 x 113.940 um, 1.5758:1, width off 1.6:1 by
                      2.754 um (half a site, 0.027 um)
   die_ratio          1.5758:1   1.6:1 +/- 0.027 um   FAIL

On this run both pass (1.6000:1, width off by 0.000 um).

3 Stages
========

The table below compares the stages with run 007, whose die was
179.550 x 113.940 um.

===================================  ===============  ===============
Stage, setup / hold (ps)             Run 007          Run 008
===================================  ===============  ===============
Placement, ideal clocks              -66.3            -60.8
After cloning and repair             -28.0            -32.9
Clock tree and repair                +10.0 / +9.9     +8.9 / +9.3
Global route (overflow 0)            -1.06 / +8.5     -0.79 / +9.4
Detailed route, extracted            -3.7 / -1.6      -9.8 / -2.1
Functional ECO                       +4.3 / +9.95     +3.5 / +8.3
Sign-off, SS setup / FF hold         +5.4 / +9.2      +3.5 / +7.6
===================================  ===============  ===============

The functional ECO added 53 hold buffers and swapped the threshold of
two cells. Its wire guard found no touched net still routed (173 nets
touched). The shift pass repaired shift-mode hold, touching 10 nets.

4 Slew miss
===========

Detailed routing left 20 pins over the 320 ps slew limit, all loads of
one net, which global route had met with its 20% margin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 20 pins over; worst _121811_/B 0.3282 ns (at most 0.32)
         fail slew/shift/FF: 20 pins over; worst _121811_/B 0.3282 ns (at most 0.32)

The net, ``net7547``, is driven by ``place7548``, a BUFx24 that
placement repair inserted, and has 135 loads within 4.3 x 2.6 um. The
buffer is the largest of the library, so only a split of the net can
repair it. The ECO stage left slew and capacitance to the earlier
stages, because ``repair_design`` after routing sizes new buffers on
wire-load estimates (EST-0027).

The functional ECO now splits each net that still misses its slew
limit between its buffer and a copy of the buffer beside half of the
loads, after the timing repair, and clears the two changed nets'
wires (commit 1c7db60). Tried on this run's routed database, it moved
68 of 135 loads to the copy, and the wire guard passed. Run 009 is the
run with the fix.

5 ECO routing
=============

The two ECO passes of run 007 logged "0 routed nets cleared". On run
007's routed database the wires were counted before and after each
step of the functional pass: 69,821 nets had wires before the repair
and 69,725 after it, with 88 nets added, so ``repair_timing`` itself
removed the wires of the 96 nets it changed. Separate probes showed
that odb's ``connect``, ``disconnect`` and ``swapMaster`` and STA's
``replace_cell`` keep a net's wire, with or without incremental global
routing. The clearing step therefore never had a wire to clear. It is
replaced by a guard that stops the stage if a touched net still has a
wire (commit 0a245a3). Each pass still takes about 21 minutes, most of
it in a full pass of the detailed router (pin access 4 minutes, the
first iteration 7).

6 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL fme (not signed off): 27 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with the lock check comparing the limits
with the locked copy, and the die area goal met (20,477 um2, at most
20,500). Setup slack is +3.5 ps at SS (TT +127.1, FF +181.1), hold
+7.6 ps at FF (TT +14.8, SS +24.8), skew 27.0 ps, port skew 16.1 ps,
IR drop 1.45% at 51.3 mW, DRC 0, LVS clean, 70,007 placed cells. The
worst setup endpoint is ``u_step.center_col_seen[16]``.

7 Stage times
=============

Stage times at 8 threads, from the databases' dates. The ECO passes
onward ran beside the start of run 009 at a lower priority.

==================  ========
Stage               Minutes
==================  ========
Synthesis           3
Floorplan, scan     1
Placement           15
Cloning             3
Stitching           1
Clock tree          4
Global route        5
Detailed route      43
ECO, func pass      21
ECO, shift pass     23
Fill, GDS           2
Views, picture      8
Sign-off run        17
Own checks          6
==================  ========

8 Not checked
=============

- The bench of this run is that of commit 787c26d, without the memory
  read counts added later; its mutant figures are 29 of 30 and 16 of 20.
- ``runs/signoff.csv`` was written by this run's ``--record`` in its
  clone only and was not kept.
