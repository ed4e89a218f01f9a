Routed ECO in two rounds
========================

Run eco_routed_trial edited the routed database in one pass and stopped in
detailed routing with two pins without access point (DRT-1231). Its record
gave the next try: route and extract the clock and slew changes first, pad
hold only on those parasitics, count the pad's own delay in the setup
reserve, and route again the nets of any pin that the router reports
without access. This trial does that, on the routed database of run
release_1_0 after the flow's Vt-swap ECO (``build/flow/eco.odb`` of that
run, copied as ``build/flow/routed.odb`` with its ``extracted.spef``).

The scripts are ``eco_trial/eco_round.tcl``, which runs each stage of a
round as an OpenROAD process of its own at 8 threads, the stage scripts
``round1_edits.tcl``, ``round2_edits.tcl``, ``eco_route.tcl``,
``eco_reroute.tcl``, ``eco_report.tcl`` and ``round2_swap.tcl``, and the
procedures added to ``eco_edits.tcl``. They run from the repository root
with ``OUT``, ``ECO_ROUND`` and ``ECO_DEADLINE`` set. The result is a
trial, not a flow stage: ``make`` does not rebuild it. The scripts are in
the repository up to commit 1b27c8a; since then they are the flow's ECO
stage (``flow/eco_round.tcl`` and the ``flow/eco_*.tcl`` it runs, see
run signoff_third), with the changes that this record's last section
asks for.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Step
     - Edits
     - Result
   * - Round 1 edits
     - 57 output port buffers moved to their pins. ``repair_design`` with
       10% margins: 614 buffers on 363 nets, 129 cells resized. 21 clock
       drivers stepped up, 4 clock nets split where the driver was
       already the largest.
     - 1,587 nets to route again, 106 of them clock nets
   * - Round 1 routing
     - Stopped after 26 minutes with DRT-1231 on the two pins of run
       eco_routed_trial, both on nets of the flow's hold buffers that no
       edit touched. Their wires were destroyed and the nets routed again
       (1 minute).
     - Second detailed route: 5946, 385, 304, 22, 0 violations in 25
       minutes, 20.4 GB at the peak
   * - Round 2 edits, on round 1's extracted parasitics
     - One split copy placed 177 um from its driver was moved beside it.
       1,742 hold pads, each only where setup at SS keeps the pad's own
       late delay and 10 ps (16 endpoints left unpadded for that reason).
       282 cells resized for setup, 67 buffers on 39 nets for slew, 6
       cells to SLVT.
     - 2,663 nets routed: 3317, 313, 245, 12, 0 violations in 23
       minutes, no DRT-1231
   * - Vt swaps on round 2's extracted parasitics
     - 84 cells on the 15 failing paths from ``u_regs/core_read_addr[3]``
       to ``late_rdata``, and 2 drivers of slow pins, to SLVT. The
       flavours share footprints, so the routes stand.
     - SLVT 15.6% of 148,448 cells

Round 1 took 1 hour 10 minutes and round 2 45 minutes. The hold pads'
delays that the reserve counts were read on the flow's own pads: late at
SS 38.1 ps for ``BUFx2``, 42.3 for ``HB1xp67``, 65.7 for ``HB2xp67``, 91.6
for ``HB3xp67`` and 119.8 for ``HB4xp67``.

Sign-off
--------

Each database was finished (fill, supplies, GDS) with the flow's finishing
stage in a copy of the release build, and judged by ``signoff run
signoff/fluke_qrd.toml --only ...`` with an output folder of its own. Round
2's database was run with slack, clocks, electrical, parasitics, routing,
drc and lvs, and the final database (round 2 with the Vt swaps, which
change no wire) with slack, clocks, electrical and parasitics. These are
partial runs, so neither is a sign-off verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - Round 2
     - Final
   * - Setup in func at SS
     - -1.2 ps, 1 endpoint
     - -13.5 ps, 15 endpoints
     - -0.11 ps, 1 endpoint
   * - Setup in func at TT and FF
     - +291.4, +416.8 ps
     - +292.4, +403.6 ps
     - +292.4, +403.6 ps
   * - Hold at SS, TT and FF
     - 22.3, 11.5, 0.44 ps
     - 22.1, 14.1, 10.0 ps
     - 22.1, 14.1, 10.0 ps
   * - Pins over 80 ps at SS, TT and FF
     - 272, 55, 52
     - 21, 8, 10
     - 9, 8, 10
   * - Clock pins over 50 ps at TT
     - 22, worst 53.7 ps
     - 6, worst 53.4 ps
     - 6, worst 53.4 ps
   * - Routing violations, deck markers judged
     - 0, 0
     - 0, 0
     - not run
   * - LVS
     - pass
     - pass
     - not run

The one setup endpoint left is the one of run release_1_0
(``part_high[3][29]`` of rotate processor 1), and every cell on its path
that the swap rules allow is already SLVT. The pins over 80 ps are seven
inputs in the back-substitution unit (up to 110.5 ps), which
``repair_design`` did not bring under the limit in either round, the
root buffer ``clkbuf_0_core_clk`` behind the moved split copy, and one new
hold pad. Round 2 has no clock step, so the clock pins over 50 ps at TT
were left as round 1 made them.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - release_1_0
     - Final
   * - Scan shift, 16 chains
     - pass, 46,398 bits
     - pass, 46,398 bits
   * - Trunk below M5, trunk above M6, leaf above M4 (um)
     - 74.27, 11.07, 87.75
     - 81.57, 14.66, 169.40
   * - core_clk insertion delay and skew at SS (sign-off's SPEF)
     - 408.7, 83.6 ps
     - 422.3, 82.8 ps

The clock layers are worse: the split nets and the rerouted clock nets
were routed in the incremental pass, and a split net took 26 um of M5.
The core clock's insertion delay rose by 13.6 ps and its skew did not
change, since the ECO has no step for either. With sign-off's SS SPEF the
release database reads the same 408.7 and 83.6 ps as with the views'
SPEF, so the two columns compare.

What this leaves
----------------

Two routed rounds converged where one had not, and the DRT-1231 retry
worked as the closing notes describe. On sign-off's reading the trial
closes the hold margin at every corner and takes the slew misses from 272
to 9 and the clock slew misses from 22 to 6, and setup misses by 0.11 ps
at one endpoint. It is not yet the flow's ECO stage, the split rule can
place a copy far from its driver, and the clock nets that it reroutes
break the clock-layer classes. Not run on the final database: drc, lvs,
routing, the rest of the sign-off classes and the views.
