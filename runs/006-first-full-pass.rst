.. ====================================================================
.. 006-first-full-pass.rst  First pass from RTL to GDS
.. ====================================================================

==============================================
Run 006: first pass from RTL to GDS
==============================================

1 Run
=====

The RTL of commit efbc89d (the memory clock gates of run 005) was taken
through every stage of the flow on 8 threads, from synthesis to the GDS
and the hand-off views, with the scripts of commit 85cb972. Each stage
wrote its database, and no stage was run twice. The stages took the
times below.

==================  ========  ==========================================
Stage               Minutes   Database
==================  ========  ==========================================
Synthesis           5         ``synth/fme_synth.v``
Floorplan, scan     1         ``floorplan``, ``scan``
Placement           14        ``place``
Cloning             10        ``clone``
Stitching           2         ``stitch``
Clock tree, repair  9         ``cts``
Global route        8         ``grt``
Detailed route      75        ``route``
ECO, shift pass     33        ``eco``
Fill, GDS, netlist  10        ``final``
Views               10        ``views``
Sign-off run        18        ``build/signoff-full``
==================  ========  ==========================================

The stages ran as ``make flow``, ``make grt``, ``make route``, ``make
finish`` and ``make views picture`` in one build folder, in which every
stage was rebuilt because the RTL had changed. They did not run as one
``make signoff`` from an empty checkout. The sign-off run was started
by hand, with ``--record``, from the final database.

2 RTL freeze
============

This RTL is frozen. The synthesized netlist has 66,550 cells and 8,082
flops. Counted with every flop at the scan flop's area, it needs
8,780.1 um2 of cells and 1,966.3 um2 of memories. At 56% and 1.6:1 the
floorplan stage computes the outline below, rounded to whole sites and
rows.

=====================  ==========================
Figure                 Value
=====================  ==========================
Core                   175.230 x 109.620 um
Die                    179.550 x 113.940 um
Die area               20,458 um2
Aspect ratio (core)    1.599:1
Utilization            55.9%
=====================  ==========================

3 Placement and cloning
=======================

Placement ended at -67.4 ps of setup slack at SS with ideal clocks.
Cloning took 37 of 342 candidate registers into 148 copies, and the
timing repair that follows it reached -17.3 ps (TNS -175 ps). The
placement global route had no overflow, with M2 at 30% and M3 at 21%
of their capacity. Stitching made 16 chains of 513 to 515 flops, and
buffered ``scan_en`` with 906 buffers in the repair that follows.

4 Clock tree
============

The register tree has 819 buffers (712 at the leaves), five or six
levels deep. The 14 memory clock gates were placed at their memories'
clock pins and hung on leaves 3.2 to 5.1 um away:

.. code-block:: text

   cts: 14 clock gates taken off the clock
   cts: u_mem_w0.u_read_gate.u_icg on clknet_leaf_14_clk, 3.5 um away
   [INFO CTS-0099]  Sinks 8803
   [INFO CTS-0102]  Path depth 5 - 6

At SS with placement parasitics, the 8,172 register clock pins are
reached between 260 and 287 ps (mean 272 ps, by the sign-off command's
own arrival measure), and the memory clock pins at 346 to 366 ps with
42 to 45 ps of slew. The enable path into ``u_mem_w0.u_read_gate`` has
513 ps of slack.

Repair after the tree, with the SDC read again once the tree is built,
went from -45.3 ps to +10.0 ps of setup slack and inserted 1,223 hold
buffers for 1,281 hold endpoints, most of them short chain links.

5 Global route
==============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              470751        199710           42.42%             0 /  0 /  0
   M3              637663        194885           30.56%             0 /  0 /  0
   M4              493382         83534           16.93%             0 /  0 /  0
   Total          2757524        541815           19.65%             0 /  0 /  0

Repair on global-route parasitics went from -50.3 ps to 0.0 ps, with
139 more hold buffers. After the incremental route the stage ended at
-0.9 ps of setup slack (TNS -3.0 ps) and +10.0 ps of hold slack, with no
overflow, so detailed routing was started.

6 Detailed route
================

The router met no overflow and converged in seven iterations:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 12111 violations.
       Completing 100% with 1678 violations.
       Completing 100% with 991 violations.
       Completing 100% with 15 violations.
       Completing 100% with 0 violations.
   Total wire length = 317166 um.
   Total number of vias = 698791.
   [INFO DRT-0267] cpu time = 07:32:38, elapsed time = 01:02:48, memory = 19174.61 (MB), peak = 21750.09 (MB)

