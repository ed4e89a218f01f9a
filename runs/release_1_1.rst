Release 1.1 run
===============

Run release_1_1 is the release run of release 1.1. A clean clone of
commit e1815ff with an empty ``build/`` ran, in one pass::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It built the flow from synthesis to the GDS, ran the whole sign-off
(signoff 1.6d, func and shift at SS, TT and FF) beside the hand-off
views, their comparison and the integration notes' figures, and then the
project's own checks. No stage was copied from another run, and
``signoff/pending`` did not change during the run. The RTL is the frozen
RTL of commit c3f4727. The views and ``doc/generated/`` name the run by
its commit, e1815ff.

The flow of commit e1815ff builds and routes the clock as run
signoff_fourth did (commit b021aa4's tree, repair, global and detailed
route), with the ECO of commit 558e9c7, since the clock-first flow of run
signoff_seventh failed sign-off (see What changed below).

Verdict
-------

The sign-off run's last line::

    SIGNOFF PASS fluke_qrd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Lock passed (2 of 2). Of the project's own checks, scan shift, four-state
reset, reset edges, grade settings, the cell check and the clock check
pass, and the clock-layer report fails, so ``make signoff`` exited 2 on
that report alone. Since an own check fails, ``signoff run --release``
was not run, and release 1.1 is not signed off: the clock layers are
open, as the row in ``signoff/pending`` says.

Flow
----

Setup slack of the core clock at SS in func and the worst hold slack, as
the flow's reports give them:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Note
   * - Global route
     - -84
     - -7,225
     -
     - 510 endpoints
   * - Detailed route, extracted
     - -50
     - -291
     - -3.1 (FF)
     - 51 endpoints; 36137, 6421, 5381, 174, 14, 5, 3, 3, 2, 2, 1, 1, 1, 1, 1, 4, 0 violations
   * - ECO round 1, extracted
     - -64
     - -1,582
     -
     - 201 endpoints; first route stopped with DRT-1231 at ``u_solver/u_boundary/diag[19][9]`` SI, retry 5313, 388, 311, 31, 2, 2, 0
   * - ECO round 2, extracted
     - -6
     - -14
     -
     - 4 endpoints; 2223, 124, 71, 2, 1, 1, 0
   * - Vt swaps
     - +1.1
     - 0
     - +8.5 (FF)
     - 24 cells to SLVT, no wire changed

These are the figures of run signoff_fourth, and every sign-off figure
below equals that run's. The tree stage's leaf reach report (not a stop,
see the specification, section Clock tree)::

    FAIL  core_clk   783 leaf nets, longest reach 52.7 um (8 sinks), 346 over 14.0 um
    FAIL  smp_clk    115 leaf nets, longest reach 39.3 um (25 sinks), 91 over 14.0 um
    PASS  fab_clk     22 leaf nets, longest reach 8.4 um (14 sinks), 0 over 14.0 um

Stage times (minutes), with the two signal route trials of
``runs/clock_trials.rst`` (four threads) beside it from the signal route
to the sign-off, and DRC seed runs beside the sign-off's last 20 minutes and the own
checks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis; floorplan, power grid and scan
     - 5; 0.5
   * - Placement; tree; repair after the tree; global route
     - 10; 5.5; 14.5; 12
   * - Detailed route (12 threads)
     - 36
   * - ECO round 1; ECO round 2; Vt swaps, finishing and the GDS
     - 44; 29.5; 4.5
   * - Sign-off run (12 jobs), views beside it
     - 51.5
   * - Integration figures and own checks
     - 13.5
   * - Whole run
     - 226

Sign-off
--------

Slack from the run's report, in ps. No endpoint fails setup or hold, so
TNS is 0 in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +1.1
     - +293.5
     - +411.3
     - +23.7
     - +13.0
     - +8.5
   * - shift
     - +35.5
     - +337.1
     - +507.5
     - +23.7
     - +13.0
     - +8.5

