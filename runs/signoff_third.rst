Third whole sign-off run
========================

Run signoff_third takes the frozen RTL (commit c3f4727) through the flow
with the routed ECO in two rounds as its ``eco`` stage, and through the
whole sign-off. It was made in a clean clone of main with an empty
``build/`` folder. The stages up to detailed routing were built at commit
1b27c8a (``make groute``, then ``make droute``); the clone was then
brought to commit 851254b, whose changes touch only the ECO stage's
files, and the rest was made by::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record RUN=signoff_third

Every input of the stages up to detailed routing is the same at both
commits (the content stamps were not rewritten), so the run is the one
that a clean checkout of 851254b gives at the same thread counts. The
clone's parent folder held the lock copy, so the lock class was judged.

Its last sign-off line::

    SIGNOFF FAIL fluke_qrd (not signed off): 25 passed; failed: clocks; open:
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Flow
----

Setup slack of the core clock at SS in func and the worst hold slack over
SS and FF, as the flow's reports give them (the ECO rounds' reports time
SS, TT and FF on their own extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Note
   * - Placement
     - +9
     - 0
     -
     - output port buffers at their pins (run place_port_buffers)
   * - After the tree
     - -16
     - -50
     - +1.8
     -
   * - Global route
     - -84
     - -7,225
     - +16.0
     - no overflow
   * - Detailed route, extracted
     - -50
     - -291
     - -3.1 (FF)
     - violations 36137, 6421, 5381, 174, ... 1, 4, 0
   * - ECO round 1, extracted
     - -46.3
     - -497.0
     - -7.3 (FF)
     - 1,282 nets routed again: 5392, 421, 304, 23, 2, 2, 0
   * - ECO round 2, extracted
     - -13.7
     - -21.4
     - +9.0 (FF)
     - 527 nets routed again: 1446, 72, 56, 1, 1, 0
   * - Vt swaps (no wire changed)
     - -13.7
     - -20.2
     - +9.0 (FF)
     - 38 cells to SLVT

The worst routed path before the ECO was ``u_basis/row_entry_col[2]`` to
the sequencer's operand entries (-50 ps), which placement with the port
buffers at their pins had already made the worst at global route. Round
2's sizing took it off the list.

ECO round 1 (``flow/eco_round1.tcl``) on the routed parasitics:

- Output port buffers moved: 0. Placement had put all of them at their
  pins.
- ``repair_design``: 511 buffers on 326 nets, 95 cells resized.
- Early gated groups delayed: the top gates of both rotate processors
  (sinks 327.5 to 367.1 and 334.1 to 374.2 ps at SS) and two basis
  half-word gates (334.7 to 338.2 and 339.9 to 345.7 ps).
- Chain trim: two delay buffers removed (``u_solver/u_backsub/delaybuf_5``
  and ``u_basis/delaybuf_22``), sinks 349.2 to 399.5 ps on estimates.
- Clock slew: 26 drivers stepped up and 7 nets split, to 42 ps at TT.
- Routing: no pin without access point; no retry was needed.

ECO round 2 (``flow/eco_round2.tcl``) on round 1's extracted parasitics:
220 hold pads (203, then 17 after the repairs; one endpoint left for its
setup), 124 cells resized for setup (79 up, 45 to SLVT), 38 buffers on
25 nets for slew, 3 cells to SLVT. The last step (``flow/eco.tcl``)
swapped 38 cells to SLVT on round 2's parasitics.

The setup endpoint left is in rotate processor 1: ``param_s_q[5]`` to
``part_high[3][29]``, -13.7 ps. Every cell on the path is SLVT. The
launching operand register is clocked at 380.0 ps, behind two delay
buffers (``delaybuf_48`` and ``delaybuf_49``) and the operand gate, and the
capturing partial-product register at 308.4 ps early (with the derate),
so the tree gives the path about 70 ps less than a cycle before
uncertainty. 95 ps of the data path is the buffering of the operand
register's fan-out (``rebuffer33922``, ``place27195``, ``place27189``,
``wire33183``). In run release_1_0 the same path missed by 1.2 ps.

