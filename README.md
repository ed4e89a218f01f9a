# Fluke-QRD

Fluke-QRD is the DPD and PIM-cancellation coefficient solver of the FDD
radio-unit front end. On a trigger it captures 128 samples, builds two
least-squares problems of 16 complex unknowns, triangularizes both with
complex Givens rotations on a folded array (one boundary cell and two rotate
processors), and sends 16 DPD coefficients to the actuator and 16 PIM
coefficients to the canceller over valid/ready links. An AHB-Lite slave
controls it. It is one flat block, `fluke_qrd`, on ASAP7 at 900 MHz in the
long-life grade, with eight `fakeram7_128x64` SRAMs.

![Routed layout, M4 to M7, run release_1_1 (make routed-image)](doc/images/routed.png)

## Targets and measured results

The figures come from run release_1_2 (`runs/release_1_2.rst`), the
release run of release 1.2: one `make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record` from a clean clone of commit 28cf5ec with an empty
`build/`, on the frozen RTL of commit c3f4727. Its figures equal those of
run release_1_1, which has the same flow and RTL.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 | release_1_2, 28cf5ec |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | release_1_2 (`make check-latency`), 28cf5ec |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | release_1_2 (`make check-latency`), 28cf5ec |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 16 | release_1_2, 28cf5ec |
| Coverage, lines / branches | 90% / 90% | 99.4% / 99.3% | release_1_2, 28cf5ec |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,940 at synthesis, 142,912 placed cells after the ECO | release_1_2, 28cf5ec |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 53.0% at the floorplan | release_1_2, 28cf5ec |
| Setup after routing and the ECO | no failing path | func +1.1 ps at SS, +293.5 at TT, +411.3 at FF; shift +35.5, +337.1, +507.5 ps; TNS 0 | release_1_2, 28cf5ec |
| Hold after routing | at least 6 ps in every mode and corner | 23.7 ps at SS, 13.0 at TT, 8.5 at FF, in both modes | release_1_2, 28cf5ec |
| Data slew | 80 ps at SS, TT and FF | no pin over, worst 79.7 ps | release_1_2, 28cf5ec |
| Clock slew | 50 ps | no clock pin over, worst 48.9 ps at TT | release_1_2, 28cf5ec |
| SLVT share | at most 28% of cells | 15.9% | release_1_2, 28cf5ec |
| Utilization after routing | at most 70% | 63.3% | release_1_2, 28cf5ec |
| Core clock insertion delay at SS, extracted | at most 400 ps | 399.8 ps | release_1_2, 28cf5ec |
| Core clock skew over the sinks at SS, extracted | at most 55.5 ps (5% of the period) | 50.0 ps | release_1_2, 28cf5ec |
| Sample and fabric clock insertion delay and skew | at most 400 ps, and 5% of their periods | 269.8 and 50.3 ps, 143.2 and 16.6 ps | release_1_2, 28cf5ec |
| Clock layers, trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 beyond the 1 um via landings | **trunk 70.4 um below M5 and 10.3 um above M6, leaf 195.8 um above M4** | release_1_2, 28cf5ec (not met) |
| Scan shift through all 16 chains, final netlist | every bit | 46,398 bits | release_1_2, 28cf5ec |
| Four-state reset simulation and reset edge watch | no unknown control output, resets change only at an edge | pass, pass | release_1_2, 28cf5ec |
| Routing, DRC, LVS | clean | no routing violation, drc passes (0 judged markers; 36,494 markers in rules that stock blocks break too, not judged; 360 of 391 windows over 38 draws on the release 1.1 GDS), lvs passes | release_1_2, 28cf5ec |
| Static IR drop, power | within the limits | 2.47% (17.3 mV, VSS), 71.3 mW | release_1_2, 28cf5ec |

The plan's first estimate of about 52,000 cells is corrected to the
measured count, and the design was neither padded nor cut to meet it. The
specification (section Size) gives the count by unit and the reasons.
`NUM_ROT` stays at 2, since 3 would add about 18,000 cells.

