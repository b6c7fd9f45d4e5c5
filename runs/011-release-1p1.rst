.. ====================================================================
.. 011-release-1p1.rst  Release 1.1: gated register banks, one make run
.. ====================================================================

=====================================================================
Run 011: release 1.1 with gated register banks, one uninterrupted run
=====================================================================

1 Run
=====

One uninterrupted ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 60a6a67 with
an empty build folder and an empty HOME, and the locked limits beside
the clone, so that the lock check ran. It started at 04:43 UTC.
The sign-off run ended ``SIGNOFF PASS`` at 07:56, and the own checks
ran after it. The run took 205 minutes in all and make ended with
status 2, because the views check failed on four outputs under a rule
stricter than the budget definition (section 8). No stage was started
by hand, and no database came from another run.

Commit 60a6a67 carries the release 1.1 RTL (frozen at f10e6b3), in
which 127 register banks are clocked through ICGx4 gates instead of
holding their value through an enable multiplexer, and two flow changes
that the gating needed: the bank gates stay on the clock while the tree
is built, and after the tree each gate whose bank arrives early gets
delay buffers in front of its CLK pin.

2 Cause and fix
===============

Run 010 found 996.2 um2 of enable multiplexers in front of 7,100 of the
8,082 flops of release 1.0, 9.8% of the synthesized area. Gating each
bank removes them. Synthesis of the gated RTL gave 8,969.1 um2 in
54,031 cells (10,117.2 um2 and 66,543 cells in release 1.0), and the
floorplan rule derived a die of 18,383.5 um2 from it.

A trial of the same RTL without the balancing step (commit f10e6b3,
placed and routed globally in the working build) showed what the gates
do to the tree. The tree builder put the 127 gate CLK pins on a tree of
their own and balanced it only coarsely against the 1,143 ungated
registers, so at SS the register arrivals spread from 337 to 417 ps
between the 5th and 95th percentile (1.0: 27 ps of skew in all). Global
route ended at -25.8 ps, on a path from a late ungated flop
(``u_hfilter.hout_hrow``, 423 ps) into the early s06 product bank
(315 ps), and hold repair after the tree inserted 4,860 buffers.

``flow/scripts/cts.tcl`` now measures, after the tree, the mean
arrival of each gate's bank against its clock's mean register arrival,
and puts one BUFx2 in front of the gate for every 14 ps that the bank is
early, in two rounds. On the same stitched database this narrowed the
spread to 384 to 417 ps.

.. code-block:: text

   cts: balance round 1, clk target 376.2 ps
   cts: balance round 1, pclk target 151.9 ps
   cts: balance round 1, 33 delay buffers
   cts: balance round 2, clk target 388.8 ps
   cts: balance round 2, pclk target 151.9 ps
   cts: balance round 2, 22 delay buffers
   cts: 55 delay buffers in front of bank gates

The step only adds delay, and the buffers' delay came out larger than
the 14 ps assumed, so some banks overshoot. The s06 product bank moved
from 315 to about 410 ps, and the worst path at global route became the
s06 to s07 pair sums (-22.7 ps), whose capture bank stayed at 341 ps.

3 Outline
=========

The outline is derived from the release 1.1 netlist by the rule of the
design specification, section 7.1. The table below compares it with
run 009 (release 1.0).

======================  =========================  =========================
Outline                 Run 009 (1.0)              Run 011 (1.1)
======================  =========================  =========================
Cells and memories      8,780.1 + 1,966.3 um2      7,631.4 + 1,966.3 um2
Die                     181.008 x 113.130 um,      171.504 x 107.190 um,
                        1.6000:1, 20,477.4 um2     1.6000:1, 18,383.5 um2
Core                    176.688 x 108.810 um,      167.184 x 102.870 um,
                        1.6238:1, 19,225.4 um2     1.6252:1, 17,198.2 um2
Starting utilization    55.9%                      55.8%
Final utilization       59.3%                      62.0%
======================  =========================  =========================

