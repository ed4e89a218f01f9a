# Fluke-QRD

Fluke-QRD is the DPD and PIM-cancellation coefficient solver of the FDD
radio-unit front end. On a trigger it captures 128 samples, builds two
least-squares problems of 16 complex unknowns, triangularizes both with
complex Givens rotations on a folded array (one boundary cell and two rotate
processors), and sends 16 DPD coefficients to the actuator and 16 PIM
coefficients to the canceller over valid/ready links. An AHB-Lite slave
controls it. It is one flat block, `fluke_qrd`, on ASAP7 at 900 MHz in the
long-life grade, with eight `fakeram7_128x64` SRAMs.

![Routed layout, M4 to M7, run route_sram_tracks](doc/images/routed.png)

## Status

The design is **not signed off**. It has been taken from RTL to a routed
database and a GDS, and the whole `signoff run` has been run on it in both
modes (run signoff_first, flow and RTL of commit fc2824f, RTL frozen at
d115ee9). Its verdict is SIGNOFF FAIL, and every failing item stands in
`signoff/pending` with its figure and cause. Timing has one failing class:
six setup endpoints of the core clock at SS in `func`, by up to 18.9 ps.
Hold is met in both modes at every corner. The final database had lost
the router's patches in the ECO, which saved it after a parasitic
extraction, and that explains most of the routing and deck markers (the
ECO now keeps them, and with it lvs passes; the routing and drc checks
have not yet been run on that database to the end). The other failures
are slew, clock slew at TT, three unlisted crossings, ten unread AHB inputs that
are not listed, the RTL proof of the final netlist, and the missing run
record. The cell count is twice the plan.

After that run, the RTL was changed for the cases of the second plan
review (commit c3f4727, with its tests): the reset synchronizers retime
their assertion, the PIM link sends a set of zeros after a core or sample
reset, a new output `pim_nco_sync` marks each NCO phase restart, and
triggers are refused while a PIM set or a configuration copy is on its
way. The flow has not been run on that RTL beyond placement, so the
routed figures below belong to the earlier RTL.

| Work item | State |
|---|---|
| Specification, interface, review table, reference model, RTL, testbench, constraints, flow to global placement | Landed. |
| Scan shift check, clock tree, hold padding, routing, ECO, finishing, GDS and hand-off view stages, own sign-off scripts, `make signoff` | Landed, and run to the GDS and the views (runs route_sram_tracks and signoff_first). |
| Full sign-off in both modes, pending list | Landed: SIGNOFF FAIL in run signoff_first. The pending list has 15 rows from sign-off and 3 of the project's own. |
| Second plan review, cases 1 to 6 | Landed in the RTL, the specification, the reference model and the bench (six directed tests and the reset edge watch). |
| Clean sign-off of the routed design | Open: the items in `signoff/pending`. |

**RTL freeze** was declared at commit d115ee9, and the routed design and
the sign-off run are of that RTL. The RTL changes of commit c3f4727 have
their reason in the second plan review and in the tests that failed on
the frozen RTL, and the freeze now stands at c3f4727. The outline is
fixed in the floorplan: die 162.054 x 226.876 um (36,766 um2), core
159.894 x 224.640 um.

## Targets and measured results

Layout and sign-off figures come from run signoff_first (commit fc2824f,
RTL d115ee9) and the flow's reports of run route_sram_tracks. Function,
cell count and placement figures come from the clean-checkout CI run of
commit e9d40df (RTL c3f4727).

