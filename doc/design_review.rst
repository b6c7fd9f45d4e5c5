.. ====================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ====================================================================

============================
Brioude-FME design review
============================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets, clock
and reset plans, and the design's own hazards. A second reading of the
plan and the requirements found three more cases. Each finding below was
shown with a failing case. The specification in this repository carries
every fix.

2 Findings
==========

The table below gives each finding, its severity, the fix and the test
or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - H-row tags survived from one block to the next, so a block whose
       center matched a stale tag was costed from another window's rows.
     - Wrong result
     - Both tags are cleared at the start of each block and by a core
       reset.
     - ``test=reuse``
   * - DR-02
     - The latency table started at the row read but left out the walk of
       the align mux, so the last lane group arrived 22 cycles after the
       read with no spare, and 30 at one lane.
     - Misses the 22-cycle bound
     - The bound counts from the last row read including the walk. The
       rate term preloads the SATD accumulator. The last lane group
       reached the comparator after 19 cycles, and after 21 once placed
       timing split both multiplies. One lane is ruled out.
     - ``test=workload`` (``cost_latency_cycles``)
   * - DR-03
     - With tie-order issue and plain ping-pong, most blocks settling in
       two moves per precision exceeded 4,700 cycles.
     - Misses the throughput limit
     - Vertical phase 0 filters only 16 rows, up and down issue first,
       tie order is applied by position, the center's pass stays
       resident and the cycle model counts every gap.
     - Enumeration in the model, ``test=workload`` (``block_cycles``)
   * - DR-04
     - A component of +8 is integer +1 at phase 0, whose support reaches
       row and column 20, outside the window and into the other buffer.
     - Wrong result or X
     - +8 is computed as integer offset 0 with the phase-0 kernel on tap
       4. Vertical phase 0 reads only the 16 weighted rows. Readers
       assert that reads stay in their buffer.
     - ``test=reuse``, four-state simulation
   * - DR-05
     - The kit's model of the memory has single-port pins and ORs writes,
       and the kit has no GDS for it.
     - Sign-off fails
     - The project's own two-port model with the LEF's pins, the bit mask
       and X on a same-word read and write. The GDS merge allows the
       empty memory cells.
     - Gate-level simulation, layout ``macros``
   * - DR-06
     - A core reset at window beat 40 restarted the beat count while the
       producer went on at beat 41, so every later packet was split.
     - Data corruption
     - Packets are framed by tlast. The interface specification requires
       producers to restart at a block boundary after a core reset.
     - ``test=framing``
   * - DR-07
     - An APB reset while a write waited for a block boundary left the
       core's request pending, so an abandoned write could land later or
       a stale acknowledge could complete the next write.
     - Silent table corruption
     - The core copies address and data when the request rises and drops
       it when the request falls. After an APB reset no request starts
       until the acknowledge has been low for two cycles.
     - ``test=apb_reset``
   * - DR-08
     - PSLVERR was decided from a lagging view of the core reset, so a
       write could be applied and still answered with PSLVERR.
     - Inconsistent APB outcome
     - PSLVERR is decided once, before the request rises. A raised
       request completes normally after any core reset. The lag window
       is stated.
     - ``test=core_reset``
   * - DR-09
     - A search near the edge of the vector range moved to 16384, or
       wrapped the 16-bit field, and a far predictor wrapped the rate
       difference.
     - Wrong result
     - Candidates outside -16383..16383 are skipped, such descriptors are
       malformed, and differences are 18 bits wide.
     - ``test=edges``
   * - DR-10
     - With the result ready registered at the boundary, a result could
       be sent twice or lost.
     - Lost or repeated results
     - Every input goes to flops and every output comes from a flop,
       with skid buffers on the slave ports.
     - ``test=backpressure``
   * - DR-11
     - Dropping beats through the next tlast after a core reset discarded
       the first good window and shifted the pairing of every later
       block. An early tlast also dropped the whole next packet.
     - Data corruption
     - The first beat after a reset is beat 0. An early tlast ends its
       own packet with an error. Beats are dropped through the next tlast
       only when the last expected beat lacks tlast.
     - ``test=framing``
   * - DR-12
     - A result register loaded only while ``res_ready`` was high
       deadlocked with a consumer that waits for ``res_valid`` before
       raising ``res_ready``.
     - Deadlock
     - The result register loads whenever it is empty or being read.
     - ``test=backpressure``
   * - DR-13
     - An asynchronous reset assertion into synchronous-reset flops lost
       a beat that the producer saw accepted, and could corrupt a rate
       table entry that must survive a core reset.
     - Lost data, table corruption
     - Both edges of each reset are synchronized. Ready and valid
       outputs are cleared one cycle before the logic behind them is
       reset.
     - ``test=core_reset``
   * - DR-14
     - The first outline put the core at 1.6:1, so the die that the chip
       places came out 1.5758:1 (179.550 x 113.940 um).
     - Misses the outline target
     - The die is derived at 1.6:1 from the frozen netlist, and the core
       follows from the margins (section 7.1 of the specification).
     - ``check_floorplan.tcl`` and ``measure_targets.tcl`` (die ratio),
       runs 008 and 009

