Front end
=========

The front end takes 128 samples from the ports after a trigger, stores them
in the four capture SRAMs and turns them into the rows that the QR engine
solves. It has three units. ``qrd_capture`` registers the ports, accepts
triggers and moves the samples from the sample clock to the core clock.
``qrd_nco`` gives each sample its receive-offset phase. ``qrd_basis`` reads
the stored samples back and writes one 17-column row at a time into the
sequencer. The row formats are those of the specification (Rows), and this
document describes how the units produce them.

Capture
-------

Every input of the actuator, observation and residual interfaces goes
straight into one flip-flop at the edge of the block. These edge registers
have no reset, because a reset gate in front of them would take time from the
0.7 ns that the actuator link leaves inside the block. They reload at every
sample-clock edge, so their content is known one edge after the clock
starts. The NCO phase is registered at the same edge as the samples.

A trigger is seen by the capture when ``obs_trigger`` was high at the last
edge while ``cfg_arm_smp`` is set, or when ``trig_req_smp`` is high. It is
accepted when all of these hold in the sample clock:

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - ``core_idle``, synchronized into the sample clock, is high
     - The solver has finished the previous capture
   * - No capture is running in the sample clock
     - The 128 samples of a capture are consecutive
   * - The idle state has not been used by an earlier trigger
     - A flag set at acceptance is cleared only once the synchronized
       ``core_idle`` has been seen low, so a stale idle never starts a second
       capture
   * - Both the sample reset and the write half of the capture FIFO are
       released
     - No trigger is taken while the logic behind it is in reset
   * - ``cfg_ready_smp`` is high
     - No copy that follows a reset of any clock is on its way, so the
       capture uses the values that the registers show
   * - The NCO did not restart at the last edge (``pim_nco_sync`` low)
     - Sample 0 would be the last sample of the old phase

An accepted ``obs_trigger`` makes the sample presented at the same edge
sample 0. For a ``TRIGGER`` write, sample 0 is the sample presented at the
edge that raised ``trig_req_smp``. Samples 1 to 127 follow at the next 127
edges.

A trigger that is seen but not accepted increments a 16-bit count. An
``obs_trigger`` held high counts once at every edge at which it is refused.
The count is kept in the sample clock in Gray code only, so that an increment
that meets the assertion of a reset leaves the old or the new value. It
crosses bit by bit through ``qrd_sync``, and ``trig_busy_count`` is the
binary value of the last synchronizer stage. The core reset clears it. The
sample reset does not, and triggers during either reset are not counted.

Capture FIFO
~~~~~~~~~~~~

Each accepted sample is written with its phase into ``qrd_async_fifo``
(8 entries of 256 bits) at the sample-clock edge after it was presented. The
FIFO word is packed as the SRAM words below, with the phase in bits 255:224.
The core side takes a word in every cycle in which the FIFO shows one and
writes it at address n of the four SRAMs, where n counts the words of the
capture. The core clock is faster than the sample clock, so the FIFO holds
only a few words. A capture that found the FIFO full would lose a sample, and
an assertion in ``qrd_capture`` reports that case in simulation.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - Trigger edge (sample 0 on the ports)
     - 0
   * - Sample 0 written into the FIFO
     - 1 sample cycle
   * - ``cap_start`` (sample 0 written into the SRAMs)
     - about 5.6 ns, 1 sample cycle and 3 to 4 core cycles
   * - ``cap_done`` (sample 127 written into the SRAMs)
     - 127 sample cycles (258.4 ns) after ``cap_start``
   * - First row committed
     - 111 core cycles after ``cap_done`` for DPD, 112 for PIM alone

``cap_start`` and ``cap_done`` are one-cycle pulses in the cycle after the
write of sample 0 and sample 127. ``capture_busy`` is high from the cycle of
``cap_start`` to the cycle before ``cap_done``. ``cap_phase0`` holds the
phase of sample 0 of the last capture and is zero after the core reset.

