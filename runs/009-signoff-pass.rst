.. ====================================================================
.. 009-signoff-pass.rst  Sign-off of the 1.6:1 die in one make run
.. ====================================================================

==================================================================
Run 009: the 1.6:1 die, one uninterrupted make run to SIGNOFF PASS
==================================================================

1 Run
=====

One uninterrupted ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 1c7db60
with an empty build folder and the locked limits beside the clone, so
that the lock check ran. It started at 18:50 UTC, took 135
minutes and ended ``SIGNOFF PASS``. The own checks passed, and make
exited with status 0. No stage was started by hand, and no database
came from another run.

Commit 1c7db60 differs from run 008's commit 787c26d in the bench (the
memory read counts) and in the functional ECO pass (the slew split,
section 4). Every database up to the routed one has the same MD5 sum in
both runs.

2 Outline
=========

The die is 1.6:1 and the core follows from it, as in run 008. The table
below compares the outline with run 007, which applied 1.6:1 to the
core.

======================  =========================  =========================
Outline                 Run 007                    Run 009
======================  =========================  =========================
Die                     179.550 x 113.940 um,      181.008 x 113.130 um,
                        1.5758:1, 20,457.9 um2     1.6000:1, 20,477.4 um2
Core                    175.230 x 109.620 um,      176.688 x 108.810 um,
                        1.5985:1, 19,208.7 um2     1.6238:1, 19,225.4 um2
Starting utilization    55.9%                      55.9%
Final utilization       59.3%                      59.3%
======================  =========================  =========================

The die area goal of the limits (at most 20,500 um2) is met, and the die
width is off 1.6 times its height by 0.000 um (half a site, 0.027 um, is
allowed).

3 Stages
========

The stage figures up to the functional ECO equal those of run 008,
whose databases are the same. The table below gives the setup and hold
slack of each stage against run 007.

===================================  ===============  ===============
Stage, setup / hold (ps)             Run 007          Run 009
===================================  ===============  ===============
Placement, ideal clocks              -66.3            -60.8
After cloning and repair             -28.0            -32.9
Clock tree and repair                +10.0 / +9.9     +8.9 / +9.3
Global route (overflow 0)            -1.06 / +8.5     -0.79 / +9.4
Detailed route, extracted            -3.7 / -1.6      -9.8 / -2.1
Functional ECO                       +4.3 / +9.95     +3.5 / +8.3
Sign-off, SS setup / FF hold         +5.4 / +9.2      +3.5 / +7.5
===================================  ===============  ===============

Detailed routing ended with 0 violations after 37 minutes of routing
(peak 21.8 GB).

4 ECO
=====

.. code-block:: text

   ECO func: worst setup slack -9.8 ps, worst hold slack -2.1 ps
   ECO func: 20 slew and capacitance violations
   [INFO RSZ-0032] Inserted 53 hold buffers.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   ECO func: net7547 split, 68 of 135 loads to eco_split_0_place7548 (BUFx24_ASAP7_75t_L)
   ECO func: 175 nets touched, 0 of them still routed

   ECO shift: worst setup slack 654.7 ps, worst hold slack -1.9 ps
   ECO shift: 0 slew and capacitance violations
   ECO shift: 10 nets touched, 0 of them still routed

The functional pass ended at +3.5 ps of setup and +8.3 ps of hold with
no slew or capacitance violation after its route and extraction. The
split net had left 20 pins at 328 ps in run 008. The wire guard found
no touched net still routed in either pass. The two passes took 19 and
20 minutes, 13 of each in the detailed router.

5 Sign-off
==========

``signoff run signoff/fme.toml --record`` (signoff 1.6d) took 11
minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fme: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

It rewrote ``runs/signoff.csv``. The table below gives every check.

================  =========  ==================================================
Check             Verdict    Figure or note
================  =========  ==================================================
lock              PASS       limits equal the locked copy
design            PASS       14 of 14 items
bench             PASS       15 of 15 items; block 4,415.9 cycles, cost latency 21
coverage          PASS       lines 99.8%, branches 98.7%
mutants           PASS       30 of 30, 16 of 20 control mutants
gatesim           PASS       synthesized and final netlists, four starts each
size              PASS       61,379 logic cells (at most 150,000)
equiv             PASS       8,238 registers, 102 outputs, 1,022 macro inputs
rtl               PASS       8,212 of 8,216 registers proved, 4 on 20,000 random cycles
structure         PASS       7 of 7 items
crossings         PASS       55 crossings, 0 unlisted
placement         PASS       70,008 cells, utilization 59.3%
macros            PASS
grid              PASS
routing           PASS       0 violations, 0 opens; no signal above M7
antenna           N/A        the kit has no antenna rules
power             PASS       51.3 mW on the workload at TT (macros 19.3 mW)
ir                PASS       VDD 1.45% (10.1 mV), VSS 1.28% (9.0 mV)
drc               PASS       0 violations; 24,391 markers in rules that stock blocks break too
lvs               PASS       0 shorts, 0 of 70,142 nets open
corners           PASS
parasitics        PASS       every loaded net extracted at SS, TT, FF
clocks            PASS       skew 27.0 ps, port skew 16.2 ps (at most 44.45), clock slew 27.7 ps
sdc               PASS
constrained       PASS
exceptions        PASS       19 exceptions over 578 endpoints, each with a reason
electrical        PASS       worst slew 279.8 ps at FF (320), worst load 12.4 fF (23.04); every port buffered
slack             PASS       setup +3.5 ps at SS func; hold +7.5 ps at FF
goals             PASS       block cycles 4,415.9, cost latency 21, die 20,477.4 um2
record            N/A        written by --record
================  =========  ==================================================

