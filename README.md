# Brioude-FME

Brioude-FME is the subpel motion search unit of an AV1 encoder core. It
takes a 16x16 luma block with its integer motion vector and refines the
vector to eighth-sample precision by diamond search, with bit-exact AV1
dual-filter prediction and a 4x4 Hadamard SATD plus rate cost. It is one
flat hard macro, `fme`, in ASAP7 at 1.125 GHz (889 ps), with seven
128x64 two-port register files, placed 32 times on the transcoder die.

![Routed fme macro, signal layers M2 to M7](runs/fme_final.png)

The picture is the final GDS of run 007, drawn by
`flow/scripts/gds_image.py` (`make picture`) with the signal layers M2
to M7 only. The seven memories are the areas that only supply straps
cross, three in the north row and four in the south row.

The design is **signed off**: `make signoff` in a fresh clone with an
empty build folder rebuilt every result from synthesis to the GDS and
the hand-off views (run 007), and the full `signoff` run on it ended
`SIGNOFF PASS` with 27 checks passed and none open; the own checks
passed as well. `signoff/pending` is empty. The run and how it was
started are in `runs/007-signoff-pass.rst`.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 889 ps, slack 0 | +5.4 ps in func (TT +134.9 ps, FF +184.8 ps); shift +625.2 ps | 007 |
| Hold at SS, TT and FF | 0 ps | +24.1 ps at SS, +14.4 ps at TT, +9.2 ps at FF | 007 |
| Cost latency, last row read to comparator | 22 cycles | 21 | bench `test=workload` |
| Block time, two moves per precision | 4,700 cycles | mean 4,415.9 (bench workload), worst 4,582 (model) | bench, `model/enumeration.txt` |
| Cells | about 50,000 planned, 150,000 allowed | 66,543 after synthesis (61,379 logic cells), 69,845 placed | 007 |
| Outline | 1.6:1 rectangle | core 175.230 x 109.620 um, die 179.550 x 113.940 um | 006 (RTL freeze), 007 |
| Starting utilization | 56% | 55.9% (59.3% final) | 007 |
| Scan chains | 16, within 10% | 16 chains of 513 to 515 flops, every clone on a chain | 007 |
| SLVT share | at most 32% of cells | 9.5% (6,619 of 69,845) | 007 |
| Pin sides | streams west, result east, APB and clocks north | 0 pins off their side | 007 |
| Signal layers | M1 to M7 | no signal wire above M7 | 007 |
| Clock skew and port registers | port registers within 44 ps of the mean, clock slew 60 ps at TT | skew 33.9 ps, port skew 8.0 ps, slew 25.6 ps | 007 |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | worst slew 289.9 ps (320), worst load 16.4 fF (23.04), every port buffered | 007 |
| DRC, LVS | no error beyond a stock block's | 0 and clean | 007 |
| Static IR drop | 3% per rail | VDD 1.54%, VSS 1.96% at 51.3 mW (workload at TT) | 007 |
| Bench runs | all pass | 11 of 11 | `make bench`, 007 |
| Coverage | 90% of lines and branches | 99.8% and 98.7% | `doc/verification.rst`, 007 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | `doc/verification.rst`, 007 |

The per-stage slack table is in `runs/007-signoff-pass.rst`; the list
of cloned registers with their fanout is the output of
`make clone-chains` (excerpt in `runs/006-first-full-pass.rst`).

Setup at SS (+5.4 ps) and hold at FF (+9.2 ps) meet the limits with
little to spare. The memory timing rests on the register file's
typical-only model, derated by 10%.

## Status

RTL freeze is declared at commit efbc89d: the RTL may change from now on
only for a reason from a report, a review or a failing test. The outline
above is computed for that netlist at 56% and 1.6:1.

Closed: the specification, the reference model and its throughput
enumeration, the full-size RTL, the self-checking testbench with
coverage and mutants (all in CI), constraints for both modes, every
stage of the flow from synthesis to GDS and the hand-off views with the
project's own checks, and the sign-off of run 007.

Open: nothing in `signoff/pending`. Run 007 was made by three starts
of `make signoff` in one clone (the record says why). One uninterrupted
start in a second clone repeated its databases exactly up to the final
database; its views, sign-off run and own checks had not ended when the
record was written.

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
