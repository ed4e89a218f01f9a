.. Written by make doc-figures (scripts/doc_figures.py)
   from check_clock.tcl on the SS, TT and FF SPEF of commit 3a83817, run release_1_0.
   Edits here are lost at the next run.

Run release_1_0, commit 3a83817.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 13,297
     - 367.2 (325.1 to 408.7)
     - 289.1 (255.3 to 324.5)
     - 248.2 (217.9 to 280.9)
   * - ``smp_clk``
     - 2,573
     - 253.1 (205.3 to 268.4)
     - 199.4 (161.2 to 212.0)
     - 171.1 (138.1 to 183.1)
   * - ``fab_clk``
     - 250
     - 133.2 (126.8 to 143.7)
     - 102.1 (95.9 to 111.6)
     - 85.7 (79.6 to 94.7)
