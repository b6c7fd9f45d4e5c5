.. ====================================================================
.. integration.rst  Brioude-FME hard macro integration datasheet
.. ====================================================================

======================================
Brioude-FME hard macro integration
======================================

1 Macro
=======

``fme`` is one flat hard macro in ASAP7, placed 32 times on the
transcoder die, four in each of the eight encoder cores. It runs on two
clocks, ``clk`` at 889 ps and ``pclk`` at 10 ns, asynchronous to each
other. Either clock may run slower, provided that ``clk`` runs at least
as fast as ``pclk`` (design specification, section 5.1). Signal pins sit
on the die edges on M4 and M5, and the supply pins are M9 straps over
the whole macro. Ports, fields and registers are given in the
Brioude-FME interface specification, and function, floorplan and
clocking in the Brioude-FME design specification.

The outline, pin and supply pin figures below were read from the
floorplan database of the frozen outline, which
``flow/scripts/floorplan.tcl`` writes for the netlist synthesized at RTL
freeze. Pins and supply pins
are not moved by any later stage. Timing, insertion delay, IR drop, scan
chain and port cell figures were read from run 014, the release 1.1.2
ECO on a rebuild of release 1.1 on its frozen outline, whose sign-off
run ended ``SIGNOFF PASS``, by ``scripts/integration_figures.py``. Each
of those figures is in a table whose introducing sentence names its
run.

2 Outline and orientation
=========================

The die is the boundary that the chip places. Its size follows the
derivation in the design specification, section 7.1, and the table
below gives the result.

=========  ===========  ============  ==========  ============
Outline    Width (um)   Height (um)   Ratio       Area (um2)
=========  ===========  ============  ==========  ============
Die        171.504      107.190       1.6000:1    18,383.5
Core       167.184      102.870       1.6252:1    17,198.2
=========  ===========  ============  ==========  ============

The core sits 2.160 um inside each die edge and holds 381 rows of 3,096
sites (0.270 x 0.054 um). The band between core and die edge holds no
cells, only the signal pins.

The abstract is ``CLASS BLOCK`` with its origin and ``FOREIGN`` point at
the lower-left corner of the die, and has no ``SYMMETRY`` statement.
Every coordinate in this document is for orientation R0 (N), in which
data flow from west to east. Placed in MY, the stream and descriptor
ports face east and the result faces west.

3 Pin map
=========

Every signal pin is a 0.024 x 0.084 um shape at the die edge, at a pitch
of at least 0.096 um (two tracks). Pins on the west and east edges are
on M4, and pins on the north and south edges on M5. The table below
gives each port group with the span of its pin centers along the edge,
measured from the lower-left corner of the die (y on the west and east
edges, x on the north and south edges), and the region that the
floorplan allows the group.

=====================================  =====  =====  ====  ===================  ====================
Ports                                  Edge   Layer  Pins  Span (um)            Region (um)
=====================================  =====  =====  ====  ===================  ====================
``s_src_*``                            West   M4     43    24.828 .. 28.860     4.22 .. 28.91
``s_win_*``                            West   M4     67    50.652 .. 63.804     33.02 .. 63.88
``desc_*``                             West   M4     130   66.012 .. 102.972    65.94 .. 102.97
``res_*``                              East   M4     66    50.460 .. 56.700     22.73 .. 84.46
``clk``, ``rst_n``                     North  M5     2     85.692 .. 85.788     77.39 .. 94.11
``pclk``, ``presetn``, ``apb_*``       North  M5     83    105.852 .. 165.948   105.81 .. 166.00
``scan_en``, ``test_mode``             South  M5     2     85.692 .. 85.788     82.41 .. 89.10
``scan_in``, ``scan_out``              South  M5     32    4.284 .. 161.148     One stripe per chain
=====================================  =====  =====  ====  ===================  ====================

The pins of chain ``k`` (``scan_in[k]`` and ``scan_out[k]``) lie between
x = 4.25 + 10.449 k and x = 10.52 + 10.449 k um. ``clk`` is at x = 85.692
and ``pclk`` at x = 111.900. The 425 signal pins were counted in the
floorplan database.

4 Power
=======

4.1 Supply pins and grid
------------------------

The supply pins are the macro's own M9 straps, 1.6 um wide, running
from y = 2.151 to y = 105.039 um. Each VDD strap lies 3.2 um east of a
VSS strap, and the pairs repeat every 21.6 um, as the table below gives.

