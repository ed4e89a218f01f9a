.. Written by make doc-figures (scripts/doc_figures.py)
   from check_clock.tcl on the SS, TT and FF SPEF of commit 28cf5ec, run 28cf5ec.
   Edits here are lost at the next run.

Run 28cf5ec, commit 28cf5ec.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 13,297
     - 372.1 (349.8 to 399.8)
     - 293.9 (275.6 to 318.0)
     - 253.0 (235.7 to 276.6)
   * - ``smp_clk``
     - 2,573
     - 252.0 (219.5 to 269.8)
     - 199.1 (176.7 to 212.1)
     - 171.4 (154.3 to 181.8)
   * - ``fab_clk``
     - 250
     - 132.9 (126.6 to 143.2)
     - 101.9 (95.8 to 111.2)
     - 85.6 (79.6 to 94.3)
