# Fluke-QRD

Fluke-QRD is the DPD and PIM-cancellation coefficient solver of the FDD
radio-unit front end. On a trigger it captures 128 samples, builds two
least-squares problems of 16 complex unknowns, triangularizes both with
complex Givens rotations on a folded array (one boundary cell and two rotate
processors), and sends 16 DPD coefficients to the actuator and 16 PIM
coefficients to the canceller over valid/ready links. An AHB-Lite slave
controls it. It is one flat block, `fluke_qrd`, on ASAP7 at 900 MHz in the
long-life grade, with eight `fakeram7_128x64` SRAMs.

![Routed layout, M4 to M7, run signoff_seventh (make routed-image)](doc/images/routed.png)

## Targets and measured results

The figures come from run signoff_seventh (`runs/signoff_seventh.rst`),
the latest whole run of `make signoff`, on the frozen RTL of commit
c3f4727. Its stages up to detailed routing were built at commit 55812ca
and the ECO, GDS and sign-off at commit 558e9c7, in one clone, so it is
not a release run. Where it differs, run signoff_fourth (flow at commit
4cfab8e, sign-off at commit b0a7439), the last run that passed sign-off,
is given in brackets. The record of every run is in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 | signoff_seventh, 558e9c7 |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | signoff_fourth, b0a7439 |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | signoff_fourth, b0a7439 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 16 (28 / 14) | signoff_seventh, 558e9c7 |
| Coverage, lines / branches | 90% / 90% | 99.2% / 98.9% | signoff_seventh, 558e9c7 |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,940 at synthesis, 142,144 placed cells after the ECO | signoff_seventh, 558e9c7 |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 53.0% at the floorplan | signoff_seventh, 55812ca |
| Core clock setup at placement | WNS no worse than -55 ps | +9 ps, no failing endpoint | signoff_seventh, 55812ca |
| Setup after routing and the ECO | no failing path | func +3.0 ps at SS, +295.6 at TT, +418.4 at FF; shift +102.5, +388.6, +547.5 ps | signoff_seventh, 558e9c7 |
| Hold after routing | at least 6 ps in every mode and corner | 13.9 ps at SS, 11.9 ps at TT, **0.9 ps at FF**, in both modes (8.5 ps at FF) | signoff_seventh, 558e9c7 (not met) |
| Data slew | 80 ps | **218 pins over at SS, 173 at TT and FF**, all inputs of clock tree buffers, up to 178 ps (none) | signoff_seventh, 558e9c7 (not met) |
| Clock slew | 50 ps | sign-off clock check passes, 36.1 ps | signoff_seventh, 558e9c7 |
| SLVT share | at most 28% of cells | 16.8% | signoff_seventh, 558e9c7 |
| Utilization after routing | at most 70% | 63.4% | signoff_seventh, 558e9c7 |
| Core clock insertion delay at SS, extracted | at most 400 ps | **415.2 ps** (399.8) | signoff_seventh, 558e9c7 (not met) |
| Core clock skew over the sinks at SS, extracted | at most 55.5 ps (5% of the period) | **75.1 ps** (50.0) | signoff_seventh, 558e9c7 (not met) |
| Sample and fabric clock insertion delay and skew | at most 400 ps, and 5% of their periods | 274.0 and 63.7 ps, 150.1 and 21.3 ps | signoff_seventh, 558e9c7 |
| Clock layers, trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 beyond the 1 um via landings | **trunk 86.6 um below M5 and 12.0 um above M6, leaf 96.8 um above M4** (70.4, 10.3, 195.8) | signoff_seventh, 558e9c7 (not met) |
| Scan shift through all 16 chains, final netlist | every bit | 46,398 bits | signoff_seventh, 558e9c7 |
| Four-state reset simulation and reset edge watch | no unknown control output, resets change only at an edge | pass, pass | signoff_seventh, 558e9c7 |
| Routing, DRC, LVS | clean | no routing violation and the routing check passes, drc passes (36,556 markers in rules that stock blocks break too, not judged; 228 of 391 windows over four seeds), lvs passes | signoff_seventh, 558e9c7 |
| Static IR drop, power | within the limits | 1.77% (12.4 mV), 72.7 mW | signoff_seventh, 558e9c7 |

