.. ====================================================================
.. 007-signoff-pass.rst  Rebuild from an empty checkout to SIGNOFF PASS
.. ====================================================================

==============================================================
Run 007: rebuild from an empty checkout, ending SIGNOFF PASS
==============================================================

1 Run
=====

The frozen RTL of commit efbc89d was rebuilt by ``make signoff
FLOW_THREADS=8`` in a fresh clone of the repository with an empty
build folder, from synthesis to the GDS, the hand-off views, the full
``signoff`` run and the own checks. The make was started three times
in that clone, each time after a commit was pulled into it:

===========  ==============================================================
Commit       What ran
===========  ==============================================================
c8c7e0c      Synthesis, floorplan, scan swap, placement, cloning, stitching,
             clock tree and global route. Stopped by hand at the start of
             detailed routing (section 5).
2d5edc8      Placement onward (its script had changed), detailed route,
             both ECO passes, finish, views, the ``signoff`` run and the
             own checks. Synthesis, floorplan and scan swap were reused,
             since their inputs' content had not changed. ``SIGNOFF FAIL``
             on the sign-off configuration only (section 9).
147e7bc      The abstract views again (section 12), then ``signoff run
             signoff/fme.toml --record`` and the own checks:
             ``SIGNOFF PASS``; make ended with status 0.
===========  ==============================================================

No stage of the design was built outside ``make signoff``, and no
database was carried over from an earlier run. The figures below come
from the build of commit 2d5edc8 and the sign-off run of 147e7bc. The
stage times, from the databases' and content stamps' dates, at 8
threads (synthesis to scan swap from the first start, the rest from
the second):

==================  ========  ==========================================
Stage               Minutes   Database
==================  ========  ==========================================
Synthesis           4         ``synth/fme_synth.v``
Floorplan, scan     1         ``floorplan``, ``scan``
Placement           15        ``place`` (9 to the database, 6 for the
                              congestion report)
Cloning             3         ``clone``
Stitching           1         ``stitch``
Clock tree, repair  5         ``cts``
Global route        5         ``grt``
Detailed route      40        ``route`` (33 in the router, then extraction)
ECO, func pass      21        ``eco/fme_eco_func``
ECO, shift pass     21        ``eco/fme_eco``
Fill, GDS, netlist  5         ``final``
Views, picture      6         ``views``, ``final/fme_final.png``
Sign-off run        12        ``build/signoff-full`` (third start)
Own checks          7         ``build/fme/checks`` (third start)
==================  ========  ==========================================

2 Changes since run 006
=======================

- Tie cells (commit 2d5edc8). Synthesis leaves one tie-low and one
  tie-high cell for the whole design. After the port buffers, the
  tie-low cell drove the 16 buffers of the constant read-data ports
  ``apb_prdata[16..31]`` and 60 unused memory inputs, and no repair sizes
  a net that a tie cell drives. Placement now runs ``repair_tie_fanout``
  after ``buffer_ports``: 76 tie-low and 320 tie-high cells, each with
  one load, placed with the rest.
- Port buffers (commit e212acf, first routed here). ``buffer_ports``
  inserted 264 input and 86 output buffers, and stitching one buffer at
  each scan port.
- Functional ECO (commit c8c7e0c). The pass no longer runs
  ``repair_design`` after routing, which in run 006 sized new buffers on
  wire-load estimates. It repairs hold with buffers and setup by sizing
  and threshold swap alone, so that no net is added to the setup repair.
  Slew and capacitance are repaired at global route with a 20% margin.
- Sign-off configuration (commits c8c7e0c, 147e7bc). The ``scan_out``
  crossing entry names every ``u_apb`` register, since which pclk
  register ends a chain follows placement: in this run
  ``u_apb.hold_word_q[0]`` ends chain 10, which the old entry did not
  name.

3 Placement and cloning
=======================

Placement ended at -66.3 ps of setup slack at SS with ideal clocks
(TNS -2,669 ps). Cloning took 37 of 342 candidate registers into copies,
and the repair that follows it reached -28.0 ps (TNS -204 ps; run 006:
-17.3 ps). Stitching made 16 chains of 513 to 515 flops.

4 Clock tree
============

The register tree has 821 buffers (714 at the leaves), path depth 5 to
6, with 617 dummy loads; the pclk tree has 5. The 14 memory clock gates
were taken off the clock and hung on register leaves beside their
memories, as in run 006. Repair after the tree, with the SDC read again
once the tree is built, ended at +10.0 ps of setup and +9.9 ps of hold,
with 1,047 hold buffers (run 006: 1,223).

5 Global route
==============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              470941        200069           42.48%             0 /  0 /  0
   M3              637663        192981           30.26%             0 /  0 /  0
   M4              493382         83323           16.89%             0 /  0 /  0
   Total          2757714        543083           19.69%             0 /  0 /  0