3 Clock gating review
=====================

The register clock gating plan of release 1.1 (section 4.5 of the
specification) was reviewed against the requirements by working concrete
cases through it: reset, scan shift and capture, enable timing, port
registers, crossings, power-up, area, power, test and equivalence. The
table below gives each finding and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CG-01
     - The plan enabled each gate by its bank's load condition alone, so a
       bank with a synchronous reset would not clear while its condition
       was low.
     - Lost reset
     - A gate is enabled by every condition under which its bank loads,
       its reset included.
     - ``test=core_reset``, ``test=apb_reset``, ``tests/formal/gating.py``
   * - CG-02
     - The plan did not say how chains pass between gated and ungated
       flops, or from a gated ``clk`` bank to ``pclk`` flops.
     - Shift failure
     - Gated flops are stitched like any other flop. The test enable opens
       every gate in shift, and a lockup latch sits at each change of
       clock.
     - ``make scan-sim``, sign-off shift hold
   * - CG-03
     - OpenSTA passes no edge through a gate whose test enable is held at
       1, so a shift timing run with ``scan_en`` held would leave every
       gated flop untimed.
     - Untimed paths
     - One shift SDC holds ``scan_en`` at 1. The flow's shift ECO session
       lifts that case for its own repair, so the gated banks get their
       shift hold repair. Sign-off times gated registers with the case
       held.
     - Sign-off ``clocks`` (every clock pin in shift), shift hold
   * - CG-04
     - An enable that is a deep condition (a counter or cost compare) loses
       the gate's clock lead and the latch setup.
     - Setup miss
     - Enables are timed with propagated clocks from the tree on, and the
       stage table reports the gates' enables as a row of their own.
     - ``runs/stage_slack.rst``
   * - CG-05
     - Before the tree is built the gate and its flops are clocked
       ideally, so the placer sees no lead on the enable paths.
     - Late discovery
     - Accepted. Repair after the tree runs with propagated clocks, and
       enable paths are judged at global route before detailed routing.
     - Tree and global route reports of the release run
   * - CG-06
     - Port registers behind a gate (skid buffer and queue entries, result
       data) could leave the 44 ps band around the mean clock arrival.
     - Port budget miss
     - The port skew rule applies to gated port registers as to the rest,
       and the tree builder balances the gated subtrees.
     - Sign-off ``clocks`` port skew
   * - CG-07
     - Gated APB crossing registers would put the crossing's qualifier on
       a clock path.
     - Crossing check failure
     - The crossing registers are gated by the same launch and
       acknowledge conditions that loaded them in release 1.0, so their
       data are held while the synchronized qualifier is high. The
       crossing check classifies them as qualified crossings.
     - Sign-off ``crossings``
   * - CG-08
     - A gate's latch and an enable built from unreset data are X at
       power-up, so a gated clock could stay X.
     - X in simulation
     - Every enable is a function of reset registers or includes the
       reset, so every gated clock is known once the reset has run.
     - ``make xcheck``, sign-off ``gatesim``
   * - CG-09
     - The plan's area arithmetic gave 600 to 900 um2 of saving, from
       which a 19,000 um2 die does not follow.
     - Unfounded goal
     - The enable logic was measured at 996.2 um2 on the release 1.0
       netlist, which predicts a die of about 18,760 um2.
     - Run 010, release run die area
   * - CG-10
     - The plan did not say whether release 1.1 keeps the frozen outline.
     - Ambiguous freeze
     - Release 1.1 is a new RTL freeze, and the outline is derived again
       from its netlist by the rule of section 7.1.
     - ``check_floorplan.tcl``
   * - CG-11
     - Power could not be claimed from the plan, since the added gates and
       subtrees may cancel the saving.
     - Unfounded goal
     - Power is measured by sign-off on the workload at TT, and compared by
       group and unit with ``scripts/breakdown.py``.
     - Release run power
   * - CG-12
     - The plan did not define a bank whose registers load under several
       conditions, or arrays with entries under 8 bits.
     - Ambiguous rule
     - A bank is enabled by the OR of its load conditions and keeps its
       data mux. Arrays with entries under 8 bits keep their enables.
     - ``tests/formal/gating.py``
   * - CG-13
     - Registers cloned after placement must stay on their bank's gated
       clock and on a chain.
     - Wrong clock, untested copy
     - A copy takes the clock net of its original.
     - ``runs/clone_list.rst``
   * - CG-14
     - The claim that the gated design takes the same values as release
       1.0 on every edge was not shown.
     - Unshown equivalence
     - Each unit is proved equivalent to its release 1.0 RTL with every
       gate mapped back to a load enable, and the 1.0 bench runs
       unchanged.
     - ``tests/formal/gating.py``, bench

4 Quarter-sample search review
==============================