Capture SRAMs
~~~~~~~~~~~~~

The four ``qrd_sram`` instances sit inside ``qrd_capture`` and share one
address. Sample n is at address n.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits 63:32
     - Bits 31:0
     - ``cap_rd_data`` bits
   * - ``cap0``
     - b1
     - b0
     - 63:0
   * - ``cap1``
     - b3
     - b2
     - 127:64
   * - ``cap2``
     - y
     - a
     - 191:128
   * - ``cap3``
     - phase of the sample
     - e
     - 255:192

The basis reads through ``cap_rd_en`` and ``cap_rd_addr``, and the data
appears on ``cap_rd_data`` in the next cycle and holds until the next read.
The capture writes only during a capture and the basis reads only after
``cap_done``, so the two never meet. The SRAMs take their clock through a
``qrd_clock_gate`` that is open in every cycle with a write or a read and
while the core reset is asserted.

Aborted capture
~~~~~~~~~~~~~~~

A sample reset in mid-capture resets the capture FIFO as a whole, so the rest
of the capture never reaches the core. The core side sees the read half of
the FIFO go into reset through its reset synchronizer. If a capture is in
progress (after ``cap_start`` and before ``cap_done``), it drops the capture
and gives a one-cycle ``cap_abort`` pulse. ``capture_busy`` falls in the same
cycle. ``qrd_basis`` returns to idle without rows and without ``rows_done``.
Connect ``cap_abort`` to the solver as well, which must abandon the capture
in the same way and return to idle, so that ``core_idle`` rises and the next
trigger can be accepted. A FIFO reset after ``cap_done`` is ignored, and the
solve of that capture goes on.

A core reset resets the FIFO as well. The sample side then drops any
capture that it is running and clears its flags, and the core side starts
from its reset state.

After either reset the capture takes triggers again once the write half of
the FIFO has left reset, which is about four core cycles and four sample
cycles after the raw reset is released, and once the configuration copy
that follows the reset has arrived. After a core reset the clear pass and
the set of zeros on the PIM link keep ``core_idle`` low for longer. A
trigger in the two edges after that may be refused and counted while the
idle state of the core is still being synchronized.

NCO and phase alignment
-----------------------

``qrd_nco`` is a 32-bit accumulator in the sample clock. It holds zero while
the synchronized sample reset is asserted and adds ``cfg_freq_smp`` at every
edge after that. Its output is the phase of the coming edge. ``sync`` (the
port ``pim_nco_sync``) is a flip-flop that is high while the reset is
asserted and in the cycle after a restart, so it is high for exactly the
samples whose phase is zero. Counting from the last edge at which
``pim_nco_sync`` is high as edge 0, the sample presented at edge k is
stored with the phase::

    phi = k * NCO_FREQ (mod 2**32)

The capture registers the NCO output at the same edge as the sample ports,
which gives this alignment without any offset.

A restart (``nco_restart_smp`` from ``qrd_regs``) sets the accumulator to
zero, raises ``sync`` and flips ``restart_toggle``, in the cycle in which the
sample copy loads a different word. ``qrd_regs`` loads that copy only while
``capture_idle_smp`` is high, which is when no sample is written and no
trigger is accepted in that cycle. A trigger whose sample 0 is the sample
just before the one that ``pim_nco_sync`` marks would mix the two phases,
so ``qrd_capture`` refuses it while ``sync`` is high. A capture therefore never
mixes two phase references.

``restart_toggle`` crosses to the core through ``qrd_sync`` in
``qrd_capture``. A change of it, or the capture FIFO seen in reset (every
sample reset resets that FIFO), gives ``nco_restarted`` to the sequencer,
which clears the PIM R at the next capture that runs the PIM set. The
toggle reaches the core in two to three core cycles, while the first sample
of a capture reaches ``cap_start`` at least one sample cycle and three core
cycles after its trigger, so a restart before a capture is always seen
before that capture starts.

Basis
-----

