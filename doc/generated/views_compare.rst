.. Written by make doc-figures (scripts/doc_figures.py)
   from the comparison fluke_qrd_compare.rst of commit 851254b, run signoff_third.
   Edits here are lost at the next run.

Run signoff_third, commit 851254b.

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
     - 16.4
     - 16.4
     - -26.2
     - -26.2
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - hold
     - 71.0
     - 71.7
     - 83.8
     - 83.9
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 392.8
     - 380.3
     - 246.8
     - 241.6
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 385.0
     - 308.0
     - 246.8
     - 201.0
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - setup
     - -67.6
     - -67.6
     - -64.0
     - -64.0
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - hold
     - 144.6
     - 145.5
     - 111.2
     - 111.2
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - setup
     - 178.0
     - 178.0
     - 74.5
     - 74.5
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - hold
     - 60.7
     - 62.0
     - 73.7
     - 73.9
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 481.2
     - 474.5
     - 310.0
     - 306.9
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 480.6
     - 393.3
     - 305.7
     - 253.6
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - setup
     - 281.6
     - 281.6
     - 130.8
     - 130.8
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - hold
     - 29.8
     - 31.1
     - 34.9
     - 35.3
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, late
     - 262.6
     - 255.0
     - 151.1
     - 147.3
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, early
     - 261.9
     - 206.8
     - 150.6
     - 120.9
   * - Reset
     - ``core_rst_n``
     - core_clk
     - setup
     - -30.7
     - 257.2
     - -51.1
     - 147.0
   * - Reset
     - ``core_rst_n``
     - core_clk
     - hold
     - none
     - none
     - none
     - none
