# Fluke-QRD

Fluke-QRD is the DPD and PIM-cancellation coefficient solver of the FDD
radio-unit front end. On a trigger it captures 128 samples, builds two
least-squares problems of 16 complex unknowns, triangularizes both with
complex Givens rotations on a folded array (one boundary cell and two rotate
processors), and sends 16 DPD coefficients to the actuator and 16 PIM
coefficients to the canceller over valid/ready links. An AHB-Lite slave
controls it. It is one flat block, `fluke_qrd`, on ASAP7 at 900 MHz in the
long-life grade, with eight `fakeram7_128x64` SRAMs.

![Routed layout, M4 to M7, run release_1_3 (make routed-image)](doc/images/routed.png)

## Targets and measured results

The figures below come from run release_1_3 (`runs/release_1_3.rst`) at
commit bcf1056. That run laid out the RTL of commit 4fbbd16 with the flow
of that commit, and its sign-off figures are in `runs/signoff.csv`.
Commit 4fbbd16 mends three faults of the register interface at a core
reset (control document, sections Register access timing and Interrupt).
The run went on from the routed database of run clock_slew_eco, whose RTL
and flow up to the routing are the same. It ran round 2 of the ECO and the
last step again after the flow's changes. The commits after bcf1056 change
documents, run records and one comment in the flow. From an empty
`build/`, the flow of commit 30c85ae gave run release_1_3's setup and hold
figures after round 2 of the ECO (run clock_rounds). Every result can be rebuilt from the committed
files with `make signoff` (section Building).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 | release_1_3, bcf1056 |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | release_1_3 (`make check-latency`), bcf1056 |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | release_1_3 (`make check-latency`), bcf1056 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 16 | release_1_3, bcf1056 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 99.3% | release_1_3, bcf1056 |
| Core reset against the register interface (`core_reset_irq`, `core_reset_first_read`, `core_reset_read`) | no event, no stale or changing read data | pass; each fails on the RTL of commit 5ad0efb | release_1_3, bcf1056 |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,700 at synthesis, 139,288 in the final database | release_1_3, bcf1056 |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 52.9% at the floorplan | release_1_3, bcf1056 |
| Setup after routing and the ECO | no failing path | func +6.6 ps at SS, +300.8 at TT, +415.0 at FF; shift +94.2, +380.9, +543.0 ps; TNS 0 | release_1_3, bcf1056 |
| Hold after routing | at least 6 ps in every mode and corner | 24.7 ps at SS, 15.3 at TT, 9.5 at FF, in both modes | release_1_3, bcf1056 |
| Data slew | 80 ps at SS, TT and FF | no pin over, worst 72.0 ps at SS | release_1_3, bcf1056 |
| Clock slew, register and SRAM clock pins (sign-off) | 50 ps at TT | no pin over, worst 47.0 ps | release_1_3, bcf1056 |
| Clock slew, every pin of the three clock networks (`make check-clock-slew`) | 50 ps at SS, TT and FF | **not met**: 79 of 18,112 pins over at SS (worst 71.2 ps), 21 at TT (68.8 ps), 23 at FF (71.6 ps); see Known issues | release_1_3, bcf1056 (not met) |
| SLVT share | at most 28% of cells | 17.2% | release_1_3, bcf1056 |
| Utilization after routing | at most 70% | 62.2% | release_1_3, bcf1056 |
| Core clock insertion delay at SS, extracted | at most 400 ps | 392.6 ps | release_1_3, bcf1056 |
| Core clock skew over the sinks at SS, extracted | at most 55.5 ps (5% of the period) | 52.3 ps | release_1_3, bcf1056 |
| Sample and fabric clock insertion delay and skew | at most 400 ps, and 5% of their periods | 268.2 and 59.8 ps, 156.1 and 14.2 ps | release_1_3, bcf1056 |
| Clock layers, trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 beyond the 1 um via landings | **trunk 46.4 um below M5 and 2.6 um above M6, leaf 207.7 um above M4** | release_1_3, bcf1056 (not met) |
| Scan shift through all 16 chains, final netlist | every bit | 46,398 bits | release_1_3, bcf1056 |
| Four-state reset simulation and reset edge watch | no unknown control output, resets change only at an edge | pass, pass | release_1_3, bcf1056 |
| Routing, DRC, LVS | clean | no routing violation; drc passes on the default draw of 79 of 391 windows (35,704 markers in 16 rules that stock blocks break too, not judged) and on the draw of seed 5 (79 windows); lvs passes | release_1_3, bcf1056 |
| Static IR drop, power | within the limits | 1.77% (12.4 mV, VSS), 70.7 mW | release_1_3, bcf1056 |

The plan's first estimate of about 52,000 cells is corrected to the
measured count, and the design was neither padded nor cut to meet it. The
specification (section Size) gives the count by unit and the reasons.
`NUM_ROT` stays at 2, since 3 would add about 18,000 cells.

