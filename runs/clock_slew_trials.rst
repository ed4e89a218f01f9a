Clock slew trials
=================

The long-life grade limits the transition on clock nets to 50 ps, at every
pin of the clock network and at every corner. Up to release 1.2 the routed
ECO repaired register and SRAM clock pins to 42 ps at TT and tree cell
inputs to 72 ps at SS, and nothing measured the clock network at SS or FF.
``make check-clock-slew`` now does. These trials judged clock steps for the
routed ECO. They ran on the routed database that runs clock_slew_eco and
release_1_3 share (flow of commit 4fbbd16, 12 routing threads), before the
ECO, with
``runs/clock_slew_trials/eco1_slew_trial.tcl``: round 1's edits up to and
including the clock step, then the slew counts, the setup and hold slack
and the clock arrivals at SS. The variants are switched by environment
variables in ``runs/clock_slew_trials/eco_slew_variants.patch``, which
applies to ``flow/eco_procs.tcl`` of commit 4fbbd16. Each trial ran at four
threads in about 17 minutes. The nets that an edit changes carry
placement estimates with M5's resistance and capacitance, and the others
their extraction.

Before the ECO
--------------

The routed database had 228 clock pins over 50 ps at SS, 99 at TT and 63 at
FF. ``make check-clock-slew`` on the same database, with a SPEF extracted as
the views' are, gave the same counts, with the worst pins at 92.2 ps on the core clock, 100.5 ps on
the sample clock and 52.0 ps on the fabric clock at SS. Most of the pins
over the limit at TT and FF are tree cell inputs:

* the 16 first-level buffers under each rotate processor's swap-clock root,
  one BUFx24 with 16 loads over 85 to 89 um;
* the sample clock's two first-level buffers, each driving 12 to 14 leaf
  buffers across the capture unit;
* the core clock root's input, at the end of a 117 um wire from the last
  clock pin repeater (81.6 ps at SS).

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock step
     - Clock pins over 50 ps, SS / TT / FF
     - Core clock arrivals at SS
     - Setup and hold at SS
   * - C
     - Release 1.2's: leaves to 42 ps at TT, tree cell inputs to 72 ps at SS
     - 92 / 41 / 38
     - 341.2 to 392.4 ps
     - -21.7 ps, +19.5 ps
   * - A
     - Leaves and tree cell inputs to 42 ps at SS, same rules
     - 61 / 42 / 39
     - 360.7 to 424.4 ps
     - -12.4 ps, +5.1 ps
   * - B
     - A, with gated roots split, drivers fed by the root's path never
       split, and drivers 40 um from their loads moved halfway to them
     - 24 / 23 / 23
     - 360.7 to 422.4 ps
     - -12.4 ps, +4.8 ps
   * - D
     - B, with the sample and fabric drivers fed by the root's path driving
       their loads through one buffer for every four
     - 4 / 3 / 3
     - 360.7 to 422.4 ps
     - -12.4 ps, -10.9 ps

Round 2 repairs setup and hold after the first round's routing and
extraction, so the slack in the last column only shows which way each step
moves it.

In trial A the split copies of the sample clock's two first-level buffers
hang on its root, which is on the root's path and is never split. The root
ended with 14 loads, and the inputs of the first-level buffers read 104 ps
at SS. Trial B stops that. The rotate processors' swap-clock roots are fed by
their clock gates, which drive nothing else, so splitting them loads no
other net. Trial D takes the sample clock's first level apart into three and
four group buffers. The sample clock has more than 130 ps of insertion delay
to spare, and the core clock, at 399.8 ps against 400 ps in run release_1_2,
has none, so no core-clock driver gets a group buffer.

The core clock's arrivals in trials A, B and D are about 30 ps later than in
trial C. Trial C changed 29 clock drivers and D 125, and the nets of every
changed driver, the trunk nets above them too, are timed on placement
estimates, which read the core clock root's input 23% slower than the
extraction did in run signoff_third (101.9 against 83.0 ps). How much of the 30 ps stays after routing was
not measured in the trials. In run clock_slew_eco, routed and extracted,
the core clock's sinks reached 409.6 ps at SS.

Trial D's step left four pins over the limit on these estimates: the core
clock root's input and three inputs of the sample clock's group buffers
(51.4 to 62.8 ps). A repeater on the core clock's 117 um pin wire would add
a stage ahead of every core-clock sink. Run clock_slew_eco took trial D's
step through routing and sign-off (``runs/clock_slew_eco.rst``). Routed and
extracted, 43 clock pins were over 50 ps at SS, and the core clock's
insertion delay (409.6 ps) and skew (66.1 ps), the shift-mode setup, the
data slew and the sign-off clock slew at TT failed. The flow therefore
keeps release 1.2's clock step, and trial D's step stays in commit 5bba5a6
and in the variant patch.

A repair at the tree stage was judged on the tree of the same flow with
``runs/clock_slew_trials/tree_slew_preview.tcl`` (placement estimates,
trial A's rules). It brought the leaves from 105 pins over 50 ps at SS to
none, but left 62 tree cell inputs over, the worst 104.2 ps at the sample
clock's first level, for the same reason as trial A.
