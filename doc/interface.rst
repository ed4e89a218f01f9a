Fluke-QRD interface
===================

This document gives everything that is seen at the ports and registers of
``fluke_qrd``. The function behind them is in the Fluke-QRD
specification.

Ports
-----

Every input of the three data interfaces is captured by a flip-flop at the
edge of the block, and every output comes straight from a flip-flop. A
sample or coefficient word carries I in its low half and Q in its high half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``smp_clk``
     - in
     - 1
     -
     - Sample clock, 491.52 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 300 MHz
   * - ``core_rst_n``, ``smp_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - async
     - Active-low resets, asynchronous at the port and synchronized in
       their own clock (see Resets)
   * - ``act_basis``
     - in
     - 128
     - smp
     - Actuator basis terms b0 to b3, term m in bits ``32m+31:32m``
   * - ``act_sample``
     - in
     - 32
     - smp
     - Actuator output a
   * - ``act_coef_data``
     - out
     - 36
     - smp
     - DPD coefficient, I in bits 17:0 and Q in bits 35:18
   * - ``act_coef_index``
     - out
     - 4
     - smp
     - Index of the coefficient, 0 to 15
   * - ``act_coef_valid``
     - out
     - 1
     - smp
     - Word valid
   * - ``act_coef_ready``
     - in
     - 1
     - smp
     - Actuator accepts the word
   * - ``obs_sample``
     - in
     - 32
     - smp
     - Observation receiver sample y
   * - ``res_sample``
     - in
     - 32
     - smp
     - Receive residual e
   * - ``obs_trigger``
     - in
     - 1
     - smp
     - Capture trigger, taken while ``CTRL.ARM`` is set
   * - ``pim_coef_data``, ``pim_coef_index``, ``pim_coef_valid``
     - out
     - 36, 4, 1
     - smp
     - PIM coefficient link, as the actuator link
   * - ``pim_coef_ready``
     - in
     - 1
     - smp
     - Canceller accepts the word
   * - ``pim_nco_sync``
     - out
     - 1
     - smp
     - High for each sample at which the NCO phase restarts from zero (see
       NCO phase)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fab
     - Level interrupt, high while an enabled ``IRQ_STATUS`` bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also enables every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: bypasses the reset synchronizers and holds the SRAM
       write enables off
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     -
     - Scan chains, stitched after synthesis

``scan_en`` and ``scan_mode`` are held low in functional operation.

Coefficient links
-----------------

A word is transferred at a rising edge of ``smp_clk`` at which valid and
ready are both high. While valid is high and ready is low, data and index
hold. A set is sent as 16 words with index 0 to 15 in order. A link always
finishes the set that it has started.

Each link keeps two sets in the core: the newest good set that has been
solved, and the set that is being sent or was sent last. When the link is
free and a newer set waits, the link copies it and sends it from word 0. A
set solved while another set still waits replaces the waiting set, never
the one being sent, and increments the link's overrun count. A singular
set is never sent.

No PIM set is delivered while a capture runs. A trigger is refused while
the PIM link holds a set that the canceller has not accepted in full, so the
set that the canceller holds during a capture is known (the target rebuild
in the specification uses it). This covers a set that waits to be sent, a
set being sent with ready held low for any time, and the set of zeros that
follows a reset. The first sample of the next capture is presented at least
four sample-clock edges after the edge at which the canceller takes word 15,
so the canceller must apply a set within three sample cycles of taking its
last word.

After every core reset and every sample reset, the PIM link sends one set
of 16 zero words (index 0 to 15), and the core takes the canceller's set as
zero from then on. The actuator link sends no such set.

NCO phase
---------

The canceller runs its own NCO and must keep the phase reference of the
block, because the PIM set is solved in that reference.
``pim_nco_sync`` is a flip-flop output in the sample clock. At every edge at
which it is high, the sample presented at that edge has NCO phase zero, and
the phase then advances by ``NCO_FREQ`` at each following edge until the next
such edge. The canceller must start its own NCO from zero at every sample
that ``pim_nco_sync`` marks, with the word that software has written to it,
which must equal ``NCO_FREQ``.

``pim_nco_sync`` is high while the sample reset is asserted and for the
first sample after it. It is also high for one cycle when a new
``NCO_FREQ`` takes effect. A new word takes effect only between captures, at
the first sample after the configuration copy reaches the sample clock that
is not part of a capture. A copy that leaves the word unchanged does not
restart the phase.

