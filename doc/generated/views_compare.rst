.. Written by make doc-figures (scripts/doc_figures.py)
   from the comparison fluke_qrd_compare.rst of commit 558e9c7, run 558e9c7.
   Edits here are lost at the next run.

Run 558e9c7, commit 558e9c7.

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
     - 146.6
     - 146.6
     - 36.6
     - 36.6
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - hold
     - -22.3
     - -21.9
     - 28.9
     - 29.1
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 392.1
     - 379.6
     - 247.1
     - 241.9
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 384.4
     - 304.8
     - 247.1
     - 199.0
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - setup
     - 42.4
     - 42.4
     - -13.2
     - -13.2
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - hold
     - 51.5
     - 52.3
     - 67.0
     - 67.4
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - setup
     - 216.5
     - 216.5
     - 84.5
     - 84.5
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - hold
     - 38.1
     - 39.5
     - 64.3
     - 64.8
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 475.3
     - 468.6
     - 305.1
     - 302.0
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 474.7
     - 386.1
     - 300.7
     - 247.5
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - setup
     - 276.7
     - 276.7
     - 130.7
     - 130.7
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - hold
     - 33.1
     - 34.4
     - 36.9
     - 37.3
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, late
     - 265.2
     - 257.6
     - 153.5
     - 149.6
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, early
     - 264.8
     - 209.0
     - 153.0
     - 122.8
   * - Reset
     - ``core_rst_n``
     - core_clk
     - setup
     - -34.0
     - 256.8
     - -55.5
     - 145.7
   * - Reset
     - ``core_rst_n``
     - core_clk
     - hold
     - none
     - none
     - none
     - none
