.. Written by make doc-figures (scripts/doc_figures.py)
   from check_clock.tcl on the SS, TT and FF SPEF of commit bcf1056, run bcf1056.
   Edits here are lost at the next run.

Run bcf1056, commit bcf1056.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 13,297
     - 364.9 (340.3 to 392.6)
     - 285.8 (266.3 to 307.4)
     - 244.2 (226.0 to 263.0)
   * - ``smp_clk``
     - 2,573
     - 251.7 (208.4 to 268.2)
     - 197.9 (166.1 to 211.5)
     - 169.5 (144.2 to 181.7)
   * - ``fab_clk``
     - 250
     - 144.4 (141.9 to 156.1)
     - 110.8 (108.2 to 122.0)
     - 93.1 (90.4 to 103.9)