Triggers and captures
---------------------

A trigger is a rising edge of ``smp_clk`` at which ``obs_trigger`` is high
while ``CTRL.ARM`` is set, or a write of 1 to ``TRIGGER``. It is accepted
when all of these hold:

* The solver is idle: no capture, clear pass or solve is in progress, and
  the PIM link holds no undelivered set.
* No configuration copy that follows a reset of any clock is in progress
  (see Configuration).
* Its sample 0 would not be the last sample before an NCO restart, which
  is the sample presented one edge before ``pim_nco_sync`` is high.

An ``obs_trigger`` that is accepted makes the
sample presented at the same edge sample 0 of the capture. A ``TRIGGER``
write starts the capture at a sample presented at most four sample-clock
edges after the write completes (the third, or the fourth when the
synchronizer resolves late), when no earlier ``TRIGGER`` write is still in
its handshake. After a fabric reset these edges are counted from the eighth
fabric edge after the release at the earliest. A trigger that is not
accepted increments ``TRIG_BUSY_COUNT``, except while the sample clock or
the capture FIFO is in reset. Triggers refused at one sample-clock edge
increment ``TRIG_BUSY_COUNT`` once. ``obs_trigger`` held high starts a new
capture as soon as the solver is idle again.

The solver becomes busy at an accepted trigger and idle when the last set
of the capture has been handed to its link, or found singular. Triggers
within three sample-clock cycles of that point may be accepted or refused.

Registers
---------

The slave decodes a 4 KB window. Only 32-bit accesses (``ahb_hsize`` = 2)
are supported; any other size gets an ERROR response. Unmapped addresses
read as zero and ignore writes. Registers in the fabric clock answer with no
wait state. Registers in the core clock answer after a handshake of a few
wait states, and give an ERROR response at once while the core is in reset
or clearing (see Resets).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Clock
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - fab
     - 0x51524401
     - Block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - fab
     - 0x6
     - 0 ``ARM``, 1 ``DPD_EN``, 2 ``PIM_EN``
   * - 0x008
     - ``TRIGGER``
     - WO
     - fab
     - 0
     - 0 ``TRIGGER``: write 1 to trigger a capture
   * - 0x00C
     - ``BETA``
     - RW
     - fab
     - 0xF333
     - 16:0 forgetting factor, 1.0 is 0x10000
   * - 0x010
     - ``NCO_FREQ``
     - RW
     - fab
     - 0
     - 31:0 phase increment per sample, a full turn is 2**32
   * - 0x014
     - ``THRESH``
     - RW
     - fab
     - 10
     - 4:0 singularity threshold k, see the specification
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - fab
     - 0
     - One enable for each ``IRQ_STATUS`` bit
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - fab
     - 0
     - 0 ``DPD_DONE``, 1 ``PIM_DONE``, 2 ``DPD_SINGULAR``,
       3 ``PIM_SINGULAR``, 4 ``OVERRUN``, 5 ``SOLVE_DONE``
   * - 0x020
     - ``CONFIG_PENDING``
     - RO
     - fab
     - 0
     - 0 set while a configuration copy to the core or sample clock is in
       progress
   * - 0x024
     - ``TRIG_RESET_COUNT``
     - RO
     - fab
     - 0
     - 15:0 ``TRIGGER`` writes refused during a core reset
   * - 0x100
     - ``STATUS``
     - RO
     - core
     - 0
     - 0 ``BUSY``, 1 ``PIM_PENDING``, 6:4 DPD cause, 10:8 PIM cause,
       12 ``DPD_VALID``, 13 ``PIM_VALID``
   * - 0x104
     - ``SOLVE_COUNT``
     - RO
     - core
     - 0
     - 15:0 solves completed since the core reset
   * - 0x108
     - ``SOLVE_CYCLES``
     - RO
     - core
     - 0
     - 31:0 core cycles of the last solve, from its first sample in the
       core clock to the end of its last back-substitution
   * - 0x10C
     - ``TRIG_BUSY_COUNT``
     - RO
     - core
     - 0
     - 15:0 triggers refused, see Triggers and captures
   * - 0x110
     - ``OVERRUN_COUNT``
     - RO
     - core
     - 0
     - 15:0 DPD link, 31:16 PIM link
   * - 0x114
     - ``CAPTURE_PHASE``
     - RO
     - core
     - 0
     - 31:0 NCO phase of sample 0 of the last capture whose sample 0
       reached the core, also one that a sample reset then cut
   * - 0x200 to 0x27C
     - ``DPD_NEWEST``
     - RO
     - core
     - 0
     - Coefficient i at 0x200 + 8i (I) and 0x204 + 8i (Q), sign-extended
   * - 0x280 to 0x2FC
     - ``DPD_SENT``
     - RO
     - core
     - 0
     - As ``DPD_NEWEST``, for the set being sent or sent last
   * - 0x300 to 0x37C
     - ``PIM_NEWEST``
     - RO
     - core
     - 0
     - As ``DPD_NEWEST``
   * - 0x380 to 0x3FC
     - ``PIM_SENT``
     - RO
     - core
     - 0
     - As ``DPD_SENT``