The release 1.2 change (descriptor bit 125, ``quarter_only``) was
reviewed from the requirements and the change's plan alone, by working
through it the center winning at half sample, two queued descriptors
with different bits, a malformed descriptor with the bit set, a core
reset in mid-block, the result's low bits, the new flops' clock, gate
and scan position, and shift mode. The table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - QS-01
     - The plan said that a block ending at quarter sample goes to LOAD
       without halving the step, while the netlist change keeps the
       halving and forces only the next state. The step register would
       then differ (2 against 1) between RTL and netlist.
     - High
     - The RTL changes only the state register's next state, and the
       step update is release 1.1's in both. Nothing reads the step
       register in LOAD or IDLE, and each start loads it with 4.
     - ``tests/formal/eco_equiv.py``, sign-off ``equiv``
   * - QS-02
     - Each scan flop inverts, so a flop added to a chain changes the
       chain's length and parity. Expected data from release 1.1's
       chains would be wrong.
     - Medium
     - The shift simulation traces the chains from the ECO netlist on
       every run.
     - ``scripts/scan_shift_sim.sh``
   * - QS-03
     - A new ``clk`` flop inserted next to a lockup latch or between two
       ``pclk`` flops would feed a ``pclk`` flop with no lockup.
     - Low
     - Each new flop follows the ``clk`` flop that it copies on that
       flop's chain and clock net, and takes over its path to the next
       scan input, which must be a ``clk`` flop. Otherwise it goes ahead
       of the nearest ``clk`` flop fed by a ``clk`` flop.
     - ``eco/eco.tcl`` scan report, shift-mode hold
   * - QS-04
     - A malformed descriptor with the bit set and a fraction in its
       vector returns that vector, whose components can be odd, against
       the plan's claim that every result is even.
     - Low
     - The specification limits the even result to searched blocks and
       states that a malformed block returns its vector as given.
     - ``test=quarter``
   * - QS-05
     - Release 1.1 ignored bit 125, so a producer that set it would now
       get a quarter-sample search.
     - Low
     - The interface specification tells producers to clear the bit.
       Bits 127:126 stay ignored.
     - ``test=quarter``

The review also noted that the change adds logic to the state
register's next state, which ends a long path, and that the new
register has no reset and must not make the four-state check see an
unknown control output. Both are checked after the ECO (sign-off timing
and ``scripts/xcheck.sh``).

5 APB read data around a core reset
===================================

Release 1.1 cleared the core half of the APB handshake with the core
reset. The finding AP-01 below is fixed in release 1.1.1, and AP-02,
which that fix brought in, in release 1.1.2, both by ECOs. Each fix has
a proof and tests that fail without it (Brioude-FME functional
verification, section 8).

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AP-01
     - A core reset after the core has acknowledged a STATUS read, and
       before the APB side has sampled the read data, clears the
       acknowledge and the request synchronizer. The core then takes
       the held request again after the reset and can reload the read
       data less than 889 ps before the ``pclk`` edge that samples them,
       inside the bound that the SDC gives the crossing. The read can return a
       word that STATUS never held, and a ``prdata_q`` bit can be
       captured metastable.
     - High
     - The request synchronizer and ``request_seen_q`` have no reset,
       and the core reset clears ``core_state_q`` and ``ack_q`` only
       while the synchronized request is low. The acknowledge then
       falls only after the request, and the read data change only
       while the acknowledge is low.
     - ``tests/formal/apb_handshake.py`` (release 1.1.1),
       ``tests/formal/apb_power_up.py``, ``test=read_reset``, sign-off
       ``equiv`` and ``crossings``
   * - AP-02
     - With the fix of AP-01 alone, the handshake's first reset waits
       for the APB reset to clear the request. A power-up with both
       resets at their 3-cycle minimum from a common fall, and with
       ``request_q``, both request synchronizer flops,
       ``request_seen_q`` and ``ack_q`` powered up high in the idle
       state, releases the core reset first and leaves ``ack_q`` high,
       which nothing then clears. Every APB access from a few cycles
       after the reset waits for ever.
     - High
     - The APB reset is brought into ``clk`` by a two-flop
       synchronizer and clears ``core_state_q`` and ``ack_q`` at any
       time. Each reset pin then needs only its own minimum at
       power-up.
     - ``tests/formal/apb_power_up.py`` (``idle``),
       ``tests/power_up/power_up.py`` (forced state and 1,000 random
       power-ups), the minimum power-up reset at the start of every
       run of the release 1.1.2 bench, under sign-off's ``gatesim``
       from random starts

6 Notes
=======

The following points were raised without a failing case:

* Capture (``scan_en`` low, ``test_mode`` high) has no constraints in
  the macro, as in release 1.0. The fall of ``scan_en`` at each gate's
  test enable before the capture edge is left to the tester's timing.
* Stuck-at faults on the enable logic show in capture only where the
  fault model knows the gate. No fault simulation was run.

* The memories' Liberty charges 1.3 pJ on every clock edge, so seven
  free-running memories would count about 57 mW. Each memory clock is
  gated by its enable, and the grid is sized for what sign-off counts.
* An H-row pass that follows a window pass feeds the row history while
  the previous pass's last row is still in flight. The H-row read address
  is delayed to match the filter's latency, so no bubble is needed.
* The visited table needs one flag for each position, not a stored cost,
  because the center is always the cheapest position costed so far.