## Closed and open

Run release_1_2 gives **SIGNOFF PASS fluke_qrd: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Every own
check passes except the clock-layer report, so `make signoff` exits 2 on
that report, `signoff run --release` was not run, and **release 1.2 is
made but not signed off**. One row in `signoff/pending` holds what is
open:

- `own:clock_layers`. 70.4 um of trunk wire below M5 beyond the landings,
  10.3 um above M6 and 195.8 um of leaf wire above M4. The tree has 346
  core-clock and 91 sample-clock leaves beyond the 14 um leaf reach
  budget; the back-substitution write-clock leaves that only M5 can carry
  hold most of the leaf figure. The clock-first flow (run signoff_seventh)
  cut the leaf figure to 96.8 um but failed data slew and the core
  clock's insertion delay and skew, so it is not in the flow. Clock gates
  copied per 14 um square before the tree brought all but three leaves
  within the budget at the tree stage, but added 39 ps of core-clock
  insertion delay and 13 ps of skew there, so they were not routed. The row
  lists every attempt and the causes left.

Closed: function, coverage and mutants, setup and hold in both modes at
SS, TT and FF, data and clock slew, insertion delay and skew of every
clock, routing, DRC, LVS, IR drop, scan shift, four-state reset, reset
edges, cell latencies, grade settings, SLVT share and utilization. PIM
words are now compared with the model at non-zero NCO phases, and cases
reach positive saturation of rotated values, `BETA` at 0x1FFFF and
saturated back-substitution products. 31 drc windows were never drawn.
Release 1.1 (run release_1_1, commit e1815ff) is out, not signed off, and
its commit still passes `make ci`. Release 1.0 (run
release_1_0, commit d4d1b39) is out, not signed off.

## Tools

You need these tools on PATH:

- OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), for synthesis
- OpenROAD
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout
- Python 3 with NumPy
- `signoff`, the machine's sign-off command, which is the project's sign-off

## Building

`build/` is not committed. Every result is rebuilt from the committed
files.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: `signoff run ... --only lock,design,bench,mutants,coverage`, synthesis, floorplan, power grid, scan insertion, global placement, the floorplan and scan check, the reset edge watch, early sign-off and the grade check |
| `make synth`, `make place`, `make cts-tree`, `make cts`, `make groute`, `make droute`, `make eco`, `make finish`, `make gds` | Synthesis by ORFS, then the project's own OpenROAD stages, each saving a database under `build/flow/` |
| `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` | Everything to the GDS, then the full `signoff run` beside the hand-off views and their figures, then the project's own checks |
| `make views`, `make views-compare`, `make clock-report` | Hand-off views in `build/views/` from the final database, the timing models against the block, and routed clock length per layer |
| `make doc-figures` | The generated figures of the integration notes, in `doc/generated/`, from the views and the sign-off report of a build |
| `make clock-route` | A trial, not part of the flow: the clock nets routed in detail alone on the global route, with their layer report |
| `make cells` | Cell count by unit (`build/synth/cells.rpt`) |
| `python3 model/check_model.py` | Self-checks of the reference model and the schedule |

From an empty `build/`, `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`
runs the whole flow (2 hours 42 minutes; 4 hours 31 minutes with the sign-off and the own checks in run release_1_2, with trials and drc draws beside it), then the sign-off run
with the views beside it, then the own checks. It leaves the views in
`build/views/`, the integration notes' figures in `doc/generated/` and the
run's figures in `runs/signoff.csv`. `make views views-compare clock-report`
rebuilds the views alone from the final database, and `make -j3 doc-figures`
their figures.

The RTL is frozen at commit c3f4727. The specification, the interface
specification, the design review, the unit documents, the verification
plan and the integration notes are in `doc/`. The record of every run,
the trials on the clock layers and the [history of the block](runs/history.rst)
are in `runs/`.