The mutant figure in brackets is the bench before the tests of commits
0457f81 and 6b6d0d2. The plan's first estimate of about 52,000 cells is
corrected to the measured count, and the design was neither padded nor
cut to meet it. The specification (section Size) gives the count by unit
and the reasons. `NUM_ROT` stays at 2, since 3 would add about 18,000
cells.

## Closed and open

Run signoff_seventh gives **SIGNOFF FAIL fluke_qrd: 27 passed; failed:
electrical**, so main's flow is **not signed off**. Three rows in
`signoff/pending` hold what is open:

- `fluke_qrd:electrical:slew/*`. The leaf split of the tree stage hangs
  copies of the long leaves' drivers on the gated root nets, up to 22
  loads on a `BUFx24`, and nothing repairs those nets after it.
- `own:clock_tree`. The core clock's insertion delay (415.2 ps) and skew
  (75.1 ps) are over their limits, and hold at FF keeps 0.9 ps of the
  6 ps margin.
- `own:clock_layers`. The clock passes leave 50.6, 0.00 and 0.00 um on
  the three figures, and the signal route and the ECO rounds bring them
  to 86.6, 12.0 and 96.8 um.

Setup, clock slew, routing, DRC, LVS, IR drop, scan shift, four-state
reset, reset edges, grade settings, SLVT share and utilization are met.

Run signoff_fourth (commit b021aa4's flow, before the leaf split, the
padding and the clock passes) gave SIGNOFF PASS with only the clock-layer
report failing. Release 1.0 (run release_1_0, commit d4d1b39) is out, not
signed off. Release 1.1 has not been made: the clean release run of
commit 558e9c7 was stopped in its signal route once run signoff_seventh
had failed.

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
| `make synth`, `make place`, `make cts-tree`, `make cts`, `make groute`, `make clock-route`, `make droute`, `make eco`, `make finish`, `make gds` | Synthesis by ORFS, then the project's own OpenROAD stages, each saving a database under `build/flow/` |
| `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` | Everything to the GDS, then the full `signoff run` beside the hand-off views and their figures, then the project's own checks |
| `make views`, `make views-compare`, `make clock-report` | Hand-off views in `build/views/` from the final database, the timing models against the block, and routed clock length per layer |
| `make doc-figures` | The generated figures of the integration notes, in `doc/generated/`, from the views and the sign-off report of a build |
| `make cells` | Cell count by unit (`build/synth/cells.rpt`) |
| `python3 model/check_model.py` | Self-checks of the reference model and the schedule |

To rebuild the figures from a clean checkout, run
`make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record RUN=NAME`. From an
empty `build/` it runs the whole flow first (3 hours 10 minutes in run
signoff_third), then the sign-off run with the views beside it (34 to 45
minutes), then the own checks (5 to 6 minutes). It leaves the views in `build/views/`, the integration notes'
figures in `doc/generated/` and the run's figures in `runs/signoff.csv`.
`make views views-compare clock-report RUN=NAME` rebuilds the views alone
from the final database, and `make -j3 doc-figures` their figures.

## State

The RTL is frozen at commit c3f4727, and the outline with it. Main's flow
builds the clock tree to a 14 um leaf reach budget, pads the tree cells
and routes the clock nets in a trunk pass and a leaf pass before the
signals. Run signoff_seventh is its first whole run, and its faults are
listed above with their causes. The bench now also catches a lost carry
at bit 8 of `SOLVE_COUNT` and an SRAM write of rotate processor 0 that
gets through in scan mode (`doc/verification.rst`). Trials on the clock
layers are in `runs/clock_trials.rst`. The
[history of the earlier runs and of release 1.0](runs/history.rst) is kept
with the run records.

The specification, the interface specification, the design review, the
unit documents, the verification plan and the integration notes are in
`doc/`.
