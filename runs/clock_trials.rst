Clock trials on the routed database
===================================

Two trials were run on the databases of run signoff_second (commit
912f188), with the scripts in ``clock_trials/``, to find what the routed
tree can still give for the core clock's skew and insertion delay and for
the clock layers. Neither changes the flow. Both were run from the
repository root, with the flow files of commit d1bc7c3.

Skew trim on the routed tree
----------------------------

In run signoff_second the core clock reaches its 13,297 sinks at SS from
325.1 to 408.7 ps, against at most 400 ps of insertion delay and 55.5 ps
of skew. Read by sink, the spread is made by a few gated branches::

    latest   408.7 to 392.5 ps   108 sinks   behind u_solver/u_backsub/delaybuf_4..7 (g_work[8], [12], [14])
             399.5 to 377.7 ps    72 sinks   behind u_basis/delaybuf_21..22 (g_word[3].g_half[1], g_word[0].g_half[0])
    earliest 325.1 ps              1 sink    x_valid of rotate processor 0, alone behind clksplit_233876
             331.9 to 335.1 ps    24 sinks   u_basis/g_word[1].g_half[0]
             335 to 340 ps       about 750   the gated registers of both rotate processors (gclk_regs, swap_clk)

``skew_trial.tcl`` times the routed database with its extracted SPEF and
runs ``trim_clock_skew`` (``skew_trim.tcl``, which the flow's ECO stage
has taken into ``flow/eco_procs.tcl`` since commit 1b27c8a). It removes a delay buffer
above sinks later than 396 ps, and adds an SLVT BUFx12f (17 ps) in front
of the highest tree cell above sinks earlier than 347 ps, in up to three
rounds. Changed nets are timed on their pin loads only, since they are not
routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - Sinks at SS (ps)
     - Skew (ps)
     - Setup WNS at SS (ps)
   * - Before
     -
     - 325.1 to 408.7
     - 83.6
     - -20.4
   * - Every move allowed (``SETUP_RESERVE=-1000``)
     - 2 removed, 19 added
     - 348.2 to 396.5
     - 48.3
     - -32.4
   * - Moves that keep 10 ps of setup reserve
     - 2 removed
     - 325.1 to 396.7
     - 71.6
     - -20.4

The setup slack before the trim is that of the routed database, ahead of
the ECO's Vt swaps. With every move allowed, the window is reached, but
the added buffers delay the rotate processors' operand registers against
their own partial-product registers, and the multiplier paths lose 12 ps
(``part_low[4][28]`` of rotate processor 1 at -32.4 ps). Where each move
must leave the paths that its sinks launch or capture 10 ps of reserve,
only the two removals pass. The insertion delay then comes inside 400 ps,
but the skew stays at 71.6 ps, because the earliest sinks are the rotate
processors' registers, whose launched paths have no slack to give.

The trim can therefore close the insertion delay, not the skew. The skew
needs the rotate processors' gated branches built later in the tree
itself, as one group, so that their own paths keep their relative clock.
The trim is not in the flow yet, because its routed result has not been
through sign-off.

Gated groups delayed as a whole
-------------------------------

``group_trial.tcl`` was run on the routed database of run release_1_0
(before its Vt-swap ECO; commit e2952b9 for the flow files), with its
extracted SPEF at SS and FF. It lists the core clock's sinks by the clock
gate nearest above them, puts a ``BUFx12f`` SLVT in front of the clock pin
of each gate in ``GATES``, and then runs the chain trim with only its
removals (window 0 to 394 ps). Changed nets carry placement estimates.

The earliest groups were the rotate processors' top gates (processor 0:
718 sinks from 325.1 to 365.9 ps; processor 1: 333.4 to 373.6 ps) and two
basis half-word gates (331.9 to 335.1 ps and 337.1 to 342.8 ps). The swap,
result and operand gates of each rotate processor sit below its top gate
``u_gate``, with the partial-product registers on the top gate itself.

.. list-table::
   :header-rows: 1

   * - Gates delayed
     - Sinks at SS (ps)
     - Skew (ps)
     - Setup at SS, WNS and TNS (ps)
     - Hold at SS and FF (ps)
   * - None (routed database)
     - 325.1 to 408.7
     - 83.6
     - -20.4, -390.3
     - 17.6, -6.4
   * - The ten gates below 347 ps, nested ones included
     - 346.9 to 396.7 after the trim
     - 49.8
     - -28.4, -965.1
     - -6.3, -10.9
   * - The four top gates only
     - 346.9 to 396.7 after the trim
     - 49.8
     - -20.4, -389.8
     - 3.5, -6.4

With the nested gates delayed too, their registers moved twice: the
operand register ``param_s_i[3]`` of rotate processor 1 went from 351.8
to 394.5 ps and its partial-product capture from 342.9 to 365.8 ps, and
that path fell to -38.4 ps. With only the top gates, each processor's
registers move together (the same path: 374.8 and 365.8 ps, -18.6 ps as
before), and the skew meets the 55.5 ps limit with setup unchanged. Hold
at SS loses 14 ps on the paths into the delayed groups, which the ECO's
hold padding takes. The flow's ECO round 1 makes this move
(``delay_early_gates`` in ``flow/eco_procs.tcl``) ahead of the chain trim.