=====  =====  ============================  ============
Net    Count  Strap centers x (um)          Pitch (um)
=====  =====  ============================  ============
VSS    8      4.160 + 21.6 k, k = 0 .. 7    21.6
VDD    8      7.360 + 21.6 k, k = 0 .. 7    21.6
=====  =====  ============================  ============

The chip grid must land on these straps. Inside the macro the grid is
built as follows.

=====  =============================  ===========  ===========  ==========
Layer  Use                            Width (um)   Pitch (um)   Direction
=====  =============================  ===========  ===========  ==========
M1     Rails on the cell rows         0.018        0.54         Horizontal
M2     Rails on the cell rows         0.018        0.54         Horizontal
M5     Straps                         0.120        5.4          Vertical
M5     Straps over each memory        0.120        2.16         Vertical
M6     Straps                         0.288        5.4          Horizontal
M7     Straps                         0.544        10.8         Vertical
M8     Straps, supply only            1.6          21.6         Horizontal
M9     Straps and pins, supply only   1.6          21.6         Vertical
=====  =============================  ===========  ===========  ==========

The straps over each memory cross its M4 rails.

4.2 Static IR drop
------------------

The drop is measured inside the macro from its M9 pins, which the
analysis holds at an ideal supply. The drop of the chip's own grid up to
those pins adds to it. The limit is 3% of the supply on each rail.

The table below gives the static drop of run 014. The sign-off figure
is at the power of the bench workload at TT (0.7 V). The flow's own
estimate uses the tool's default activity at SS (0.63 V) and is given
for comparison, because it shows how far the drop moves with activity.

===================================  ===========  ====================  ====================
Analysis (run 014)                   Power        VDD                   VSS
===================================  ===========  ====================  ====================
Sign-off, workload at TT             40.8 mW      8.5 mV (1.21%)        8.6 mV (1.23%)
Flow estimate, default activity, SS  61 mW        13.5 mV (2.14%)       13.0 mV (2.07%)
Memories in the sign-off power       19.3 mW
===================================  ===========  ====================  ====================

Each memory counts as its Liberty power plus 2 mW.

5 Clocks
========

``clk`` and ``pclk`` each drive a BUFx12_ASAP7_75t_L root buffer at the
pin. The ``clk`` tree is built of BUFx12 cells on M4 to M7, and each of
the 14 memory clock gates hangs on a register leaf beside its memory,
so the memories are clocked one gate delay after the registers around
them. ``pclk`` has a small tree of its own. The 127 register bank clock gates
(ICGx4) are sinks of the tree, each with its bank's subtree below it,
and 55 BUFx2 delay buffers in front of the gates of early banks bring
each bank toward the mean arrival.

Insertion delay is the arrival of the rising edge from the clock pin,
midway between its early and late value under the functional SDC's
derates. The table below was measured with OpenROAD on the final
database of run 014 with the sign-off parasitics, from an ideal edge at
the pin. The last column is the mean with the BUFx2_ASAP7_75t_R driver
that the SDC puts on every input, which is the reference of the port
budgets in section 6 and the figure the sign-off run reports. The
memory column covers the read and write clock pins of all seven
memories.

======  ===========  ==================  ==================  ===========  ==================  ==================
Corner  ``clk``      ``clk`` registers   ``clk`` memory      ``pclk``     ``pclk`` registers  Mean with driver,
        mean (ps)    min .. max (ps)     pins min .. max     mean (ps)    min .. max (ps)     clk / pclk (ps)
                                         (ps)
======  ===========  ==================  ==================  ===========  ==================  ==================
SS      304.1        283.2 .. 347.2      258.9 .. 378.6      116.9        112.0 .. 120.1      341.4 / 137.1
TT      227.8        211.3 .. 259.4      192.1 .. 284.4      86.6         83.8 .. 88.7        250.6 / 99.5
FF      184.4        170.4 .. 210.3      153.9 .. 231.4      69.5         68.0 .. 71.1        199.2 / 78.5
======  ===========  ==================  ==================  ===========  ==================  ==================

The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The next table gives the
rising-edge values of the run 014 views, with the input capacitance of
the clock pins. These arcs come from the timing model's own analysis in
the views step and do not equal the measured figures above.

======  ====================  ====================  ===========  ============
Corner  ``clk`` min .. max    ``pclk`` min .. max   ``clk`` pin  ``pclk`` pin
        (ps)                  (ps)                  (fF)         (fF)