The stage ended at -1.06 ps of setup slack (TNS -4.3 ps), +8.5 ps of
hold and no slew or capacitance violation, and detailed routing went
on.

The first start (commit c8c7e0c) had ended this stage at -1.6 ps with
16 pins at 388 ps of slew against 320 ps: the single tie-low cell drove
the port buffers and memory inputs. The run was stopped at the start
of detailed routing, and the tie fix of section 2 went into the
second start.

6 Detailed route
================

.. code-block:: text

       Completing 100% with 12598 violations.
       Completing 100% with 1741 violations.
       Completing 100% with 1111 violations.
       Completing 100% with 27 violations.
       Completing 100% with 0 violations.
   Total wire length = 318223 um.
   Total number of vias = 692760.
   [INFO DRT-0267] cpu time = 04:02:09, elapsed time = 00:33:05, memory = 19050.86 (MB), peak = 21618.46 (MB)

With parasitics extracted from the routed database, setup slack was
-3.7 ps (TNS -4.9 ps) and hold slack -1.6 ps in the functional mode,
with no slew or capacitance violation.

7 ECO
=====

.. code-block:: text

   ECO func: worst setup slack -3.7 ps, worst hold slack -1.6 ps
   ECO func: 0 slew and capacitance violations
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   ECO func: 184 nets touched, 0 routed nets cleared

   ECO shift: worst setup slack 615.5 ps, worst hold slack -6.2 ps
   ECO shift: 0 slew and capacitance violations
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO shift: 14 nets touched, 0 routed nets cleared

After its incremental route and extraction the functional pass ended at
+4.3 ps of setup and +9.95 ps of hold, and the shift pass at +10.0 ps
of shift hold. Both routes ended with 0 violations (the shift pass in
14 minutes, 22.8 GB peak). The passes report "0 routed nets cleared":
the nets that the repair changed had no wire left to clear when the
script looked, and the router routed them afresh. The DRC, LVS and
routing checks of the sign-off run below passed on the result.

8 Finish
========

Fill, the final netlist, DEF, SPEF and GDS were written from the ECO
database. The flow's own IR estimate, at its default activity and the
slow corner (179 mW), was 7.8% on one rail and 7.5% on the other; the
sign-off command judges drop at the workload's power (below), and the
grid was not changed. The views (LEF, GDS, netlist, Liberty and SPEF at
SS, TT and FF, both SDCs) were written, one openroad session for each
corner.

9 Sign-off
==========

The first sign-off run (commit 2d5edc8 configuration) ended ``SIGNOFF
FAIL`` with 25 checks passed, on the configuration alone: the two
pending rows of run 006 (``slack``, ``electrical``) had nothing left
under them, and the ``scan_out`` crossing entry named
``u_apb_reset.*``, which matches no crossing. Both were corrected in
commit 147e7bc, with no change to the design or the flow.

``signoff run signoff/fme.toml --record`` (signoff 1.6d) then took 12
minutes and ended:

.. code-block:: text

   SIGNOFF PASS fme: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``. The table gives every check.

================  =========  ==================================================
Check             Verdict    Figure or note
================  =========  ==================================================
lock              N/A        run in a clone with no lock folder beside it
design            PASS       14 of 14 items
bench             PASS       15 of 15 items; block 4,415.9 cycles, cost latency 21
coverage          PASS       lines 99.8%, branches 98.7%
mutants           PASS       29 of 30, 16 of 20 control mutants
gatesim           PASS       synthesized and final netlists, four starts each
size              PASS       61,379 logic cells (at most 150,000)
equiv             PASS       8,238 registers, 102 outputs, 1,022 macro inputs
rtl               PASS       8,212 of 8,216 registers proved, 4 on 20,000 random cycles
structure         PASS       7 of 7 items
crossings         PASS       54 crossings, 0 unlisted
placement         PASS       69,845 cells, utilization 59.3%
macros            PASS
grid              PASS
routing           PASS       0 violations, 0 opens; no signal above M7
antenna           N/A        the kit has no antenna rules
power             PASS       51.3 mW on the workload at TT (macros 19.3 mW)
ir                PASS       VDD 1.54%, VSS 1.96% (13.7 mV)
drc               PASS       0 violations; 23,899 markers in rules that stock blocks break too
lvs               PASS       0 shorts, 0 of 69,982 nets open
corners           PASS
parasitics        PASS       every loaded net extracted at SS, TT, FF
clocks            PASS       skew 33.9 ps, port skew 8.0 ps (at most 44.45), clock slew 25.6 ps
sdc               PASS
constrained       PASS
exceptions        PASS       19 exceptions over 576 endpoints, each with a reason
electrical        PASS       worst slew 289.9 ps (320), worst load 16.4 fF (23.04); every port buffered
slack             PASS       setup +5.4 ps at SS func; hold +9.2 ps at FF
goals             PASS       block cycles 4,415.9 (at most 4,700), cost latency 21 (at most 22)
record            N/A        written by --record
================  =========  ==================================================