Operand branch of rotate processor 1
------------------------------------

In run signoff_third the three setup misses at SS (-13.7 ps, TNS
-20.2 ps) are rotate processor 1's paths from ``param_s_q[5]`` to
``part_high[3][29]``, ``[27]`` and ``[25]``. The launching register sits
on the operand gate's branch, behind two delay buffers that the tree
builder put below the processor's top gate (``delaybuf_48_core_clk`` and
``delaybuf_49_core_clk``), and is clocked at 380.0 ps; the capturing
partial-product register is on the top gate's own register branch.
``operand_trial.tcl`` reads that run's final database before finishing
(``build/flow/eco.odb``) with round 2's SPEF at SS and FF, removes the
cells named in ``REMOVE``, and times the result (changed nets on
placement estimates). With ``REMOVE`` set to the two delay buffers
(commit d83e8df):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS, WNS and TNS (ps)
     - Hold at SS and FF (ps)
     - Core clock sinks at SS (ps)
   * - eco.odb of run signoff_third
     - -13.7, -20.2
     - 19.4, 9.0
     - 351.1 to 410.0
   * - Both delay buffers removed
     - +0.7, 0
     - 19.4, 9.0
     - 351.1 to 410.0

The worst setup endpoints are then in the back-substitution unit
(``acc_q[1][28]``, +0.7 ps) and the basis unit's multiplier (+2.5 ps),
and hold and the sink window do not move.

``operand_route.tcl`` then made the move on a copy of that database and
routed it: one clock net changed, and the ECO's routing step
(``flow/eco_route.tcl``, 12 threads) ended with 0 violations. The result
was finished and streamed with the flow's finishing stage, and judged by
``signoff run signoff/fluke_qrd.toml --only slack,clocks,electrical,routing``
with an output folder of its own (a partial run, so not a verdict):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff_third
     - Operand branch routed
   * - Setup, func at SS, TT, FF (ps)
     - -13.7 (3 endpoints), +282.0, +418.4
     - +2.4, +297.4, +418.4
   * - Hold, func at SS, TT, FF (ps)
     - 19.4, 14.2, 9.0
     - 19.4, 14.2, 9.0
   * - Clock pins over 50 ps at TT; pins over 80 ps at SS
     - 0; 22
     - 0; 22
   * - Routing class
     - pass
     - pass (6 of 6)

The slack class failed only on its pending row ("nothing fails under the
pending row fluke_qrd:slack:setup/func/SS: remove the row"), and the
run's line read ``SIGNOFF FAIL fluke_qrd (not signed off): 2 passed;
failed: slack; open: electrical`` with every other class not run; the worst
setup path at SS is now ``x_out[32]`` of rotate processor 1 to
``acc_q[1][28]`` of the back-substitution unit. The flow does not make
this move yet: it is the useful-skew step that the slack row of
``signoff/pending`` names for the ECO.

Clock wire estimates in the ECO
-------------------------------

In run signoff_third the ECO's first round stepped up 26 clock drivers
and split 7 nets on placement estimates of the changed clock nets, and
after routing and extraction 27 clock pins were still over 50 ps at SS and
15 tree-cell inputs over 80 ps. ``estimate_trial.tcl`` reads that run's
routed database with its extracted SPEF, estimates only the two nets of
the core clock's second pin buffer (``clkpin_core_clk_133950``, which
drives the root across 133 um), and reads the root (commit 4cfab8e, from
the repository root):

.. list-table::
   :header-rows: 1

   * - The pin buffer's nets
     - Root input slew at SS (ps)
     - Root output arrival (ps)
     - delaybuf_73 output (ps)
     - Core clock sinks at SS (ps)
   * - Extracted
     - 83.0
     - 109.3
     - 84.1
     - 327.5 to 409.8
   * - Estimated, the platform's clock wire values
     - 202.7
     - 166.2
     - 108.2
     - 373.7 to 467.5
   * - Estimated, M5's values (``CLOCK_RC=M5``)
     - 101.9
     - 123.7
     - 94.7
     - 342.1 to 424.3

The platform estimates clock wires at 51.4 mohm/um, where M5 has 19.3;
the ECO routes its changed clock nets on M5 and M6. On these two nets
alone the platform's values put every sink 46 to 58 ps late, and M5's
values 14 to 15 ps. Since commit 4cfab8e both ECO rounds estimate clock
wires with M5's values (``estimate_clock_wires``).

The same script moved the pin buffer toward the root and sized it. With
M5's values, the middle of the straight line took the root's input slew
to 64.1 ps and its output to 122.2 ps, 1.5 ps earlier, and the delay
chain at ``delaybuf_73_core_clk``, which the pin buffer also drives, 19.9
ps later. A BUFx24 in place of the BUFx12f made the root 3.2 ps later as
placed (126.9 ps in ``repeater_trial.tcl``). ``repeater_trial.tcl`` put a
repeater between the pin buffer and the root instead:

.. list-table::
   :header-rows: 1

   * - Repeater
     - Root input slew (ps)
     - Root output (ps)
     - delaybuf_73 output (ps)
   * - None (pin buffer's output net estimated)
     - 101.8
     - 119.6
     - 90.6
   * - BUFx12f at 0.35 of the way
     - 49.2
     - 118.3
     - 75.5
   * - BUFx12f at 0.5
     - 35.3
     - 117.3
     - 77.3
   * - BUFx12f at 0.65
     - 25.1
     - 118.3
     - 78.9

A repeater mends the root's input slew and brings the root 1 to 2 ps
earlier, but the delay chain behind ``delaybuf_73_core_clk`` then comes
12 to 15 ps earlier too: it leads to the basis unit's 4,147 sinks, which
hold the core clock's earliest arrivals and whose setup paths have no
reserve for a delay buffer (below). The flow does not insert it. The
ECO's clock step now leaves the cells between the clock pin and the root
unsplit; in run signoff_third their split had made the root 13.9 ps
later.

Launch advance on the ECO database of run signoff_third
-------------------------------------------------------

``advance_trial.tcl`` runs the ECO's launch advance
(``advance_launches`` in ``flow/eco_procs.tcl``, commit 4cfab8e) on run
signoff_third's round-2 database with round 2's SPEF at SS, TT and FF,
with the skew window's lower end at the latest sink less 53 ps
(357.0 ps). Each removal is timed again and stands only if the sinks
below keep the window, 10 ps of setup on what they capture and 10 ps of
hold at every corner on what they launch:

- pass 1: ``delaybuf_49_core_clk`` (rotate processor 1's operand branch,
  53 sinks, then from 366.6 ps), rotate processor 0's ``delaybuf_29`` and
  rotate processor 1's ``delaybuf_47`` removed; ``delaybuf_80_core_clk``
  above the basis unit's 4,147 sinks put back (capture setup -2.6 ps,
  launch hold 5.8 ps);
- pass 2: ``delaybuf_48_core_clk`` put back (its sinks would start at
  352.3 ps, below the window), and nothing else moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS, WNS and TNS (ps)
     - -13.7, -21.4
     - -1.9, -2.0
   * - Setup at TT; FF (ps)
     - +282.0; +424.0
     - +292.7; +424.0
   * - Hold at SS, TT, FF (ps)
     - 19.4, 14.2, 9.0
     - 19.4, 14.2, 9.4
   * - Core clock sinks at SS (ps)
     - 351.1 to 410.0
     - 355.4 to 410.0

The worst endpoints after it are ``u_basis/u_cmul/g_product[1].recode[5]``
(-1.9 ps, LVT flop) and ``part_high[3][29]`` (-0.1 ps), which the ECO's
SLVT swaps follow. A test of the held rule, with the buffer's SS delay
taken off the hold slack of every corner before the move, kept both
operand-branch buffers (launch hold 13.7 ps against 15.1 + 10 ps); timed
after the move the hold did not change, since the operand registers'
short paths stay inside the branch.

The same script then ran the tie split (``split_tie_nets``): the tie-low
net ``net21`` of ``u_regs/_1982__22`` gave 17 loads tie cells of their
own, and no back-substitution input was left over 80 ps at SS.

Leaf nets routed again on M2 to M4
----------------------------------

In run signoff_third 83 clock leaf nets have wire above M4 (197.6 um in
all). ``leaf_guides_trial.tcl`` takes their wires off and routes them
globally again in a pass of their own, as the flow's ECO routes its
changed clock nets (commit 4cfab8e):

