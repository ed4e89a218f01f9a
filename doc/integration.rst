Integration notes
=================

``fluke_qrd`` is one of four solvers on the chip, one for each pair of
transmit chains. Each copy is a flat hard block with its own three clocks,
three resets and AHB-Lite slave. This document tells you what the chip top
must provide and what it can expect at the block's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Setup / hold uncertainty
     - Relation
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 30 / 8 ps
     - Asynchronous to the others
   * - ``smp_clk``
     - 491.52 MHz (2.0345 ns)
     - 50 / 8 ps
     - Asynchronous; the actuator, observation receiver and canceller use it
   * - ``fab_clk``
     - 300 MHz (3.333 ns)
     - 80 / 8 ps
     - Asynchronous; the AHB-Lite fabric clock

Every crossing inside the block is a two-flop synchronizer, a
request-and-acknowledge handshake or a Gray-pointer FIFO, and each is bounded
in the SDC by ``set_max_delay -ignore_clock_latency`` of at most one core
period with hold cut. You need no constraint between the three clocks at the
chip level beyond declaring them asynchronous.

In scan shift (mode ``shift``) every clock runs at 100 MHz with ``scan_en``
and ``scan_mode`` held at 1.

Resets
------

Each reset is active low, may be asserted asynchronously, and is
synchronized inside the block in its own clock in both directions. The
logic behind it enters reset at the second edge after the assertion and
leaves it at the fourth edge after the release, so a reset pulse must last
at least two edges, and the clock must run for at least four edges after
the release before the domain takes transfers. The effect of each reset
alone is given in the interface specification (Resets); in short, a core
reset aborts and clears the solver, a sample reset aborts a capture and
makes the links resend, and a fabric reset returns the registers to their
defaults without disturbing a solve.

Port timing
-----------

Every input of the data interfaces is registered at the block's edge and
every output comes from a flip-flop, so the budgets below are what the chip
top must meet outside the block. Budgets count from the mean clock arrival
at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External input / output delay
   * - Actuator link (``act_*``)
     - West
     - smp
     - 1.32 ns / 1.32 ns
   * - Observation and residual (``obs_*``, ``res_*``)
     - South
     - smp
     - 0.92 ns
   * - PIM link (``pim_*``)
     - East
     - smp
     - 0.81 ns / 0.81 ns
   * - AHB-Lite (``ahb_*``) and ``irq``
     - North
     - fab
     - 1.67 ns / 1.67 ns

The actuator drives ``act_basis`` and ``act_sample`` straight from its basis
pipeline, so about 0.71 ns of the sample period is left inside the block for
the pin, buffer, wire and setup of the edge registers, which sit within a few
microns of their pins. Place the actuator against the west edge.

The coefficient links are valid/ready. ``act_coef_ready`` and
``pim_coef_ready`` steer only the link's own output register, so a receiver
that asserts ready combinationally from valid is supported.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on an M8 and M9 mesh that the
chip top joins from above. Signals use M1 to M7. The static IR drop inside
the block must stay within 3% of the supply with 3 mW on each of the eight
SRAMs, since the capture and the forgetting-factor pass run together. Run
signoff_first met that limit with ideal supplies on the block's M9 pins.
The chip's own drop adds to the block's, so the chip top must leave that
share.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, each
within one clock domain, stitched after synthesis. ``scan_en`` shifts and
opens every clock gate; ``scan_mode`` bypasses the reset synchronizers and
holds the SRAM write enables off.

Chains are ordered by location within each clock. ASAP7's scan flip-flop
has only an inverted output, so each chain inverts once per flip-flop, and
``scan_out[i]`` gives the pattern shifted into ``scan_in[i]`` after the
chain's length in cycles, inverted if that length is odd.
``scripts/scan_shift.sh`` gives each chain's length and polarity for a
netlist.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final
database, each in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fluke_qrd.lef``
     - Abstract: pins on M4 and M5, supply pins on M9, and an obstruction
       over M1 to M8
   * - ``fluke_qrd.v``
     - Netlist without fillers and tap cells
   * - ``fluke_qrd_func.sdc``
     - The functional constraints as read on the block
   * - ``fluke_qrd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model for each corner, with the extracted parasitics
   * - ``fluke_qrd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics; ASAP7 has one rule set, so the three agree

Place the block with its origin on the M4 and M5 track grid (a multiple of
0.048 um), join ``VDD`` and ``VSS`` on its M9 pins, and keep the top's M8
off the block. The timing models are written without input driving cells,
because the model would otherwise count the clock port's driver into
every arc, and without derates. Apply the long-life grade's derates to the
block's arcs at the chip top. Views written from a database that is not
routed carry estimated parasitics only.
