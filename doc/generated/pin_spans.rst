.. Written by make doc-figures (scripts/doc_figures.py)
   from the abstract fluke_qrd.lef of commit 28cf5ec, run 28cf5ec.
   Edits here are lost at the next run.

Run 28cf5ec, commit 28cf5ec.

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
     - 113.5 to 206.6 from the south
   * - Observation and residual
     - ``obs_*``, ``res_*``
     - South, M5
     - 65
     - 20.1 to 37.8 from the west
   * - PIM link
     - ``pim_*``
     - East, M4
     - 43
     - 97.5 to 154.4 from the south
   * - AHB-Lite, interrupt, clocks, resets and scan
     - ``ahb_*``, ``irq``, ``*_clk``, ``*_rst_n``, ``scan_*``
     - North, M5
     - 134
     - 12.6 to 159.9 from the west

.. list-table:: Clock and reset pins
   :header-rows: 1

   * - Pin
     - Edge and layer
     - Position (um)
   * - ``core_clk``
     - North, M5
     - 137.6 from the west
   * - ``fab_clk``
     - North, M5
     - 25.5 from the west
   * - ``smp_clk``
     - North, M5
     - 60.3 from the west
   * - ``core_rst_n``
     - North, M5
     - 29.6 from the west
   * - ``fab_rst_n``
     - North, M5
     - 28.4 from the west
   * - ``smp_rst_n``
     - North, M5
     - 29.7 from the west
