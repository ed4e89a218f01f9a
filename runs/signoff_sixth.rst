Run signoff_sixth: clock tree to a leaf budget, clock routed first
===================================================================

The run was made with ``make droute`` in a clean clone of commit 8dbea99,
whose synthesis, floorplan, power grid, scan and placement stages were
built by the same commands in this checkout from the same files. It stops
after detailed routing of the signals. The ECO rounds, the views and the
sign-off run were not reached in this session, so the run has no verdict
and no final figures.

What changed
------------

Three causes of the open clock-layer row were worked where they arise.

* Leaf reach. The tree is built with a sink-clustering diameter of
  22.4 um, 1.6 times the 14 um leaf reach budget of the specification
  (Clock tree, Leaf reach budget), and every leaf beyond 12.6 um is split
  by copies of its driver. 496 leaf nets were split and 859 drivers added.
  The stage then checks every leaf against the budget.
* Pin access. 2,230 tree cells were legalized with two sites of padding
  on each side.
* Clock first. The clock nets are routed in detail before the signals,
  the trunk nets alone inside landing windows and the leaf nets after
  them, each pass with M6 as the top layer.

The delay-chain trim ran only three rounds before this commit. At commit
c0b5632 the third round still removed three buffers, and the latest
core-clock sinks stood 35 ps above the target of 401.2 ps. Run until a
round removes nothing, the trim stopped after round 6 at a target of
382.8 ps (run signoff_fourth's tree: 380.7 ps).

Tree stage lines::

  496 leaf nets over 12.6 um, 859 drivers added
  core_clk: target 382.8 ps, 11 chains, 0 delay buffers removed
  PASS  core_clk  1491 leaf nets, longest reach 13.2 um (2 sinks, ...), 0 over 14.0 um
  PASS  smp_clk    276 leaf nets, longest reach 12.4 um (25 sinks, ...), 0 over 14.0 um
  PASS  fab_clk     22 leaf nets, longest reach 8.4 um (14 sinks, ...), 0 over 14.0 um

Clock routing
-------------

The trunk pass held 140,806 nets out of the router and obstructed M2 to
M4 outside 2,714 landing windows (91,083 obstructions). It took 4 minutes
at 12 threads and ended with no violation (271, 21, 4, 2 and 0 over the
iterations shown). The leaf pass took 4 minutes and ended with none.

An earlier trial of a single clock pass without windows, on run
signoff_fourth's global-route database at commit 011601d, left 103.5 um of
trunk wire below M5 (short M4 runs between trunk pins at the same
height), 0.00 um above M6 and 27.0 um of leaf wire above M4. Its logs were
not kept.

Clock-layer report (``scripts/clock_layers.tcl``), in um:

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk below M5 beyond the landings
     - Trunk above M6
     - Leaf above M4
   * - Run signoff_fourth, final
     - 70.4
     - 10.3
     - 195.8
   * - This run, after the clock passes
     - 50.6
     - 0.00
     - 0.00
   * - This run, after the signal route
     - 53.1
     - 0.00
     - 86.6

The clock passes close two of the three figures. The trunk wire left
below M5 lies mostly on the sequencer's write-clock trunk nets (M3 3.40,
M4 2.40, M4 2.35 and M3 2.26 um on four ``write_clk`` root nets), where the
windows of neighbouring pins join. The signal route then moved leaf nets
onto M5 and M6 where they took part in violations (``clkreach_515_net``
M6 3.60 um, ``clkreach_783_net`` M5 3.55 um and others), so the clock
wires are not kept as they were routed.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Core clock setup at SS (ns)
     - Failing endpoints
     - Hold, worst (ns)
   * - Global route, run signoff_fourth
     - -0.084
     - 510
     -
   * - Global route
     - -0.061
     - 251
     -
   * - Detailed route, extracted
     - -0.037
     - 16
     - +0.0038

The signal route ended with no violation after eight iterations. The
sample and fabric clocks had +0.155 and +1.144 ns.

The clock check (``scripts/check_clock.tcl``) on the global-route database,
with clock wires estimated on M5, read a core-clock insertion delay of
428.8 ps and a skew of 74.9 ps at SS, against limits of 400 and 55.5 ps.
The sample clock read 281.0 and 57.0 ps, and the fabric clock 148.3 and
16.1 ps, within their limits. No such reading of run signoff_fourth at
global route was kept, so it is not known how far the ECO rounds, which
took that run to 399.8 and 50.0 ps, would bring this one.

Not run
-------

The ECO rounds, the views, the sign-off run and the own checks were not
run. Clock slew at TT was not read. The ECO rounds still route their
changed clock nets together with the signals.

Next
----

Keep the clock wires in the signal route (clock nets held as special
nets once routed, so that the signal iterations cannot move them), and
run the whole flow to sign-off to read insertion delay, skew and clock
slew after the ECO.
