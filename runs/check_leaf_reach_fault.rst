Leaf reach check on a long leaf
===============================

The leaf reach check (``scripts/check_leaf_reach.tcl``, which uses the
same procedure that stops the tree stage) was run on the tree database of
commit c0b5632 as built and on a copy in which one
leaf driver of the sample clock was moved 40 um away from its sinks. The
copy was made with ``runs/clock_trials/long_leaf_fault.tcl``
(``IN_ODB`` and ``OUT_ODB`` name the two databases), and both were checked
with ``ODB=... openroad -no_init -exit scripts/check_leaf_reach.tcl``:

.. list-table::
   :header-rows: 1

   * - Input
     - Longest sample-clock leaf
     - Result
     - Exit status
   * - Tree database as built
     - 12.4 um (``clknet_leaf_1_smp_clk_regs``, 25 sinks)
     - PASS for all three clocks
     - 0
   * - ``clkbuf_leaf_1_smp_clk_regs`` moved from x = 4.7 to 44.7 um
     - 47.9 um (the same net)
     - FAIL on ``smp_clk``, one leaf over 14.0 um
     - 1

The core and fabric clocks gave the same lines in both runs (longest
leaves 13.2 and 8.4 um).
