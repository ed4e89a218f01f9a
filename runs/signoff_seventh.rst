Run signoff_seventh: the clock-first flow to sign-off
====================================================

Run signoff_seventh takes main's flow, with the leaf reach budget, the
padded tree cells and the clock passes of run signoff_sixth, through the
ECO rounds and the whole sign-off for the first time. It was meant as the
release 1.1 run and is not one, for the two reasons below.

How it was made
---------------

A clean clone of commit 55812ca with an empty ``build/`` ran::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It reproduced run signoff_sixth exactly up to detailed routing (global
route -61 ps at 251 endpoints, signal route -37 ps at 16 endpoints, hold
+3.8 ps, the same clock-layer figures after the clock passes). ECO round 1
finished. ECO round 2 stopped in its first step::

    == Measuring the pad cells (79 s)
    Error: eco_round2.tcl, 22 domain error: argument not in valid range

Two of the 100 hold pads that the step measures have an input that no
clock reaches, so their arrivals read infinite, and the difference of two
infinite arrivals is not a number. Commit 558e9c7 measures the pads only
on finite arrivals (196 arcs in place of 200). The same clone was then
brought to commit 558e9c7, which also holds the bench tests of the mutant
survivors (``tb/`` and ``doc/verification.rst`` only), and ``make`` was
run again. Since ``flow/eco_procs.tcl`` is an input of both ECO rounds,
it rebuilt both rounds, the GDS and everything after them. The stages up
to detailed routing were kept, and their inputs are the same at both
commits. To leave memory for a second flow run beside it, the sign-off
run was restarted with ``SIGNOFF_JOBS=4`` once the GDS was written.

The run is therefore two ``make`` passes in one clone, not one pass from
an empty ``build/``. A clean clone of commit 558e9c7 was started as the
release run beside it and was stopped during its signal route, once this
run had shown that the flow fails the data slew limit (below). The
release was not made.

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
     - -61
     - -3,190
     -
     - 251 endpoints
   * - Signal route, extracted
     - -37.0
     - -200.2
     - +3.8 (FF)
     - 8 iterations to no violation
   * - ECO round 1, extracted
     - -34.6
     - -516.2
     - -8.0 (FF)
     - 4391, 375, 303, 28, 1, 1, 0 violations
   * - ECO round 2, extracted
     - -9.2
     - -23.4
     - +0.9 (FF)
     - 530 endpoints padded; 1355, 127, 112, 3, 0 violations
   * - Vt swaps
     - +3.0
     - 0
     - +0.9 (FF)
     - no wire changed

In round 1 the skew trim read the core clock's sinks at 337.7 to 390.3 ps
after its third round, against 380.7 ps as the latest in run
signoff_fourth's tree.

Sign-off
--------

