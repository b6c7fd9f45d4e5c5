# Brioude-FME

Brioude-FME is the subpel motion search unit of an AV1 encoder core. It
takes a 16x16 luma block with its integer motion vector and refines the
vector to eighth-sample precision by diamond search, with bit-exact AV1
dual-filter prediction and a 4x4 Hadamard SATD plus rate cost. It is one
flat hard macro, `fme`, in ASAP7 at 1.125 GHz (889 ps), with seven
128x64 two-port register files, placed 32 times on the transcoder die.

![Routed fme macro, signal layers M2 to M7](runs/fme_final.png)

The picture is the final GDS of run 014 (release 1.1.2), drawn by
`flow/scripts/gds_image.py` (`make picture`) with the signal layers M2
to M7 only. The seven memories are the areas that only supply straps
cross, three in the north row and four in the south row.

## Targets and results

Every figure below comes from run 014, the release 1.1.2 ECO on a
rebuild of release 1.1 (record in `runs/014-release-1p1p2.rst`): from
its sign-off run, except the rows on scan chains, SLVT share, pin sides
and signal layers, which `make handshake-checks` (`scripts/measure_targets.tcl`)
read from its final database.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup at SS | 889 ps, slack 0 | +6.6 ps in func (TT +132.9 ps, FF +186.9 ps); shift +709.1 ps |
| Hold at SS, TT and FF | 0 ps | +23.5 ps at SS, +14.9 ps at TT, +8.8 ps at FF |
| Cost latency, last row read to comparator | 22 cycles | 21 (bench workload) |
| Block time, two moves per precision | 4,700 cycles | mean 4,415.9 (bench workload), worst 4,582 (`model/enumeration.txt`) |
| Cells | 150,000 allowed (planned size: design specification, section 4.4) | 54,024 after synthesis of release 1.1 (50,682 logic cells), 62,706 placed |
| Outline, die | 1.6:1 rectangle, at most 20,500 um2; goal at most 19,000 um2 | 171.504 x 107.190 um, 1.6000:1, 18,383.5 um2 |
| Outline, core | 2.16 um inside the die | 167.184 x 102.870 um, 1.6252:1, 17,198.2 um2 |
| Starting utilization | 56% | 55.8% (62.0% final) |
| Power on the workload at TT | goal at most 51.3 mW (release 1.0) | 40.8 mW: memories 19.3, registers 8.1, logic 6.8, clock tree 6.6 |
| ECO size | release 1.1.2 goal at most 10 added cells | 6 added, none removed, resized or moved |
| Scan chains | 16, within 10% | 16 chains of 509 to 518 flops, every gated flop and clone on a chain |
| SLVT share | at most 32% of cells | 10.7% (6,714 of 62,706) |
| Pin sides | streams west, result east, APB and clocks north | 0 of 425 pins off their side |
| Signal layers | M1 to M7 | no signal wire above M7 |
| Clock skew and port registers | port registers within 44 ps of the mean, clock slew 60 ps at TT | skew 64.0 ps, port skew 18.0 ps, clock slew 47.0 ps |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | worst slew 293.7 ps (320), worst load 14.4 fF (23.04), every port buffered |
| DRC, LVS | no error beyond a stock block's | 0 and clean |
| Static IR drop | 3% per rail | VDD 1.21%, VSS 1.23% at 40.8 mW (workload at TT) |
| Bench runs | all pass | 12 of 12 with the patched bench, memory reads counted per block |
| Coverage | 90% of lines and branches | 99.6% and 98.1% |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 |