.. list-table::
   :header-rows: 1

   * - Ranges of the pass
     - Guides on M1, M2, M3, M4, M5, M6
   * - Signal M2 to M4, clock M5 and M6 (the flow's ECO)
     - 1,419, 2,477, 1,431, 318, 75, 2
   * - Signal and clock M2 to M4 (``LEAF_CLOCK=M2-M4``)
     - 1,419, 2,776, 1,528, 182, 0, 0

So the global router gives leaf nets guides on M5 and M6 when the clock
range is there, and the leaf wire above M4 follows them. A detailed route
of the second database on the flow's layers (4 threads, without the
ECO's retry) stopped in its second iteration with DRT-1231, a pin without
access point.

``leaf_route_trial.sh`` holds the steps then run on the ECO database of
run signoff_fourth, through detailed routing with the ECO's routing step
at 8 threads (flow files of commit 9c07678): 85 leaf nets had wire above M4, their
new guides lay on M1 to M4 only (1,433, 2,865, 1,560 and 191), and the
route ended with 0 violations (1512, 26, 9, 0) in 16 minutes. The
clock-layer report on the result:

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk below M5 beyond the landings (um)
     - Trunk above M6 (um)
     - Leaf above M4 (um)
   * - Run signoff_fourth
     - 70.36
     - 10.30
     - 195.80
   * - Leaf nets routed again on M2 to M4
     - 70.36
     - 10.30
     - 81.21 (M5 66.2, M6 15.0)

The detailed router still put 81 um of leaf wire on M5 and M6 against
guides that have none there, the most on
``clknet_leaf_4_u_capture/u_fifo/g_entry[1].g_gated.entry_clk`` (8.98 um)
and ``clknet_2_1__leaf_u_solver/u_backsub/g_work[3].write_clk`` (7.87 um).
The leaf pass takes 59% of that wire off, and does not close the report;
the flow does not route leaf nets this way yet, and no timing was read on
the result.

Clock layer repair
------------------

Run on the ECO round 2 database of run signoff_fourth (``eco2.odb``,
whose final database has 195.80 um of leaf wire above M4, 10.30 um of
trunk wire above M6 and 70.36 um below M5 beyond the landings), in a
clone of main with that run's build, with the scripts now kept as
``layer_repair.tcl``, ``layer_repair_groute.tcl`` and
``layer_repair_route.tcl`` (the flow stage ``eco3`` of commit 10be559,
where they were ``flow/eco_layers*.tcl``) and, for the other passes,
``layer_repair_trial.sh``. Each pass takes the wires off the clock nets of
one class that lie off the class's layers, routes them globally in a pass
of their own with the class's ranges, and routes the result in detail.

Detailed routing that keeps the guide cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router's own schedule routes without the guide cost in its
later repair iterations, which is where the leaf nets of section Leaf nets
routed again on M2 to M4 left their guides. ``layer_repair_route.tcl``
runs it one iteration at a time (``detailed_route -single_step_dr``,
``drt::step_dr``) with the guide cost in every iteration. Two schedules
did not serve:

- A first iteration with an offset of -2 stopped the router on an assertion
  (a vector index in its global-cell boundary table, signal 6).
- A second iteration that routes only the nets without wires stopped with
  DRT-1231 (a pin without access point) in three attempts in a row, at
  pins of data registers (``u_capture/u_fifo/words[336]`` D,
  ``u_solver/u_boundary/forget_pipe[110]`` SI, then the SE pins of two
  rotate-processor registers), each attempt after the nets of the reported
  pins had been routed again.

The schedule kept routes only the nets without wires in its first
iteration and repairs markers in the rest.

Passes and results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed again
     - Detailed routing
     - Trunk below M5 beyond landings (um)
     - Trunk above M6 (um)
     - Leaf above M4 (um)
   * - Run signoff_fourth
     - none
     - none
     - 70.36
     - 10.30
     - 195.80
   * - Leaf, guides as the global router gives them
     - 85 leaf nets (195.80 um above M4)
     - 0 markers at iteration 4 (1,461, 165, 46, 6, 0), 12 minutes at 12 threads
     - 71.08
     - 10.30
     - 79.69 (M5 75.5, M6 4.2)
   * - Trunk, on the leaf pass's result
     - 100 trunk nets with wire above M6 or below M5 beyond the landings (81.38 um)
     - DRT-1231 once (``sum_i[34]`` SE); the retry had 0 markers at iteration 8
     - 63.67
     - 59.39 (M7)
     - 80.36
   * - Leaf, guides widened by 1.14 um (two global cells)
     - 85 leaf nets, 2,550 guides added on M2 to M4
     - 0 markers at iteration 4 (1,661, 225, 67, 1, 0), 24 minutes at 6 threads
     - 69.97
     - 10.50
     - 62.22 (M5 48.1, M6 8.2, M7 6.0)
   * - The flow's stage: the pass above, then the 52 nets still above M4 with guides widened by 2.28 um
     - 85, then 52 leaf nets
     - round 1 as above at 12 threads; round 2 DRT-1231 once, the retry 0 markers at iteration 8
     - 68.29
     - 10.50
     - 26.90 (M5 20.0, M6 6.9)

Each global-route cell is 0.57 um wide, and each guide is one cell wide.
Where the M3 tracks of that column are taken, the router ran the leaf net
on M5 above the M3 guide (for instance 3.0 um of
``clknet_leaf_4_u_capture/u_fifo/g_entry[1].g_gated.entry_clk`` on M5 at
x = 25.1 um, y = 50.1 to 53.1 um, over its guide on M3). Wider guides
give it neighbouring M3 tracks inside its guides, and most of the leaf
wire above M4 comes off.

The trunk pass made the trunk worse: the router took M7, which is in the
signal range, for 59.4 um of trunk wire. Narrowing the router's range
does not run (``layer_range_trial.tcl``, ``TRIAL=range``): with the signal
range at M2 to M6 it stops with DRT-0155, since signal nets have guides
on M7 (``net32447``), and with M2 to M4, for a leaf pass, with DRT-0415 on
``ahb_haddr[10]``, since the block's pins on M5 would need a via stack
above the range. The router takes its range from ``set_routing_layers``
only (``-bottom_routing_layer`` is refused, DRT-0509). The repair therefore
routes only leaf nets again.

Of the trunk wire below M5 beyond the landings in run signoff_fourth's
``eco2.odb`` (``trunk_low_trial.tcl``), 30.7 um lies in 21 stubs that start
at a pin and run past the 1 um landing (M2 11.1, M3 9.1, M4 10.5 um), and
39.7 um in 134 short pieces away from every pin of the net, nearly all on
M4 (33.0 um), most of them 0.1 to 0.5 um long. Those pieces were not
read further in the layout.

Timing of the repaired database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Extracted, with the flow's constraints, before the Vt swaps:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (WNS, TNS)
     - Hold at SS, TT, FF
     - Core clock sinks at SS
   * - ECO round 2 (run signoff_fourth)
     - -6.1 ps, -13.6 ps
     - 23.7, 13.0, 8.5 ps
     - 349.8 to 399.8 ps
   * - Leaf pass with guides widened by 1.14 um
     - -6.1 ps, -13.8 ps
     - 23.7, 13.0, 8.0 ps
     - 349.8 to 401.9 ps
   * - The flow's stage (two rounds)
     - -6.0 ps, -13.2 ps
     - 23.7, 13.0, 8.5 ps
     - 349.8 to 400.0 ps (399.98)

On M2 to M4 the leaf nets that crossed the back-substitution unit on M5
reach their sinks later (``sink_arrivals_trial.tcl``, compared sink by
sink with round 2's): after one round up to 22.0 ps later (the sinks of
``clknet_2_0__leaf_u_solver/u_backsub/g_work[5].write_clk`` from 378.2 to
400.2 ps), and the core clock's insertion delay failed its 400 ps limit
(401.9 ps in the clock check at SS). After the second round, with guides
twice as wide, the most is 11.7 ps later on the same net (378.2 to 389.9
ps), and the latest sink is the one that was latest before,
``u_solver/u_backsub/g_link[1].g_word[14].newest_word[8]`` on
``clknet_leaf_16_u_solver/u_backsub/g_link[1].newest_clk``, 0.14 ps later
at 399.98 ps; the clock check at SS on that database reads 400.0 ps of
insertion delay (at most 400) and 50.2 ps of skew. Every tree cell above the late sinks is SLVT already
(``BUFx12f``, ``BUFx8`` and ``ICGx4``), so a Vt swap cannot take that
delay back; a try of a clock swap step in the Vt swaps swapped no cell.

Run signoff_fifth then ran the two rounds as the flow stage ``eco3`` of
commit 10be559 through the whole sign-off (``runs/signoff_fifth.rst``).
Setup, hold, data slew, routing, DRC, LVS and the own checks other than
the clock-layer report passed, but the clocks class failed on clock slew
at TT: 61.3 ps at ``u_solver/u_backsub/g_work[5].word[21]`` CLK, on one
of the leaf nets that the repair moved off M5, with 43 of 16,112 clock
pins over 50 ps. The stage was taken out of the flow at the next commit.

Clock nets routed alone
-----------------------

In run signoff_second the routed clock had 74.3 um of trunk wire below M5
beyond the 1 um via landings, 11.1 um of trunk above M6 and 87.8 um of
leaf wire above M4. ``route_trial.tcl`` reads the global-route database,
holds every other signal net out of the detailed router, and routes only
the 1,350 clock nets on the flow's layers (``OUT`` names the output
folder). ``make check-clock-layers`` with ``ODB`` set to its result then
gives:

.. list-table::
   :header-rows: 1

   * - Route
     - Trunk below M5 beyond landings (um)
     - Trunk above M6 (um)
     - Leaf above M4 (um)
   * - Flow, run signoff_second
     - 74.3
     - 11.1
     - 87.8
   * - Clock nets alone
     - 80.4
     - 73.2
     - 30.6

The router stopped after its first pass with 3,808 markers, most of them
M2 shorts and spacing to the power rails, so these are first-pass figures.
With no signal net in the way, the detailed router still leaves trunk wire
on M2 to M4 (15.2 um on M3 of ``clknet_1_1__leaf_core_clk``) and takes
M7 for a trunk net (71.0 um of the core clock's pin wire) and M5 and M6
for a leaf net of the sample clock. The pieces are therefore the
detailed router's own layer choice under one layer range for every net,
not crowding by the signal nets.

With ``TRUNK_ONLY=1`` the script routes the 429 trunk nets alone with M5
and M6 as the only routing layers, as a session of their own would. The
router stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_4_0__leaf_core_clk_regs in worker of routeBox ( 0 103740 ) ( 3990 107730 ).

A trunk net's pins are the M1 pins of its buffers and clock gates, and
the router finds no path from their access vias to M5 without wire on M2
to M4. Separate routing sessions with the planned layer ranges therefore
cannot route the trunk. Every trunk net needs some wire below M5 at its
pins, and the length that the router takes there, 2 to 4 um where it
passes a crowded pin, is more than the 1 um landing allowance of the
specification. The trunk's leftovers can therefore close only with a route of
the trunk pins that keeps each landing to a via stack.

Trunk windows that join
-----------------------

The trunk pass of the flow (commit 8dbea99 and later) obstructs M2 to M4
everywhere except in a window 0.6 um around each trunk pin. Run
signoff_sixth and the clean run of commit 55812ca both left 50.6 um of
trunk wire below M5 after the clock passes. The largest piece lies on the
root net of one operand entry's write clock in the sequencer::

  clknet_0_u_solver/u_sequencer/g_operand[1].g_entry[3].write_clk
    driver clkbuf_0_...write_clk Y at (127.86, 101.82)
    M3 128.17, 101.67 to 105.43   3.74 um, then up to M5

The net's 12 loads lie 6 to 28 um from the driver, so the M3 run joins no
two of its own pins. It leaves the driver's window and runs on through the
windows of neighbouring trunk pins of other nets, which the obstruction
leaves open since it is the same for every net. Where the M5 track over a
pin is taken, the router therefore still finds a low-metal corridor. The
cause is the shared window, not the trunk pass as such. A fix must keep
each net out of the other nets' windows, for example by an obstructed gap
between windows of different nets, or by routing the trunk in groups
whose windows do not touch.

``trunk_shapes.tcl`` printed these pins and shapes from the clean run's
``clock_routed.odb``.

Signal route with the clock wires fixed
---------------------------------------

The signal route of the flow lets the detailed router rip up a clock net
where it takes part in a violation, so run signoff_sixth's leaf nets
gained 86.6 um on M5 and M6 after the clock passes had left none. The
router takes a net as fixed, and neither rips it up nor reroutes it, when
the first path of its wire has the type FIXED. ``wire_type.tcl`` encodes a
net's wire again with every path of a given type, and
``fixed_clock_route.tcl`` marks every routed clock net FIXED, runs the
flow's signal route, and gives the wires back as ROUTED. It runs from a
checkout whose ``build/flow`` holds a copy of ``clock_routed.odb``, with
``openroad -no_init -threads 3 -exit``. On the 2,228
clock nets of the clean run's ``clock_routed.odb`` the encoding changed
only the type bit (0x20) of the path opcodes, with every opcode and datum
otherwise equal.

The trial ran at three threads beside two flow runs. Its violation counts
by iteration, against the flow's signal route on the same database:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 8
   * - Flow (clock nets free)
     - 37,183
     - 6,225
     - 4,475
     - 181
     - 12, 6, 3, 3, 0
   * - Clock wires fixed
     - 37,183
     - 6,225
     - 4,475
     - 686
     - not run

The router honours the flag, since the counts part at iteration 3, where
the flow first moves clock nets. The trial was stopped in iteration 4,
after 95 minutes, because the machine ran short of memory with two flow
runs beside it. Whether the fixed clock wires let the signals route clean,
and the clock-layer figures after it, were therefore not measured.

The trial was run again at commit b564780, with four threads
beside one flow run (19.5 GB at its peak), on the same database. Its
violation counts by iteration::

    37183, 6225, 4475, 686, 391, 337, 314, 302, 295, 290, 290

It was stopped in the 11th iteration, 96 minutes in, since the count no
longer fell. Of the 295 violations in the router's report after the 8th
iteration, 283 have a clock net as one of their two sources, 281 of them
on M2: shorts and end-of-line spacing between a leaf net's M2 wire and a
signal's pin access. Of the clock sources in them, 110 are nets of the
drivers that the leaf split added, 54 are ``clknet_leaf_*_core_clk_regs``
and 25 are rotate processor 1's gated leaves. A fixed leaf wire on M2 takes the access of the signal pins
beside its sinks, and the router can only move the signal, which it then
cannot place. Only the trunk nets, whose wire below M5 is a via stack
at their own pins, can be fixed in this way; the leaf nets must stay
free to move in the signal route, and their layers then depend on the
router's cost of leaving M2 to M4.

With ``CLOCK_FIXED=trunk`` the script fixes only the 439 trunk nets and
leaves the leaf nets free. It ran at commit 2cbe52c on the same database,
at four threads beside the release run (19.5 GB at its peak; 77 minutes
of detailed routing and 4 of extraction), and its violation counts by
iteration were::

    37183, 6225, 4475, 184, 12, 6, 3, 3, 0

against the flow's 181 at iteration 3 and 0 after iteration 8, with
hold at +3.8 ps after extraction as in the flow. ``scripts/clock_layers.tcl``
on its routed database, and on the flow's routed database of the same
run (relA clone, commit 558e9c7), in um:

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk below M5 beyond the landings
     - Trunk above M6
     - Leaf above M4
   * - After the clock passes
     - 50.6
     - 0.00
     - 0.00
   * - Signal route, clock nets free (flow)
     - 53.05
     - 0.00
     - 86.60
   * - Signal route, trunk wires fixed
     - 50.62
     - 0.00
     - 86.60
   * - Final, after both ECO rounds (run signoff_seventh)
     - 86.6
     - 12.0
     - 96.8

Fixing the trunk wires keeps them as the clock pass left them and costs
the signal route nothing. It also shows that the signal route moves
little trunk wire (2.4 um): the 86.6 um of leaf wire on M5 and M6 is the
free leaf nets' (``clkreach_515_net`` M6 3.60 um, ``clkreach_783_net`` M5
3.55 um), and the trunk wire that the final database adds below M5 and
above M6 comes from the ECO rounds, which route their changed clock nets
with the signals.

