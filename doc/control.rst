Fluke-QRD control and clock crossings
=====================================

``fluke_qrd`` runs on three clocks that are asynchronous to each other: the
core clock (``core_clk``, 900 MHz), the sample clock (``smp_clk``,
491.52 MHz) and the fabric clock (``fab_clk``, 300 MHz). The control unit
(``qrd_ahb`` and ``qrd_regs``) holds the register map in the fabric clock and
reaches the other two clocks through handshakes. The two coefficient links
(``qrd_coef_link``) carry each solved set from the core clock to the sample
clock through an asynchronous FIFO.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Clocks
     - Function
   * - ``qrd_ahb``
     - fab
     - AHB-Lite slave: address and data phases, wait states and the
       two-cycle ERROR response. Every output is a flip-flop.
   * - ``qrd_regs``
     - fab, core, smp
     - Register map, configuration copies, core register reads, trigger
       requests, interrupt events, and the core-ready flag
   * - ``qrd_coef_link``
     - core, smp
     - Reads the sent buffer of ``qrd_backsub``, pushes 16 words into a
       4-entry FIFO and drives the valid/ready port
   * - ``qrd_async_fifo``
     - two
     - Gray-pointer FIFO, used by both links and by the capture unit
   * - ``qrd_sync``, ``qrd_reset_sync``, ``qrd_clock_gate``
     - one
     - Two-flop synchronizer, reset synchronizer and latch-based clock gate
   * - ``fluke_qrd``
     - all
     - Top level: the three reset synchronizers, the units, and the
       registered ``core_idle`` flag

Register access timing
----------------------

