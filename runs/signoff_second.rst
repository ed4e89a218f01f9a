Frozen RTL through the flow, second sign-off run
================================================

The frozen RTL of commit c3f4727 was built from empty to the GDS by
``make gds`` at commit 912f188, and ``signoff run signoff/fluke_qrd.toml
-j 12 --record`` (signoff 1.6d) was run on the result in func and shift at
SS, TT and FF. The project's own checks were run on the same database.
The sign-off run took 68 minutes and wrote ``runs/signoff.csv``. Its last
line::

    SIGNOFF FAIL fluke_qrd (not signed off): 20 passed; failed: rtl, structure,
    crossings, routing, drc, record; open: slack, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults

rtl, structure, crossings, routing, drc and record failed only with
``nothing fails under the pending row ...: remove the row``, and those rows
are removed. Slack, clocks and electrical are open on their rows.

Changes since run signoff_first
-------------------------------

Each change answers a failure of run signoff_first or of the placement of
the frozen RTL.

- Placement repairs setup before legalization (run place_setup_repair),
  and buffers ``scan_mode`` with its case analysis lifted.
- Synthesis keeps every register apart and under its RTL name, so that the
  RTL proof pairs every register and each FIFO's Gray pointer keeps its
  own flop. The unread AHB inputs are listed with their reasons.
- Clock tree: the clock gates are sized by load (SLVT ``ICGx2`` or
  ``ICGx4`` for the ``ICGx1_ASAP7_75t_R`` of synthesis), the tree is built
  in SLVT without the builder's own clock net repair, each pin wire gets a
  ``BUFx12f`` beside the pin and one every 50 um, and delay buffers are
  taken off the chains that end later than the latest arrival that no
  chain can lower.
- Every clock net is trunk or leaf, and a net that drives both a tree cell
  and a sink fails the clock-layer report. After the repairs at global
  route, the clock nets are routed again in a pass of their own: trunk on
  M5 and M6, leaves on M2 to M4.
- Hold is repaired to 16 ps, slew after every round of hold buffers and
  hold again after that. Setup is repaired after the tree.
- The floorplan leaves 0.48 um between stacked SRAMs, and the ECO keeps the
  router's patches.

Flow
----

Setup slack of the core clock at SS in func, and the worst hold slack over
SS and FF, as the flow's own reports give them::

    stage                 WNS (ns)  TNS (ns)  failing  hold (ps)
    placement              +0.009     0.000        0
    after the tree         -0.011    -0.032        7      +2.0
    global route           -0.049    -7.315      519     +16.0
    detailed route         -0.020    -0.390       59      -6.4
    ECO                    -0.001    -0.001        1      +0.4

The tree took 17,030 endpoints below 16 ps of hold at SS and padded
16,829 of them with ``HB4xp67``. The resizer was left 474 endpoints and
could not bring all of them to the margin (RSZ-0064). At global route
918 more were padded. The cell count went from 112,948 at synthesis to
119,234 after placement, 141,126 after the tree and 142,183 at the end.
Utilization is 63.0%.

Detailed routing converged in eight iterations, with no violation left::

    35588. 6509. 5122. 207. 20. 9. 7. 7. 0.

Run route_sram_tracks had stopped at six M4 spacing markers where stacked
SRAMs abutted, for 55 iterations. With 0.48 um between them, none is
left. Pin access took 10 minutes and the iterations 52, at 12 threads and
21.6 GB at the peak.

The ECO swapped 383 cells to SLVT in two passes. Its third pass found one
endpoint at -1 ps and nothing left to swap on its path, and it stopped.
Its hold pass swapped 7 cells back to RVT.

Clock tree
----------

Late arrival of the active edge at the sinks at SS in func, on the
extracted parasitics (``scripts/check_clock.tcl``)::

    clock      sinks       count      min      max     mean   spread
    core_clk   all         13297    325.1    408.7    367.2     83.6
    smp_clk    all          2573    205.3    268.4    253.1     63.1
    fab_clk    all           250    126.8    143.7    133.2     16.9

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - smp_clk insertion and skew (ps)
   * - signoff_first (fc2824f)
     - 646.9
     - 119.0
     - 352.1, 71.3
   * - signoff_second (912f188)
     - 408.7
     - 83.6
     - 268.4, 63.1

The pin wire of ``core_clk`` now costs two ``BUFx12f``, and the root's
input is reached 55 ps after the pin, where run signoff_first took 265 ps
to the root's output. The trim of the delay chains ran three rounds
on placement wires, with targets of 416.7, 390.9 and 380.7 ps, and took
off 2, 4 and 7 buffers. It was still removing buffers in its last round,
because it counts 25 ps a buffer where an SLVT ``BUFx12f`` delay buffer
measured 17.9 ps. The free register tree of ``core_clk`` spreads by about
60 ps on its own, which is most of the remaining skew, and its latest
sinks set the insertion delay. Both figures still fail.

Clock layers
------------