After ``cap_done`` the basis builds the 125 DPD rows (if ``cfg_dpd_en`` was
set at ``cap_start``) and then the 125 PIM rows (if ``cfg_pim_en`` was set),
for n = 3 to 127. It handles one sample at a time. The terms of the new
sample replace the oldest tap in a history of 16 entries of 48 bits, and once
the history holds four samples each new sample gives one row.

Complex multiplier
~~~~~~~~~~~~~~~~~~

``qrd_cmul`` has two real 24 x 18 multipliers and forms one complex product
in two passes, the real part first. An issue in cycle t gives the real part
on ``result`` in cycle t + 3 and the imaginary part in cycle t + 4. Issues
must be at least two cycles apart, and an assertion reports a closer pair in
simulation. An issue with ``keep`` set takes the second operand of the issue
before it instead of ``b``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - Operand registers
     - 24-bit I and Q of the first operand, the shift and the conjugate
       flag, clocked only at an issue
   * - Second operand registers
     - 18-bit I and Q of the second operand, loaded at an issue and swapped
       for the second pass
   * - Product registers
     - Radix-4 Booth rows of I times the first and Q times the second
       operand register, each reduced to a sum and a carry word (44 bits)
   * - Result register
     - Sum of the two products with the rounding constant, bits 43:12

The real pass subtracts the QQ product, or adds it when the conjugate flag
is set for ``|y|**2``. The imaginary pass adds the IQ and QI products. The
carry propagate add of each product is left to the result stage, so that
neither stage holds a full multiplier. The sum is rounded half up at bit 12,
14 or 15 and always taken from bit 12, so a user of a shift of 14 or 15
drops the low 2 or 3 bits of ``result``.

.. list-table::
   :header-rows: 1

   * - Use
     - First operand
     - Second operand
     - Shift
     - Result goes to
   * - ``m(n) = rnd(yI**2 + yQ**2, 15)``
     - y
     - y, conjugate flag set
     - 15
     - Second operand of order 1 (real part only)
   * - t0 = 4y
     - y
     - (2**16, 0)
     - 14
     - History
   * - Order p + 1 of DPD
     - t_p from the history
     - (m, 0), kept for orders 2 and 3
     - 14
     - History
   * - Target 4a(n) of DPD
     - a
     - (2**14, 0)
     - 12
     - Target accumulator
   * - PIM term z_m
     - b_m
     - phasor P(n), kept for z1 to z3
     - 14
     - History
   * - Target part prod(h[c], x[c])
     - x[c] from the history
     - h[c] from ``held_data``
     - 12
     - Target accumulator
   * - Residual part 4e(n)
     - e
     - (2**14, 0)
     - 12
     - Target accumulator

The products by 2**16 and 2**14 are exact, so t0, 4a(n) and 4e(n) are the
values of the specification (Rows). Entries are saturated to 24 bits as they
go into the history. The target accumulator sums in 36 bits and is saturated
only when the row is written, as the specification requires.

Tap history and target
~~~~~~~~~~~~~~~~~~~~~~

The history is a ring of four groups of four entries. Group k holds tap k of
terms 0 to 3, so column 4k + p is entry p of group k. Reads and writes use
group 0 only. A rotation moves group k + 1 into group k and group 0 into
group 3. Three rotations before a new sample bring the oldest tap into group
0, where the new terms overwrite it, and the four rotations made while a row
is written bring the ring back to where it was. The groups are clocked
through ``qrd_clock_gate``, so no entry has a hold multiplexer. Each half of
a group 0 entry has its own gate, because the two parts of a product return
in successive cycles.

The target accumulator is a pair of 36-bit registers with one adder. The
pair swaps at every real or imaginary part that it takes, so that the real
parts always meet the real sum. The first part of a row replaces the sum
instead of adding to it.

Phasor
~~~~~~