The table below gives the slack by mode and corner (ps).

==========  ======  ======  ======  ======  ======  ======
Mode        SS su   SS ho   TT su   TT ho   FF su   FF ho
==========  ======  ======  ======  ======  ======  ======
func        +3.5    +24.8   +126.9  +14.8   +181.1  +7.5
shift       +661.6  +24.8   +735.3  +14.8   +776.7  +7.5
==========  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs from ``u_step.center_batch_q`` to
``u_step.center_col_seen[16]``, and the worst hold path at FF from
``desc_data[98]`` to ``u_step.u_queue.entry_q[1][98]``.

6 Own checks
============

``make backend-checks`` ran after the sign-off run, on the final
database, netlist and views:

.. code-block:: text

   XCHECK PASS: 511 samples, every control output known
   SCAN PASS: 16 chains, 2086 bits compared, longest chain 515
   MEASURE PASS
   stage_slack: PASS 15 stages and 12 other rows hold 8224 flops and 18 latches, each in one row
   clone_chains: PASS 37 registers and 142 copies, every one on a chain
   VIEWS PASS  12 of 12 items passed

The table below gives the targets that ``scripts/measure_targets.tcl``
measured.

==========================  ========================  ==================
Target                      Value                     Limit
==========================  ========================  ==================
Utilization at floorplan    55.9%                     56% +/- 1
Die ratio                   1.6000:1                  1.6:1, half a site
Core ratio                  1.6238:1                  (reported)
SLVT share                  9.4% (6,581 of 70,008)    at most 32%
Scan chains                 513 to 515 flops (0.4%)   16, within 10%
Scan flops on chains        8,218 of 8,218            all
Pins off their side         0 of 425                  0
Signal wires above M7       0                         0
==========================  ========================  ==================

The views check found the LEF size equal to the die, every pin on its
edge and layer, the supply pins on M9 and VDD and VSS as ``pg_pin``
groups in every Liberty view. The least margin of a Liberty arc against
its port budget at SS was +14.4 ps (``s_win_*`` outputs). The stage
slack table (``runs/stage_slack.rst``) and the clone list
(``runs/clone_list.rst``) are this run's generated files. The failure
of the die ratio check on a bad outline is in run 008's record, and the
other checks' failure runs were made on run 007's build.

7 Stage times
=============

Stage times at 8 threads, from the databases' dates. The CI run of
commit 1c7db60 ran beside detailed routing, and run 008's ECO passes,
views and sign-off run beside synthesis to global route, at a lower
priority.

==================  ========
Stage               Minutes
==================  ========
Synthesis           3
Floorplan, scan     1
Placement           16
Cloning             3
Stitching           1
Clock tree          4
Global route        5
Detailed route      37
ECO, func pass      19
ECO, shift pass     20
Fill, GDS           2
Views, picture      8
Sign-off run        11
Own checks          6
==================  ========

8 Release
=========

``signoff run signoff/fme.toml --release`` ran on this run's database
in its clone, at commit 1c7db60 with the ``runs/signoff.csv`` that
``--record`` had written, and took 11 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

It ran again at commit 3abb918, which adds this record, the README and
the generated tables and changes no input of a check, with the same
verdict: ``SIGNOFF PASS fme: 29 passed``. Release 1.0 is tagged
``v1.0`` on the commit that completes this record.

9 Not checked and noticed
=========================

- Margins are thin: +3.5 ps of setup at SS and +7.5 ps of hold at FF,
  both smaller than run 007's on the old outline.
- The memory timing rests on a typical-only model derated by 10%.
- The ECO passes take about 20 minutes each, most of it a full pass of
  the detailed router over the design for a few dozen changed nets.
- The flow's own IR estimate (default activity at SS) stays far above
  the sign-off figure at the workload's power; the grid was not tuned.
- The mutant proofs of ``tests/formal/`` did not run in this run.