======  ====================  ====================  ===========  ============
SS      253.4 .. 385.7        110.8 .. 122.1        7.15         3.52
TT      188.2 .. 289.7        83.1 .. 90.1          7.33         3.70
FF      150.8 .. 235.7        67.4 .. 72.1          7.61         3.98
======  ====================  ====================  ===========  ============

For balancing, the chip tree must treat the ``clk`` pin as a sink whose
registers see the edge one mean insertion delay later. The port budgets
of section 6 count from that mean arrival, and every register on a port
path lies within 44 ps of it at every corner (18.0 ps at most in run
014). The two clocks need no balancing against each other in functional
mode, because every crossing between them passes a synchronizer or
carries data held stable across it, and is bounded with no hold check.

6 Ports
=======

6.1 Budgets
-----------

Every signal port that the design uses has a buffer of its own at the
pin, and no path runs from an input to an output. The budget of a port is the max input or
output delay of the SDC, counted from the mean clock arrival at the
macro's registers. An input budget is the time that the chip may take
after that edge to bring data to the pin, and an output budget is the
time that the chip needs between the pin and its next capture edge.
Every min delay is 0. The table below gives the functional mode.

=======================  ========  ==================  ===================
Ports                    Clock     Input delay (ps)    Output delay (ps)
=======================  ========  ==================  ===================
``s_win_*``              ``clk``   355                 355
``desc_*``               ``clk``   400                 400
``s_src_*``              ``clk``   445                 445
``res_*``                ``clk``   445                 445
``apb_*``                ``pclk``  4,000               4,000
``scan_in``              ``clk``   100
``scan_out``             ``clk``                       False path
=======================  ========  ==================  ===================

The budgets assume a BUFx2_ASAP7_75t_R driving each input and 4 fF on
each output, with a clock uncertainty of 25 ps for setup and 8 ps for
hold. The reset pins are asynchronous and are bounded only by 889 ps
from pin to register, with no hold check. ``scan_en`` and ``test_mode``
are held at 0 by case analysis. In the shift mode every port has a
budget of 2,000 ps against the clock of its domain.

6.2 Behind each port
--------------------

The table below gives the cell at each port and the first or last
register, as traced through the final netlist of run 009. In run 014
the same registers sit behind the ports, the skid buffer, queue and
result registers on their bank clock gates, whose enables the valid and
ready inputs reach, and ``res_ready`` is buffered by a
BUFx3_ASAP7_75t_SL. Register names
are those of the netlist.

===================================  =====================  =====================================================
Ports                                Cell at the pin        First or last register
===================================  =====================  =====================================================
``s_win_tdata[59:0]``                BUFx2_ASAP7_75t_R      ``u_loader.u_win_skid.entry_q``, both entries
``s_win_tvalid``, ``s_win_tlast``    BUFx2_ASAP7_75t_R      ``u_loader.u_win_skid`` count and entries, packet
                                                            counters
``s_win_tready``                     BUFx2_ASAP7_75t_R      ``u_loader.u_win_skid.in_ready``
``s_src_tdata``                      BUFx2_ASAP7_75t_R      ``u_loader.u_src_skid.entry_q``, both entries
``s_src_tvalid``, ``s_src_tlast``    BUFx2_ASAP7_75t_R      ``u_loader.u_src_skid`` count and entries, packet
                                                            counters
``s_src_tready``                     BUFx2_ASAP7_75t_R      ``u_loader.u_src_skid.in_ready``
``desc_data[124:0]``                 BUFx2_ASAP7_75t_R      ``u_step.u_queue.entry_q``, both entries
``desc_valid``                       BUFx2_ASAP7_75t_R      ``u_step.u_queue`` count and entries
``desc_ready``                       BUFx2_ASAP7_75t_R      ``u_step.u_queue.in_ready``
``res_data``, ``res_valid``          BUFx2_ASAP7_75t_R      ``u_step.res_data``, ``u_step.res_valid``
``res_ready``                        BUFx2_ASAP7_75t_SL     Result register, ``u_step.state_q`` and the
                                                            loader's buffer release (81 registers)
``apb_psel``, ``apb_paddr``          BUFx2_ASAP7_75t_R      ``u_apb.request_q``, ``u_apb.apb_state_q``, the hold
                                                            registers and the PRDATA, PREADY and PSLVERR
                                                            registers
