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

The RTL changed at commit 4fbbd16, which mends three faults of the register
interface at a core reset (control document, sections Register access
timing and Interrupt). The layout rows below come from run release_1_2
(`runs/release_1_2.rst`), the release run of release 1.2 on the RTL of
commit c3f4727, with the flow that is in this checkout. The RTL of commit
4fbbd16 was laid out once, in run clock_slew_eco (`runs/clock_slew_eco.rst`),
with a clock step in the routed ECO that is no longer in the flow, and that
run failed sign-off. Run release_1_3 (`runs/release_1_3.rst`) lays the same
routed database out with this checkout's flow (commit bb2a251). It reached
the second round of the ECO and did not finish, so no sign-off figure of
the current RTL with the current flow is given. Its round 2 edits read
+5.3 ps of setup and +10.0 ps of hold at the worst corners on estimates,
and 13 data pins over 80 ps at SS, which run clock_slew_eco's sign-off
also failed on. Rows marked clock_slew_eco come from that run,
whose RTL and bench are this checkout's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 | clock_slew_eco, 5bba5a6 |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | clock_slew_eco (`make check-latency`), 5bba5a6 |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | clock_slew_eco (`make check-latency`), 5bba5a6 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 16 | clock_slew_eco, 5bba5a6 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 99.3% | clock_slew_eco, 5bba5a6 |
| Core reset against the register interface (`core_reset_irq`, `core_reset_first_read`, `core_reset_read`) | no event, no stale or changing read data | pass; each fails on the RTL of commit 5ad0efb | clock_slew_eco, 5bba5a6 |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,940 at synthesis, 142,912 placed cells after the ECO | release_1_2, 28cf5ec |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 53.0% at the floorplan | release_1_2, 28cf5ec |
| Setup after routing and the ECO | no failing path | func +1.1 ps at SS, +293.5 at TT, +411.3 at FF; shift +35.5, +337.1, +507.5 ps; TNS 0 | release_1_2, 28cf5ec |
| Hold after routing | at least 6 ps in every mode and corner | 23.7 ps at SS, 13.0 at TT, 8.5 at FF, in both modes | release_1_2, 28cf5ec |
| Data slew | 80 ps at SS, TT and FF | no pin over, worst 79.7 ps | release_1_2, 28cf5ec |
| Clock slew, register and SRAM clock pins (sign-off) | 50 ps at TT | no pin over, worst 48.9 ps | release_1_2, 28cf5ec |
| Clock slew, every pin of the three clock networks (`make check-clock-slew`) | 50 ps at SS, TT and FF | **not met**: 43 of 18,131 pins over at SS (worst 78.2 ps), 22 at TT (76.0 ps), 17 at FF (76.5 ps) | clock_slew_eco, 5bba5a6 (not met) |
| SLVT share | at most 28% of cells | 15.9% | release_1_2, 28cf5ec |
| Utilization after routing | at most 70% | 63.3% | release_1_2, 28cf5ec |
| Core clock insertion delay at SS, extracted | at most 400 ps | 399.8 ps | release_1_2, 28cf5ec |
| Core clock skew over the sinks at SS, extracted | at most 55.5 ps (5% of the period) | 50.0 ps | release_1_2, 28cf5ec |
| Sample and fabric clock insertion delay and skew | at most 400 ps, and 5% of their periods | 269.8 and 50.3 ps, 143.2 and 16.6 ps | release_1_2, 28cf5ec |
| Clock layers, trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 beyond the 1 um via landings | **trunk 70.4 um below M5 and 10.3 um above M6, leaf 195.8 um above M4** | release_1_2, 28cf5ec (not met) |
| Scan shift through all 16 chains, final netlist | every bit | 46,398 bits | release_1_2, 28cf5ec |
| Four-state reset simulation and reset edge watch | no unknown control output, resets change only at an edge | pass, pass | clock_slew_eco, 5bba5a6 |
| Routing, DRC, LVS | clean | no routing violation, drc passes (0 judged markers; 36,494 markers in rules that stock blocks break too, not judged; 360 of 391 windows over 38 draws on the release 1.1 GDS), lvs passes | release_1_2, 28cf5ec |
| Static IR drop, power | within the limits | 2.47% (17.3 mV, VSS), 71.3 mW | release_1_2, 28cf5ec |

The plan's first estimate of about 52,000 cells is corrected to the
measured count, and the design was neither padded nor cut to meet it. The
specification (section Size) gives the count by unit and the reasons.
`NUM_ROT` stays at 2, since 3 would add about 18,000 cells.

## Closed and open

No run of this checkout's RTL and flow has finished, so **nothing here is
signed off**. Run clock_slew_eco, the RTL of commit 4fbbd16 with trial D's
clock step (`runs/clock_slew_trials.rst`), gave **SIGNOFF FAIL fluke_qrd:
25 passed; failed: slack, clocks, electrical**: shift-mode setup -17.6 ps
at SS, 12 data pins over 80 ps, 15 register clock pins over 50 ps at TT,
and in the own checks the core clock's insertion delay (409.6 ps) and skew
(66.1 ps). The flow went back to release 1.2's clock step (commit
bb2a251). Release 1.2 (run release_1_2, commit 28cf5ec, RTL c3f4727) gave
SIGNOFF PASS with 28 passed and is not signed off, because its clock-layer
report fails.

Two rows in `signoff/pending` hold what is open:

- `own:clock_slew`. The grade's 50 ps on every clock pin at every corner is
  not met. With propagated clocks OpenSTA holds clock network pins to the
  design's 80 ps, so sign-off reads only register clock pins at TT, and
  `make check-clock-slew` now measures every pin at SS, TT and FF. The
  tree's first levels drive long wires (the core clock's pin wire ends
  117 um from its root at 81.6 ps at SS, and the sample clock's first-level
  buffers drive 12 to 14 leaf buffers across the capture unit), and the
  ECO's repair works on estimates that read leaves routed on M2 to M4 too
  fast. Three clock steps were tried on the routed database (trials A, B
  and D) and D was routed and signed off in run clock_slew_eco, which left
  43 pins over at SS and failed the core clock's insertion delay and skew.
- `own:clock_layers`, as in release 1.2: 70.4 um of trunk wire below M5
  beyond the landings, 10.3 um above M6 and 195.8 um of leaf wire above M4
  in run release_1_2 (74.4, 11.0 and 406.6 um in run clock_slew_eco).

Closed: the three faults of the register interface at a core reset
(tests `core_reset_irq`, `core_reset_first_read` and `core_reset_read`,
each failing on the RTL of commit 5ad0efb and passing on 4fbbd16),
function, coverage and mutants, four-state reset, reset edges and cell
latencies on the RTL of commit 4fbbd16. The register interface and control
documents give the figures of that RTL. Setup, hold, slew, clocks, routing,
DRC, LVS, IR drop, scan shift, SLVT share and utilization are closed for
release 1.2's RTL only. A sample reset of two to four sample-clock edges
during a `TRIGGER` write's handshake can let the sample side take the
request that is still raised after its release. This was found by reading
the RTL, and its effect was not simulated. 31 drc
windows were never drawn.

Scripts and patches that the flow no longer runs stay in `runs/`, outside
the build and CI: `runs/clock_slew_trials/` runs at commit 4fbbd16 (the
patch applies to its `flow/eco_procs.tcl`), trial D's clock step is the flow
of commit 5bba5a6, and `runs/clock_trials/` runs at commit 28cf5ec.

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
