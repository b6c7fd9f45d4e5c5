.. ====================================================================
.. 010-breakdown.rst  Area and power of release 1.0 by unit and class
.. ====================================================================

============================================================
Run 010: area and power of release 1.0, and its enable logic
============================================================

1 Run
=====

No stage of the flow ran. ``scripts/breakdown.py`` read the files of
run 009, the release run of 1.0 at commit 1c7db60, in that run's
checkout, which ``--run 1.0=`` named:

.. code-block:: text

   python3 scripts/breakdown.py --run 1.0=<run 009 checkout> \
     --output build/breakdown/1.0.rst

It read the synthesized netlist that the floorplan reads
(``build/fme/synth/fme_synth.v``, the copy of the synthesis output
``1_2_yosys.v``), the floorplan log, the final netlist
``build/fme/final/fme_final.v``, and the per-instance power table, the
activity and ``report.json`` of the sign-off folder
``build/signoff-full``, with the limits. Areas are the Liberty areas of
the TT views of the L, R and SL cells and of ``fakeregfile_128x64``.
The SHA-256 sums of the synthesized netlist and of ``fme_final.odb``
equal those that the report lists as its inputs. The power table names
every instance of the final netlist with the same cell, and its other
244,358 rows are fill and tap cells at zero power. The floorplan log
gives the 8,082 flops, 8,780.1 um2 of cells and 1,966.3 um2 of memories
that the script computes from the netlist. The run took 26 s and
0.6 GB. Its record stayed in the build folder, and the tables below are
taken from it.

2 Estimate
==========