``apb_pwdata[15:0]``                 BUFx2_ASAP7_75t_R      ``u_apb.hold_data_q``
``apb_pwrite``                       BUFx2_ASAP7_75t_R      ``u_apb.hold_write_q``
``apb_prdata[15:0]``                 BUFx2_ASAP7_75t_R      ``u_apb.apb_prdata``
``apb_prdata[31:16]``                BUFx2_ASAP7_75t_L      None, driven low by a tie cell
``apb_pready``                       BUFx2_ASAP7_75t_R      ``u_apb.apb_pready``
``apb_pslverr``                      BUFx2_ASAP7_75t_R      ``u_apb.apb_pslverr``
``rst_n``                            BUFx2_ASAP7_75t_R      ``u_core_reset.meta_q``, first synchronizer flop
``presetn``                          BUFx2_ASAP7_75t_R      ``u_apb_reset.meta_q``, first synchronizer flop
``clk``, ``pclk``                    BUFx12_ASAP7_75t_L     Root of the clock tree
``scan_en``                          BUFx8_ASAP7_75t_R      Scan enable of every scan flop and clock gate
``test_mode``                        BUFx2_ASAP7_75t_SL     Reset bypass of both synchronizers
``scan_in``, ``scan_out``            BUFx2_ASAP7_75t_R      First and last flop of each chain
===================================  =====================  =====================================================

Inputs that the design ignores have no cell and no load in the macro:
``apb_penable``, ``apb_pwdata[31:16]``, ``desc_data[127:125]`` and
``s_win_tdata[63:60]``.

6.3 Timing at sign-off
----------------------

The table below gives the worst slack of run 014 in each mode and
corner, in ps.

=====  ========  ========  ========  ========  ========  ========
Mode   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=====  ========  ========  ========  ========  ========  ========
func   +6.6      +23.5     +132.9    +14.9     +186.9    +8.8
shift  +709.1    +23.5     +768.5    +14.9     +800.6    +8.8
=====  ========  ========  ========  ========  ========  ========

7 Resets
========

Each domain has its own reset pin and synchronizer, which synchronizes
both the assertion and the release. No flop has an asynchronous reset,
so the clock of the domain must run while its reset is held. The table
below gives the requirements.

=======  =============  ==========  ================  ========================================
Domain   Pin            Clock       Held low          Outputs low while in reset
=======  =============  ==========  ================  ========================================
Core     ``rst_n``      ``clk``     3 cycles or more  ``s_win_tready``, ``s_src_tready``,
                                                      ``desc_ready``, ``res_valid``
APB      ``presetn``    ``pclk``    3 cycles or more  ``apb_pready``
=======  =============  ==========  ================  ========================================

The core outputs are low at every ``clk`` edge from the fourth after
``rst_n`` falls through the third after it rises, both included, so the
first transfer after a core reset can complete on the fourth edge after
``rst_n`` rises. They fall one cycle before the logic behind them is
reset, and both are released together. The testbench checks the core
outputs over that span, and that PREADY is low from the fourth ``pclk``
edge of the reset.

At power-up the sequence is as follows.

1. Start ``clk`` and ``pclk``, and hold ``scan_en`` and ``test_mode``
   low.
2. Hold ``rst_n`` and ``presetn`` low for the time in the table above,
   in any order, then release them.
3. Write RATE_ROW, RATE_COL and LAMBDA_DEFAULT over APB. They have no
   reset value and must be written before the first descriptor. An APB
   access during a core reset gets PSLVERR and writes nothing.
4. Start the window, source and descriptor streams at a common block
   boundary.

A core reset alone keeps the tables, and the producers must then restart
at a common block boundary. An APB reset alone abandons the access in
progress and does not disturb the search. The interface specification,
section 7, gives both cases in full.

8 Scan
======

Scan runs over 16 chains in the shift mode. The tester drives ``clk``
and ``pclk`` from one source at 10 ns (100 MHz), holds ``test_mode``
high for the whole test and ``scan_en`` high while it shifts. With
``test_mode`` high the reset pins drive both domain resets directly, and
the reset synchronizers are kept off the chains. Every clock gate takes
``scan_en`` as its test enable, so every gate is open while the chains
shift. In functional operation ``scan_en`` and ``test_mode``
must be held low, and ``scan_out`` carries no data.

Chains are stitched by location after placement, so their membership,
lengths and lockup latches are rebuilt by every run. The chain count and
pins are fixed. The table below gives the chains of run 014.

==========================  ===============================================
Item (run 014)              Value
==========================  ===============================================
Chain length                509 to 518 flops
Scan flops on chains        8,167 of 8,167
Lockup latches              3, on chains 8, 9 and 10 (DLLx1_ASAP7_75t_R)
==========================  ===============================================

