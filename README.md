# Brioude-FME

Brioude-FME is the subpel motion search unit of an AV1 encoder core. It
takes a 16x16 luma block with its integer motion vector and refines the
vector to eighth-sample precision by diamond search, with bit-exact AV1
dual-filter prediction and a 4x4 Hadamard SATD plus rate cost. It is one
flat hard macro, `fme`, in ASAP7 at 1.125 GHz (889 ps), with seven
128x64 two-port register files, placed 32 times on the transcoder die.

![Routed fme macro, signal layers M2 to M7](runs/fme_final.png)

The picture is the final GDS of run 006, drawn by
`flow/scripts/gds_image.py` (`make picture`) with the signal layers M2
to M7 only. The seven memories are the areas that only supply straps
cross, three in the north row and four in the south row.

The design is **not signed off**. Run 006 carried the frozen RTL from
synthesis to GDS and the hand-off views. The full `signoff` run on it
ends `SIGNOFF OPEN`. Every check passed but two, `slack` (setup
-1.5 ps at SS on one endpoint) and `electrical` (23 slew misses on one
net, 31 ports without a buffer). Both are listed in `signoff/pending` with their figures, and
`runs/006-first-full-pass.rst` gives the run.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 889 ps, slack 0 | -1.5 ps on one endpoint in func (TT +92.9 ps, FF +147.1 ps) | 006, open |
| Hold at SS and FF | 0 ps | +24.9 ps at SS, +4.4 ps at FF | 006 |
| Cost latency, last row read to comparator | 22 cycles | 21 | bench `test=workload` |
| Block time, two moves per precision | 4,700 cycles | mean 4,415.9 (bench workload), worst 4,582 (model) | bench, `model/enumeration.txt` |
| Cells | about 50,000 planned, 150,000 allowed | 66,543 after synthesis, 70,245 placed | 006 |
| Outline | 1.6:1 rectangle | core 175.230 x 109.620 um, die 179.550 x 113.940 um | 006 (RTL freeze) |
| Starting utilization | 56% | 55.9% | 006 |
| Scan chains | 16, within 10% | 16 chains of 513 to 515 flops, every clone on a chain | 006 |
| SLVT share | at most 32% of cells | 9.3% (6,537 of 70,245) | 006 |
| Pin sides | streams west, result east, APB and clocks north | 0 pins off their side | 006 |
| Signal layers | M1 to M7 | no signal wire above M7 | 006 |
| Clock skew and port registers | port registers within 44 ps of the mean, clock slew 60 ps at TT | skew 30.2 ps, port skew 14.2 ps, slew 25.8 ps | 006 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | 23 pins at up to 332.5 ps against 320 ps, 31 ports without a buffer | 006, open |
| DRC, LVS | no error beyond a stock block's | 0 and clean | 006 |
| Static IR drop | 3% per rail | 1.89% at 51.3 mW (workload at TT) | 006 |
| Bench runs | all pass | 11 of 11 | `make bench` |
| Coverage | 90% of lines and branches | 99.8% and 98.7% | `doc/verification.rst` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | `doc/verification.rst` |

The per-stage slack table and the list of cloned registers with their
fanout are in `runs/006-first-full-pass.rst`.

## Status

RTL freeze is declared at commit efbc89d: the RTL may change from now on
only for a reason from a report, a review or a failing test. The outline
above is computed for that netlist at 56% and 1.6:1.

Closed: the specification, the reference model and its throughput
enumeration, the full-size RTL, the self-checking testbench with
coverage and mutants (all in CI), constraints for both modes, and every
stage of the flow from synthesis to GDS and the hand-off views, with the
project's own checks.

Open: the items of `signoff/pending`. The flow changes that answer them
(port buffers in placement and stitching, the ECO's slew repair) are
committed but have not yet been carried to a routed database.

Flat timing across a hierarchy does not apply: the macro is one flat
level.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and the two-port memory model |
| `model/` | Reference model, throughput enumeration, vector generator |
| `tests/cases/` | Vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages from floorplan on |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, design review, verification |
| `runs/` | Run table, run records and the layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and the installed `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | The CI test: `make ci` |
| `make ci` | Lock, design, bench, mutants and coverage checks, and beside them the flow through placement and stitching with its checks and `signoff --early` |
| `make bench` | The eleven bench runs through `signoff` |
| `make model cases` | Throughput enumeration and test vectors |
| `make place clone stitch image` | Synthesis, floorplan, scan swap, placement, cloning, stitching, picture |
| `make cts grt route eco finish views picture` | Clock tree, global and detailed route, ECO, fill and GDS, hand-off views, layout picture |
| `make signoff` | Every stage to GDS and the hand-off views, the full `signoff` run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then the own checks |
| `make backend-checks` | Four-state check, scan shift simulation, target measurement, stage slack table, clone and chain check |

The hand-off views are written to `build/fme/views/`: GDS, LEF, Liberty
at SS, TT and FF, the netlist, SPEF for each corner, and the SDC of each
mode.
