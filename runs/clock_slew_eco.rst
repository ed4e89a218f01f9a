Clock slew ECO run
==================

Run clock_slew_eco laid out the RTL of commit 4fbbd16, which mends the
register interface's faults at a core reset, with the routed ECO's clock
step of trial D (``runs/clock_slew_trials.rst``). A clean clone of commit
4fbbd16 with an empty ``build/`` ran ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` to the routed database. The run was stopped as the
ECO began, the clone was brought to commit 5bba5a6 (trial D's step, the
bench's core reset tests and the clock slew check), and the same command
ran the ECO, the GDS, the sign-off and the own checks. Between the two
commits no input of synthesis, placement, the tree or the routing changed.
The synthesis stamp took its new form (the RTL list without the rest of
``design.json``) over the same files, and it was written with its old date
so that synthesis did not run again. The flow took 1 hour 12 minutes to the
routed database, and the second part about 2 hours 15 minutes to the end
of the own checks, with the trials and run release_1_3 beside it.

Verdict
-------

::

    SIGNOFF FAIL fluke_qrd (not signed off): 25 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The own checks fail on the core clock's insertion delay and skew, the
clock slew at every corner and the clock layers. This flow is not kept.
Commit bb2a251 returns the ECO to release 1.2's clock step, and run
release_1_3 lays out the same routed database with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run clock_slew_eco
     - Run release_1_2
   * - Setup, func (SS, TT, FF)
     - +4.2, +295.6, +419.6 ps
     - +1.1, +293.5, +411.3 ps
   * - Setup, shift (SS, TT, FF)
     - **-17.6** (5 endpoints, TNS -66.2 ps), +327.6, +515.4 ps
     - +35.5, +337.1, +507.5 ps
   * - Hold (SS, TT, FF)
     - +25.4, +15.5, **+5.0** ps
     - +23.7, +13.0, +8.5 ps
   * - Data slew
     - **12 pins over 80 ps**, worst ``wire14849/A`` 132.8 ps at SS
     - none over
   * - Sign-off clock slew (TT, register clock pins)
     - **15 of 16,112 over 50 ps**, worst 57.0 ps
     - 48.9 ps
   * - ``make check-clock-slew``, every clock pin
     - **SS 43 of 18,131 over** (core 62.0, sample 78.2, fabric 45.0 ps);
       **TT 22 over** (57.0, 76.0, 39.8 ps); **FF 17 over** (55.1, 76.5,
       39.6 ps)
     - not measured
   * - Core clock insertion delay and skew at SS
     - **409.6 ps, 66.1 ps**
     - 399.8 ps, 50.0 ps
   * - Sample and fabric clocks
     - 269.6 and 41.8 ps, 157.1 and 16.6 ps
     - 269.8 and 50.3 ps, 143.2 and 16.6 ps
   * - Clock layers (trunk below M5, above M6, leaf above M4)
     - 74.41, 11.01, 406.60 um
     - 70.36, 10.30, 195.80 um
   * - Bench, coverage, mutants
     - 17 of 17 items, 99.4% of lines, 28 of 30 and 16 of 20
     - 17 of 17, 99.4%, 28 and 16
   * - Cells, SLVT, utilization, IR drop, power
     - 139,382 placed, 17.14%, 62.28%, 1.77%, 71.0 mW
     - 142,912, 15.92%, 63.25%, 2.47%, 71.3 mW

Cause
-----

The clock step repaired every clock pin to 42 ps at SS on estimates that
give changed clock nets M5's resistance. After routing and extraction, 43
pins were over 50 ps at SS, where round 1's estimate had 4. The leaves that
it resized route on M2 to M4, which the M5 estimate reads too fast, and the
group buffers of the sample clock sit at their groups' centres at the end
of long input wires (``eco1_clock_split_5/A``, 78.2 ps). Round 2 has no
clock step.

The step changed 125 clock drivers, where release 1.2's changed about 30,
and the core clock's latest sinks came 10 ps later and its skew 16 ps
wider. The core clock trim runs before the clock step in round 1, so it
did not see the arrivals that the step made. The shift-mode setup miss is on
the core reset input's paths to the back-substitution overrun counters.
That miss and the doubled leaf figure of the clock layers were not traced
to their causes in this run. The 12 data pins over 80 ps do not come from
the clock step: run release_1_3, with release 1.2's step on the same routed
database, has 13 over at SS after round 1 and after round 2's edits too.

Not run
-------

``signoff run --release``, DRC seeds beyond the default draw, and a routed
trial of a clock step in round 2.