| Target | Limit | Measured | Met |
|---|---|---|---|
| Solve time, trigger to last coefficient (`bench_solve_cycles`) | at most 37,000 core cycles | 35,428 (35,487 before the review changes) | yes |
| Cells (`NUM_ROT` = 2) | about 52,000 (ceiling 104,000, size check 1.5 times) | 112,370 at synthesis; 138,564 routed (RTL d115ee9) | no: 2.2 times the plan |
| Boundary-cell latency, input to parameters at the processors | at most 17 cycles | 16 | yes |
| Internal-cell latency, R read to rotated output | at most 8 cycles | 7 | yes |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 14 | yes |
| Coverage, lines / branches | 90% / 90% | 99.2% / 98.9% | yes |
| Outline | 1.4 aspect at 53% utilization | die 162.054 x 226.876 um, 52.7% at the floorplan | yes |
| Core clock setup at placement | WNS no worse than -55 ps | -66 ps (TNS -0.78 ns, 51 endpoints) with the review changes; -48 ps before them | no, since the review changes |
| Setup after routing and the ECO, sign-off | no failing path | func SS: -18.9 ps at 6 endpoints (TNS -0.065 ns); met in shift and at TT and FF | no |
| Hold after routing, sign-off | no failing path | met in both modes at SS, TT and FF | yes |
| Slew and clock slew, sign-off | 80 ps data, 50 ps clock | 581 pins over at SS; clock 75.1 ps at TT at 125 pins | no |
| SLVT share | at most 28% of cells | 16.1% | yes |
| Utilization after routing | at most 70% | 61.9% | yes |
| Core clock insertion delay and skew at SS, extracted | at most 400 ps; 5% of the period | 646.9 ps; 119.0 ps | no |
| Clock layers: trunk on M5 and M6, leaves on M2 to M4 | no trunk below M5 | 163 um of trunk below M5, 13 um above M6, 1,512 um of leaf above M4 | no |
| Scan shift through all 16 chains, final netlist | every bit | 45,957 bits | yes |
| Four-state reset simulation; reset edge watch | no unknown control output; resets change only at an edge | pass; pass (fails on the frozen RTL) | yes |
| Routing, DRC, LVS | clean | 6 M4 spacing violations left by the router, and the markers of the lost patches; DRC fails (see `signoff/pending`); LVS passes with the patches kept | no |
| Static IR drop, power | within the limits | pass | yes |

The cell count is far above the plan's estimate, and no setting or design
change tried so far comes near it without cutting function. The record of
the first synthesis in `runs/` gives the count by unit and the reasons.
`NUM_ROT` stays at 2, since 3 would add about 18,000 cells.

## Using the repository

You need the tools that this machine provides on PATH: OpenROAD-flow-scripts
(`$FLOW_HOME`, for synthesis), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run ... --only lock,design,bench,mutants,coverage`, synthesis, floorplan, power grid, scan insertion, global placement, the floorplan and scan check, early sign-off and the grade check. `.ci/run` calls it. |
| `make synth`, `make place`, `make cts-tree`, `make cts`, `make groute`, `make droute`, `make eco`, `make finish`, `make gds` | Synthesis by ORFS, then the project's own OpenROAD stages, each saving a database under `build/flow/` |
| `make views` | Hand-off views in `build/views/`: LEF abstract, netlist, SDC, and Liberty and SPEF for SS, TT and FF, each from a session of its own, and their check. `RUN=NAME` names the run in their headers |
| `make views-compare` | The timing models against the block's own timing at SS and FF, as `build/views/fluke_qrd_compare.rst` |
| `make clock-report` | Routed clock length per layer as `build/views/fluke_qrd_clock_layers.rpt`, which fails on trunk wire below M5 |
| `make signoff` | Everything to the GDS and the views, then the full `signoff run` and the project's own checks: scan shift, four-state reset, grade settings, clock layers, the clock report, skew and insertion delay, SLVT share and utilization |
| `make cells` | Cell count by unit (`build/synth/cells.rpt`) |
| `python3 model/check_model.py` | Self-checks of the reference model and the schedule |
| `python3 model/gen_cases.py` | Rewrites `tests/cases/` |
| `scripts/reset_x.sh` | Four-state reset simulation in Icarus |
| `make check-reset-edge` | The reset edge watch (`scripts/reset_edge.sh`): the bench's `reset_sync_edge` test under `tb/reset_edge_tb.sv`, which fails if a synchronized reset changes away from an edge of its clock. CI runs it. |

`build/` is not committed. Every result is rebuilt from the committed files.
On this machine `make ci`, with coverage, the reset edge watch and the new
bench runs, took 62 minutes on a clean checkout of commit e9d40df, run as
`.ci/run` with an empty HOME. Early sign-off on the placed database passes
placement (taps), sdc, constrained and exceptions in both modes at SS, TT
and FF. A full `make signoff` took about four and a half hours on this machine:
about 3.3 hours of flow from synthesis to the GDS and the views (72 minutes of them in detailed
routing, 12 threads) and 101 minutes of `signoff run -j 6`.

## Documents

The specification is in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, and the design review table in
`doc/design_review.rst`. The unit documents (`front_end.rst`,
`boundary_cell.rst`, `qr_engine.rst`, `control.rst`), the constraints, the
reference model, the verification plan and the integration notes are beside
them. `runs/` keeps the table of flow runs and a record of each run that
decided something.