The slave decodes the address phase in the cycle in which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. ``ahb_hburst`` and
``ahb_hprot`` are not used, so every beat of a burst is handled as a single
transfer. ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` come from
flip-flops that are loaded at the end of the address phase. ``ahb_hrdata``
carries the read data only in the last cycle of a read's data phase and is
zero in every other cycle, in both cycles of an ERROR response and in the
fabric reset.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Wait states
   * - Fabric register (0x000 to 0x0FC), read or write
     - OKAY
     - 0
   * - Address 0x400 and above, read or write
     - OKAY, reads give zero
     - 0
   * - Core register (0x100 to 0x3FC), write
     - OKAY, no effect
     - 0
   * - Core register, read
     - OKAY after the read handshake
     - 5 at the nominal clocks, 6 or 7 back to back (derived, see below)
   * - Core register or ``TRIGGER`` write while the core is blocked
     - ERROR
     - 1, then the second ERROR cycle
   * - Any access with ``ahb_hsize`` other than 2
     - ERROR
     - 1, then the second ERROR cycle

An ERROR takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high. A read in the cycle that follows a write returns the value
that the write has just stored, so a write followed at once by a read of the
same register needs no idle cycle. The unmapped words between 0x118 and
0x1FC belong to the core range. They read as zero through the handshake and
give ERROR while the core is blocked.

A core register read waits for a four-phase handshake. The fabric side
raises ``read_req`` with the word address held in ``read_addr``. The core
side synchronizes the request, copies the address into ``core_read_addr``
(which also drives ``rb_addr``), waits one cycle for the coefficient
read-back, captures the value and raises ``read_ack``. The fabric side
completes the transfer when it sees the acknowledge.

The wait states of a core register read are derived from the RTL below,
and the ``core_reset_read`` and ``core_reset_first_read`` tests check that
a single read that completes OKAY takes exactly 5. The request is raised
at the first fabric edge after the address phase. The core side raises the
acknowledge 4.4 to 5.6 ns later (the request synchronizer and three core
cycles), which always falls between the first and second fabric edges after
the request. The acknowledge then takes two fabric edges through its
synchronizer, and the response flip-flops load at the next edge. A single
read at the nominal clocks therefore has 5 wait states, whatever the phase
of the clocks. Each read of a back-to-back series has 6, because the next
request waits until the acknowledge of the previous one has fallen, or 7
when a core edge nearly coincides with the fabric edge at which the
previous request falls.

The core is blocked while ``core_rst_n`` is asserted and until the clear
pass has ended and the core has been ready for eight cycles. The flag that
the fabric side uses has two parts. A reset synchronizer in the fabric clock
(``u_core_reset_fab``), driven by the raw ``core_rst_n``, sets the flag two
fabric edges after the reset is asserted. A core flip-flop (``core_ready``),
which rises eight core cycles after ``core_clearing`` falls, is synchronized
into the fabric clock and clears the flag. The eight cycles make sure that
the event toggles, which the clear pass clears, have settled in the fabric
clock before any event is taken again. ``core_ready`` rises at the 82nd
core edge after ``core_rst_n`` is released (four synchronizer edges, the 70
cycles of the clear pass and the eight ready cycles). The last address
phase that gets ERROR is at the second fabric edge after that core edge,
and the first that gets OKAY is at the third, which is two to three fabric
cycles after it. Both move one fabric edge later when the ready
synchronizer resolves late.

A core read whose address phase is at or before the second fabric edge
after the assertion of ``core_rst_n`` either completes OKAY with its own
value, with ``ahb_hreadyout`` high from that edge at the latest, or gets
ERROR with ``ahb_hresp`` high from the third edge. A read with its address
phase after the assertion therefore has at most three wait states, counting
the first ERROR cycle, and at the nominal clocks a read already in its
handshake has at most one wait state more than without the reset: 6 for a
single read, and 8 in a back-to-back series or in the first cycle after a
fabric reset. ``read_data`` reloads only when a read captures its value,
not in the core reset, because the fabric side may still take it until the
second edge. The core side clears its read step with the
acknowledge when the request falls, so a request that the reset cuts short
leaves no step behind, and the next read loads its own address. A following
read starts its handshake only once the old acknowledge has fallen.

After ``fab_rst_n`` is released, the slave takes its first address phase at
the fifth rising edge of ``fab_clk``, because the release goes through the
reset synchronizer. The core-ready synchronizer is reset only by the core
reset, so the flag is valid through a fabric reset. The handshakes raise no
request before the eighth fabric edge after the release, three edges after
that first address phase, so that their acknowledge synchronizers show the
real state of the other side. A core read in that first cycle is therefore
served with 7 wait states at the nominal clocks, one in the second cycle
with 6, and later ones with the usual 5.

Configuration copies
--------------------

``CTRL.DPD_EN``, ``CTRL.PIM_EN``, ``BETA`` and ``THRESH`` are copied to the
core clock (``cfg_dpd_en``, ``cfg_pim_en``, ``cfg_beta``, ``cfg_thresh``)
and ``CTRL.ARM`` and ``NCO_FREQ`` to the sample clock (``cfg_arm_smp``,
``cfg_freq_smp``). Each destination has its own four-phase handshake and a
dirty flag in the fabric clock.

A write to any of the four registers sets both dirty flags. When a
handshake is idle and its flag is set, the fabric side loads a shadow word
with the register values, including a write that ends in the same cycle,
clears the flag and raises the request. The core copies the shadow word on
the rising edge of its synchronized request and acknowledges. The sample
side waits with the copy and the acknowledge until no capture is running
and no trigger is being accepted (``capture_idle_smp`` from
``qrd_capture``), because a new ``NCO_FREQ`` restarts the NCO phase. A copy
that changes ``cfg_freq_smp`` raises ``nco_restart_smp`` in the cycle of the
load. A
write made while a copy is in flight sets the flag again, so it goes out with
the next copy. ``CONFIG_PENDING`` reads 1 while either flag or either
request is set, and also in the cycle of a configuration write.

Both flags are set by a fabric reset, and the core flag (or sample flag) is
held set while the core (or sample) reset is asserted, as seen through a
reset synchronizer in the fabric clock. The copy therefore runs again after
each reset of any of the three clocks. The core and sample copies reset to
the register reset values themselves, so a unit never sees an undefined
configuration while the copy is on its way. The shadow words have no reset
and load only when a copy starts, because the destination may still load
one after a fabric reset has dropped its request.

Until those copies are done, the copies hold values that the registers do
not show, so no trigger may be accepted. ``reset_copy`` is a fabric flag
that a fabric reset sets, that the core and sample resets (seen through
their fabric reset synchronizers) hold set, and that clears when neither
dirty flag nor request is set. It reaches the sample clock through
``qrd_sync``. The sample side also keeps ``smp_cfg_loaded``, which its own
reset clears and the first copy after it sets, because a short sample reset
can end before ``reset_copy`` has crossed. ``cfg_ready_smp`` is
``smp_cfg_loaded`` and not ``reset_copy``, and the capture accepts no
trigger without it. A register write alone does not clear
``cfg_ready_smp``, so a trigger that meets a write gets the old or the new
values as the interface specification allows.

Triggers
--------

A write of 1 to ``TRIGGER`` that gets OKAY raises ``trig_req``, a four-phase
request to the sample clock. The sample side gives one ``trig_req_smp``
pulse for each rising edge of the synchronized request. A second write made
while the request is out is queued and sent as the next request, and any
further writes in that time are merged into the queued one. Two writes at
least 8 fabric cycles apart always give two pulses.

While the sample clock is in reset, a request in flight is dropped, because
the capture that it may have started is aborted by the same reset. A write
made during the sample reset is queued and reaches the sample clock after
the release. While the core is blocked, a ``TRIGGER`` write gets ERROR, and
``TRIG_RESET_COUNT`` counts it if bit 0 of the write data is 1.

Interrupt
---------

Each ``evt_*`` pulse of the core flips one bit of ``event_toggle``. The
toggles are synchronized into the fabric clock, and a change sets its
``IRQ_STATUS`` bit. The toggles hold through a core reset and are cleared
during the clear pass (state ``S_CLEAR``) after the release, while the
fabric side is blocked, so a core reset makes no event and ``IRQ_STATUS`` is
kept. A change is ignored while the core is blocked, and for three fabric
cycles after the flag clears or after a fabric reset, because the clear
pass moves the toggles, and a fabric reset their fabric copies, without an
event. Events of one kind must be at least three fabric cycles apart to be
counted as two. The solver gives at most one of each kind per solve.
``irq`` is a flip-flop loaded from the next value of
``IRQ_STATUS & IRQ_ENABLE``.

Coefficient links
-----------------

Each link has a core half and a sample half around a 4-entry
``qrd_async_fifo`` of 40-bit words (index and coefficient).

The core half is a two-state machine. It is idle until ``L_set_waiting`` is
high, and then gives an ``L_set_take`` pulse and becomes active. While
active it reads the sent buffer of ``qrd_backsub`` one word at a time,
holding each ``L_word_index`` for two cycles so that the read works with or
without a register in the buffer. In the second cycle the word is written
straight into the FIFO, and the index holds until the FIFO has room. It
stays active until the sample half reports that the receiver has taken
word 15, and only then can it take the next waiting set. ``pim_pending`` is
high while the PIM link is active or a PIM set waits, so that the idle flag
never shows the cycle between two sets. The actuator link leaves its own
state unconnected.

The PIM link is built with ``ZERO_AFTER_RESET`` set. Its core half becomes
active with a set of zeros (``zero_set``) at every core reset and every
reset of its FIFO, and masks the words that it pushes to zero while that
set is sent. While its FIFO write half is in reset it raises
``sent_clear``, and ``qrd_backsub`` forgets its sent PIM set, so that the
held set of the target rebuild reads zero.

The sample half has the output register and no other copy of the word. The
output register loads the word at the head of the FIFO when valid is low or
ready is high, and a flag (``head_taken``) pops that word at the next edge.
The ready input (``act_coef_ready`` or ``pim_coef_ready``) steers only the
output register and that flag. Because the next word reaches the head one
cycle after the pop, the link sends at most one word every two sample
cycles. A flip-flop records that word 15 is shown. When valid then falls,
the receiver has taken word 15, and ``done_toggle`` flips and is
synchronized back to the core half. Valid always falls after word 15,
because no word of the next set enters the FIFO before the toggle has
reached the core.

.. list-table::
   :header-rows: 1

   * - Event
     - Core half
     - Sample half
   * - Set waits, link idle
     - Takes it, reads and pushes words 0 to 15
     - Sends each word when ready is high
   * - Receiver takes word 15
     - Goes idle when the toggle arrives, then takes any waiting set
     - Flips ``done_toggle``
   * - Newer set solved while sending
     - Keeps sending, and ``qrd_backsub`` replaces only the waiting set
     - Unchanged
   * - Core reset
     - ``qrd_backsub`` drops both sets. The actuator link goes idle, and
       the PIM link sends zeros once its FIFO is out of reset
     - FIFO reset as a whole, valid low from the third sample edge
   * - Sample reset
     - FIFO write half in reset; when it ends, the actuator link sends the
       sent set again from word 0 if ``act_sent_valid`` is high, then any
       waiting set. The PIM link sends zeros, and the waiting PIM set is
       dropped as for an NCO restart
     - Output register cleared; valid low until both FIFO halves are out of
       reset

Valid comes from a flip-flop, and the FIFO's read half enters reset at the
second sample edge after the assertion of a core reset. The words shown
until then can still be taken, up to the third edge. From then on valid is
low and ready is ignored.

Asynchronous FIFO
-----------------

``qrd_async_fifo`` keeps binary and Gray pointers one bit wider than the
address in each half. Each Gray pointer crosses through a ``qrd_sync`` chain.
The read side is first-word-fall-through: ``rd_data`` shows the oldest word
whenever ``rd_valid`` is high, and a word leaves at an edge with ``rd_valid``
and ``rd_ready`` high. Each half has registered pointers and a combinational
``wr_ready`` or ``rd_valid``. The storage is a register array in the write
clock with no reset, because the pointers alone decide which words can be
read. The read multiplexer is an AND-OR tree selected by a one-hot copy of
the read address, which is registered beside the binary read pointer.

A FIFO wider than 64 bits (the 256-bit capture FIFO) writes each entry
through its own ``qrd_clock_gate`` instead of a hold multiplexer on every
bit. The gate of an entry opens for a push to that entry and while the write
half is in reset, and its test enable is the ``scan_en`` input. The link
FIFOs are 40 bits wide, keep the hold multiplexer and leave ``scan_en`` unused.
Verilator reports the capture FIFO's storage as driven from several clocks
(MULTIDRIVEN), because each entry has its own gated clock.

Both raw resets are combined and released through three reset synchronizers
in series: one in the read clock, then the write half's, then the read
half's. The write half therefore leaves reset only after the first read
synchronizer has released, and the read half leaves reset only after the
write half has been through its reset. This order avoids a
loop and leaves no stale pointer on either side. The synchronizer that
brings the write pointer into the read clock is released with the first read
synchronizer, so words written while the read half still waits are visible
when it leaves reset. ``wr_in_reset`` and ``rd_in_reset`` are high while
their half is in reset, and ``rd_valid`` and ``wr_ready`` are low then.
After both raw resets are high, the read half of a link FIFO is out of reset
after eight sample edges and four core edges.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Control unit
     - Links
   * - ``core_rst_n``
     - Core copies return to their reset values. Core registers and
       ``TRIGGER`` give ERROR until the core is ready. Triggers refused then
       are counted. The copy to the core runs again, and ``reset_copy``
       refuses triggers until it is done. ``IRQ_STATUS`` is kept, and no
       event is made by the reset.
     - Both links drop valid from the third sample edge. Both FIFOs reset as
       a whole. The sets held in ``qrd_backsub`` are lost, and the PIM link
       sends zeros after the release.
   * - ``smp_rst_n``
     - Sample copies return to their reset values and the copy runs again.
       Triggers are refused until it is done. A trigger request in flight is
       dropped, and writes made during the reset are sent after it.
     - Both FIFOs reset as a whole. After the release the actuator link
       sends its sent set again from word 0, and the PIM link sends zeros.
   * - ``fab_rst_n``
     - Fabric registers return to their reset values and ``irq`` falls. The
       slave ignores transfers. Both copies run again with the reset values,
       and triggers are refused until both are done. Events that arrive
       during the reset are lost. Core and sample state is untouched.
     - Not affected

Every control flip-flop except ``event_toggle`` (see Interrupt) resets
synchronously to the synchronized reset of its own clock. ``qrd_reset_sync``
has two flip-flops with an asynchronous clear, which the raw reset clears at
once and which release after two edges, followed by two plain flip-flops
(``stage``). The second plain flip-flop drives every synchronous reset and
every clock-gate override of its clock, so the reset asserts two edges after
the raw input falls and releases four edges after it rises, both at an edge
of its own clock. The same holds for the "in reset" flags of the other
clocks in ``qrd_regs``, ``qrd_capture`` and each FIFO. While ``scan_mode``
is high every reset synchronizer passes its raw input straight through, past
both stages, so that shift never sees a reset that depends on shifted data.
The data registers below have no reset, because each is written before any
logic uses its value.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Written
     - Used
   * - ``words``
     - ``qrd_async_fifo``
     - At a push
     - Only where the read pointer shows a written word
   * - ``coef_data``
     - ``qrd_coef_link``
     - With each word that the output register loads
     - While valid is high
   * - ``write_addr``
     - ``qrd_regs``
     - In the address phase of every write
     - In the data phase of that write
   * - ``read_addr``, ``core_read_addr``, ``read_data``
     - ``qrd_regs``
     - At each core register read
     - Within the handshake of that read
   * - ``core_cfg_word``, ``smp_cfg_word``
     - ``qrd_regs``
     - When a copy starts
     - While its request, as seen in the destination clock, is raised

``coef_index``, valid and every register with a reset value in the interface
specification keep their reset.

Clock gates
-----------

The control area has its own clock gates for wide registers that load
seldom. The gate of each capture FIFO entry is also open while the write
half is in reset, and the gates of the two configuration copies while the
reset of their clock is asserted. The gates of the shadow words and of
``read_data`` open only for a load, because those registers must hold their
value through a reset (see Register access timing and Configuration
copies). The test enable of every gate is ``scan_en``, which ``qrd_regs``
and ``qrd_async_fifo`` take as an input for this.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Opens for
     - Registers
   * - ``u_fifo.g_entry[i].g_gated.u_gate`` (capture FIFO)
     - smp
     - A push to entry i
     - ``words[i]``, 256 bits
   * - ``u_core_cfg_word_gate``
     - fab
     - The start of a core copy
     - ``core_cfg_word``, 24 bits
   * - ``u_smp_cfg_word_gate``
     - fab
     - The start of a sample copy
     - ``smp_cfg_word``, 33 bits
   * - ``u_core_cfg_gate``
     - core
     - The first cycle of the synchronized request
     - ``cfg_*``, 25 bits
   * - ``u_read_data_gate``
     - core
     - The last step of a core register read
     - ``read_data``, 32 bits
   * - ``u_smp_cfg_gate``
     - smp
     - The first cycle of the synchronized request in which no capture runs
     - ``cfg_arm_smp``, ``cfg_freq_smp``, 33 bits

Clock crossings
---------------

Every signal that crosses between two clocks is listed below. A qualified
signal is held stable in its source clock while a synchronized request or
pointer says that it may be read, and it has no synchronizer of its own.
The bound is the delay from the source edge to the first destination edge
at which the value is used.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Bound
   * - ``core_rst_n``, ``smp_rst_n``, ``fab_rst_n`` (top)
     - port, own clock
     - Reset synchronizer
     - Assertion after two edges, release after four
   * - ``core_rst_n``, ``smp_rst_n`` (``u_core_reset_fab``,
       ``u_smp_reset_fab``)
     - port, fab
     - Reset synchronizer, used as the "in reset" flags
     - Assertion after two fabric edges, release after four
   * - ``core_rst_n`` (``qrd_capture`` busy count)
     - port, smp
     - Reset synchronizer
     - Assertion after two sample edges, release after four
   * - Both raw resets of each FIFO
     - ports, both FIFO clocks
     - Three reset synchronizers in series, each stage's output clearing
       the next one
     - Assertion after two edges of each half's clock, release as in
       Asynchronous FIFO
   * - ``wr_gray``, ``rd_gray`` of each FIFO
     - write clock, read clock and back
     - Gray pointer through ``qrd_sync``
     - Two to three destination cycles
   * - ``words`` of each FIFO
     - write clock, read clock
     - Qualified by the synchronized write pointer
     - Written at least two read edges before it is read
   * - ``done_toggle`` (each link)
     - smp, core
     - Toggle through ``qrd_sync``
     - One toggle per set, at least 32 sample cycles apart
   * - ``core_ready``
     - core, fab
     - ``qrd_sync``, reset by the core reset seen in the fabric clock
     - Two to three fabric cycles
   * - ``read_req`` and ``read_ack``
     - fab, core and back
     - Four-phase handshake through ``qrd_sync``
     - One read in flight
   * - ``read_addr``
     - fab, core
     - Qualified by the synchronized ``read_req``
     - Held from before the request until the acknowledge
   * - ``read_data``
     - core, fab
     - Qualified by the synchronized ``read_ack``
     - Held from before the acknowledge until the request falls
   * - ``core_cfg_req`` and ``core_cfg_ack``
     - fab, core and back
     - Four-phase handshake through ``qrd_sync``
     - One copy in flight
   * - ``core_cfg_word`` (24 bits)
     - fab, core
     - Qualified by the synchronized ``core_cfg_req``
     - Held for the whole handshake
   * - ``smp_cfg_req`` and ``smp_cfg_ack``
     - fab, smp and back
     - Four-phase handshake through ``qrd_sync``
     - One copy in flight
   * - ``smp_cfg_word`` (33 bits)
     - fab, smp
     - Qualified by the synchronized ``smp_cfg_req``
     - Held for the whole handshake
   * - ``trig_req`` and ``trig_ack``
     - fab, smp and back
     - Four-phase handshake through ``qrd_sync``
     - One request in flight, one queued
   * - ``event_toggle[5:0]``
     - core, fab
     - Toggle per event through ``qrd_sync``
     - Events of one kind at least three fabric cycles apart
   * - ``core_idle`` (registered in the top)
     - core, smp
     - ``qrd_sync`` in ``qrd_capture``
     - Two to three sample cycles
   * - ``reset_copy``
     - fab, smp
     - ``qrd_sync`` in ``qrd_regs``
     - Two to three sample cycles; held from the reset until both copies
       are acknowledged
   * - ``nco_toggle_smp`` (``qrd_nco``)
     - smp, core
     - Toggle through ``qrd_sync`` in ``qrd_capture``
     - Two to three core cycles, which is less than the time from an
       accepted trigger to ``cap_start``, so the restart is seen first
   * - ``busy_gray[15:0]`` (``qrd_capture``)
     - smp, core
     - Gray count through ``qrd_sync``
     - Two to three core cycles

The link words, the capture samples and the coefficient read-back never
cross without one of the schemes above. ``rb_addr`` is a
core flip-flop, so the read-back mux of ``qrd_backsub`` sees only
core-clock signals.

Behaviour that the interface leaves open
----------------------------------------

The following choices were made where the interface specification gives no
rule. A test written from that document may rely on them only as stated
here.

* A write to a fabric read-only register gets OKAY at all times, also while
  the core is in reset.
* Every ``TRIGGER`` write gets ERROR while the core is blocked. Only those
  with bit 0 set are counted in ``TRIG_RESET_COUNT``.
* A transfer of the wrong size is not counted, even if it writes ``TRIGGER``.
* The link takes a waiting set only after the receiver has taken word 15 of
  the current set, not when its last word enters the FIFO. A sample reset
  therefore makes the actuator link resend the set that the receiver was
  getting.
* A sample reset makes the actuator link resend the sent set even when the
  receiver had already taken all of it.

Checks that were run
--------------------

The control unit, the links and the FIFOs are tested as part of the whole
block by the top-level testbench, with every clock at its nominal period.
Its ``core_reset``, ``smp_reset`` and ``fab_reset`` runs assert each reset
alone in mid-traffic, the core and fabric runs make an AHB access in the
first fabric cycle after the release, and ``registers_triggers`` covers the
register map, the ERROR cases, back-to-back transfers and triggers. The
``pim_busy``, ``core_reset_pim``, ``smp_reset_pim``, ``reset_copy``,
``reset_link`` and ``nco_sync`` tests cover the PIM set of zeros, the
configuration copies and the links around a reset, and the NCO restart.
The testbench bounds the wait states of an access that meets a core reset,
and checks the 5 wait states of a single core register read that completes
OKAY. It does not count those of back-to-back reads.

In run signoff_first (RTL of commit d115ee9), every bench run of that RTL
passed, on the RTL and in sign-off's gate-level simulation of the
synthesized and the final netlist from three random starts and from all
ones (20 of 20). The four-state reset simulation passed too. The crossing
check of the final database in that run found three crossings without an
entry in the sign-off configuration. They start at the top bit of a FIFO
read pointer's binary count (``rd_bin``), which synthesis merged with the
same bit of the Gray pointer, and end in the Gray pointer's synchronizer.
Every other crossing matched its entry.

The six tests from ``pim_busy`` on were added in commit 180b3d3 for the RTL
of commit c3f4727, as two more bench runs. All twelve bench runs passed in
the CI run of commit e9d40df, which runs neither gate-level simulation nor
the crossing check.