Release 1.1.2 is **signed off** by its sign-off run: in run 014
`signoff run signoff/fme_1p1p2.toml --record` ended `SIGNOFF PASS
fme_1p1p2: 29 passed`, with the lock check comparing the limits, the
testbench and the test cases with the locked copies beside the
checkout. The same run rebuilt release 1.1 with run 012's MD5 sums from
the routed database on and signed it off again (`SIGNOFF PASS fme: 29
passed`, its 17 recorded figures equal to run 011's). The `--release`
run of release 1.1.2 ended `SIGNOFF PASS fme_1p1p2: 30 passed`, and the
own checks on its database (`make handshake-checks`) and the handshake
proof and power-up tests (`make handshake-tests`) passed. Against release 1.0 (run 009) the die is 10.2%
smaller (20,477.4 um2 before) and the power on the workload 20% lower
(51.3 mW before), at the same clock, function and bench figures.
`tb/pending` is empty.

The stage slack table, s00 to s14 and every register outside the
stages, the bank clock gates in a row of their own, is
`runs/stage_slack.rst`, and the cloned-register list with each copy's
loads and chain position is `runs/clone_list.rst`. Both are generated
from run 014's final database by `make stage-slack` and
`make clone-chains` in the ECO run folder.

Setup at SS (+6.6 ps) and hold at FF (+8.8 ps) meet the limits with
little to spare. The memory timing rests on the register file's
typical-only model, derated by 10%, so every figure of a memory path is
an estimate.

## Releases

Each release is named by two commits: the one whose `make signoff`
built the release database, and the one that holds the records of that
run. The table below gives them.

| Release | Database commit | Records commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 1c7db60 | f2c367d | 009 | `SIGNOFF PASS`; release run `SIGNOFF PASS`, 29 passed |
| 1.1 | 60a6a67 | 7b1b3ed | 011 | `SIGNOFF PASS`; release run `SIGNOFF PASS`, 29 passed |
| 1.1.1 | 8d59c40 | f3a8a0d | 013 | `SIGNOFF PASS`, 29 passed; release run `SIGNOFF PASS`, 30 passed |
| 1.1.2 | e24d906 | see the run record | 014 | `SIGNOFF PASS`, 29 passed; release run `SIGNOFF PASS`, 30 passed |
| 1.2 | not yet | not yet | none | ECO developed, no release run |

Release 1.0 stays buildable: `git checkout 1c7db60` and `make signoff`
in an empty build folder rebuild its database (135 minutes at 8
threads), and commit f2c367d holds its records. Release 1.1 is built
the same way from its database commit. `make signoff` rebuilds release
1.1 from its frozen RTL and scripts and then applies the release 1.1.2
ECO, so both databases come from one checkout. Release 1.1.1 is built
the same way at commit c49edd5.

Release 1.1 clocks 127 register banks through clock gates in place of
their enable multiplexers (design specification, section 4.5). Its RTL
is frozen at commit f10e6b3.

## Status

The release 1.1 RTL is frozen at commit f10e6b3, and the outline is
derived for its netlist at 56% and 1.6:1 on the die.

Closed for release 1.1: the area and power breakdown of release 1.0
(`runs/010-breakdown.rst`), the clock gating plan in the specification
with its review (`doc/design_review.rst`, CG-01 to CG-14), the gated
RTL and its equivalence to release 1.0 for six of seven units
(`tests/formal/gating.py`), bench, coverage and mutants, the bank gate
balancing after the clock tree, the shift-mode timing models and the
view check of the scan arcs (`doc/integration.rst`, section 10), the
specification's planned size (section 4.4), and run 011.

The equivalence proof now pairs the cost table of `fme_step` as well,
so all seven gated units are proved equal to release 1.0 (Brioude-FME
functional verification, section 6). `tb/pending` is empty.

### Release 1.1.1

In release 1.1.1 a core reset clears the core half of the APB handshake
only while the synchronized request is low, and the request
synchronizer has no reset (design specification, section 5.3). An
access that meets a core reset is taken once, and a read returns the
register as it stood when the core took the request (interface
specification, section 7.1). This removes AP-01 of
`doc/design_review.rst`. Run 013 signed it off
(`runs/013-release-1p1p1.rst`). Its RTL and bench patches, ECO script
and proof (`eco/apb/`, `apb.mk`, `signoff/fme_1p1p1.toml`,
`tests/formal/apb_handshake.py`) stay in the tree, outside the build
and CI, and run as they are at commit c49edd5 (`make apb-views`,
`make ci`).

### Release 1.1.2

Release 1.1.2 keeps the change of release 1.1.1 and also clears the core
half of the handshake from the APB reset, which a two-flop synchronizer
brings into `clk` (design specification, section 5.3). At power-up each
reset pin then needs only its own minimum, in any order, whatever state
the flops power up in (interface specification, section 7.2). This
removes AP-02, a power-up with both resets at their minimum that could
leave the acknowledge high and every APB access waiting.

The change is an ECO on release 1.1's final database, and
`eco/handshake/` holds the RTL, bench and SDC patches and the ECO
script `eco/handshake/eco.tcl`, which makes the release 1.1.1 edits,
adds the two synchronizer flops on the request synchronizer's clock
net, and builds the new handshake reset from three gates and an
inverter. `signoff/fme_1p1p2.toml` signs it off against the same
limits, with a `[frozen]` table against release 1.1's final database
and a goal of at most 10 added cells. `tests/formal/apb_power_up.py`
proves from a free power-up state, with resets of the minimum length,
that the handshake is idle with the acknowledge low at every launch and
that a read is answered within 7 `pclk` edges, besides the hold of the
read data. `tests/power_up/power_up.py` forces the state that hangs
release 1.1.1 and draws 1,000 random power-ups. Every run of the patched
bench starts with a power-up at the minimum resets, which sign-off's
gate-level runs repeat from random starts. The proof and the power-up
test fail on release 1.1.1's RTL (`eco/handshake/README.rst`).

Run 014 made the ECO on a rebuild of release 1.1: 6 cells added and
none moved, 476 nets rerouted, setup at SS +6.6 ps and hold at FF +8.8
ps (`runs/014-release-1p1p2.rst`).

### Release 1.2, in progress

Release 1.2 adds descriptor bit 125, `quarter_only`, which ends the
search after the quarter-sample precision for frames that do not allow
high-precision vectors (design specification, sections 2.2 and 4.6).
It is made as a functional ECO on release 1.1's final database, and
`eco/` holds its RTL and bench patches, the new case file, the ECO
script `eco/eco.tcl` and the configuration `signoff/fme_1p2.toml`.
Its patch is written against release 1.1 and carries neither the
release 1.1.1 nor the release 1.1.2 fix, and `make signoff` does not
run it. CI runs its
patched bench, coverage and mutants.

Done so far: the change's plan and review (`doc/design_review.rst`,
QS-01 to QS-05), the model and case generator (worst quarter-only
block 3,081 cycles), the patched bench with its twelfth run `quarter`
(12 of 12 runs, coverage 99.78% and 98.41%, mutants 30 of 30 and 19 of
20), the equivalence of the patched RTL with bit 125 held at 0 to
release 1.1 for every unit and the top (`tests/formal/eco_equiv.py`),
and the ECO script. In run 012 the ECO on a rebuilt release 1.1 final
database added 18 cells and 40 nets to route, and its detailed routing
had not ended when the record was written (`runs/012-eco-trial.rst`).
Release 1.2 is not signed off.