A cause field has bit 0 for a small diagonal, bit 1 for no energy and bit 2
for saturation, and holds the result of the last solve of that set (zero
for a good set). Counters wrap at 2**16. ``CTRL.DPD_EN`` and
``CTRL.PIM_EN`` select the sets that a capture builds and solves. A set
that is disabled keeps its R and its sets unchanged. A capture with both
sets disabled still counts as a solve. It increments ``SOLVE_COUNT`` and
gives ``SOLVE_DONE``. ``BUSY`` is high from an accepted trigger, as seen in
the core, until the end of the solve. ``PIM_PENDING`` is high while a PIM
set waits to be sent or is being sent, including the set of zeros after a
reset, until the canceller has taken its word 15. Bits that a register does
not list read as zero, and writes to them have no effect.

Writes to read-only registers, and writes to the core registers, have no
effect. They complete with OKAY, or with ERROR while the core is in reset.

Configuration
-------------

``CTRL``, ``BETA``, ``NCO_FREQ`` and ``THRESH`` live in the fabric clock.
After each write, and after each reset of any of the three clocks, they are
copied to the core clock (and ``CTRL.ARM`` and ``NCO_FREQ`` to the sample
clock) by a request and acknowledge handshake. ``CONFIG_PENDING`` is set
until every copy has been acknowledged. At the nominal clocks, and with no
capture taking samples, a copy is acknowledged four fabric cycles after it
starts, and the next copy can start eight cycles after it.
``CONFIG_PENDING`` therefore reads 0 in every address phase from the twelfth
fabric edge after the end of a write, and from the fifth when no copy has
started in the eight cycles before the write. The sample copy also waits for
the end of a running capture's samples. A capture uses the copy that the
core holds at its start, so it never sees a value in change. A capture
triggered after ``CONFIG_PENDING`` reads 0 uses the values written. For a
capture triggered while it reads 1 after a register write, the old or the
new values are used, and the order is free. Writes made while a copy is in
progress are collected into the next copy.

After a reset of any clock, the copies hold values that the registers may
not show (the reset values, or after a fabric reset the old ones). Triggers
are therefore refused until both copies that follow the reset have been
acknowledged. The refusal starts at the second sample-clock edge after the
assertion of a core or sample reset. After the assertion of a fabric reset
it starts at most three fabric cycles plus three sample cycles later, at the
second sample-clock edge after the third fabric edge (the third sample-clock
edge when the synchronizer resolves late). A trigger before that can still
be accepted. Its capture uses the copies of the values written before a
fabric reset, and a core or sample reset aborts it. A register write does
not block triggers, so a ``TRIGGER`` write that follows a configuration
write at once still starts a capture.

The sample copy of ``NCO_FREQ`` is loaded only between captures. When it
changes the word, the NCO phase restarts from zero (see NCO phase). After
every restart, the next capture that runs the PIM set clears the PIM R
instead of scaling it, a PIM set that waits to be sent is dropped, and a
PIM set solved from a capture taken before the restart is dropped when it
is finished: it is neither kept nor sent and gives no ``PIM_DONE`` event.
A sample reset counts as a restart. A word that is written and then changed
back before the next capture still restarts the phase twice and clears R.

Interrupt
---------

An ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it.
A write of 1 in the same fabric cycle as a new event leaves the bit set.
``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Aborts a capture and solve. Clears both sets' R and diagonals in a
       clear pass of 70 core cycles after the release, and clears both
       links' sets, status and counters of the core clock. Both links drop
       valid, and each link's FIFO is reset as a whole. After the release
       the PIM link sends a set of zeros, and triggers are refused until the
       canceller has taken its word 15 and the configuration copy to the
       core is done. While the core is in reset or clearing, every AHB
       access to a core register gets an ERROR response, and a ``TRIGGER``
       write gets ERROR and increments ``TRIG_RESET_COUNT``. The reset sets
       no ``IRQ_STATUS`` bit and keeps those that are set.
   * - ``smp_rst_n``
     - Aborts a capture in progress, restarts the NCO phase at zero, and
       resets the capture FIFO and both link FIFOs as a whole. After the
       release the actuator link sends the set that it was sending, or sent
       last, again from word 0, and then any waiting set. The PIM link sends
       a set of zeros instead, and the restart rules of Configuration apply
       to the PIM set. Triggers are refused until the canceller has taken
       word 15 of the zeros and the sample copy is done. The solve of a
       capture that was complete in the core goes on.
   * - ``fab_rst_n``
     - Returns the fabric registers to their reset values and drops
       ``irq``. A capture or solve in progress goes on, using the
       configuration copy that it started with. After the release the
       reset values are copied to the core and sample clocks, and triggers
       are refused until both copies are done.

Each reset is synchronized in its own clock in both directions. The logic
behind it enters reset at the second rising edge after the assertion and
leaves it at the fourth rising edge after the release, so a reset pulse
must be held for at least two edges of its clock. Until the second edge the
logic runs on, and a port may still complete a transfer.

Each asynchronous FIFO is reset as a whole when either side's reset is
asserted, and each half stays in reset until it has seen the other half's
reset. A link keeps valid low until both its halves are out of reset. No
port accepts a transfer while the logic behind it is in reset: the links
ignore ready, the capture takes no sample and no trigger, and the AHB slave
ignores transfers (reads return zero, writes have no effect) while its own
clock's reset is asserted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Trigger during a capture or solve
     - Refused and counted in ``TRIG_BUSY_COUNT``
   * - Trigger while the PIM link holds an undelivered set
     - Refused and counted, for as long as ready is held low; also while a
       solved set waits and while the set of zeros after a reset is sent
   * - Trigger while a configuration copy that follows a reset is in
       progress
     - Refused and counted
   * - ``obs_trigger`` with the sample before a ``pim_nco_sync`` sample
     - Refused and counted
   * - ``NCO_FREQ`` write during a capture
     - The new word and its phase restart take effect after the last sample
       of the capture
   * - Two ``TRIGGER`` writes within 8 fabric cycles
     - The second may be merged with the first; the order is free
   * - Configuration write at a trigger
     - Old or new values for the whole capture, as in Configuration. A
       write that completes up to two fabric cycles after the trigger's
       sample-clock edge counts as a write at the trigger, and a later one
       is not used by that capture
   * - Ready held low across three solves
     - The first set is being sent and holds its word; the second waits;
       the third replaces the second and counts an overrun. When ready
       rises the link finishes the first set, and the third follows from
       word 0
   * - AHB access during a core reset or clear pass
     - ERROR at once, and ``TRIGGER`` writes are counted. A core read whose
       address phase is at or before the second fabric edge after the
       assertion either completes OKAY with its own value, with
       ``ahb_hreadyout`` high from that edge at the latest, or gets ERROR
       with ``ahb_hresp`` high from the third edge. A read with its address
       phase after the assertion therefore has at most three wait states,
       counting the first ERROR cycle, and at the nominal clocks a read
       already in its handshake has at most one wait state more than
       without the reset: 6 for a single read, and 8 in a back-to-back
       series or in the first cycle after a fabric reset
   * - AHB access in the first cycle after the core clear pass
     - Served normally once the ready flag has reached the fabric clock;
       until then ERROR
   * - Core reset in mid-traffic
     - A word shown with valid can still be taken up to the third sample
       edge after the assertion, and valid is low from then on. Sets are
       lost, no stale word is ever sent, and the PIM link then sends zeros
   * - Sample reset with a link full and ready low
     - The actuator link restarts its set from word 0 after the release;
       the PIM link sends zeros
   * - Fabric reset during a solve
     - Solve completes; sets are sent; ``IRQ_STATUS`` events of that solve
       are lost if they arrive during the reset