The estimate for release 1.1 held that 7,100 of the 8,082 flops have an
enable, that each gets a feedback mux at its D pin (an AO21, OA21, AOI21
or OAI21 that reads the flop's own QN), and that this logic is 900 to
1,300 um2 of cells, or 1,600 to 2,300 um2 of die at 56% utilization.
The table below sets each claim against the netlist.

===============================  ======================  ==================================
Claim                            Estimate                Run 009 synthesized netlist
===============================  ======================  ==================================
Flops                            8,082                   8,082
Flops with an enable             7,100                   7,100 (6,856 ``$_DFFE_PP_``,
                                                         121 ``$_SDFFE_``, 123 ``$_SDFFCE_``)
Flop area                        2,357 of 10,117 um2     2,356.7 of 10,117.2 um2 (23.3%)
Mux cell at D: AO21, OA21,       3,769, 1,873, 834, 249  3,704, 1,875, 869, 285,
AOI21, OAI21                                             and 235 of other types
Mux cells that read QN           every one               799 of 6,968
Enable logic                     900 to 1,300 um2        996.2 um2 (10,611 cells)
Die saving at 56%                1,600 to 2,300 um2      1,815.0 um2, 1,721.6 with gates
===============================  ======================  ==================================

The estimate is confirmed in size and corrected in structure. The cell
at the D pin reads the QN itself on 799 flops only. On the others the QN
enters one level down, through a NOR2, NAND2 or INV that feeds the D-pin
cell alone. Taken as worded (cells within two levels that read their
flop's QN), the rule finds 577.7 um2, because it leaves out the D-pin
cell. Counting every cell on a path of at most two cells from QN to D
gives 1,114.9 um2 over all flops, and 996.2 um2 over the flops with an
enable, with buffers passed and adders and cells with other loads left
out. That figure is the enable-mux class below. The wider figure also
takes in the next-state logic of counters and state machines, which
gating keeps. On 132 flops with an enable no such path was found, and
their enable logic is not counted, so 996.2 um2 is slightly low.

3 Area by unit and class
========================

A flop, gate or memory belongs to the unit its name starts with. Any
other cell, and a flop without a name, joins the unit of the named flops, gates and memories that
its output reaches first, breadth-first through its fanout, ties going
to the unit with most of them, and scan pins do not count as reached.
The table below gives the areas in um2.

===================  =======  ==========  ======  ========  ======  ===========  =======  ========
Unit                 Flops    Enable mux  Clock   Memories  Adders  Buffers and  Other    Total
                                          gates                     inverters    logic
===================  =======  ==========  ======  ========  ======  ===========  =======  ========
loader               76.1     42.8        0.0     0.0       0.0     5.2          13.4     137.6
hfilter              383.5    180.8       0.0     0.0       82.0    102.5        830.4    1,579.2
vfilter              797.5    304.7       0.0     0.0       125.2   238.4        1,644.2  3,110.0
cost                 317.3    189.7       0.0     0.0       87.4    63.4         344.3    1,002.1
step                 594.9    205.9       0.0     0.0       30.6    127.3        916.9    1,875.5
apb                  185.5    72.3        0.0     0.0       0.0     43.9         139.9    441.5
memories             0.3      0.0         9.8     1,926.3   0.0     7.7          21.0     1,965.1
reset synchronizers  1.7      0.0         0.0     0.0       0.0     0.3          0.0      2.0
top glue             0.0      0.0         0.0     0.0       0.0     4.2          0.0      4.2
Total                2,356.7  996.2       9.8     1,926.3   325.2   592.9        3,910.1  10,117.2
===================  =======  ==========  ======  ========  ======  ===========  =======  ========

The enable muxes are 9.8% of the synthesized area, and 12.2% of it
without the memories. Of their 996.2 um2, 325.0 are AO21, 194.0 OA21,
156.5 NOR2, 125.4 NAND2 and 102.3 AOI21. The 0.3 um2 flop of the
memories is an unnamed flop whose fanout reaches a memory first.

4 Saving and die
================

The die follows the floorplan's rule: LEF areas, every DFFHQN flop at
the size of SDFHx1, 56% utilization, a 1.6:1 die and 2.16 um margins.
The rule gives run 009's die exactly. Gating removes the enable muxes
and adds one ICGx4 (0.306 um2) per register bank, taken as a register
name without its last bit index. The 210 banks need 64.3 um2 of gates.
The table below gives the die that each case predicts.

==========================  ==========================  ==================  ==================
Figure                      Release 1.0                 Without muxes       Muxes out, gates in
==========================  ==========================  ==================  ==================
Cells and memories (LEF)    10,746.4 um2                9,750.2 um2         9,814.5 um2
Die                         181.008 x 113.130 um        172.800 x 108.000   173.232 x 108.270
Die area                    20,477.4 um2                18,662.4 um2        18,755.8 um2
Saving                                                  1,815.0 um2         1,721.6 um2
==========================  ==========================  ==================  ==================

The expected saving is therefore 932 um2 of cells (996.2 less 64.3 of
gates) and 1,722 um2 of die, 8.4% of it. Of the 210 banks, 42 hold a
single flop, whose gate is larger than its mux, so these are better
left ungated. By unit, the enable logic is 304.7 um2 in vfilter, 205.9
in step, 189.7 in cost, 180.8 in hfilter, 72.3 in apb and 42.8 in
loader.

5 Power by group
================

The sign-off power check groups an instance as clock when a clock
reaches one of its outputs, as sequential when the timer counts it as a
register, and as macro when it is a macro. Every other instance is
combinational. After writing ``instances.tsv`` it adds
``power.macro_mw`` of the limits (2.0 mW per ``fakeregfile_128x64``)
to each of the seven memories, 14.0 mW in all, so the table alone sums
to 37.278 mW with 5.331 mW of memories.

The first version of the script traced the tree back from the clock
pins and came out 0.327 mW short on the clock group (9.844 against
10.171 mW). The difference is the 623 dummy loads (``clkload*``
inverters with no output net) that the tree builder adds, which a clock
reaches but no clock pin follows. The tree is now traced forward from
the clock ports as the timer propagates a clock. The table below
compares the groups with the report (mW).

====================  ========  ===========  ======
Group                 Script    report.json  Match
====================  ========  ===========  ======
Clock tree            10.171    10.171       yes
Registers             13.668    13.668       yes
Combinational logic   8.108     8.108        yes
Memories              19.331    19.331       yes
Total                 51.278    51.278       yes
====================  ========  ===========  ======

Every group matches to 0.001 mW, inside the 1% that the script
requires.

6 Power by unit
===============

The table below gives the power by unit and group on the sign-off
workload at TT (mW), from the 70,015 instances of the final netlist.

===================  ==========  =========  =============  ========  ======
Unit                 Clock tree  Registers  Combinational  Memories  Total
===================  ==========  =========  =============  ========  ======
loader               0.254       0.346      0.007          0.000     0.607
hfilter              1.778       2.279      2.108          0.000     6.164
vfilter              3.322       5.516      4.253          0.000     13.091
cost                 1.331       1.917      1.295          0.000     4.544
step                 2.340       2.772      0.030          0.000     5.142
apb                  0.782       0.827      0.002          0.000     1.610
memories             0.037       0.001      0.352          19.331    19.722
reset synchronizers  0.000       0.004      0.000          0.000     0.004
top glue             0.327       0.004      0.062          0.000     0.393
Total                10.171      13.668     8.108          19.331    51.278
===================  ==========  =========  =============  ========  ======

The clock tree of the top glue is the dummy loads, which drive nothing.
The step controller's logic barely switches on this workload, so its
power is nearly all clock and register power.

7 Power effect of gating
========================

Two figures can be read from the power table directly. The 10,601
enable-mux cells of the final netlist draw 0.748 mW, which gating
removes. The leaf clock cells (713, 8.179 mW) are divided among the
flops they drive, which gives 7.214 mW to the 7,218 flops with an
enable, clones included.

The clock-pin power of a flop cannot be read, because the table gives
one internal power per instance, clock and data together. It was
estimated as the intercept of each flop's internal power against the
share of cycles in which its QN changes (from the activity), fitted per
cell and clock, which gives 1.349 uW per SDFHx1 flop on clk and
0.125 uW on pclk. That puts 9.847 mW of the 11.216 mW internal power of the enabled flops on
their clock pins.

The enabled flops change in 12.7% of the cycles and their banks in
19.9%. A gate must open at least in the cycles its bank changes, which
bounds what gating can save. The table below gives the bound.

=================================  ===========  =====================
Figure (mW)                        Release 1.0  Saved at most
=================================  ===========  =====================
Enable-mux cells                   0.748        0.748
Clock pins of the enabled flops    9.847        7.866
Leaf clock cells of those flops    7.214        5.769
Total                              17.809       14.383 (28% of 51.3)
=================================  ===========  =====================

The bound holds only if every enable is asserted exactly when its bank
changes. How often each enable is asserted is not in the table or named
in the activity, so the real saving was not estimated. Each 10% of
cycles in which the gates stay open beyond the bound gives back about
1.7 mW. The power of the 210 new gates was not estimated either. The 14
memory gates (ICGx8DC) draw 0.037 mW together, 2.7 uW each. The clock
tree above the leaves (1.992 mW) is kept, and the tree that the tree
builder makes around the new gates will differ from this one.

8 Failing inputs
================

Each check of the script was run once on a scratch copy of run 009's
files with one input spoiled, and each ended ``breakdown: FAIL`` with
status 1 and no record. With the report's clock group raised by 2%:

.. code-block:: text

   breakdown: bad clock tree             10.171 mW, report   10.374 mW  FAIL, off by more than 1%
   breakdown: FAIL the power groups do not match the sign-off report; no record written

The other spoiled inputs were a comment line added to the synthesized
netlist (hash check), a floorplan log with 8,700.0 um2 of cells (log
check), a power table without ``u_step.center_batch_q`` (name check), a
clock leaf buffer turned into an AND2 in the netlist alone (cell check)
and in the power table too (clock trace), a missing activity file, an
unparsed ``@@`` in the final netlist and a Liberty folder without the
kit's files. Each failed with its own message.

9 Not checked and noticed
=========================

- No 1.1 netlist or database was available, so the before-and-after mode
  ran only with run 009 on both sides, where every change is zero, and
  the area-only mode ran on run 009's netlist alone.
- The saving assumes that synthesis of 1.1 drops exactly the enable-mux
  cells. Synthesis will restructure the surrounding logic, and the 132
  enabled flops without a counted mux may add a little.
- The gate count takes one gate per register name, which is not
  necessarily the enable structure of the RTL.
- Four unnamed flops that come from ``fme_step.sv`` by their source
  attribute reach hfilter flops first and are counted in hfilter
  (1.2 um2).
- Power is at TT on the sign-off workload only. The memories' 14.0 mW
  is the limits' figure, not a measurement.