The worst setup path at SS runs from rotate processor 1's ``param_s_q[5]``
to ``part_high[3][29]``. The worst hold path, at every corner, ends at
the scan input of a back-substitution status flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Data slew, SS, TT, FF
     - 0 pins over 80 ps; worst 79.7 ps (``wire14638/A``) at SS, 77.4 and 77.7 ps (``clkbuf_0_core_clk/A``) at TT and FF
   * - Clock slew (sign-off clocks check)
     - 0 of 16,112 clock pins over 50 ps; worst 48.9 ps at TT
   * - Sign-off clock figures
     - latency 339.3 ps, skew 46.2 ps (core clock, SS)
   * - Routing
     - 0 violations, 0 opens, 0 shorts, no net above M7; 716,311 um of wire, 1,366,628 vias
   * - drc
     - pass, 0 judged markers; 36,494 markers in the 16 rules that stock blocks break too, not judged
   * - lvs; gatesim; equiv
     - pass (7 of 7); pass (24 of 24); pass (6 of 6)
   * - Static IR drop
     - VDD 1.23% (8.6 mV), VSS 2.47% (17.3 mV), limit 3%
   * - Power
     - 71.3 mW (macros 34.9, clock 6.7)
   * - Mutants; coverage; bench
     - 28 of 30 and 16 of 20; 99.2% of lines and 98.9% of branches; 17 of 17
   * - Cells
     - 112,940 at synthesis, 142,912 placed after the ECO; cell area 19,829 um2

DRC windows
~~~~~~~~~~~

The kit's deck checks 79 of the die's 391 windows in each run. Besides
the sign-off run's own draw, ``signoff run --only drc --seed N`` ran on
the release GDS with seeds 2 to 10, each with its own ``--out``, three
side by side (16 minutes each). Every seed passed with no judged marker
(32,531 to 35,211 markers in the rules that stock blocks break too).
Counted by the extent that all layers of each window file share
(``runs/drc_windows.py``), the ten runs checked 324 distinct windows of
the 391; the other 67 were not checked.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - pass, 46,398 bits on 16 chains
   * - Four-state reset simulation; reset edge watch
     - pass; pass
   * - Grade settings
     - pass, 6 of 6 mode and corner pairs
   * - Cells
     - pass: SLVT share 15.92% (at most 28%), utilization 63.25% (at most 70%), 53.01% at the floorplan
   * - Clock check, views' SPEF at SS
     - pass: core clock insertion delay 399.8 ps and skew 50.0 ps (400, 55.5); sample clock 269.8 and 50.3 ps (400, 101.7); fabric clock 143.2 and 16.6 ps (400, 166.6)
   * - Clock-layer report, final database
     - **fail**: 70.36 um of trunk wire below M5 beyond the landings, 10.30 um above M6, 195.80 um of leaf wire above M4, 0.00 um below M2, on 1,365 clock nets

The largest pieces: trunk below M5 on ``clknet_0_u_solver/u_backsub/g_work[7].write_clk``
(M3 4.18 um) and ``clknet_0_core_clk_regs`` (M4 4.03 um); trunk above M6
on ``clknet_1_1__leaf_u_capture/u_fifo/g_entry[2].g_gated.entry_clk`` (M7
3.71 um) and ``eco1_clock_split_net_5`` (M7 3.26 um); leaf above M4 on the
back-substitution write-clock leaves ``g_work[6]`` (M5 29.04 um) and
``g_work[12]`` (M5 23.28 um).

What changed
------------

Run signoff_seventh (commit 558e9c7) took the clock-first flow to
sign-off: the tree built to the leaf reach budget with padded tree cells,
and the clock nets routed in a trunk pass and a leaf pass before the
signals. It cut the leaf wire above M4 to 96.8 um but failed data slew
at the gated roots (218 pins over 80 ps at SS), and the core clock's
insertion delay (415.2 ps) and skew (75.1 ps). Commit b564780 therefore
went back to the tree and routing of run signoff_fourth, which passed
sign-off, and commit e1815ff took out the pending rows of data slew and
the clock tree, which that flow met. Both rows stayed out: nothing under
them failed in this run.

The trials run beside this one (``runs/clock_trials.rst``) found that
splitting the gated roots after the tree moves the slow net up the tree
or delays the latest sink, and that fixing the trunk wires in the signal
route keeps them as the clock pass left them while the signals still
route clean. The clock-layer row keeps the causes left.

Not run
-------

``signoff run --release``, since the clock-layer report fails. The
``rebuilt``, ``levels``, ``faults``, ``record``, ``antenna`` and
``frozen`` classes had nothing to judge, as the verdict line says.
