# Fluke-QRD

Fluke-QRD is the DPD and PIM-cancellation coefficient solver of the FDD
radio-unit front end. On a trigger it captures 128 samples, builds two
least-squares problems of 16 complex unknowns, triangularizes both with
complex Givens rotations on a folded array (one boundary cell and two rotate
processors), and sends 16 DPD coefficients to the actuator and 16 PIM
coefficients to the canceller over valid/ready links. An AHB-Lite slave
controls it. It is one flat block, `fluke_qrd`, on ASAP7 at 900 MHz in the
long-life grade, with eight `fakeram7_128x64` SRAMs.

![Routed layout, M4 to M7, run signoff_fourth](doc/images/routed.png)

## Targets and measured results

The figures come from run signoff_fourth, the latest whole run of
`make signoff`. Its flow ran at commit 4cfab8e and its sign-off at commit
b0a7439, both on the frozen RTL of commit c3f4727. The record of every run
is in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 | signoff_fourth, b0a7439 |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | signoff_fourth, b0a7439 |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | signoff_fourth, b0a7439 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 14 | signoff_fourth, b0a7439 |
| Coverage, lines / branches | 90% / 90% | 99.2% / 98.9% | signoff_fourth, b0a7439 |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,948 at synthesis, 146,750 standard cells with taps after the ECO | signoff_second, 912f188 (synthesis); signoff_fourth, 4cfab8e |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 53.0% at the floorplan | signoff_fourth, 4cfab8e |
| Core clock setup at placement | WNS no worse than -55 ps | +9 ps, no failing endpoint | signoff_fourth, 4cfab8e |
| Setup after routing and the ECO | no failing path | func +1.1 ps at SS, +293.5 at TT, +411.3 at FF; shift +35.5, +337.1, +507.5 ps | signoff_fourth, b0a7439 |
| Hold after routing | at least 6 ps in every mode and corner | 23.7 ps at SS, 13.0 ps at TT, 8.5 ps at FF, in both modes | signoff_fourth, b0a7439 |
| Data slew | 80 ps | no pin over at SS, TT or FF | signoff_fourth, b0a7439 |
| Clock slew | 50 ps | no pin over, worst 48.9 ps at TT | signoff_fourth, b0a7439 |
| SLVT share | at most 28% of cells | 15.9% | signoff_fourth, b0a7439 |
| Utilization after routing | at most 70% | 63.3% | signoff_fourth, b0a7439 |
| Core clock insertion delay at SS, extracted | at most 400 ps | 399.8 ps | signoff_fourth, b0a7439 |
| Core clock skew over the sinks at SS, extracted | at most 55.5 ps (5% of the period) | 50.0 ps | signoff_fourth, b0a7439 |
| Sample and fabric clock insertion delay and skew | at most 400 ps, and 5% of their periods | 269.8 and 50.3 ps, 143.2 and 16.6 ps | signoff_fourth, b0a7439 |
| Clock layers, trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 beyond the 1 um via landings | trunk 70.4 um below M5 and 10.3 um above M6, leaf 195.8 um above M4 | signoff_fourth, b0a7439 (not met) |
| Scan shift through all 16 chains, final netlist | every bit | 46,398 bits | signoff_fourth, b0a7439 |
| Four-state reset simulation and reset edge watch | no unknown control output, resets change only at an edge | pass, pass | signoff_fourth, b0a7439 |
| Routing, DRC, LVS | clean | no routing violation and the routing check passes, drc passes (36,494 markers in 16 rules that stock blocks break too, not judged), lvs passes | signoff_fourth, b0a7439 |
| Static IR drop, power | within the limits | pass | signoff_fourth, b0a7439 |

The bench, mutant and coverage figures equal those of run release_1_0
(commit 3a83817), which has the same RTL. The plan's first estimate of
about 52,000 cells is corrected to the measured count, and the design was
neither padded nor cut to meet it. The specification (section Size) gives
the count by unit and the reasons. `NUM_ROT` stays at 2, since 3 would add
about 18,000 cells.

## Closed and open

Run signoff_fourth gives **SIGNOFF PASS fluke_qrd: 28 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults, record). Setup, hold,
data and clock slew, the core clock's insertion delay and skew, routing,
DRC, LVS and IR drop are closed, and so are the project's own checks of
scan shift, four-state reset, reset edges, grade settings, SLVT share and
utilization.

One item is open, so the block is **not signed off**. The row
`own:clock_layers` in `signoff/pending` holds the routed clock's layers:
70.4 um of trunk wire below M5 beyond the via landings, 10.3 um of trunk
above M6 and 195.8 um of leaf wire above M4 in run signoff_fourth. The best
figures, 68.3, 10.5 and 26.9 um, came from the clock layer repair of run
signoff_fifth, which failed the clock slew limit at TT (61.3 ps) and is
not in the flow. The row lists the attempts and the cause.

Release 1.0 (run release_1_0, commit d4d1b39) is out, not signed off.
Release 1.1 has not been made.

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

The RTL is frozen at commit c3f4727, and the outline with it. Run
signoff_fourth is the latest whole run. Since then the flow has gained a
leaf reach budget in the clock tree, padding around clock cells, a
delay-chain trim that runs to the end and a `clock-route` stage that
routes the trunk and then the leaf nets in detail ahead of the signals,
aimed at the open clock layers. Run signoff_sixth (commit 8dbea99,
`runs/signoff_sixth.rst`) took that flow to the signal route only: 53.1,
0.00 and 86.6 um on the three clock-layer figures, core clock setup
-37 ps at 16 endpoints before any ECO, and on the global-route database
an estimated core clock insertion delay of 428.8 ps and skew of 74.9 ps,
over their limits. No whole run of that flow is recorded yet, so the
figures above are still run signoff_fourth's, and release 1.1 is not made. The
[history of the earlier runs and of release 1.0](runs/history.rst) is kept
with the run records.

The specification, the interface specification, the design review, the
unit documents, the verification plan and the integration notes are in
`doc/`.
