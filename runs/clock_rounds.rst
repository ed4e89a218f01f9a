Clock rounds run
================

Run clock_rounds laid out the RTL of commit 4fbbd16, the RTL of run
release_1_3, with two more rounds of the routed ECO that repair clock
slew at SS, TT and FF on extracted parasitics. The rounds moved the clock
slew misses but left the core clock's insertion delay, its skew and the
hold margin at FF outside their limits, so the flow does not keep them.
They stay in ``runs/clock_rounds/``: ``flow.patch`` applies to commit
30c85ae, and ``eco_round3.tcl`` and ``eco_round4.tcl`` go into ``flow/``.

How it ran
----------

One clone and build folder, with an empty ``build/`` at the start:

1. At commit 30c85ae, ``make eco`` ran synthesis to round 2 of the ECO.
   Round 2's extraction read setup +6.6 ps at SS and hold +24.7, +15.3 and
   +9.5 ps at SS, TT and FF, the figures of run release_1_3, since no
   input of those stages differs.
2. At commit 7b470df, ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
   ran round 3 and was stopped in the last step, after round 3's
   extraction read the worst hold slack at FF at 1.9 ps.
3. At commit 865a7e6 the same command began round 4, a second pass of
   round 3, and was stopped in its edits, which read the core clock's
   latest sink at 403.2 ps at SS.
4. At commit 99af885 the same command ran round 4 with a trim of the core
   clock's delay chains, the last step, the GDS and the sign-off.

Round 3 and round 4 each routed their changed nets at the first attempt.
The figures below are the rounds' own, on their extracted parasitics.
Round 2's and round 3's clock pin counts come from the next round's report
on the same parasitics. Round 4's come from ``scripts/check_clock_slew.tcl``,
which ``make check-clock-slew`` runs, on the last step's database (whose
swaps change no wire) with round 4's SPEF. The sign-off run of step 4 gave ``SIGNOFF PASS fluke_qrd: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. The
own checks read the final database with the views' SPEF:

- ``make check-clock``: core clock insertion delay 403.4 ps (at most 400)
  and skew 56.9 ps (at most 55.5), both failing.
- ``make check-clock-slew``: 9 of 18,127 clock pins over 50 ps at SS
  (worst 63.8 ps at ``clkbuf_leaf_15_core_clk/A``), 6 at TT and 6 at FF (61.9 ps).
- ``make check-clock-layers``: 58.95 um of trunk wire below M5, 15.62 um
  above M6 and 239.31 um of leaf wire above M4 (run release_1_3: 46.38,
  2.62 and 207.66 um).
- ``make check-cells`` passed.

What the rounds do
------------------

Each round reads every clock pin at SS, TT and FF on the previous round's
extracted parasitics. The driver of each pin over 45 ps steps up one size
in SLVT; a BUFx24 with four loads or more is split by a copy beside it that
takes the half of its loads on one side; a BUFx24 with fewer loads, or on
the path from a clock pin to its root, gets a repeater halfway to its
slowest load's group, unless that puts a core clock sink after 394 ps at
SS. Six passes at most. Then every endpoint below 10 ps of hold at any
corner is padded. Round 4 trims the delay chains above the core clock
sinks after 394 ps at SS between the two, with round 1's procedure.

- Round 3 resized 38 clock drivers, split 10 nets, repeated 3 wires and
  padded 35 endpoints.
- Round 4 resized 11, split 2, repeated none and padded 71. The trim found
  no delay buffer that it could take off above the latest sinks.
- Left in both rounds: the last clock pin repeater of the core clock,
  ``clkpin_core_clk_233203`` (58.1 ps at its root's input) and the copy
  ``eco3_clock_split_6`` of ``delaybuf_25_core_clk`` (63.8 ps), whose
  sinks come after 394 ps, and the copy ``eco3_clock_split_9`` (54.0 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (rounds' extracted parasitics)
     - Round 2
     - Round 3
     - Round 4
   * - Clock tree and gate inputs over 50 ps, SS / TT / FF
     - 60 / 21 / 23 (worst 71.6 ps)
     - 7 / 6 / 6 (worst 63.8 ps)
     - 6 / 6 / 6 (worst 63.8 ps)
   * - Sink clock pins over 50 ps, SS / TT / FF
     - 19 / 0 / 0 (worst 57.6 ps)
     - 28 / 11 / 9 (worst 75.0 ps)
     - 3 / 0 / 0 (worst 52.1 ps)
   * - All clock pins over 50 ps, SS / TT / FF
     - 79 / 21 / 23 (run release_1_3, final database)
     - 35 / 17 / 15
     - 9 / 6 / 6 of 18,127
   * - Core clock sinks at SS
     - 336.3 to 392.6 ps
     - 342.7 to 403.2 ps
     - 342.6 to 403.4 ps; 346.5 to 403.4 ps (spread 56.9 ps) after the
       last step's leaf swaps
   * - Setup at SS; hold at FF
     - +6.6 ps; +9.5 ps
     - +5.1 ps; +1.9 ps
     - +5.1 ps; +5.5 ps
   * - Cells
     - 139,288 in run release_1_3's final database
     - 143,174
     - 143,247

Cause
-----

Round 3 times the nets that it changes on placement estimates, with M5's
resistance and capacitance on clock wires. Its repair read 6 tree inputs
and 1 sink over 50 ps, and hold at FF at +9.7 ps after its pads. Routed,
the changed leaf nets on M2 to M4 were slower (28 sinks over, up to
75.0 ps), the core clock's root input came 6.7 ps later (99.1 against
92.4 ps) after its driver had stepped up to BUFx24 and been legalized and
routed again, and the latest sinks, the sequencer's operand registers
below the split ``delaybuf_25_core_clk``, came at 403.2 ps. Round 4, on
extracted parasitics, brought the sinks back under the limit, but it has
no step that makes the latest sinks earlier, and its pads at FF came out
4.5 ps short of their estimate.

Not run
-------

``signoff run --release``, DRC draws beyond the default, the own checks
after ``make check-clock-slew`` (scan shift, reset checks, cell latencies,
grade), which the run was stopped before so that the flow could be put
back and checked in CI in the time left, and a round that rebuilds the core clock's root wire and the delay chains above its latest
sinks.