The sign-off run, at commit 558e9c7 on the ECO database, ended::

    SIGNOFF FAIL fluke_qrd (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack from the run's report, in ps:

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
     - +3.0
     - +295.6
     - +418.4
     - +13.9
     - +11.9
     - +0.9
   * - shift
     - +102.5
     - +388.6
     - +547.5
     - +13.9
     - +11.9
     - +0.9

No endpoint fails setup. Hold is met, but at FF with 0.9 ps, short of the
6 ps that the block keeps for flat chip timing (run signoff_fourth: 8.5
ps). Routing passed with no router violation, drc passed with no judged
marker (36,556 markers in the rules that stock blocks break too), and lvs,
IR drop (1.77%, 12.4 mV), the mutant check (28 of 30, 16 of 20),
coverage (99.2% of lines, 98.9% of branches) and the gate-level
simulation passed. The sign-off clock check passed its 19 items, with a
clock slew figure of 36.1 ps.

Data slew
~~~~~~~~~

Every pin over the 80 ps limit is the input of a clock tree buffer:

.. list-table::
   :header-rows: 1

   * - Pins over 80 ps at SS
     - Cells
   * - 161
     - ``clkreach_*``, the drivers that the leaf split added
   * - 42
     - ``clkbuf_2_*`` of the back-substitution write clocks
   * - 15
     - ``clkbuf_4_*`` of the rotate processors' swap clocks
   * - 1
     - ``clkbuf_0_core_clk``

They hang on 18 nets. Seventeen are root nets of gated clocks, each
driven by a ``BUFx24_ASAP7_75t_SL`` below its clock gate: the 16 write
clocks of the back-substitution unit (17 to 22 loads, up to 178 ps) and
the swap clocks of the two rotate processors (19 and 30 loads, up to
128 ps). The last is the core clock's pin net (two loads, 85 ps). The
worst net::

  clknet_0_u_solver/u_backsub/g_work[4].write_clk
    driver clkbuf_0_...write_clk  BUFx24_ASAP7_75t_SL
    22 loads (BUFx12f_ASAP7_75t_SL): clkbuf_2_0 to 2_3 and clkreach_286 to 303
    wire M5 136.5, M6 107.3, M4 4.8, M3 1.8, M7 1.9, M2 0.5 um

The tree builder gave this net four loads. The leaf split of the tree
stage hangs each copy of a leaf driver on the driver's own input net, so
that no level is added, and here added 18 copies spread over about
45 by 80 um. Nothing in the flow repairs a trunk net after that. Repair
of data nets leaves clock nets alone, and the ECO's clock slew step reads
only the pins that end the tree. The flow's own slew report showed the
fault at every stage from the signal route on (500 pins over 80 ps at SS
before the ECO, 218 after it), and no stage stops on it.

Clock checks
~~~~~~~~~~~~

``scripts/check_clock.tcl`` on the views' SPEF at SS, func mode, late
arrival of the active edge at the sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay (ps)
     - Skew (ps)
     - Limits (ps)
     - Run signoff_fourth (ps)
   * - core_clk
     - 415.2
     - 75.1
     - 400, 55.5
     - 399.8, 50.0
   * - smp_clk
     - 274.0
     - 63.7
     - 400, 101.7
     - 269.8, 50.3
   * - fab_clk
     - 150.1
     - 21.3
     - 400, 166.6
     - 143.2, 16.6

The core clock fails both limits. The ECO's trim had read 390.3 ps as the
latest sink on the first round's parasitics, and round 2's hold pads and
the slow root nets above came after it.

The clock-layer report on the final database, in um:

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
   * - After the clock passes
     - 50.6
     - 0.00
     - 0.00
   * - Final (after the signal route and both ECO rounds)
     - 86.6
     - 12.0
     - 96.8

The ECO rounds still route their changed clock nets together with the
signals, and added trunk wire below M5 (``g_work[11]`` and ``g_work[15]``
write clocks, M4 4.46 and 4.15 um, and ``eco1_clock_split_net_4``) and
above M6 (five gated root nets, M7 0.6 to 2.9 um).

Own checks
~~~~~~~~~~

Scan shift through the 16 chains (46,398 bits), the four-state reset
simulation, the reset edge watch, the grade settings and the cell check
(SLVT share 16.81%, utilization 63.36%) passed. The clock check and the
clock-layer report failed, with the figures above.

Not run
-------

The release run, the sign-off ``--release`` run and ``make doc-figures``
on a release database were not made.

The drc deck of the kit runs on 79 of the die's 391 windows in each run.
Besides the sign-off run's own draw, ``signoff run --only drc --seed N``
ran on the final GDS with seeds 2, 3 and 4, each with its own ``--out``,
side by side (16 minutes each). Each passed with no judged marker. Counted
by the extent that all layers of each window file share
(``runs/drc_windows.py``), the four runs covered 228 distinct windows of
the 391.

Next
----

Split the gated root nets that the leaf split loads, at the tree stage,
either with one more buffer level per group or with copies of the root
buffer on the gate's output, and stop the tree stage on a trunk net over
the slew limit. Then run the flow to sign-off from a clean clone, as the
release run.