``qrd_cordic`` runs the 16 CORDIC steps of the specification (Rows), one
step per cycle, and maps the result to its quadrant. It starts on the phase
read from ``cap3`` and gives the phasor 17 cycles later. Its registers are
clocked only from a start to the last step, so the phasor holds until the
next start.

Schedule of one sample
~~~~~~~~~~~~~~~~~~~~~~

A sample runs through up to two phases of fixed length, then writes its row.
OLD multiplies the held set with the taps already in the history, and NEW
makes the terms of the sample and the rest of its target. A PIM set starts
with SEED, 18 cycles that read sample 0 and compute its phasor.

The products of row 3 that use samples 0 to 2 are made in OLD of samples 1
to 3, four at a time, while the phasor of the next sample runs. From sample
4 on, OLD makes the twelve products of taps 1 to 3 and rotates the ring
after each tap.

.. list-table::
   :header-rows: 1

   * - PIM sample
     - OLD
     - NEW
   * - 0
     - none
     - 10 cycles, terms only
   * - 1 and 2
     - 8 cycles, tap 4 - n of row 3
     - 10 cycles, terms only
   * - 3
     - 8 cycles, tap 1
     - 21 cycles
   * - 4 to 127
     - 24 cycles, taps 1 to 3
     - 21 cycles

A PIM sample reads itself at the start of OLD. NEW then runs as follows.

.. list-table::
   :header-rows: 1

   * - NEW step
     - PIM
     - DPD
   * - 0
     - Issue z0 on the phasor, read sample n + 1
     - Read sample n
   * - 1
     - Start the phasor of sample n + 1, read sample n again
     - Issue t0 = 4y
   * - 2, 4, 6
     - Issue z1 to z3
     -
   * - 3
     -
     - Issue ``|y|**2``
   * - 6, 11, 16
     -
     - Issue orders 1 to 3, each on the order before it
   * - 8 to 14
     - Issue the target parts of columns 0 to 3
     -
   * - 16
     - Issue 4e(n)
     -
   * - 18
     -
     - Issue 4a(n)
   * - Last
     - 20 (9 without a row)
     - 22

The ring rotations that make room for the new terms fall at the end of each
tap of OLD and at the first steps of NEW. Every phasor starts one cycle
after z0 of the sample before it, and NEW of a sample without a row and OLD
of the next take 18 cycles together, so samples 1 to 3 never wait for their
phasor. The last sample reads no next sample and starts no phasor.

Row output
~~~~~~~~~~

After the last step of a sample from n = 3 on, the basis waits for
``row_space`` and then writes the row in 17 consecutive cycles, column 0
first. ``row_set`` is valid with every entry, and ``row_commit`` is high with
column 16. The entries come from flip-flops. ``rows_done`` is a pulse in the
cycle after the last ``row_commit`` of the capture, or two cycles after
``cap_done`` when both sets are disabled. ``basis_busy`` is high from the
cycle after ``cap_start`` until ``rows_done``.

The basis reads ``held_data`` in the same cycle in which it drives
``held_index``. If you connect another source, it must answer in the same
cycle, as a combinational read of registers does.

.. list-table::
   :header-rows: 1

   * - Interval, with ``row_space`` held high
     - Core cycles
   * - ``cap_done`` to the first DPD row committed
     - 111
   * - Between DPD rows
     - 41
   * - Last DPD row to the first PIM row
     - 111
   * - ``cap_done`` to the first PIM row, DPD disabled
     - 112
   * - Between PIM rows
     - 63
   * - ``row_space`` high to ``row_commit``
     - 18

Every interval is within the row interval of 136 cycles, the longest by 24
cycles. A row buffer that raises ``row_space`` at least 18 cycles before it
needs the next row therefore never waits for the basis.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

Every datapath register of the basis, the multiplier and the CORDIC is
clocked through a ``qrd_clock_gate`` that opens only when the register takes
a new value and while the core reset is asserted. None of them has a reset,
because every value that they hold is written before it is used in a
capture. The control state, the product tags, ``row_entry_valid``,
``row_commit`` and ``rows_done`` are reset. ``row_entry_col`` and
``row_set`` are loaded in every cycle from reset registers, so they are
known one cycle into the reset.

