.. Written by make doc-figures (scripts/doc_figures.py)
   from check_clock.tcl on the SS, TT and FF SPEF of commit 558e9c7, run 558e9c7.
   Edits here are lost at the next run.

Run 558e9c7, commit 558e9c7.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 13,297
     - 370.5 (340.2 to 415.2)
     - 293.1 (269.9 to 340.4)
     - 252.7 (232.7 to 303.1)
   * - ``smp_clk``
     - 2,573
     - 253.0 (210.3 to 274.0)
     - 199.5 (169.4 to 215.4)
     - 171.4 (148.6 to 184.8)
   * - ``fab_clk``
     - 250
     - 136.1 (128.9 to 150.1)
     - 104.4 (97.5 to 116.9)
     - 87.7 (80.9 to 99.3)