## Closed and open

Run release_1_3 (commit bcf1056) gave **SIGNOFF PASS fluke_qrd: 28
passed** (not applicable: frozen, antenna, rebuilt, levels, faults,
record), and the lock passed. Two own checks fail, the clock slew check
and the clock-layer report, so `make signoff` exits 2 and
`signoff run --release` was not run. **The block is not signed off.**

One row in `signoff/pending` holds what is open:

- `own:clock_layers`. The final database has 46.4 um of trunk wire below
  M5 beyond the landings, 2.6 um above M6, and 207.7 um of leaf wire
  above M4.

### Known issues

The clock slew misses break the long-life grade's limit of 50 ps on every
clock pin, which the SDC sets on each clock's paths. The sign-off command
here does not report them, since with propagated clocks OpenSTA holds the
pins of the clock network to the design's 80 ps, and it reads register
clock pins at TT only. `make check-clock-slew` measures every pin of the
three clock networks at SS, TT and FF in func mode. These items fail on
the layout of run release_1_3:

| Item | Figure (run release_1_3, `make check-clock-slew`) |
|---|---|
| `fluke_qrd:electrical:slew/func/SS` | 79 of 18,112 clock pins over 50 ps; worst 71.2 ps at `clkbuf_4_9__f_u_solver/g_rotate[1].u_rotate/swap_clk/A` |
| `fluke_qrd:electrical:slew/func/TT` | 21 pins over; worst 68.8 ps at the same pin |
| `fluke_qrd:electrical:slew/func/FF` | 23 pins over; worst 71.6 ps at the same pin |
| `fluke_qrd:electrical:slew/shift/SS`, `shift/TT`, `shift/FF` | the same pins and figures as in func mode, since the clock network does not change with the mode; the own check times func mode only |

At SS the 79 pins are 36 core clock tree inputs, among them the
first-level buffers under the two rotate processors' swap-clock roots (one
BUFx24 each, up to 71.2 ps), 10 core clock sinks up to 57.6 ps, 8 sample clock tree
inputs up to 65.3 ps, 9 sample clock sinks up to 52.0 ps and 16 fabric
clock tree inputs up to 52.0 ps. The causes are these:
- Round 1 of the routed ECO holds tree cell inputs only to 72 ps at SS,
  and never splits a tree's root, the gated roots too.
- The core clock's pin wire ends 117 um from its root, and the core clock
  has 7.4 ps of insertion delay to spare.

Run clock_rounds (`runs/clock_rounds.rst`) added two rounds to the ECO that
repair every clock pin at every corner on the previous round's extracted
parasitics. Routed and extracted, they left 9 of 18,127 clock pins over
50 ps at SS (worst 63.8 ps), but the core clock's latest sink came at
403.4 ps at SS, over the 400 ps limit, its spread at 56.9 ps, over
55.5 ps, and the hold slack at FF at 5.5 ps, under the 6 ps that the block
keeps for flat chip timing. These are the figures of the last ECO step's
database on round 4's extracted parasitics. The flow therefore keeps release 1.2's clock step, and the
rounds stay in `runs/clock_rounds/`.

**Closed:**
- the three faults of the register interface at a core reset. Each of the
  tests `core_reset_irq`, `core_reset_first_read` and `core_reset_read`
  fails on the RTL of commit 5ad0efb and passes on 4fbbd16;
- function, coverage, mutants, four-state reset, reset edges and cell
  latencies;
- setup, hold, data slew, sign-off clock slew, insertion delay and skew,
  routing, DRC on the default draw, LVS, IR drop, scan shift, SLVT share
  and utilization, all on the layout of run release_1_3.

The register interface and control documents give the figures of the RTL
of commit 4fbbd16.

**Weaknesses and checks not made:**
- The routed ECO's shift mode swaps are judged at SS only.
- The step that splits slow routed nets uses one buffer size, and left
  one net at 80.3 ps at SS, which the last step's driver swap then
  repaired.
- DRC windows that neither the default draw nor seed 5 reached on this GDS were not checked.

Scripts and patches that the flow no longer runs stay in `runs/`, outside
the build and CI:
- `runs/clock_rounds/` (run clock_rounds) applies to commit 30c85ae;
- `runs/clock_slew_trials/` runs at commit 4fbbd16 (the patch applies to
  its `flow/eco_procs.tcl`);
- trial D's clock step is the flow of commit 5bba5a6;
- `runs/clock_trials/` runs at commit 28cf5ec.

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

The RTL last changed at commit 4fbbd16. The specification, the interface
specification, the design review, the unit documents, the verification
plan and the integration notes are in `doc/`. The record of every run,
the trials on the clock layers and the [history of the block](runs/history.rst)
are in `runs/`.
