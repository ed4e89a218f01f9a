.. Written by make doc-figures (scripts/doc_figures.py)
   from check_clock.tcl on the SS, TT and FF SPEF of commit 851254b, run signoff_third.
   Edits here are lost at the next run.

Run signoff_third, commit 851254b.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 13,297
     - 379.1 (351.1 to 410.0)
     - 301.2 (274.9 to 332.1)
     - 260.5 (235.2 to 291.5)
   * - ``smp_clk``
     - 2,573
     - 251.7 (207.7 to 269.6)
     - 198.7 (165.8 to 212.0)
     - 170.9 (143.5 to 181.6)
   * - ``fab_clk``
     - 250
     - 133.0 (126.6 to 143.3)
     - 101.9 (95.8 to 111.3)
     - 85.6 (79.6 to 94.3)