A lockup latch sits where a chain passes from ``clk`` flops to ``pclk``
flops. It is open while the launching clock is low, so the ``pclk`` flop
samples data launched half a period earlier. The shift-mode slack is in
section 6.3.

9 Keep-outs and routing blockages
=================================

The abstract is written with every used layer bloated to the full
outline, so it obstructs M1 to M9 and the threshold-voltage implant
layers over the whole die area. The chip router can therefore place no
wire over the macro. Signals reach the pins at the die edge, and the chip
grid connects to the M9 straps of section 4.1.

Inside the macro the layers are used as follows.

=====  ================================================================
Layer  Use
=====  ================================================================
M1     Supply rails and cell pins
M2     Supply rails and signals
M3     Signals
M4     Signals and clock, west and east pins, memory pins and rails
M5     Signals and clock, north and south pins, supply straps
M6     Signals and clock, supply straps
M7     Signals and clock, supply straps
M8     Supply straps only
M9     Supply straps only, which are the supply pins
=====  ================================================================

Signal routing is held to M2 to M7 and clock routing to M4 to M7.

10 Hand-off views
=================

10.1 Views
----------

``make views`` builds the views into ``build/fme/views/``, and
``make signoff`` builds them on its way to the sign-off run. The rules
are in ``backend.mk``. Each view is written by ``flow/scripts/views.tcl``
in an OpenROAD process of its own, selected by ``VIEW``, so that no
corner's or mode's figures leak into another's model. A view is rebuilt
when the content of the final database, GDS or SPEF, of ``views.tcl``,
``setup.tcl`` or the functional SDC changes, and a shift-mode view also
when the shift SDC changes. The table below lists the views.

====================================  ==================  ==================================================
File                                  ``VIEW``            Content
====================================  ==================  ==================================================
``fme.lef``                           abstract            Abstract with pins and full-outline obstructions
``fme.v``                             abstract            Netlist without tap and filler cells
``fme.gds``                           abstract            Copy of the final GDS
``fme_ss.lib`` and so on              ss, tt, ff          Functional timing model of the corner
``fme_shift_ss.lib`` and so on        shift_ss and so on  Shift-mode timing model of the corner
``fme_ss.spef`` and so on             ss, tt, ff          Parasitics extracted for the corner, read by both
                                                          models of that corner
``fme_func.sdc``                      func                Functional constraints, budgets tied to a register
                                                          pin
``fme_shift.sdc``                     shift               Shift constraints, budgets tied to a register pin
``fme_model_func_ss.sdc`` and so on   as the model        Copy of the mode's SDC that the model was written
                                                          from, kept as a record
====================================  ==================  ==================================================

Each SDC view also writes a timing report of its mode on the final
wiring.

The timing model declares VDD and VSS as signal inputs, so ``views.tcl``
rewrites them in each Liberty file as ``pg_pin`` groups with a
``voltage_map`` at the corner's nominal voltage. The views of run 009
carry both as ``pg_pin`` groups, with VDD mapped to 0.63 V at SS, 0.70 V
at TT and 0.77 V at FF.

10.2 Model for each mode
------------------------

Each mode has a model of its own at each corner. ``write_timing_model``
characterizes one mode per call, under that mode's case analysis, and
writes no Liberty mode groups, so one model cannot hold both modes. The
chip must time each mode with the model in the table below.

=================  ==============  ===============  ==========================  ==========================
Mode at the chip   ``scan_en``     ``test_mode``    Clocks                      Model
=================  ==============  ===============  ==========================  ==========================
Functional         0               0                ``clk`` 889 ps,             ``fme_ss.lib`` and so on
                                                    ``pclk`` 10 ns
Scan shift         1               1                Both 10 ns from one source  ``fme_shift_ss.lib`` and
                                                                                so on
=================  ==============  ===============  ==========================  ==========================

Both models of a corner share its SPEF. No model covers scan capture
(``scan_en`` low, ``test_mode`` high), which the macro's own constraints
do not time either.

The two models differ only where the case analysis differs. In the
shift model ``rst_n`` and ``presetn`` reach the reset logic of every
flop through the reset bypass, so their setup arcs are those of that
path, and ``scan_en`` carries setup and hold arcs to both clocks. In
the views written from the run 009 database the ``scan_in`` and
``scan_out`` arcs are the same in both models. ``scan_out[7]`` to
``scan_out[10]`` are launched by ``pclk``, because those chains end on
``pclk`` flops behind their lockup latch, and every other scan pin is
on ``clk``. The split follows the stitching of each run.