Slack by mode and corner (ps):

==========  ======  ======  ======  ======  ======  ======
Mode        SS su   SS ho   TT su   TT ho   FF su   FF ho
==========  ======  ======  ======  ======  ======  ======
func        +5.4    +24.1   +134.9  +14.4   +184.8  +9.2
shift       +625.2  +24.1   +714.3  +14.4   +762.8  +9.2
==========  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs from ``_124380_``, a core-clock
register that synthesis left unnamed, on the same clock leaf as
``u_apb.word_q[1]``, to ``u_apb.core_rdata_q[6]``; at TT and FF it is
``res_ready`` to ``u_step.res_data[17]``. The worst hold path at FF is
``apb_pwdata[13]`` to ``u_apb.hold_data_q[13]``.

10 Own checks
=============

``make backend-checks`` ran after the sign-off run, on the final
database and netlist:

.. code-block:: text

   XCHECK PASS: 511 samples, every control output known
   SCAN PASS: 16 chains, 2086 bits compared, longest chain 515
   MEASURE PASS
   clone_chains: PASS 37 registers, every copy on a chain

==========================  ========================  ==================
Target                      Value                     Limit
==========================  ========================  ==================
Utilization at floorplan    55.9%                     56% +/- 1
Utilization, final          59.3%                     (reported)
SLVT share                  9.5% (6,619 of 69,845)    at most 32%
Scan chains                 513 to 515 flops (0.4%)   16, within 10%
Scan flops on chains        8,218 of 8,218            all
Pins off their side         0 of 425                  0
Signal wires above M7       0                         0
clk insertion, SS / FF      243.6 / 142.6 ps          (reported)
clk skew, SS / FF           33.9 / 29.3 ps            (reported)
pclk insertion, SS / FF     70.1 / 40.3 ps            (reported)
==========================  ========================  ==================

The failure runs of these checks on bad inputs are those of run 006;
they were not repeated here.

11 Stage slack
==============

Worst setup slack of each pipeline stage on the final database, with
its extracted parasitics at SS (``scripts/stage_slack.tcl``):

=====  =========  ==========
Stage  Registers  WNS (ps)
=====  =========  ==========
s00    20         432.9
s01    268        279.5
s02    254        17.8
s03    468        21.1
s04    164        17.3
s05    129        13.9
s06    679        17.3
s07    224        18.9
s08    47         24.0
s09    70         68.3
s10    67         24.7
s11    250        19.0
s12    70         26.3
s13    24         21.6
=====  =========  ==========

The design's worst endpoint (+5.4 ps), ``u_apb.core_rdata_q[6]``, has
no stage in its name and is not in the table. ``make clone-chains`` lists
the 37 cloned registers; the widest, ``u_cost.valid_s10_q``, fans out to
1,250 sinks over 8 copies.

12 Not checked and noticed
==========================

- The three starts of make in one clone are not one uninterrupted
  ``make signoff``; every stage was nonetheless built by it from
  committed files in an empty build folder.
- Repeat: one uninterrupted ``make signoff FLOW_THREADS=8`` was started
  in a second fresh clone of commit 0ec0c4d (whose flow scripts differ
  from the run's only in ``views.tcl``). Its floorplan, scan, placement,
  clone, stitch, clock tree, global route, routed, both ECO and final
  databases have the same MD5 sums as this run's, and the routed SPEF
  differs only in its date line; the synthesized netlist differs only
  in the source paths of its ``src`` attributes. At 8 threads the flow
  repeats exactly to the final database. Its views, sign-off run and own
  checks had not ended when this record was written.
- The abstract views (LEF, netlist, GDS) were rebuilt by the third
  start although nothing had changed: the GDS copy kept its source's
  date, which is older than the content stamps. ``views.tcl`` now dates
  the copy; the fix was run after this record's figures were taken.
- The ``lock`` check is N/A in the clone, which has no locked limits
  beside it. ``signoff lock`` in the working checkout passed (0 of 1
  locked files missing or changed); it was run apart from this run.
- The memory timing rests on a typical-only model derated by 10%.
- The flow's own IR estimate (7.8%) and the sign-off figure (1.96%)
  differ in power and feed points; the grid was not tuned.
- Setup margin at SS is small (+5.4 ps) and hold at FF is +9.2 ps: the
  design meets the limits without margin to spare.
