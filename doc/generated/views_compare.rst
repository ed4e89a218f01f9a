.. Written by make doc-figures (scripts/doc_figures.py)
   from the comparison fluke_qrd_compare.rst of commit 28cf5ec, run 28cf5ec.
   Edits here are lost at the next run.

Run 28cf5ec, commit 28cf5ec.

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
     - 22.8
     - 22.8
     - -21.9
     - -21.9
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - hold
     - 65.5
     - 66.3
     - 80.1
     - 80.2
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 385.4
     - 372.9
     - 242.1
     - 236.9
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 377.6
     - 299.4
     - 242.1
     - 195.0
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - setup
     - -41.3
     - -41.3
     - -56.3
     - -56.3
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - hold
     - 125.9
     - 126.5
     - 108.1
     - 108.3
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - setup
     - 187.4
     - 187.4
     - 82.3
     - 82.3
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - hold
     - 45.3
     - 46.7
     - 61.2
     - 61.7
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 472.5
     - 465.9
     - 303.7
     - 300.5
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 471.9
     - 384.0
     - 299.4
     - 246.6
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - setup
     - 281.6
     - 281.6
     - 130.6
     - 130.6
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
     - 262.4
     - 254.9
     - 151.0
     - 147.2
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, early
     - 261.7
     - 206.6
     - 150.6
     - 120.9
   * - Reset
     - ``core_rst_n``
     - core_clk
     - setup
     - -32.8
     - 257.1
     - -51.7
     - 146.9
   * - Reset
     - ``core_rst_n``
     - core_clk
     - hold
     - none
     - none
     - none
     - none