Stage times (minutes), with the trials of this run's ECO steps and a CI
dry run beside it until round 1's routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 7.5
   * - Floorplan, power grid, scan
     - 1
   * - Placement
     - 16
   * - Clock tree
     - 8
   * - Repair after the tree
     - 21.5
   * - Global route
     - 15
   * - Detailed route (12 threads, 21.3 GB at its peak)
     - 42
   * - ECO round 1: edits 13, routing 20 (12 threads, 20.3 GB), extraction 7
     - 40
   * - ECO round 2: edits 13, routing 13, extraction 6
     - 32
   * - Vt swaps, finishing and the GDS
     - 7
   * - Sign-off run (12 jobs), views beside it
     - 45
   * - Own checks
     - 6

Sign-off
--------

The clocks class failed only on its pending row: ``nothing fails under
the pending row fluke_qrd:clocks:slew/*: remove the row``. No clock pin is
over 50 ps at TT any more (worst 48.6 ps at
``u_solver/g_rotate[1].u_rotate/control[4][4]``), and the row has been
taken out since. Lock passed (2 of 2), since the clone's parent folder
held the lock copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - signoff_third
   * - Setup, func at SS, TT, FF (ps)
     - -1.2 (1 endpoint), +291.4, +416.8
     - -13.7 (3 endpoints, TNS -20.2), +282.0, +418.4
   * - Setup, shift at SS, TT, FF (ps)
     - +69.9, +360.4, +522.8
     - +34.0, +336.0, +506.7
   * - Hold, both modes, at SS, TT, FF (ps)
     - 22.3, 11.5, 0.44
     - 19.4, 14.2, 9.0
   * - Pins over 80 ps at SS, TT, FF
     - 272, 55, 52
     - 22, 21, 22
   * - Clock pins over 50 ps at TT
     - 22, worst 53.7 ps
     - 0, worst 48.6 ps
   * - Routing violations; drc; lvs
     - 0; pass (36,271 stock markers); pass
     - 0; pass (36,453 stock markers); pass
   * - Cell area (um2); wire length (um); power (mW)
     - 19,750; -; -
     - 19,829; 716,024; 71.2

The worst pins over 80 ps are seven inputs in the back-substitution unit
(``u_solver/u_backsub/_13211_/C`` 111.0 ps at SS), and the inputs of 14
clock leaf buffers and of ``clkbuf_0_core_clk`` (up to 99.5 ps). The
worst hold at FF is ``stat_pim_overrun[0]`` to ``late_rdata[16]`` of the
register file.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - release_1_0
     - signoff_third
   * - Scan shift, 16 chains
     - pass, 46,398 bits
     - pass, 46,398 bits
   * - Four-state reset; reset edge; grade settings
     - pass; pass; pass
     - pass; pass; pass
   * - SLVT share; utilization
     - 16.07%; 63.03%
     - 15.86%; 63.25%
   * - core_clk insertion delay and skew at SS
     - 408.7, 83.6 ps
     - 410.0, 58.9 ps
   * - smp_clk; fab_clk insertion delay and skew
     - 268.4, 63.1; 143.7, 16.9 ps
     - 269.6, 61.9; 143.3, 16.7 ps
   * - Trunk below M5 beyond landings, trunk above M6, leaf above M4 (um)
     - 74.27, 11.07, 87.75
     - 74.32, 12.35, 197.58

The hold margin of 6 ps is now met in every mode and corner, so its
pending row is taken out. The skew comes down by 24.7 ps with the gated
groups delayed as a whole, and misses the limit by 3.4 ps; the insertion
delay is 10 ps over, behind the clock step's split of the core clock's
second pin buffer (``signoff/pending``). The leaf wire above M4 doubled:
the detailed router took M5 for three back-substitution leaf nets
(69.8 um) and a sample-clock leaf net (24.5 um).

What this leaves
----------------

The two-round ECO as a flow stage routed clean in both rounds without a
retry, met the hold margin and the clock slew limit, and took the pins
over 80 ps from 272 to 22. Setup at SS is worse than in the release, at
the rotate multiplier paths of the trial's endpoint, and the open rows of
``signoff/pending`` give each one's cause and next step.
