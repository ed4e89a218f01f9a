Output port buffers at their pins
=================================

In runs signoff_second and release_1_0 the worst transitions at sign-off
are output ports (``scan_out[7]`` 309.5 ps and ``pim_coef_data[27]`` 222
ps at SS, against 80 ps). ``buffer_ports`` puts a buffer on each output,
and global placement draws it to the logic that drives it, so the buffer
drives the whole wire to the pin, up to 175 um. The routed ECO trial moved
57 of these buffers to their pins but did not finish routing.

This trial moves them in the placement stage instead. After the scan
chains are stitched, and before slew, capacitance and setup repair, each
output port driven by a single buffer gets that buffer at its pin, inside
the core. ``repair_design`` then buffers the long wire on the buffer's
input, and detailed placement legalizes it beside the pin. The trial ran
from the synthesis, floorplan, power grid and scan databases of run
release_1_0 (commit 3a83817, with only ``flow/place.tcl`` changed) through
global route, at a lower priority beside that run.

Placement log::

    == Moving the output port buffers to their pins (530 s)
    Output port buffers moved to their pins: 134

Pins over the 80 ps transition limit at SS, with the flow's constraints
and placement estimates of the wires, read on each stage's database by a
short OpenROAD session (``report_check_types -max_slew``). The global
route figures come from the stage reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - This trial
   * - Ports over 80 ps at placement (ideal clocks)
     - 28 (``scan_out[5]`` 400.9 ps)
     - 1 (``scan_en``, an input, the same in both)
   * - Pins over 80 ps after global route (propagated clocks)
     - 106, 27 of them ports (``scan_out[0]`` 474.2 ps)
     - 76, no port
   * - Core clock WNS and TNS at placement (ns)
     - +0.009, 0
     - +0.009, 0
   * - Core clock WNS and TNS after the tree (ns)
     - -0.011, -0.032
     - -0.016, -0.050
   * - Core clock WNS and TNS at global route (ns)
     - -0.049, -7.315 at 519 endpoints
     - -0.084, -7.225 at 510 endpoints
   * - Global route overflow
     - 0
     - 0
   * - Utilization at global route
     - 63.03%
     - 63.03%

The one endpoint that is worse at global route,
``u_sequencer/g_operand[1].g_entry[16].word[30]`` from
``u_basis/row_entry_col[2]``, is the worst endpoint of release_1_0 too
(-49 ps there). The next ones are at -45 ps in the trial against -47 ps,
and TNS is a little lower. No port path is among the worst. The 76 pins
left after global route are 62 inputs of clock-tree buffers (the sample
and core clocks' leaf buffers and the rotate processors' ``swap_clk``
branches, up to 319 ps), read here with the platform's clock wire
resistance, which is higher than M5's, and 14 data pins in the reset
synchronizers, the back-substitution unit and three repair buffers.

The change is kept in the placement stage. It has not been taken through
detailed routing or sign-off, so the worse endpoint at global route is
not yet known to be recovered.