``scan_en`` is left free in the shift model, and ``test_mode`` is held
high. OpenSTA passes no rising edge through an ICG whose SE is held at
1, so with ``scan_en`` held high the seven memories behind their 14
clock gates lose their clock. On the run 009 database at SS with
``scan_en`` held, no memory's ``wen_in`` had a setup check, and the
shift model written that way gave ``clk`` a ``max_clock_tree_path``
rise arc of 224.4 ps, against 264.3 ps with ``scan_en`` free.
``views.tcl`` stops when any clock gate passes no rising edge in either
mode, so registers behind clock gates cannot drop out of a model
unnoticed.

10.3 What the models leave to the chip
--------------------------------------

Each model is written from a copy of its mode's SDC without
``set_driving_cell`` and ``set_clock_uncertainty``, with the source
latency of both clocks set to 0. The chip applies its own input
drivers, clock uncertainty and source latency, and counts none of them
twice. The copy keeps the timing derates of the SDC, the 10% on the
memories included.

``write_timing_model`` leaves every derate and the clock uncertainty
out of the arcs. Functional models written from the run 009 database at
SS with and without the SDC's derates were identical, as were models
with and without its clock uncertainty. The arcs are therefore the
corner's delays without on-chip variation. A top level must derate the
``fme`` instances as it derates its own cells (5% early and late) to
time the boundary as the macro's sign-off did.

10.4 View checks
----------------

``make check-views``, part of ``make backend-checks``, reads the views
as the chip reads them. It compares the LEF size with the die of the
final DEF, the edge and layer of every pin with the port table of the
interface specification, the supply pins with M9, and the Liberty and
netlist pins with the LEF. It confirms that each model SDC is its mode's
SDC less exactly the commands of section 10.3 (and, in shift mode, the
case analysis on ``scan_en``), so that it holds no clock uncertainty
and keeps every derate.

Every setup and clock-to-output arc is held to its port budget. An
input passes when its setup arc plus the latest clock tree arc fits in
the period less the input budget and less the setup uncertainty. An
output passes when its clock-to-output arc at 4 fF fits in the period
plus the earliest clock tree arc, less the output budget and less the
setup uncertainty, so that the data reach the pin a budget ahead of the
next edge at the registers. The functional models are held to the
budgets of section 6.1. The shift models hold every ``scan_in`` and
``scan_out`` pin to the shift budget of 2,000 ps at 10 ns with a 25 ps
setup uncertainty, against whichever clock its arcs name. The table
below gives the least margins found on the views of run 014, in ps.

======  ==================  ==================  ===========  ============
Corner  Functional inputs   Functional outputs  ``scan_in``  ``scan_out``
======  ==================  ==================  ===========  ============
SS      +2.5 (``s_src``)    +117.7 (``res``)    +7,714.4     +7,663.0
TT      +109.7 (``res``)    +207.0 (``res``)    +7,796.1     +7,765.2
FF      +166.1 (``res``)    +254.7 (``res``)    +7,840.1     +7,821.0
======  ==================  ==================  ===========  ============

The input margin at SS is small because the ``clk`` tree of release 1.1
is about 100 ps longer than that of release 1.0, whose views had
+12.4 ps on the same inputs.

11 Figures that rest on the memory model
========================================

The seven register files (``fakeregfile_128x64``) have only a typical
Liberty model, which every corner reads. The SDC derates their cell
delays by 10% both ways (0.90 early, 1.10 late). The following figures
therefore are estimates:

* setup and hold slack of paths into and out of the memories at SS and
  FF, and so the SS and FF slack of section 6.3 wherever a memory path
  is the worst,
* the arrival at the memory clock pins in section 5, which depends on
  the 25 fF clock pin load of the typical model,
* the power and the IR drop of section 4.2, since each memory counts as
  its Liberty power plus 2 mW.

The port budgets and the setup, hold and clock-to-output arcs of the
Liberty views do not depend on the model, because no port path reaches a
memory without a register between.
The worst paths of run 014 (setup at SS from ``u_hfilter.hout_vcoef[42]``
into ``u_vfilter.vprod_low_s06_q[274]``, hold at FF from
``u_cost.row_coef_s10_q[25]`` into ``u_cost.block_rows_q[25]``) are not
memory paths.