The die is 1,093.9 um2 (5.3%) under the release 1.1 goal of 19,000 um2
and 2,093.9 um2 (10.2%) smaller than release 1.0.

4 Stages
========

The table below gives the setup and hold slack of each stage against
run 009, from the stages' summary reports (SS setup, FF hold).

===================================  ===============  ===============
Stage, setup / hold (ps)             Run 009          Run 011
===================================  ===============  ===============
Placement, ideal clocks              -60.8            -53.5
After cloning and repair             -32.9            -23.9
Clock tree and repair                +8.9 / +9.3      -2.1 / -13.1
Global route (overflow 0)            -0.79 / +9.4     -22.7 / +7.8
Detailed route, extracted            -9.8 / -2.1      +7.5 / +2.1
Functional ECO                       +3.5 / +8.3      +7.5 / +2.1, untouched
Shift ECO, shift hold before         -1.9             -27.6
Sign-off, SS setup / FF hold         +3.5 / +7.5      +6.8 / +8.8
===================================  ===============  ===============

Hold repair after the tree stopped at -13.1 ps with 75 buffers
(``RSZ-0064``), and the repair at global route closed it with 148 more.
Detailed routing ended with 0 violations after 75 minutes
(peak 20.5 GB), against 37 minutes in run 009, on a die 10%
smaller with 131 clock nets. Setup improved by 30 ps from global route
to the extracted route, so the functional ECO pass found nothing to
repair and passed the database through.

The shift ECO pass is the first to time the gated banks in shift mode,
because it lifts the case analysis on ``scan_en`` in its own session
(design specification, section 4.5). It found 27.6 ps of shift hold to
repair:

.. code-block:: text

   ECO shift: worst setup slack 718.7 ps, worst hold slack -27.6 ps
   ECO shift: 0 slew and capacitance violations
   [INFO RSZ-0046] Found 170 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 152 hold buffers.
   ECO shift: 359 nets touched, 0 of them still routed

The router then needed 44 minutes for the 359 touched nets (1,030
violations after the first pass, 0 after the fifth), against 13 in run
009, so the pass took 52 minutes in all.

5 Sign-off
==========

``signoff run signoff/fme.toml --record`` (signoff 1.6d) took 13
minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 592 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``. The table below gives every check.

================  =========  ==================================================
Check             Verdict    Figure or note
================  =========  ==================================================
lock              PASS       limits equal the locked copy; tb and cases equal theirs
design            PASS       14 of 14 items
bench             PASS       15 of 15 items; block 4,415.9 cycles, cost latency 21
coverage          PASS       lines 99.8%, branches 98.4%
mutants           PASS       30 of 30, 19 of 20 control mutants
gatesim           PASS       synthesized and final netlists, four starts each
size              PASS       50,682 logic cells (at most 150,000)
equiv             PASS       8,188 registers, 102 outputs, 1,022 macro inputs
rtl               PASS       8,162 of 8,166 registers proved, 0 differences in 64 random runs
structure         PASS       7 of 7 items
crossings         PASS       9 of 9 items; gated hold and read data registers qualified
placement         PASS       62,700 cells, utilization 62.0%
macros            PASS
grid              PASS
routing           PASS       0 violations, 0 of 62,821 nets open; no signal above M7
antenna           N/A        the kit has no antenna rules
power             PASS       40.9 mW on the workload at TT (macros 19.3 mW)
ir                PASS       VDD 1.21% (8.5 mV), VSS 1.24% (8.7 mV)
drc               PASS       0 violations; 23,075 markers in rules that stock blocks break too
lvs               PASS       0 shorts, 0 of 62,823 nets open
corners           PASS
parasitics        PASS       every loaded net extracted at SS, TT, FF
clocks            PASS       skew 63.9 ps, port skew 17.8 ps (at most 44.45), clock slew 47.0 ps (60)
sdc               PASS
constrained       PASS
exceptions        PASS
electrical        PASS       worst slew 293.9 ps at SS (320), worst load 14.4 fF (23.04); every port buffered
slack             PASS       setup +6.8 ps at SS func; hold +8.8 ps at FF
goals             PASS       block cycles 4,415.9, cost latency 21, die 18,383.5 um2 (20,500 and 19,000), power 40.9 mW (51.3)
record            N/A        written by --record
================  =========  ==================================================