Flat timing across a hierarchy does not apply: the macro is one flat
level.

## Rebuilding

`make signoff` in a clean checkout rebuilds every result from synthesis
to the GDS, the hand-off views, the full `signoff` run and the own
checks. In run 013 this took about 200 minutes at 8 threads
(`FLOW_THREADS=8`, the default): 116 to release 1.1's GDS, 52 of them
in detailed routing and 39 in the two ECO passes, 42 for the release
1.1.1 ECO, 28 of them in its detailed routing, and the rest for views,
both sign-off runs and the own checks, with about 21.6 GB of memory at
its peak. On the machine of run 014, release 1.1 took 237 minutes to
its final database (104 in detailed routing, 76 in the shift ECO pass),
and the release 1.1.2 ECO 78 minutes (58 in its detailed routing). Run
011 (release 1.1 alone) took 205 minutes. Run 009 (release 1.0) took
135 minutes. At a fixed thread count the databases repeat exactly (runs
008 and 009 gave the same MD5 sums up to the routed database, and runs
012, 013 and 014 from the routed database to the final netlist). With the
locked limits, testbench and cases in the folder beside the checkout
that `signoff lock` reads, the lock check compares them; without, it is
not applicable.

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, SymbiYosys (`sby`) with ABC, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 and the installed
`signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | The CI test: `make -j4 ci` |
| `make ci` | Lock, design, bench, mutants and coverage checks of release 1.1 and of the patched release 1.1.2 and 1.2 RTL and benches, the handshake proof and power-up test of release 1.1.2, and beside them the flow through global placement with its constraint checks in both modes, `signoff --early` on the placed and stitched database, and the floorplan and scan target check |
| `make bench` | The eleven bench runs through `signoff` |
| `make model cases` | Throughput enumeration and test vectors |
| `make place clone stitch image` | Synthesis, floorplan, scan swap, placement, cloning, stitching, picture |
| `make cts grt route eco finish views picture` | Clock tree, global and detailed route, ECO, fill and GDS, hand-off views, layout picture |
| `make signoff` | Release 1.1 to GDS and its views and its `signoff` run, then the release 1.1.2 ECO, its views, its `signoff` run (`SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv`), the own checks on the ECO database and `make handshake-tests` |
| `make handshake-src handshake-bench` | The patched release 1.1.2 RTL, bench and constraints in `build/handshake/src`, and their lock, design and bench checks |
| `make handshake-patch handshake-views` | The release 1.1.2 ECO on release 1.1's final database, then fill, GDS and the hand-off views in `build/handshake/run` |
| `make handshake-tests` | The release 1.1.2 handshake proof from power-up and the forced and random power-ups of its RTL |
| `make eco-src eco-bench` | The patched release 1.2 RTL and bench in `build/eco/src`, and their lock, design and bench checks |
| `make eco-patch eco-views` | The release 1.2 ECO on release 1.1's final database, then fill, GDS and the hand-off views in `build/eco/run` (not run to its end yet) |
| `make backend-checks` | Four-state check after long and after minimum resets, scan shift simulation, target measurement, stage slack table, clone and chain check, views check |
| `python3 tests/formal/gating.py` | Equivalence of each gated unit with its release 1.0 RTL |
| `python3 tests/formal/eco_equiv.py` | Equivalence of the release 1.2 patch (`eco/rtl.patch`) with release 1.1, descriptor bit 125 held at 0, for each unit and the top |
| `python3 tests/formal/apb_power_up.py --rtl DIR` | Proof of the release 1.1.2 handshake from a free power-up state: read data hold, idle at every launch, bounded answer |
| `python3 tests/power_up/power_up.py --rtl DIR` | First APB access after a minimum power-up reset, from the forced hang state of release 1.1.1 and 1,000 random starts |
| `python3 tests/formal/prove.py N` | Equivalence proof of surviving mutant N |
| `python3 scripts/breakdown.py --run A=ROOT [--run B=ROOT]` | Area by unit and class and power by unit and group, of one run or two |
| `python3 scripts/integration_figures.py --run ROOT` | The run figures of the integration notes |

CI took 15.9 minutes (954 s) on a clean clone of commit ea6aae5 with an
empty HOME (`.ci/run`, exit status 0), beside a detailed routing run on
8 threads. Alone on the machine it took 6.0 minutes at commit d675dd1,
before the power-up test was added. It runs the checks of releases 1.1,
1.1.2 and 1.2 side by side (`make -j4`).

The hand-off views are written to `build/fme/views/`: GDS, LEF, Liberty
at SS, TT and FF, the netlist, SPEF for each corner, and the SDC of each
mode. From release 1.1 a shift-mode Liberty model is written for each
corner beside the functional one. `doc/integration.rst` describes them
for the chip team.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, the two-port memory model and its read counters, and the pending list |
| `model/` | Reference model, throughput enumeration, vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `tests/formal/` | Equivalence of the gated units with release 1.0, of the release 1.2 patch with release 1.1, the APB handshake proofs of releases 1.1.1 and 1.1.2, and proofs of surviving mutants |
| `tests/power_up/` | Power-up test of the APB handshake, outside sign-off |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages from floorplan on |
| `scripts/` | The project's own checks and report generators |
| `signoff/` | Sign-off configuration and locked limits |
| `eco/` | RTL and bench patches, cases and ECO script of release 1.2, those of release 1.1.2 in `eco/handshake/`, and those of release 1.1.1 in `eco/apb/` |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Run table, run records, generated tables and the layout pictures |