Gated root nets split after the leaf split
------------------------------------------

Run signoff_seventh failed the data slew limit on the inputs of clock tree
buffers, up to 178 ps, because the leaf split hangs copies of the leaf
drivers on the gated root nets. ``root_split_trial.tcl`` reads that run's
``cts_tree.odb`` (commit 55812ca), estimates the clock wires on M5, and
lists every clock net with a tree or sink input over 50 ps at SS. It then
gives each slow net with more than five loads one ``BUFx24_ASAP7_75t_SL``
for each group of its loads within 28 um (twice the leaf reach budget) of
the group's middle, and reads the nets again. The buffers are not
legalized. It ran in 5 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Tree stage database
     - Clock nets with an input over 50 ps
     - Worst input slew (ps)
     - Core clock sinks, earliest to latest (ps)
   * - As built
     - 67
     - 147.8 (``g_rotate[1]`` swap clock root)
     - 353.9 to 428.4
   * - 179 buffers added
     - 10
     - 150.6 (a sample clock net)
     - 373.2 to 440.4

The extra level mends the gated roots (every ``g_work`` write-clock root
falls to 51 ps or less), but it delays the latest core clock sink by 12 ps
and the earliest by 19 ps. The tree stage's estimate already reads 28 ps
over the 400 ps limit, against 415.2 ps after routing, so a level added
everywhere cannot be afforded. The trial also buffered whole leaf nets
(``gclk_regs`` leaves of 25 and 26 sinks in one group) that need no level.
A fix should split only the roots that the leaf split loads, and take the
level back from the delay chains that the trim sets, or give each group a
copy of the root buffer on the gate's output so that no level is added.