The table below gives the slack by mode and corner (ps).

==========  ======  ======  ======  ======  ======  ======
Mode        SS su   SS ho   TT su   TT ho   FF su   FF ho
==========  ======  ======  ======  ======  ======  ======
func        +6.8    +23.7   +133.6  +14.4   +186.7  +8.8
shift       +718.5  +23.7   +775.0  +14.4   +805.6  +8.8
==========  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs from ``u_hfilter.hout_vcoef[42]`` to
``u_vfilter.vprod_low_s06_q[274]``, and the worst hold path at FF from
``u_cost.row_coef_s10_q[25]`` to ``u_cost.block_rows_q[25]``, both in
functional and shift mode. The mean register arrival of ``clk`` at SS
is 341.3 ps (run 009: 238.3 ps).

6 Area, power and cells
=======================

``scripts/breakdown.py`` read both runs' netlists, power tables and
reports, and its power groups equal each report's. The table below
compares the main figures.

======================================  ===============  ===============
Figure                                  Run 009 (1.0)    Run 011 (1.1)
======================================  ===============  ===============
Synthesized area, um2                   10,117.2         8,969.1
  flops                                 2,356.7          2,354.4
  enable-mux cells                      996.2            13.1
  clock gates                           9.8              48.7
  memories                              1,926.3          1,926.3
  adders                                325.2            323.7
  buffers and inverters                 592.9            473.3
  other logic                           3,910.1          3,829.6
Synthesized cells                       66,543           54,031
Placed cells                            70,008           62,700
Cell area after routing, um2            9,335.8          8,606.3
Clock gates (bank / memory)             0 / 14           127 / 14
Balancing buffers at the bank gates     0                55
Cloned registers and copies             37 and 142       29 and 99
Hold buffers: tree, global route, ECO   1,518, 172, 58   75, 148, 152
Power on the workload at TT, mW         51.3             40.9
  clock tree                            10.2             6.6
  registers                             13.7             8.1
  combinational logic                   8.1              6.9
  memories                              19.3             19.3
  leakage (in the groups above)         1.0              1.0
======================================  ===============  ===============

Power fell by 10.4 mW (20%). Per unit, the vertical filter went from
13.1 to 11.4 mW, the horizontal filter from 6.2 to 4.3, the step
controller from 5.1 to 2.4, the cost stage from 4.5 to 1.9 and the APB
slave from 1.6 to 0.5 mW. The clock tree has 889 leaf cells (713) and
141 gates, and the gates draw 0.11 mW.

7 Stage times
=============

Stage times at 8 threads, from the databases' dates. The sign-off run
and the own checks followed the views.

=================================  ==========  ==========
Stage                              Run 009     Run 011
=================================  ==========  ==========
Synthesis, floorplan, scan swap    4 min       4 min
Placement                          10 min      7 min
Cloning and stitching              10 min      4 min
Clock tree                         4 min       8 min
Global route                       5 min       6 min
Detailed route                     37 min      82 min
Functional ECO                     19 min      2 min
Shift ECO                          20 min      52 min
Finish and GDS                     2 min       2 min
Views                              8 min       12 min
Sign-off                           11 min      13 min
=================================  ==========  ==========

8 Own checks
============

``make backend-checks`` ran after the sign-off run, on the final
database, netlist and views. Make ended the run with status 2, because
the views check failed:

