.. Written by make doc-figures (scripts/doc_figures.py)
   from the abstract fluke_qrd.lef of commit bcf1056, run bcf1056.
   Edits here are lost at the next run.

Run bcf1056, commit bcf1056.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layer
     - Pins
     - Span along the edge (um)
   * - Actuator link
     - ``act_*``
     - West, M4
     - 202
     - 113.5 to 202.9 from the south
   * - Observation and residual
     - ``obs_*``, ``res_*``
     - South, M5
     - 65
     - 20.1 to 37.9 from the west
   * - PIM link
     - ``pim_*``
     - East, M4
     - 43
     - 94.7 to 158.1 from the south
   * - AHB-Lite, interrupt, clocks, resets and scan
     - ``ahb_*``, ``irq``, ``*_clk``, ``*_rst_n``, ``scan_*``
     - North, M5
     - 134
     - 11.4 to 159.9 from the west

.. list-table:: Clock and reset pins
   :header-rows: 1

   * - Pin
     - Edge and layer
     - Position (um)
   * - ``core_clk``
     - North, M5
     - 137.2 from the west
   * - ``fab_clk``
     - North, M5
     - 24.7 from the west
   * - ``smp_clk``
     - North, M5
     - 56.8 from the west
   * - ``core_rst_n``
     - North, M5
     - 19.1 from the west
   * - ``fab_rst_n``
     - North, M5
     - 30.0 from the west
   * - ``smp_rst_n``
     - North, M5
     - 11.4 from the west