``make check-clock-layers`` on the final database::

      clock      class    nets        M2        M3        M4        M5        M6        M7       all    access
      all        trunk     429     143.0     214.9     236.4    7598.5    4865.1      11.1   13069.0     520.1
      all        leaf      921   14407.4   21665.1    1876.8      49.4      38.4       0.0   38037.1       0.0

    PASS  no net drives tree cells and sinks 0 mixed
    FAIL  trunk wire below M5            74.27 um, clknet_0_core_clk_regs M4 4.03, ...
    FAIL  trunk wire above M6            11.07 um, clknet_1_1__leaf_core_clk M7 8.64, ...
    FAIL  leaf wire above M4             87.75 um, clknet_leaf_0_smp_clk_regs M5 15.84, ...

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk below M5 (um)
     - Trunk above M6 (um)
     - Leaf above M4 (um)
   * - signoff_first
     - 163.4
     - 13.4
     - 1,511.8
   * - signoff_second
     - 74.3
     - 11.1
     - 87.8

The global routes of the clock pass held every trunk guide on M5 and M6
(with the via stacks down to the pins) and every leaf guide on M1 to M4.
What is left is the detailed router's own: pieces of 2 to 4 um on M3 and
M4 beside trunk pins, beyond the 1 um that counts as a via landing, and a
few leaf and trunk segments one layer outside their guides. The detailed
router takes one layer range for every net, so keeping the classes apart
there needs a route of the clock nets in a session of their own with its
own range, which has not been tried.

The check of mixed nets was seen to fail once: with a register clock pin
moved onto the net that feeds a clock gate in a copy of the database of
run signoff_first, it reported ``FAIL  no net drives tree cells and sinks
1 mixed u_basis/delaynet_31_core_clk``.

Sign-off
--------

Checks, with the lines of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, size, bench, coverage, mutants
     - pass
     - bench 17 of 17; mutants 28 of 30 and 14 of 20 in control
   * - gatesim, equiv
     - pass
     - 24 of 24 on the synthesized and the final netlist; final netlist
       equal to the synthesized one
   * - structure, crossings
     - fail on stale rows only
     - ``nothing fails under the pending row ...: remove the row`` for the
       unread inputs and the unlisted crossings, which are now listed or
       start at Gray registers
   * - placement, grid, macros, power, ir, parasitics, corners
     - pass
     -
   * - lvs
     - pass
     - 7 of 7
   * - routing
     - fail on a stale row only
     - the markers of run signoff_first (lost patches, SRAM abutments) are
       gone
   * - goals, record
     - pass; fail on a stale row only
     - ``bench_solve_cycles`` and ``die_area_um2`` within their goals; 14
       figures written to ``runs/signoff.csv``
   * - drc
     - fail on stale rows only
     - every rule of run signoff_first is gone; 36,271 markers lie in 16
       rules that stock blocks break too and are not judged
   * - rtl
     - fail on stale rows only
     - every register and SRAM input paired and proved; 729 of 48,811
       compare points rest on 20,000 random cycles (the multiplier
       stages)
   * - sdc, constrained, exceptions
     - pass
     - the resets are timed by ``set_max_delay`` alone
   * - clocks
     - open
     - clock slew at TT 53.7 ps at 22 of 16,112 pins (at the clock pin of
       ``u_backsub/g_work[2].word[23]``); the port skew items pass
   * - slack
     - open
     - setup func SS -1.2 ps at 1 of 32,797 endpoints (``param_s_q[6]`` to
       ``part_high[3][29]`` of rotate processor 1); the other 41 items pass
   * - electrical
     - open
     - slew 272 pins over at SS, 55 at TT, 52 at FF; the worst are the
       output ports ``scan_out[7]`` (309 ps) and ``pim_coef_data[27]``
       (222 ps), then the inputs of leaf buffers of the sample and core
       clock trees (up to 125 ps at SS)
   * - antenna, frozen, rebuilt
     - N/A
     -

Worst slack from the sign-off timing reports (ns)::

    mode   corner  setup    hold
    func   SS     -0.0012  +0.0223
    func   TT     +0.2914  +0.0115
    func   FF     +0.4168  +0.0004
    shift  SS     +0.0699  +0.0223
    shift  TT     +0.3604  +0.0115
    shift  FF     +0.5228  +0.0004

Hold is met, but not with the 6 ps that the constraints ask for: at FF the
capture FIFO words of the sample clock (``phase_edge`` to ``words``) have
0.4 ps. On the worst of them the capturing entry, behind its clock gate,
is clocked 52 ps after the launching register of the free tree, and the
data takes 58 ps with no hold buffer. The flow read these paths about
16 ps better at FF, for a reason not yet found.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass, 46,398 bits on 16 chains
   * - four-state reset (Icarus)
     - pass
   * - SLVT share, utilization, outline
     - pass: 16.07%, 63.03%, core unchanged
   * - clock insertion and skew at SS
     - fail: core_clk 408.7 ps and 83.6 ps; smp_clk and fab_clk pass
   * - clock layers
     - fail: see above
   * - grade settings in the constraints as sign-off read them
     - pass in all six mode and corner pairs

Not run
-------

The hand-off views were not built from this database, so the clock checks
above read the ECO's extracted SPEF (``build/flow/extracted.spef``), which
the check found annotating every clock driver. The timing models and their
comparison with the block, and the integration figures, are still those
of run signoff_first. The reset edge watch was not run on this run; it
passed in the CI run of commit 912f188.