No signal wire lies on M8 or M9; M7 carries 1,033 um. With parasitics
extracted from the routed database, setup slack at SS was -2.3 ps on
one endpoint (``u_step.res_data[61]``) and hold slack +3.9 ps at FF in
the functional mode. 23 pins on one net broke the 320 ps slew limit, at
up to 332 ps: a BUFx24 repair buffer (``place6812``) drives 161 loads.

7 ECO
=====

The functional ECO pass (``ECO_MODE=func``) repaired slew with
``repair_design`` on the extracted database, then setup:

.. code-block:: text

   ECO func: worst setup slack -2.3 ps, worst hold slack 3.9 ps
   ECO func: 23 slew and capacitance violations
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO func: 10 nets touched, 7 routed nets cleared

After its incremental route and extraction the pass was worse than its
input: setup slack -39.8 ps (TNS -437 ps) and 62 slew misses at up to
399 ps, on the same loads. The resizer sized the three new buffers with
wire-load estimates, since the new nets had no parasitics, and the
routed wires to them were longer than it assumed. The pass was set
aside, and the shift pass was run on the routed database instead
(``make finish ECO_SHIFT_INPUT=build/fme/route/fme_route``). The fix is
to leave more slew margin in the global-route repair, so that no slew
repair is needed after routing, and to estimate the new nets before any
post-route ``repair_design``. Neither has been run yet.

The shift pass found the scan paths that the functional flow had not
repaired:

.. code-block:: text

   ECO shift: worst setup slack 594.1 ps, worst hold slack -31.0 ps
   ECO shift: 123 nets touched, 0 routed nets cleared

The shift pass inserted hold buffers on 123 nets, and the incremental
route ended with no violation. The functional figures of its output
are those of the routed database: setup -2.5 ps at SS and hold
+4.4 ps at FF, with the same 23 slew misses. Shift hold went from
-31.0 ps to +9.9 ps.

8 Finish
========

Fill, the final netlist, the DEF, the SPEF and the GDS were written
from the ECO database, and the GDS was streamed by KLayout with the
LEFs found. The flow's own static IR estimate, at its default activity
and the slow corner (178 mW), was 6.9% on VDD and 6.6% on VSS with the
feed points that ``analyze_power_grid`` chooses. The sign-off command
judges the drop at the workload's power instead (below). The views
(LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF, and both SDCs)
were written, one openroad session for each corner.

9 Sign-off
==========

``signoff run signoff/fme.toml --record`` (signoff 1.6d) took 18
minutes, with the configuration of commit 5c4521a. It wrote ``runs/signoff.csv`` from this run. Its verdict was
``SIGNOFF FAIL``, because the pending list still held rows from run 004
for checks that now pass. With those rows removed the open items are
the two below. The table gives every check.

================  =========  ==================================================
Check             Verdict    Figure or note
================  =========  ==================================================
lock              PASS
design            PASS       14 of 14 items
bench             PASS       15 of 15 items; block 4,415.9 cycles, cost latency 21
coverage          PASS       lines 99.8%, branches 98.7%
mutants           PASS       96.7% of 30, 80% of 20 control mutants
gatesim           PASS       synthesized and final netlists, four starts each
size              PASS       66,543 cells, 61,379 logic cells
equiv             PASS       with scan_en and test_mode held low
rtl               PASS       4 of 25,636 points on 20,000 random cycles
structure         PASS       3 latches, 16 constant outputs, 24 unread inputs listed
crossings         PASS       54 crossings
placement         PASS       70,245 cells, utilization 59.9%
macros            PASS
grid              PASS       VDD over 8 and VSS over 9 M9 pin shapes
routing           PASS       0 router violations; no signal on M8 or M9
antenna           PASS       the kit has no antenna rules
power             PASS       51.3 mW on the workload at TT (macros 19.3 mW)
ir                PASS       1.89% (13.2 mV)
drc               PASS       0 violations; 23,821 markers in 16 rules that stock blocks break too
lvs               PASS       metal and vias traced to the cells' pins (no ASAP7 LVS deck)
corners           PASS
parasitics        PASS
clocks            PASS       skew 30.2 ps, port skew 14.2 ps, clock slew 25.8 ps
sdc               PASS
constrained       PASS
exceptions        PASS       19 exceptions over 576 endpoints
electrical        open       23 slew misses at FF (332.5 ps against 320); 31 ports with no buffer
slack             open       setup -1.5 ps at SS in func; hold +4.4 ps
goals             PASS       block cycles 4,415.9 (at most 4,700), cost latency 21 (at most 22)
record            written    15 figures
================  =========  ==================================================