Gated root nets split without a level
-------------------------------------

The same script, with ``ROOT_FIX=copy`` and ``ROOT_FIX=chain``, tries the
two ways that add no level, on the same tree database (commit 55812ca,
run at commit b564780's script, four threads, 5 minutes each). Both work
only on slow nets driven by a buffer; every one of the 67 was.

- ``copy`` keeps the driver on the first group of loads, moved to its
  middle, and hangs a copy of it for each other group on the driver's
  own input net, which for the gated roots is the clock gate's output.
- ``chain`` copies, for each other group, the whole chain of single-load
  buffers and clock gates above the driver (the gate and its root buffer
  for a gated root), so that the copies hang on the first net above that
  has other loads. 64 chains were copied: 26 of one cell, 32 of two, two
  of three and two of four.

.. list-table::
   :header-rows: 1

   * - Tree stage database
     - Cells added
     - Clock nets with an input over 50 ps
     - Worst input slew (ps)
     - Core clock sinks, earliest to latest (ps)
   * - As built
     - 0
     - 67
     - 147.8 (``g_rotate[1]`` swap clock root)
     - 353.9 to 428.4
   * - ``ROOT_FIX=copy``
     - 117
     - 33
     - 102.7 (``g_work[1]`` write clock, the gate's output, 6 loads)
     - 349.3 to 429.2
   * - ``ROOT_FIX=chain``
     - 202
     - 20
     - 258.1 (``clknet_0_smp_clk_regs``, 12 loads)
     - 352.0 to 445.3

Neither mends the tree. The copies move the load one net up: with
``copy`` each write-clock gate drives four to six ``BUFx24`` inputs and its
output reaches 67 to 103 ps; with ``chain`` the gates' copies load the
core clock's upper leaf and branch nets (``clknet_leaf_3_core_clk``, 20
loads, 116.3 ps), and moving a chain's top cell to its first group
stretches the wire above it. The latest core sink does not come down in
either, since the slow nets are not the latest branches' only delay. The
long leaves therefore need to be split by the tree builder, which can
add the levels and balance them, rather than after it. The builder's
own clustering within 22.4 um (1.6 times the budget) did not do that: in
run signoff_seventh's tree stage, 496 of its leaf nets were still beyond
90% of the budget, and the split added 859 drivers.

Clock gates copied per register square
--------------------------------------

This trial builds the leaf reach budget into the tree, as the plan in the
specification's section Clock tree gives it. Before the tree is built,
``runs/clock_trials/clock_gate_copies.tcl`` copies each clock gate once for
every 14 um square of the grid that holds some of its registers, places
each copy at the mean position of its registers, moves their clock pins to
the copy's output and legalizes the design. The builder then balances the
copies as sinks of the parent tree. The builder's clustering was also set
tighter in most of the runs. ``runs/clock_trials/cts_gate_copies.patch``
gives the change to the tree stage, which takes ``GATE_SQUARE``,
``GATE_MOST`` (the most registers that a copied gate may have),
``CTS_DIAMETER`` and ``CTS_SIZE``. ``GATE_DIRECT`` gives the builder only
the clock pins' nets and the gate outputs with more registers than its
value, so that the other gate copies drive their registers without a
buffer. With ``TRIM_TOP`` set, the delay
buffers are trimmed from the top of the tree down instead of chain by
chain: a buffer goes when every sink below it still arrives at least
20 ps after the target. Runs T, U and V placed the copies from the
registers' origins and left a gate whose registers share one square where
it was. Run X places them from the clock pins and moves every such gate to
its registers, so that the capture SRAMs' gates sit at the SRAM clock
pins.

Each run started from run release_1_1's placed database in a clone of
commit e39a264, four threads, about 6 minutes for the tree and 3 for the
checks. The leaf reach comes from ``scripts/check_leaf_reach.tcl`` and the
insertion delay and skew from ``scripts/check_clock.tcl`` at SS, both on
the tree stage database with the wires estimated on M5 (the latter's
figures are about 30 ps above the routed ones: 429.2 ps for release 1.1's
tree here, 399.8 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - Run
     - Gate copies
     - Clustering
     - Core leaves, over 14 um, longest
     - Sample leaves, over 14 um, longest
     - Core insertion delay, skew (ps)
     - Sample insertion delay, skew (ps)
   * - Release 1.1
     - none
     - 30 um, 24 sinks
     - 783, 346, 52.7 um
     - 115, 91, 39.3 um
     - 429.2, 67.0
     - 282.2, 56.2
   * - W
     - none
     - 18 um, 16 sinks
     - 984, 299, 52.2 um
     - 178, 77, 24.0 um
     - 429.5, 66.9
     - 275.0, 31.4
   * - T
     - 1176, every gate
     - 30 um, 24 sinks
     - 2484, 35, 30.5 um
     - 351, 8, 38.0 um
     - 462.3, 76.3
     - 284.3, 56.3
   * - U
     - 1176, every gate
     - 18 um, 16 sinks
     - 2582, 15, 23.5 um
     - 366, 6, 20.9 um
     - 462.3, 76.3
     - 285.3, 35.6
   * - V
     - gates of up to 64 registers
     - 18 um, 16 sinks
     - 2300, 40, 23.5 um
     - 180, 77, 24.0 um
     - 492.7, 81.3
     - 293.2, 29.6
   * - X, trim from the top
     - every gate, from the clock pins
     - 14 um, 16 sinks
     - 2609, 1, 21.6 um
     - 369, 2, 20.9 um
     - 468.3, 80.1
     - 285.9, 36.5
   * - Y, trim from the top
     - none
     - 30 um, 24 sinks
     - 783, 346, 52.7 um
     - 115, 91, 39.3 um
     - 459.1, 96.8
     - 303.6, 56.2
   * - Z, as X with ``GATE_DIRECT=12``
     - every gate, from the clock pins
     - 14 um, 16 sinks
     - 1814, 7, 21.6 um
     - 279, 2, 20.9 um
     - 471.5, 196.7
     - 288.2, 52.3

The copies do what the builder could not. In run U 15 core-clock and 6
sample-clock leaves are left beyond the budget, the longest of them the
capture SRAM's clock net and a mixed-net split (23.5 and 20.9 um). In run
X, with the gates at their clock pins and clusters within 14 um, one
core-clock leaf is left (21.6 um, a rotate processor gate copy's leaf of
11 sinks) and two sample-clock leaves (20.9 um, a mixed-net split of 2
sinks, and 15.1 um). The tighter clustering alone mends the sample clock's
large gated trees but leaves the small core-clock gates as they were,
since the builder gives a gate of 40 to 60 registers four leaves whatever
the diameter.

The copies cost the core clock 33 to 39 ps of insertion delay and 9 to
13 ps of skew at this stage, and copying only the small gates costs more
(63 ps), since the copies then join the large gates' branches on the
builder's tree of clock gates. That tree holds every gate copy as one of
its sinks (1,064 against 102 for release 1.1) and needs levels of its own,
and the register tree is padded to match. In run X the latest core sink is
an ungated register whose branch starts with 11 delay buffers above the
builder's register root. On the latest core sink's path the slowest tree
cell input reads 95.8 ps on the M5 estimate in run X and 101.9 ps in
release 1.1's tree, both on trunk nets that routing brings within 50 ps in
release 1.1. Release 1.1's tree reads 29 ps above its sign-off figure at
this stage, so run X's would reach about 439 ps at sign-off, against the
400 ps limit. The trim from the top does not win the delay back: on
release 1.1's tree (run Y) it removes 6 delay buffers where the flow's
trim removes 13, and the core clock ends 30 ps later with 30 ps more skew,
because the target is set by a gated sink with few delay buffers above it.
Letting the 1,069 gate outputs with 12 registers or fewer drive them
directly (run Z) takes their branches out of the builder's balancing. The
core clock's skew then reaches 196.7 ps, and its insertion delay is no
lower. The copies therefore do not meet the stop that the plan sets, and
the flow keeps release 1.1's tree. No copied tree was taken to global or
detailed routing.