Ports
-----

``qrd_nco``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Sample clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized sample reset
   * - ``restart``
     - in
     - 1
     - Restart from zero at this edge
   * - ``cfg_freq_smp``
     - in
     - 32
     - Frequency word, sample-clock copy
   * - ``phase``
     - out
     - 32
     - Phase of the coming edge
   * - ``sync``
     - out
     - 1
     - The coming sample has phase zero; drives ``pim_nco_sync``
   * - ``restart_toggle``
     - out
     - 1
     - Flips at each restart

``qrd_capture``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``smp_clk``, ``smp_rst_n``, ``smp_rst_raw_n``
     - in
     - 1 each
     - Sample clock, its synchronized reset and the raw reset port
   * - ``act_basis``, ``act_sample``, ``obs_sample``, ``res_sample``
     - in
     - 128, 32, 32, 32
     - Sample ports
   * - ``obs_trigger``
     - in
     - 1
     - Trigger port
   * - ``cfg_arm_smp``, ``cfg_ready_smp``, ``trig_req_smp``
     - in
     - 1 each
     - Arm, configuration valid and ``TRIGGER`` pulse in the sample clock
   * - ``nco_phase``, ``nco_sync``, ``nco_toggle_smp``
     - in
     - 32, 1, 1
     - Outputs of ``qrd_nco``
   * - ``capture_idle_smp``
     - out
     - 1
     - No sample is written and no trigger accepted in this sample cycle
   * - ``core_clk``, ``core_rst_n``, ``core_rst_raw_n``
     - in
     - 1 each
     - Core clock, its synchronized reset and the raw reset port
   * - ``core_idle``
     - in
     - 1
     - Solver idle, in the core clock
   * - ``cap_start``, ``cap_done``, ``cap_abort``
     - out
     - 1 each
     - Capture pulses
   * - ``cap_phase0``
     - out
     - 32
     - Phase of sample 0 of the last capture
   * - ``nco_restarted``
     - out
     - 1
     - NCO restart seen in the core clock
   * - ``capture_busy``
     - out
     - 1
     - Capture in progress in the core clock
   * - ``trig_busy_count``
     - out
     - 16
     - Refused triggers
   * - ``cap_rd_en``, ``cap_rd_addr``
     - in
     - 1, 7
     - Read of the capture SRAMs
   * - ``cap_rd_data``
     - out
     - 256
     - Read data, one cycle after ``cap_rd_en``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Test controls

``qrd_basis`` (core clock):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - Core clock, synchronized core reset, scan enable
   * - ``cap_start``, ``cap_done``, ``cap_abort``
     - in
     - 1 each
     - From ``qrd_capture``
   * - ``cap_rd_en``, ``cap_rd_addr``
     - out
     - 1, 7
     - Read of the capture SRAMs
   * - ``cap_rd_data``
     - in
     - 256
     - Read data
   * - ``cfg_dpd_en``, ``cfg_pim_en``
     - in
     - 1 each
     - Set enables, core copy
   * - ``held_index``
     - out
     - 4
     - Index of the held PIM coefficient
   * - ``held_data``
     - in
     - 36
     - Held coefficient {Q, I}, in the same cycle
   * - ``row_space``
     - in
     - 1
     - The row buffer can take a whole row
   * - ``row_entry_valid``, ``row_entry_col``, ``row_entry_data``
     - out
     - 1, 5, 48
     - Row entry, {Q, I} in 24 bits each
   * - ``row_set``, ``row_commit``
     - out
     - 1 each
     - Set of the row, end of the row
   * - ``rows_done``
     - out
     - 1
     - Pulse after the last row
   * - ``basis_busy``
     - out
     - 1
     - From ``cap_start`` to ``rows_done``