A second full run, without ``--record`` and with the pending list
reduced to the two open rows, ended as follows (19 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN fme (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults

The one setup miss is at SS in the functional mode:

.. code-block:: text

   fail setup/func/SS: -0.00151 ns (at least 0), res_ready to u_step.res_data[61]$_DFFE_PP_/D;
        1 of 17105 endpoints miss, by 0.00151 ns in all

Setup slack at TT and FF in func is +92.9 ps and +147.1 ps, and shift
setup is +573.6 ps or more. Hold is +4.4 ps at FF, +14.4 ps at TT and
+24.9 ps at SS in both modes.

The electrical check found 31 ports that meet logic with no buffer
between, since the flow inserted no port buffers. Placement and
stitching now buffer every signal port (commit e212acf); a run of those
stages on this run's scan database left no port unbuffered, but it has
not been routed.

10 Own checks
=============

``make backend-checks`` ran on the final database and netlist. Each
check passed:

.. code-block:: text

   XCHECK PASS: 511 samples, every control output known
   SCAN PASS: 16 chains, 2086 bits compared, longest chain 515
   MEASURE PASS
   clone_chains: PASS 37 registers, every copy on a chain

The scan shift simulation (Icarus, the final netlist with Liberty cell
models) failed as it must with the SI of a flop in chain 5 held low
(``--break-chain 5``, broken at ``u_apb.rate_col_q[12][5]``). The
clone check first failed on three copies whose SI now comes through a
hold buffer, because it took only a flop, a lockup latch or a port as a
chain driver. It now follows buffers back to the driver, passes on the
final database, and still fails on a copy of it with the SI of
``u_vfilter.valid_s06_q`` copy 3 disconnected.

The target measurement gave the figures below.

==========================  ========================  ==================
Target                      Value                     Limit
==========================  ========================  ==================
Utilization at floorplan    55.9%                     56% +/- 1
Utilization, final          59.9%                     (reported)
SLVT share                  9.3% (6,537 of 70,245)    at most 32%
Scan chains                 513 to 515 flops (0.4%)   16, within 10%
Scan flops on chains        8,218 of 8,218            all
Pins off their side         0 of 425                  0
Signal wires above M7       0                         0
clk insertion, SS / FF      246.0 / 143.6 ps          (reported)
clk skew, SS / FF           30.2 / 26.0 ps            (reported)
pclk insertion, SS / FF     71.7 / 40.8 ps            (reported)
==========================  ========================  ==================

11 Stage slack and cloned registers
===================================

The worst setup slack of each pipeline stage on the final database,
with its extracted parasitics at SS, from ``scripts/stage_slack.tcl``:

=====  =========  ==========
Stage  Registers  WNS (ps)
=====  =========  ==========
s00    20         379.1
s01    268        339.8
s02    254        5.3
s03    468        17.9
s04    164        7.8
s05    129        20.5
s06    679        14.5
s07    224        16.1
s08    47         20.3
s09    70         104.2
s10    67         23.4
s11    250        19.4
s12    70         23.6
s13    24         25.0
=====  =========  ==========

The one failing endpoint of the design, ``u_step.res_data[61]``, is a
result register of the step controller from the ``res_ready`` port,
which has no stage in its name and is not in the table.

``scripts/clone_chains.tcl`` lists every cloned register with its sinks
when it was cloned and the loads of each copy on the final database.
The widest ones are:

.. code-block:: text

   Register                         Sinks Copies  Sinks per copy                   Loads per copy after repair
   u_cost.valid_s10_q                1250      8  156 156 156 157 156 156 156 157  2 18 23 39 2 29 27 39
   u_hfilter.col_first_s01_q          255      8  31 32 32 32 32 32 32 32          2 33 33 33 33 33 33 33
   u_vfilter.valid_s06_q              317      8  39 40 39 40 39 40 40 40          4 10 10 9 11 14 8 8

The full list of 37 registers is the check's output
(``make clone-chains``).

12 Not checked
==============

The run was not one ``make signoff`` from an empty checkout, so the
rebuild from committed files alone is still to be shown. The
functional ECO pass made the design worse and was set aside, so the
remaining slew misses and the setup miss had no ECO. The port buffers
and the larger slew margin at global route are committed and have not
been carried through routing. The memory timing rests on a typical-only
model derated by 10%. The flow's own IR estimate (6.9%) and the sign-off
figure (1.89%) differ in power and feed points, and the grid was not
tuned further.
