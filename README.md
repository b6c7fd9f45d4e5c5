# Brioude-FME

Brioude-FME is the subpel motion search unit of an AV1 encoder core. It
takes a 16x16 luma block with its integer motion vector and refines the
vector to eighth-sample precision by diamond search, with bit-exact AV1
dual-filter prediction and a 4x4 Hadamard SATD plus rate cost. It is one
flat hard macro, `fme`, in ASAP7 at 1.125 GHz (889 ps), with seven
128x64 two-port register files, placed 32 times on the transcoder die.

![Routed fme macro, signal layers M2 to M7](runs/fme_final.png)

The picture is the final GDS of run 009, drawn by
`flow/scripts/gds_image.py` (`make picture`) with the signal layers M2
to M7 only. The seven memories are the areas that only supply straps
cross, three in the north row and four in the south row.

## Targets and results

Every figure below comes from run 009, one uninterrupted `make signoff`
from a clean checkout of commit 1c7db60 (record in
`runs/009-signoff-pass.rst`), unless its row names another source.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup at SS | 889 ps, slack 0 | +3.5 ps in func (TT +126.9 ps, FF +181.1 ps); shift +661.6 ps |
| Hold at SS, TT and FF | 0 ps | +24.8 ps at SS, +14.8 ps at TT, +7.5 ps at FF |
| Cost latency, last row read to comparator | 22 cycles | 21 (bench workload) |
| Block time, two moves per precision | 4,700 cycles | mean 4,415.9 (bench workload), worst 4,582 (`model/enumeration.txt`) |
| Cells | about 50,000 planned, 150,000 allowed | 66,543 after synthesis (61,379 logic cells), 70,008 placed |
| Outline, die | 1.6:1 rectangle, at most 20,500 um2 | 181.008 x 113.130 um, 1.6000:1, 20,477.4 um2 |
| Outline, core | 2.16 um inside the die | 176.688 x 108.810 um, 1.6238:1, 19,225.4 um2 |
| Starting utilization | 56% | 55.9% (59.3% final) |
| Scan chains | 16, within 10% | 16 chains of 513 to 515 flops, every clone on a chain |
| SLVT share | at most 32% of cells | 9.4% (6,581 of 70,008) |
| Pin sides | streams west, result east, APB and clocks north | 0 of 425 pins off their side |
| Signal layers | M1 to M7 | no signal wire above M7 |
| Clock skew and port registers | port registers within 44 ps of the mean, clock slew 60 ps at TT | skew 27.0 ps, port skew 16.2 ps, clock slew 27.7 ps |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | worst slew 279.8 ps (320), worst load 12.4 fF (23.04), every port buffered |
| DRC, LVS | no error beyond a stock block's | 0 and clean |
| Static IR drop | 3% per rail | VDD 1.45%, VSS 1.28% at 51.3 mW (workload at TT) |
| Bench runs | all pass | 11 of 11, memory reads counted per block |
| Coverage | 90% of lines and branches | 99.8% and 98.7% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 |

The design is **signed off**: run 009 ended `SIGNOFF PASS` with the lock
check comparing `signoff/fme.limits.toml` with the locked copy beside the
clone, and its own checks passed. `signoff/pending` is empty.

Release 1.0 is this repository at the tag `v1.0`, with run 009's
database as the release database. `signoff run signoff/fme.toml
--release` on that database ended `SIGNOFF PASS fme: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, the record check
included (`runs/009-signoff-pass.rst`, section 8).

The stage slack table, s00 to s14 and every register outside the
stages, is `runs/stage_slack.rst`, and the cloned-register list with
each copy's loads and chain position is `runs/clone_list.rst`. Both are
generated from run 009's final database by `make stage-slack` and
`make clone-chains`.

Setup at SS (+3.5 ps) and hold at FF (+7.5 ps) meet the limits
with little to spare. The memory timing rests on the register file's
typical-only model, derated by 10%, so every figure of a memory path is
an estimate.

## Status

RTL freeze is declared at commit efbc89d, and the RTL has not changed
since. The outline is computed for that netlist at 56% and 1.6:1 on the
die.

Closed: the specification, the reference model and its throughput
enumeration, the full-size RTL, the self-checking testbench with memory
read counts, coverage and mutants (all in CI), constraints for both
modes, every stage of the flow from synthesis to GDS with the ECO
passes, the hand-off views with the project's own checks, the
integration notes (`doc/integration.rst`), and the sign-off of run 009.

Run 008, the first full run on the 1.6:1 die, failed sign-off on the
slew of one net after routing (20 pins at 328 ps against 320); the ECO
pass now splits such a net, and run 009 is that fix
(`runs/008-outline-1p6.rst`).

Open: nothing in `signoff/pending`. The four surviving mutants are
proved equivalent at their module's outputs (`doc/verification.rst`);
the proofs run outside CI.

Flat timing across a hierarchy does not apply: the macro is one flat
level.

## Rebuilding

`make signoff` in a clean checkout rebuilds every result from synthesis
to the GDS, the hand-off views, the full `signoff` run and the own
checks. Run 009 took 135 minutes at 8 threads
(`FLOW_THREADS=8`, the default) and about 23 GB of memory at its peak,
in the detailed routing of the ECO passes. At a fixed thread count the databases repeat
exactly (runs 008 and 009 gave the same MD5 sums up to the routed
database). With the locked limits in the folder beside the checkout that
`signoff lock` reads, the lock check compares them; without, it is not
applicable.

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and the installed `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | The CI test: `make -j4 ci` |
| `make ci` | Lock, design, bench, mutants and coverage checks, and beside them the flow through global placement with its constraint checks in both modes, `signoff --early` on the placed and stitched database, and the floorplan and scan target check |
| `make bench` | The eleven bench runs through `signoff` |
| `make model cases` | Throughput enumeration and test vectors |
| `make place clone stitch image` | Synthesis, floorplan, scan swap, placement, cloning, stitching, picture |
| `make cts grt route eco finish views picture` | Clock tree, global and detailed route, ECO, fill and GDS, hand-off views, layout picture |
| `make signoff` | Every stage to GDS and the hand-off views, the full `signoff` run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then the own checks |
| `make backend-checks` | Four-state check, scan shift simulation, target measurement, stage slack table, clone and chain check, views check |
| `python3 tests/formal/prove.py N` | Equivalence proof of surviving mutant N |

CI took 8.0 minutes (477 s) on a clean clone of commit 1c7db60 with an empty HOME
(`.ci/run`, exit status 0), with a flow run beside it on the same
machine.

The hand-off views are written to `build/fme/views/`: GDS, LEF, Liberty
at SS, TT and FF, the netlist, SPEF for each corner, and the SDC of each
mode. `doc/integration.rst` describes them for the chip team.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, the two-port memory model and its read counters |
| `model/` | Reference model, throughput enumeration, vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `tests/formal/` | Equivalence proofs of the surviving mutants |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages from floorplan on |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Run table, run records, generated tables and the layout pictures |
