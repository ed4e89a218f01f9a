Runs
====

This folder keeps the table of flow runs and a short record of each run
that decided something. The `history of the block <history.rst>`_ keeps the
narrative of the whole runs and of release 1.0, with their old results. ``signoff.csv`` is written by ``signoff run
--record``, last by run release_1_3, which laid out the RTL of commit
4fbbd16.
A run is
named after its record. Slack is setup
slack of the core clock at the slow corner in func mode, with the
long-life grade's derates and the clock uncertainties, on wires estimated
from placement up to the clock tree, and from global routing or extracted
routes after it. Hold is the worst hold slack over SS and FF. Area is the
standard cell area without tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth_first_count <synth_first_count.rst>`_
     - acdf9a4 to a471552
     - synthesis
     -
     -
     -
     -
     -
     - 14,905 (a471552)
   * - `pdn_rail_shadow <pdn_rail_shadow.rst>`_
     - 5db38d2
     - power grid (failed)
     -
     -
     -
     -
     -
     -
   * - `place_first <place_first.rst>`_
     - a471552
     - placement
     - -0.139
     - -11.908
     -
     -
     -
     - 17,625
   * - `place_first <place_first.rst>`_ (setup repair)
     - a471552
     - placement
     - -0.051
     - -1.978
     -
     -
     -
     - 17,643
   * - ci-1 (this table)
     - 47ff110
     - placement, no setup repair
     - -0.124
     - -12.931
     -
     -
     -
     - 112,621 cells at synthesis
   * - `place_operand_swap <place_operand_swap.rst>`_
     - d115ee9
     - placement, no setup repair
     - -0.052
     - -2.246
     -
     -
     -
     - 17,000
   * - `cts_first <cts_first.rst>`_
     - 3af08da
     - clock tree and hold repair
     - -0.118
     - -7.598
     - +0.002
     -
     -
     - 19,212
   * - `groute_first <groute_first.rst>`_ (first run)
     - 3af08da
     - global route (crashed)
     -
     -
     -
     -
     -
     -
   * - `groute_first <groute_first.rst>`_
     - 290b596
     - global route and slew repair
     - -0.146
     - -14.667
     - -0.026
     - 0
     -
     - 19,244
   * - `droute_first <droute_first.rst>`_
     - 290b596
     - detailed route, stopped in iteration 9
     -
     -
     -
     -
     - 1,675 at iteration 8
     -
   * - `route_sram_tracks <route_sram_tracks.rst>`_
     - ec9976a
     - clock tree and hold padding
     - -0.136
     - -4.431
     - +0.005
     -
     -
     - 19,294
   * - `route_sram_tracks <route_sram_tracks.rst>`_
     - ec9976a
     - global route, hold padded on its parasitics
     - -0.127
     - -12.757
     - +0.008
     - 0
     -
     - 19,359
   * - `route_sram_tracks <route_sram_tracks.rst>`_
     - ec9976a
     - detailed route, extracted
     - -0.122
     - -4.964
     - -0.005
     - 0
     - 6
     - 19,359
   * - `route_sram_tracks <route_sram_tracks.rst>`_
     - ec9976a
     - Vt-swap ECO, extracted
     - -0.019
     - -0.065
     - +0.000
     - 0
     - 6
     - 19,359
   * - `signoff_first <signoff_first.rst>`_
     - fc2824f
     - full sign-off run, SIGNOFF FAIL
     - -0.019
     - -0.065
     - +0.000
     - 0
     - 6 (router); deck markers
     - 19,359
   * - `place_setup_repair <place_setup_repair.rst>`_
     - ab012da
     - placement
     - +0.014
     - 0
     -
     -
     -
     - 16,884
   * - `signoff_second <signoff_second.rst>`_
     - 912f188
     - global route
     - -0.049
     - -7.315
     - +0.016
     - 0
     -
     - 19,750
   * - `signoff_second <signoff_second.rst>`_
     - 912f188
     - detailed route, extracted
     - -0.020
     - -0.390
     - -0.006
     - 0
     - 0
     - 19,750
   * - `signoff_second <signoff_second.rst>`_
     - 912f188
     - Vt-swap ECO, extracted
     - -0.001
     - -0.001
     - +0.000
     - 0
     - 0
     - 19,750
   * - `signoff_second <signoff_second.rst>`_
     - 912f188
     - full sign-off run, SIGNOFF FAIL on stale rows; slack, clocks and electrical open
     - -0.001
     - -0.001
     - +0.000
     - 0
     - 0 (router); drc passes
     - 19,750
   * - `clock_trials <clock_trials.rst>`_
     - d1bc7c3
     - trials on the routed tree of signoff_second, not routed
     - -0.020
     -
     -
     -
     -
     -
   * - `eco_routed_trial <eco_routed_trial.rst>`_
     - d86fcdf
     - routed ECO, stopped in detailed routing (DRT-1231)
     - -0.028
     - -0.031
     - -0.013
     - 0
     - 1,112 (router, second iteration)
     -
   * - `release_1_0 <release_1_0.rst>`_
     - 3a83817
     - release run from empty, SIGNOFF OPEN; slack, clocks and electrical open
     - -0.001
     - -0.001
     - +0.000
     - 0
     - 0 (router); drc passes
     - 19,750
   * - `place_port_buffers <place_port_buffers.rst>`_
     - 3a83817 and a placement change
     - global route, trial of output port buffers at their pins
     - -0.084
     - -7.225
     -
     - 0
     -
     - 
   * - `eco_two_rounds <eco_two_rounds.rst>`_
     - d4d1b39
     - routed ECO in two rounds on the release database, partial sign-off
     - -0.000
     - -0.000
     - +0.010
     - 0
     - 0 (router)
     -
   * - `signoff_third <signoff_third.rst>`_
     - 851254b
     - whole run with the routed ECO in two rounds as the eco stage; SIGNOFF FAIL (clocks on a stale pending row), slack and electrical open
     - -0.014
     - -0.020
     - +0.009
     - 0
     - 0 (router); drc passes
     - 19,829
   * - `signoff_fourth <signoff_fourth.rst>`_
     - 4cfab8e, b0a7439
     - whole run with the launch advance, tie split and clock estimates on M5 in the ECO; SIGNOFF PASS at b0a7439; clock-layer report fails
     - +0.001
     - 0
     - +0.008
     - 0
     - 0 (router); drc passes
     - 19,829
   * - `signoff_fifth <signoff_fifth.rst>`_
     - 10be559
     - whole run with the clock layer repair after the ECO (leaf wire above M4 26.9 um); SIGNOFF FAIL on clock slew at TT (61.3 ps), stage taken out again
     - +0.001
     - 0
     - +0.008
     - 0
     - 0 (router); drc passes
     - 19,829
   * - `signoff_sixth <signoff_sixth.rst>`_
     - 8dbea99
     - detailed route of the signals after the clock passes (clock layers 53.1, 0.00 and 86.6 um); ECO and sign-off not run
     - -0.037
     - -0.200
     - +0.004
     - 0
     - 0 (router)
     -
   * - `signoff_seventh <signoff_seventh.rst>`_
     - 55812ca, ECO and sign-off 558e9c7
     - sign-off: SIGNOFF FAIL on data slew (218 pins at SS); core clock insertion 415.2 ps, skew 75.1 ps; clock layers 86.6, 12.0 and 96.8 um
     - +0.003
     - 0
     - +0.001
     - 0
     - 0 (router), drc pass
     - 19,869
   * - `release_1_1 <release_1_1.rst>`_
     - e1815ff
     - release run from empty, SIGNOFF PASS; clock-layer report fails (70.4, 10.3 and 195.8 um), core clock insertion 399.8 ps, skew 50.0 ps
     - +0.001
     - 0
     - +0.008
     - 0
     - 0 (router), drc pass, 0 judged in every seed
     - 19,829
   * - `release_1_2 <release_1_2.rst>`_
     - 28cf5ec
     - release run from empty, SIGNOFF PASS; figures equal release_1_1's; clock-layer report fails (70.4, 10.3 and 195.8 um)
     - +0.001
     - 0
     - +0.008
     - 0
     - 0 (router), drc pass, 0 judged in 38 draws
     - 19,829
   * - `clock_slew_trials <clock_slew_trials.rst>`_
     - 4fbbd16
     - trials of the ECO's clock step on the routed database, round 1's edits only
     - -0.012
     -
     -
     -
     -
     -
   * - `clock_slew_eco <clock_slew_eco.rst>`_
     - 4fbbd16, ECO and sign-off 5bba5a6
     - sign-off: SIGNOFF FAIL on slack (shift -17.6 ps), clocks (TT) and electrical (12 pins); core clock insertion 409.6 ps, skew 66.1 ps; 43 clock pins over 50 ps at SS
     - +0.004
     - 0
     - +0.005
     - 0
     - 0 (router), drc pass
     - 19,482
   * - `release_1_3 <release_1_3.rst>`_
     - bcf1056 (routed database of clock_slew_eco)
     - sign-off: SIGNOFF PASS, 28 passed; own checks fail on clock slew (79 pins over 50 ps at SS) and clock layers; core clock 392.6 ps, skew 52.3 ps
     - +0.007
     - 0
     - +0.010
     - 0
     - 0 (router), drc pass
     - 19,463
   * - `clock_rounds <clock_rounds.rst>`_
     - 30c85ae to 99af885 (not kept)
     - routed ECO rounds 3 and 4 and the last step: clock pins over 50 ps at SS from 79 to about 10, but core clock 403.4 ps, spread 56.9 ps and hold at FF +5.5 ps on the rounds' parasitics
     - +0.005
     - 0
     - +0.0055
     - 0
     - 0 (router)
     -
   * - `check_leaf_reach_fault <check_leaf_reach_fault.rst>`_
     - c0b5632
     - check
     -
     -
     -
     -
     -
     -
   * - `check_floorplan_fault <check_floorplan_fault.rst>`_
     - a471552
     - check
     -
     -
     -
     -
     -
     -

Run ci-1 is the CI flow on a clean checkout (RTL of commit fc115c3). It
stopped the setup repair that place_first had used, after that repair
stayed in its first iteration for more than ten minutes, and placement now
ends with slew and capacitance repair, so that CI time stays bounded. Its
core clock misses by 124 ps at 269 endpoints, all in the rotate
processors' first multiplier stage (operand select ``control_valid`` to
the partial-product registers ``part_high`` and ``part_low``), which must
be split in the RTL. The sample and fabric clocks pass (+0.395 and +1.187
ns), and every port path meets its budget.

A run of ``make ci`` in the working checkout, with the setup repair still
in the placement stage (commit 24cd332), took 77 minutes: 13 for the
bench and mutants, 13 for synthesis, 1.5 for floorplan, power grid and
scan, 38 for placement (19 of them in setup repair), 0.5 for the
floorplan check and 15 for the early sign-off run. Everything passed, and
the core clock reached -0.051 ns, within the -0.055 ns goal. Without the setup repair the same
steps take about 58 minutes, inside the 180 minutes that CI allows but far
from the 20 that it aims at.

A repair of the worst setup path only (see place_first) reached -0.051 ns
in 3.6 minutes on a placement with the same figures as run ci-1, but it
was not run through CI, and placement keeps no setup repair. The RTL
change of run place_operand_swap brought the core clock to -0.052 ns
without it.
