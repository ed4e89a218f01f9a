.. Written by make doc-figures (scripts/doc_figures.py)
   from the comparison fluke_qrd_compare.rst of commit 3a83817, run release_1_0.
   Edits here are lost at the next run.

Run release_1_0, commit 3a83817.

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
     - 27.8
     - 27.8
     - -10.8
     - -10.8
   * - Actuator
     - ``act_basis[0]``
     - smp_clk
     - hold
     - 60.1
     - 60.4
     - 66.4
     - 66.5
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 386.0
     - 373.9
     - 243.2
     - 238.2
   * - Actuator
     - ``act_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 380.5
     - 304.7
     - 243.0
     - 198.4
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - setup
     - -70.7
     - -70.7
     - -63.0
     - -63.0
   * - Observation
     - ``obs_sample[0]``
     - smp_clk
     - hold
     - 147.2
     - 148.2
     - 109.0
     - 109.0
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - setup
     - 187.9
     - 187.9
     - 88.9
     - 88.9
   * - PIM
     - ``pim_coef_ready``
     - smp_clk
     - hold
     - 49.3
     - 50.7
     - 58.6
     - 58.8
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, late
     - 448.9
     - 443.9
     - 282.1
     - 279.5
   * - PIM
     - ``pim_coef_data[0]``
     - smp_clk
     - clock to output, early
     - 448.3
     - 367.1
     - 279.3
     - 232.3
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - setup
     - 282.9
     - 282.9
     - 134.3
     - 134.3
   * - AHB-Lite
     - ``ahb_haddr[2]``
     - fab_clk
     - hold
     - 29.7
     - 31.0
     - 34.5
     - 35.0
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, late
     - 258.8
     - 251.3
     - 149.4
     - 145.5
   * - AHB-Lite
     - ``ahb_hrdata[0]``
     - fab_clk
     - clock to output, early
     - 258.2
     - 203.4
     - 148.8
     - 119.3
   * - Reset
     - ``core_rst_n``
     - core_clk
     - setup
     - -30.6
     - 256.7
     - -48.9
     - 146.8
   * - Reset
     - ``core_rst_n``
     - core_clk
     - hold
     - none
     - none
     - none
     - none
