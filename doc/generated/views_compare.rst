.. Written by make doc-figures (scripts/doc_figures.py)
   from the comparison fluke_qrd_compare.rst of commit bcf1056, run bcf1056.
   Edits here are lost at the next run.

Run bcf1056, commit bcf1056.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Clock
     - Figure
     - Model SS
     - Block SS
     - Model FF
     - Block FF
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - setup
     - 12.3
     - 12.3
     - -23.3
     - -23.3
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - hold
     - 78.2
     - 79.3
     - 80.4
     - 80.5
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 364.5
     - 352.2
     - 224.9
     - 219.8
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 360.0
     - 284.0
     - 224.7
     - 180.8
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - setup
     - 12.3
     - 12.3
     - -33.8
     - -33.8
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - hold
     - 80.0
     - 80.7
     - 87.5
     - 87.6
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - setup
     - 112.6
     - 112.6
     - 37.9
     - 37.9
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - hold
     - 106.7
     - 108.0
     - 92.5
     - 92.8
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 433.5
     - 426.0
     - 267.0
     - 263.2
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 432.4
     - 349.0
     - 265.6
     - 217.5
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - setup
     - 265.3
     - 265.3
     - 131.4
     - 131.4
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - hold
     - 14.8
     - 16.0
     - 25.7
     - 26.1
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, late
     - 277.9
     - 270.4
     - 161.3
     - 157.5
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, early
     - 277.1
     - 218.1
     - 160.9
     - 128.9
   * - Reset
     - ``core_rst_n``
     - core_clk
     - setup
     - -33.1
     - 248.2
     - -48.8
     - 142.9
   * - Reset
     - ``core_rst_n``
     - core_clk
     - hold
     - none
     - none
     - none
     - none