.. code-block:: text

   XCHECK PASS: 511 samples, every control output known
   SCAN PASS: 16 chains, 2185 bits compared, longest chain 518
   MEASURE PASS
   stage_slack: PASS 15 stages and 13 other rows hold 8173 flops and 144 latches, each in one row
   clone_chains: PASS 29 registers and 99 copies, every one on a chain
   FAIL  liberty ss budgets       desc_ready: clock-to-output at 4 fF from clk 438.8 ps, limit 400.0 ps
                                  res_valid: clock-to-output at 4 fF from clk 554.6 ps, limit 445.0 ps
                                  s_src_tready: clock-to-output at 4 fF from clk 446.9 ps, limit 445.0 ps
                                  s_win_tready: clock-to-output at 4 fF from clk 457.9 ps, limit 355.0 ps
   VIEWS FAIL  19 of 20 items passed

The check held each output's clock-to-output arc, which counts from the
clock pin and so includes the tree inside the macro, to the output
budget itself. The integration notes (section 6.1) and the SDC define
the output budget as the time the chip needs between the pin and its
next capture edge, counted from the mean register arrival, and sign-off
passed every output on that basis (worst output setup +162 ps at SS, on
``res_valid``). The old rule was stricter than that definition, and
release 1.0 met it only because its tree was 100 ps shorter. The
output rule now mirrors the input rule: the arc must fit in the period
plus the earliest register clock arrival, less the budget and the setup
uncertainty. ``scripts/check_views.py`` with that rule, run by hand on
run 011's views after the run, passed 20 of 20 items (least SS margins:
inputs +2.5 ps on ``s_src_*``, outputs +117.4 ps on ``res_*``). With a
copy of the limits that gives ``res_*`` an 800 ps budget it failed on
every ``res_data`` bit (``res_data[0]``: 419.8 ps against 317.1 ps).

The table below gives the targets that ``scripts/measure_targets.tcl``
measured.

==========================  ========================  ==================
Target                      Value                     Limit
==========================  ========================  ==================
Utilization at floorplan    55.8%                     56% +/- 1
Die ratio                   1.6000:1                  1.6:1, half a site
Core ratio                  1.6252:1                  (reported)
SLVT share                  10.7% (6,714 of 62,700)   at most 32%
Scan chains                 509 to 518 flops (1.8%)   16, within 10%
Scan flops on chains        8,167 of 8,167            all
Pins off their side         0 of 425                  0
Signal wires above M7       0                         0
Insertion, clk, SS / FF     341.3 / 199.1 ps          (reported)
Skew, clk, SS / FF          63.9 / 40.8 ps            (reported)
==========================  ========================  ==================

The stage slack table (``runs/stage_slack.rst``) and the clone list
(``runs/clone_list.rst``) are this run's generated files. The stage
table's Bank-gates row holds the 127 bank gates,
and its s06 row holds the design's worst endpoint at +6.8 ps.

9 Release run
=============

``signoff run signoff/fme.toml --release --out build/signoff-release``
ran on run 011's database in its checkout after the sign-off run, with
the ``runs/signoff.csv`` that the run had recorded, and took 13 minutes:

.. code-block:: text

   SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with that file and passed.

10 Not checked and noticed
==========================

- The gated tree is long: the mean ``clk`` arrival at SS is 341 ps,
  against 238 ps in run 009, because the gate CLK pins sit on a tree of
  their own at about 300 ps and each bank's subtree follows. Skew rose
  from 27.0 to 63.9 ps, within every limit.
- The balancing step only adds delay and takes 14 ps a buffer, which
  underestimates the buffer, so some banks overshoot the mean.
- Detailed routing of the 10% smaller die took 82 minutes, and the shift
  ECO's reroute of 359 nets 44 minutes.
- The shift ECO's hold repair reads the gated banks only because it
  lifts the case on ``scan_en``. Sign-off holds the case and passed
  shift hold at +8.8 ps at FF.
- Memory paths rest on the register file's typical-only model, derated
  by 10%, as in release 1.0.
