Fluke-QRD verification
======================

The block is verified at its ports by one self-checking testbench,
``tb/fluke_qrd_tb.sv``, and by a short four-state simulation of the resets,
``scripts/reset_x.sh``. The testbench is written from the specification and
the interface specification alone. It never looks inside the design, and it
takes every expected coefficient word from the reference model's cases in
``tests/cases/``. One check needs internal nets, the timing of the
synchronized resets. It lives in a separate top, ``tb/reset_edge_tb.sv``,
which wraps the testbench and is not part of the sign-off runs. The two
cell latencies of the architecture are measured by a unit testbench of the
boundary cell and a rotate processor, which reads the processor's parameter
registers by name (see Cell latency).

Running the testbench
---------------------

The sign-off command builds the testbench with Verilator and runs it once
for each plusargs entry of ``design.json``, from the repository root, with
``+period_ns=1.111`` added::

    signoff run signoff/fluke_qrd.toml --only bench

You can also run one test by hand. Build the bench with Verilator
(``--binary --timing``, top ``fluke_qrd_tb``, the RTL files of
``design.json`` and the SRAM model ``sim/fakeram7_128x64.sv``) and start
the program from the repository root with ``+test=NAME``. A run passes when
its last line is ``BENCH PASS``. Every mismatch prints a line that starts
with ``BENCH FAIL`` and says what was compared, and every check that passes
prints what it compared as well.

``+test`` also takes a list of tests separated by commas, for example
``+test=pim_busy,core_reset_pim``. The tests then run one after another in
one simulation, and each starts again from all three resets with the bench
state cleared. The run passes only if every test in it passes. The sign-off
bench allows twelve runs, so ``design.json`` groups the six tests of the
second review in two such runs, and runs ``nco_phase`` after ``phase``,
``limits`` after ``config_race`` and ``smp_reset_rows`` after
``smp_reset``. ``core_reset_irq`` and ``core_reset_first_read`` run after
``registers_triggers``, and ``core_reset_read`` after ``fab_reset``.

The ``reset_sync_edge`` test needs the reset edge watch. Build it with top
``reset_edge_tb`` and both bench files, then run it in the same way::

    verilator --binary --timing --top-module reset_edge_tb -o reset_edge \
        RTL_FILES sim/fakeram7_128x64.sv tb/fluke_qrd_tb.sv tb/reset_edge_tb.sv
    obj_dir/reset_edge +test=reset_sync_edge +period_ns=1.111

Built with top ``fluke_qrd_tb`` alone, the test fails at once with a message
that asks for the watch.

``make check-reset-edge`` builds and runs the watch through
``scripts/reset_edge.sh``, and CI runs it. It passes on this RTL and
failed on the RTL before the reset retiming, with 58 changes away from an
edge.

Testbench structure
-------------------

The bench drives every input and samples every output at the falling edge of
the clock of its domain, so nothing in the bench races the rising edge at
which the design samples. A coefficient word is transferred at the rising
edge after a falling edge at which valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - Clocks
     - ``core_clk`` at the period given by ``+period_ns`` (1.111 ns),
       ``smp_clk`` at 2.0345 ns and ``fab_clk`` at 3.333 ns, with unrelated
       phases. Every run uses these periods.
   * - Sample stream
     - Drives the 128 samples of one capture of the case over and over. A
       trigger is an ``obs_trigger`` pulse of one sample-clock edge that
       comes with sample 0, so the captured samples are exactly those of the
       case.
   * - Link receivers
     - One for each link. Ready is held high, held low, limited to a number
       of words, or random with a probability of 3/4. The receiver checks
       the word index order (0 to 15, a new set only after word 15), that
       valid, index and data hold while ready is low, and that valid stays
       low where no word may be offered. Complete sets are kept in order.
       A test can also compare every word with the case as it arrives, so
       that the words of a set cut by a reset are checked too.
   * - Transfer edge check
     - At each rising edge of ``smp_clk``, a word that a receiver took at the
       falling edge before must still be on the port with valid high. A word
       that changes between the two edges is a corrupted transfer.
   * - Zero set after a reset
     - Each assertion of ``core_rst_n`` or ``smp_rst_n`` makes a PIM set of
       zeros due. A set that then starts with a zero word is taken as that
       set. It is counted on its own and never among the solved sets, and a
       non-zero word in it fails. It may also come on a link that is
       otherwise quiet. The tests of the second review require the set, and
       the other tests only allow it.
   * - NCO marks
     - Records the sample-clock edge of every sample that ``pim_nco_sync``
       marks, and the edge of sample 0 of every capture.
   * - AHB-Lite master
     - One process runs the transfers that the test asks for: single
       transfers with a response check, blocks of reads for the coefficient
       buffers, and back-to-back transfers whose address phase overlaps the
       previous data phase. It checks the two-cycle ERROR response, that
       fabric registers answer without wait states, and it fails a
       transfer that has no response after 300 fabric cycles.
   * - Watchdog
     - Ends a run with ``BENCH FAIL`` once the simulated time passes the
       limit of its test (60 us to 350 us), counted from the start of that
       test.
   * - Reset edge watch (``tb/reset_edge_tb.sv`` only)
     - Watches the 15 synchronized resets listed under Reset edges and
       fails any change that does not fall at the time of a rising edge of
       the net's own clock. It counts the changes of each net.

The testbench reads these case files with ``$readmemh``. Each file starts
with a comment line.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.hex``
     - Eight 32-bit words: number of captures N, ``CTRL``, ``BETA``,
       ``NCO_FREQ``, ``THRESH``, flags, the ``BETA`` written at the trigger
       of the last capture, and zero. Flag bit 0 says that every sample's
       NCO phase is zero, bit 1 that the actuator ready is held low, bit 2
       that ``BETA`` is written at a trigger, and bit 3 that ``phase.hex``
       gives the NCO phase of each capture.
   * - ``samples.hex``
     - N x 128 lines of 224 bits, ``{res_sample, obs_sample, act_sample,
       act_basis}``, sample 0 first.
   * - ``expected.hex``
     - N x 34 lines of 40 bits. For each capture, 16 DPD words, the DPD
       status, 16 PIM words and the PIM status. A word holds Q in bits 35:18
       and I in bits 17:0. The status holds the cause in bits 2:0, bit 4 if
       the set was solved and bit 5 if it is sent. For a set that is not
       sent the words are those that the link keeps.
   * - ``expected_alt.hex``
     - The same for the ``config_race`` case, with the new ``BETA`` taking
       effect one capture later.
   * - ``phase.hex``
     - N x 4 lines of 32 bits. For each capture, ``NCO_FREQ``, the number
       of sample-clock edges from the restart mark to sample 0, the phase
       of sample 0, and 1 if the word restarts the NCO.

For every capture the bench compares each set that is sent with the words
received on its link, and reads back ``DPD_NEWEST`` or ``PIM_NEWEST`` for a
set that is not sent. It compares the ``STATUS`` cause of every set that the
capture solves.

A case with a phase table runs each capture at a known NCO phase. Before a
capture whose word restarts the NCO, the bench waits until the solver is
idle, writes ``NCO_FREQ`` and takes the one ``pim_nco_sync`` mark that
follows. It then raises ``obs_trigger`` (with ``CTRL.ARM`` set) so that
sample 0 is presented the given number of edges after the mark. A capture
that keeps the word counts from the same mark. Sample 0 then has the phase
``NCO_FREQ`` times the count, modulo 2**32, which ``CAPTURE_PHASE`` must
show after the solve. The bench checks the count at which the trigger was
taken and fails a capture whose edge has already passed.

Runs
----

A run is chosen with ``+test=NAME``. Each test starts with all three resets
asserted for 40 ns, releases them one after another, waits until the core
registers answer OKAY, the configuration copy is done and the solver is idle
(the canceller has taken the set of zeros that follows the core reset), and
ends as soon as its checks are done. The design review findings are those
of the design review table.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Finding
   * - ``workload``
     - One capture of the ``workload`` case with both sets and ready held
       high. Every coefficient word on both links, the ``STATUS`` causes,
       ``SOLVE_COUNT``, ``SOLVE_CYCLES``, ``IRQ_STATUS`` and ``irq``. Prints
       ``FIGURE solve_cycles N`` and fails above 37,000.
     - R1
   * - ``converge``
     - The three captures of the ``converge`` case, with random ready on
       both links. The canceller holds ready low over the first solve,
       so ``STATUS.PIM_PENDING`` is set, a trigger is refused and counted,
       and the set is then taken. A capture with both sets disabled follows.
       It must send no word and leave the ``STATUS`` causes as they were,
       and whether it counts in ``SOLVE_COUNT`` is left open. Each later
       capture's residual was made with the set delivered before it, and
       every word must match, which shows that the disabled capture kept
       both sets' R and the canceller's set. ``DPD_NEWEST``, ``DPD_SENT``,
       ``PIM_NEWEST`` and ``PIM_SENT`` must then hold the last set received
       on their own link. At the end a sample reset with both links idle must
       make the actuator link send its last set again from word 0 and the
       PIM link a set of zeros.
     - R3, R16
   * - ``overrun``
     - The three captures of the ``overrun`` case, DPD set only. The
       actuator takes five words of the first set and then holds ready low
       over the other two solves. ``DPD_SENT``, ``DPD_NEWEST`` after each
       solve, ``OVERRUN_COUNT`` of 1 and ``IRQ_STATUS.OVERRUN`` are
       checked. Ready is then released at random, and the actuator must
       receive the rest of the first set and then the third set, and nothing
       else.
     - R4
   * - ``config_race``
     - The ``config_race`` case. ``BETA`` and ``NCO_FREQ`` are written in
       the fabric cycles around the trigger of the second capture. Both sets
       of that capture must match ``expected.hex`` or both must match
       ``expected_alt.hex``.
     - R5
   * - ``singular``
     - The ``cw_tone``, ``muted`` and ``saturate`` cases, with a core reset
       between cases. Every ``STATUS`` cause, no word on a link for a
       singular set, the kept set read back from ``*_NEWEST``, and the
       ``IRQ_STATUS`` singular bits.
     - R8
   * - ``phase``
     - Two captures of the PIM set with ``NCO_FREQ`` at 0x05355555 (10 MHz
       at the sample rate) and triggers 19,685 sample cycles (40.05 us)
       apart. The difference of the two ``CAPTURE_PHASE`` reads must be
       ``NCO_FREQ`` times 19,685, modulo 2**32. The PIM words are compared
       with the read-back buffers only, because the case samples assume a
       zero phase. After a core reset, a PIM capture at that ``NCO_FREQ``
       with ``THRESH`` at 0 must be singular, so the canceller receives no
       set. ``NCO_FREQ`` is then written to 0 and a sample reset restarts
       the phase at zero. The next capture must clear the PIM R and give the
       ``workload`` set of cleared R.
     - R2
   * - ``core_reset``
     - A core reset during a DPD solve, with the actuator link holding a set
       and ready low. Valid drops by the third sample edge after the
       assertion and stays low. A ``STATUS`` read in the first fabric cycle
       of the reset gets ERROR within three wait states. Reads and a
       ``TRIGGER`` write during the reset, and a read in the first fabric
       cycle after it, get ERROR without stalling, while ``ID`` answers OKAY.
       ``TRIG_RESET_COUNT`` counts the ``TRIGGER`` write. Reads are then
       repeated until OKAY, which must not come before the 68-cycle clear
       pass can have ended and must not be followed by ERROR. Core status
       and counters read zero, no stale word comes with ready high, and the
       next capture matches the case from cleared R. A second core reset
       during a capture is followed by a capture that must again match.
       Then a core reset comes three core cycles after a sample reset in
       mid-capture, while the abort is on its way to the core and a
       ``STATUS`` read is in its wait states. The read must end within eight
       wait states, and no solve and no word may follow. A core reset of
       three core cycles during the rows meets a ``CTRL`` copy that enables
       the PIM set. The next capture
       presents zero samples with ``scan_mode`` high until 136 sample
       cycles after its trigger. Both of its sets must match the case,
       because the capture SRAMs keep the samples of the capture before.
       Then a whole capture and solve from cleared R runs with
       ``scan_mode`` high and ``THRESH`` at 31. Every R word and the u
       column then stay zero, so both links must receive 16 words of zero
       with cause 0. Last, with ``BETA`` at 1.0 (0x10000), ``THRESH`` at 31
       and the PIM set only, a capture of small basis terms from cleared R
       is followed by a capture of zero basis terms and then by one more in
       scan mode. Its set must equal the set before it word for word (see
       Scan-mode repeat).
     - R6, R9
   * - ``smp_reset``
     - A sample reset while a capture runs, with the actuator link stalled
       at word 7 of its set. Valid stays low in the reset, and triggers in
       the reset are ignored. After the release the set is sent again from
       word 0 and must match, and the aborted capture gives no solve. A
       second sample reset comes after the next capture has reached the
       core. The link must send its last set again, the solve must go on,
       and its set must follow and match its read-back buffers.
       ``CAPTURE_PHASE`` shows that the NCO restarted at the release. The
       second sample reset meets a copy of ``CTRL.ARM`` from 0 to 1, so an
       ``obs_trigger`` during the solve that goes on must be refused and
       counted. A third sample reset comes one sample cycle after the last
       sample of a capture. The capture may be dropped or solved, the link
       must send its last set again, and the capture after it must be
       solved.
     - R6
   * - ``smp_reset_rows``
     - A DPD-only capture of the ``workload`` case with a sample reset at
       its sample 105. The forgetting pass of one set ends before the
       capture does, so the abort reaches the sequencer while it waits for
       the last sample. The capture must give no solve, ``STATUS`` must
       read 0 once the set of zeros is taken, and the next capture must give
       the case's set.
     - R6
   * - ``fab_reset``
     - A fabric reset during the second solve of the ``converge`` case,
       DPD set only, with ``irq`` high. ``irq`` drops and stays low. AHB
       reads in the reset return zero with OKAY, and a write has no effect.
       A read in the first fabric cycle after the release gets OKAY with
       zero or the reset value. Every fabric register is back at its reset
       value, and the solve in progress completes with the configuration it
       started with, so its set is sent and matches while the PIM link stays
       silent. An ``obs_trigger`` during a second fabric reset must be
       refused and counted, because the copies of the reset values follow
       the reset. The third capture, triggered once the configuration has
       been written again, must match the case.
     - R6, R17
   * - ``registers_triggers``
     - Reset values of every register, the width of every read-write field,
       writes to read-only and core registers, unmapped addresses, ERROR for
       every size other than 32 bits, back-to-back transfers including a
       read right after a write, idle and unselected transfers,
       ``CONFIG_PENDING``, ``obs_trigger`` ignored while ``CTRL.ARM`` is
       clear, a capture started by a ``TRIGGER`` write, five triggers
       refused while busy and counted in ``TRIG_BUSY_COUNT``, the read-back
       buffers, ``SOLVE_CYCLES``, ``irq`` against ``IRQ_ENABLE`` and
       write-1-to-clear, and ``obs_trigger`` held high, which must start a
       new capture once the solver is idle. Two more DPD captures test the
       limits. The first runs with ``BETA`` at 0 and ``THRESH`` at 31 and
       must give the set of cleared R. During it ``IRQ_STATUS.DPD_DONE`` is
       written with 1 in every fabric cycle, and ``irq`` must be high for
       exactly one cycle. The second runs with ``THRESH`` at 0, is started
       by two ``TRIGGER`` writes two fabric cycles apart, and must give one
       solve, the small-diagonal cause, ``IRQ_STATUS.DPD_SINGULAR``, no set
       on the link and ``DPD_NEWEST`` unchanged. Last, ``obs_trigger`` is held
       high with both sets disabled, and ``SOLVE_COUNT`` is read over and over
       until it passes 256. A capture without a set need not count, but the
       count must never go down, and no link may offer a word.
     - R5, R9
   * - ``pim_busy``
     - The first capture of the ``converge`` case, PIM set only, with the
       canceller holding ready low. An ``obs_trigger`` and a ``TRIGGER``
       write are made with the solved set waiting and no word taken, after
       20 us more of ready low, after the canceller has taken five words,
       and with word 15 offered and not taken. Each pair must add two to
       ``TRIG_BUSY_COUNT`` and leave ``BUSY`` low and ``SOLVE_COUNT`` as it
       was. Once word 15 is taken, the second capture is accepted and must
       match the case, so its target was rebuilt with the whole first set.
       Last, ``obs_trigger`` is held high across the end of the third solve
       with ready low for 25 us. No capture may start in that time, and one
       must start within 2 us of word 15 being taken.
     - R14
   * - ``core_reset_pim``
     - The canceller takes the first ``converge`` set in full, PIM set
       only, and a core reset is pulsed alone with ready low. The PIM link
       must then offer a set of zeros with ``PIM_PENDING`` set, and
       triggers are refused and counted while it waits and while its word
       15 is offered, as in ``pim_busy``. A second core reset comes after
       the canceller has taken five words of the next set, and the set of
       zeros must again follow from word 0. The capture after it must give
       the case's first set, because its target is rebuilt with zeros. The
       actuator link must stay silent.
     - R15
   * - ``smp_reset_pim``
     - Two ``converge`` captures, PIM set only, fill the PIM R and u, and
       the canceller takes both sets. A sample reset alone must be followed
       by a set of zeros instead of the held set, with triggers refused and
       counted as in ``core_reset_pim``. A capture of the case's first
       samples must then give the case's first set again, which holds only
       if R, u and the held set were all cleared.
     - R16
   * - ``reset_copy``
     - Configuration copies across a reset of each clock alone. A core reset
       with ``BETA`` 0, ``THRESH`` 31 and the DPD set only. ``CONFIG_PENDING``
       reads 1 in the reset, and two ``workload`` captures after it must
       both give the set of cleared R with no PIM word. A core reset with
       ``THRESH`` 0 and ``obs_trigger`` held high for 40 core cycles of the
       clear pass. Those triggers must be counted and start no capture, and
       the next capture must have the small-diagonal cause. A sample reset
       with ``NCO_FREQ`` at 0x01234567. ``CONFIG_PENDING`` reads 1 in the
       reset, a ``TRIGGER`` write made in the reset must start no capture,
       and a capture 200 sample cycles after the copy must show
       ``CAPTURE_PHASE`` of ``NCO_FREQ`` times the cycles since the
       release, less 0 to 64. A fabric reset with ``NCO_FREQ`` 0, followed
       six fabric cycles after the release by a ``TRIGGER`` write while
       ``CONFIG_PENDING`` still reads 1, which must be refused and counted.
       A fabric reset with all four registers away from their reset values,
       after which two captures by ``TRIGGER`` must solve both sets without
       a cause (``THRESH`` 10) and show the same ``CAPTURE_PHASE``
       (``NCO_FREQ`` 0).
     - R17
   * - ``reset_link``
     - The actuator link sends the ``workload`` set with ready high. A
       sample reset is asserted 20 ps before the rising edge that transfers
       word 2, then word 9, then word 15, and each is released between clock
       edges. Every word taken, also in the cut sets, must match the case,
       and the transfer edge check must hold. The link must be silent from
       the sixth falling edge after each assertion to the release, and after
       the last release the whole set must arrive from word 0. Then both
       links offer word 0 with ready low, ``scan_mode`` is raised, and a
       sample reset is asserted. Because scan mode bypasses every stage of
       the reset synchronizers, both valids must be low one rising edge
       after the assertion. After the release and ``scan_mode`` low, the
       actuator set and a set of zeros must follow from word 0.
     - R18
   * - ``reset_sync_edge``
     - Only with ``reset_edge_tb``. The ``reset_link`` sequence, then a
       core, a fabric and a sample reset, each asserted and released at a
       time unrelated to any clock. Every watched net must change at least
       twice, and only at an edge of its own clock.
     - R18
   * - ``nco_sync``
     - Captures with both sets disabled. After an ``NCO_FREQ`` write
       between captures exactly one sample must be marked, and a capture
       1,000 cycles after the mark must show ``CAPTURE_PHASE`` of the word
       times the cycles since the mark. A second word written 30 cycles
       into a capture must be marked only after the last sample of that
       capture, which must still show the first word's phase, and the next
       capture must show the second word's phase from the new mark. A
       sample reset must mark every sample from the fourth edge after its
       assertion to its release, and the marks must end within eight cycles
       of the release. The capture after it must show the phase from the
       last mark. No mark may fall inside a capture, a mark outside the
       reset lasts one cycle, and 2,000 cycles without a write give no
       mark. Last, a PIM capture at the second word with ``THRESH`` 0 must be
       singular, so the canceller's set stays zero. ``NCO_FREQ`` 0 alone
       must then restart the phase at zero and clear the PIM R, so the next
       capture gives the ``workload`` set of cleared R.
     - R19

   * - ``nco_phase``
     - The five captures of the ``nco_phase`` case, PIM set only, each
       triggered at a known count after a restart mark (see Captures at a
       non-zero NCO phase). Every PIM word on the link, the ``STATUS``
       cause, ``CAPTURE_PHASE``, one mark for each new word and no refused
       trigger.
     - R2, R19
   * - ``limits``
     - The ``beta_limit`` case with both sets, then after a core reset the
       ``product_limit`` case with the PIM set only (see Cases at the
       limits). Every word sent, ``PIM_NEWEST`` after the singular set, the
       ``STATUS`` causes, ``BETA`` read back as 0x1FFFF and
       ``IRQ_STATUS.PIM_SINGULAR``.
     - R8
   * - ``core_reset_irq``
     - 17 core resets with ``IRQ_ENABLE`` at 0x3F. Before each reset one
       capture runs to its end, with both sets before the first reset and
       with no set before the others, so ``IRQ_STATUS`` must read 0x23 and
       then 0x20 with ``irq`` high. A write of 0x3F must clear it and drop
       ``irq``. The reset is asserted 50 ps to 850 ps after a rising edge of
       ``fab_clk``, in 50 ps steps, and held for 12 fabric cycles. ``irq``
       must stay low from the clear on, and ``IRQ_STATUS`` must read zero
       once core reads answer OKAY again and once the solver is idle.
     -
   * - ``core_reset_first_read``
     - A ``SOLVE_COUNT`` read is cut by a core reset held over two core
       edges, asserted one to three fabric cycles after its address phase in
       0.2 ns steps (34 points). The cut read must end with ERROR, or with
       OKAY and its own value. The bench then waits for the core with writes
       to ``STATUS`` alone, takes the set of zeros, starts a DPD capture and
       reads ``STATUS`` 400 core cycles later. That first read after the
       reset must give 0x00000001 (``BUSY``) after 5 wait states, and no
       trigger may have been refused.
     - R9
   * - ``core_reset_read``
     - A capture with both sets disabled makes ``SOLVE_COUNT`` 1, and a
       ``SOLVE_COUNT`` read then meets a core reset held over four core
       edges. The reset is asserted 0.05 ns to 16.65 ns after the read's
       address phase edge in 50 ps steps (333 points), which covers its five
       wait states. Every OKAY must carry 0x00000001 after 5 wait states,
       and an ERROR must end by the fourth fabric edge after the assertion.
     - R9

Finding R1 is covered by the bit-exact comparison of every run. The DPD and
PIM sets of a case do not depend on each other, so runs that need only one
set enable only that one and compare only its words. The
canceller's set is the same whenever the bench takes every PIM set in full,
so the PIM words stay valid in the ``converge`` run with random ready.

Several checks write two configuration registers two fabric cycles apart
(``THRESH`` then ``CTRL``, ``BETA`` then ``THRESH``). The second write lands
while the copy of the first is in progress, so it must be collected into the
next copy, as the interface specification states under Configuration.

A ``TRIGGER`` write made during a sample reset reaches the sample clock
after the release, and the interface specification does not count a refused
trigger while the capture FIFO is still in reset. ``reset_copy`` therefore
requires only that such a write starts no capture. The fabric reset part
counts the refusal exactly, and it runs with ``NCO_FREQ`` 0 so that no NCO
restart refuses the trigger for another reason.

The checks with ``scan_mode`` high raise it only while every reset input is
high and ``scan_en`` is low. The reset synchronizers then pass a high input
either way, so the only effect is that the SRAM write enables are held off.
The capture-window check relies on a core reset leaving the capture SRAMs as
they are, since the interface specification lists what the core reset clears
and the samples are not among them. The whole-capture check relies on the
specification's placement of R and u in the R SRAMs, with the diagonals in
registers.

Captures at a non-zero NCO phase
--------------------------------

The ``nco_phase`` case rotates the PIM basis at five frequency words. The
starting phases lie in each of the four quadrants, at least an eighth of a
quadrant from its edges. ``NCO_FREQ`` is an unsigned 32-bit increment, so
the largest value that the register allows is 0xFFFFFFFF. Capture 5 uses
0xFFABCDEF, within 0.13% of it, with every byte non-zero. That word carries
through all 32 bits of the phase accumulator at every sample, and it still
turns the phasor by about a sixth of a turn over the capture, so the rows
of one capture see different rotations.

.. list-table::
   :header-rows: 1

   * - Capture
     - ``NCO_FREQ``
     - Edges after the mark
     - Phase of sample 0
     - Quadrant
     - PIM R
   * - 1
     - 0x05355555
     - 400
     - 0x235554D0
     - 0
     - Cleared (restart)
   * - 2
     - 0x2E8BA2E9
     - 404
     - 0x745D17B4
     - 1
     - Cleared (restart)
   * - 3
     - 0x9C4F1A37
     - 404
     - 0xACD55ECC
     - 2
     - Cleared (restart)
   * - 4
     - 0x9C4F1A37
     - 14,404
     - 0xD2BEFE9C
     - 3
     - Scaled by ``BETA``, same mark as capture 3
   * - 5
     - 0xFFABCDEF
     - 219
     - 0xB7F92B75
     - 2
     - Cleared (restart)

The model clears the PIM R at the first capture after each new word, as the
RTL must after every restart, and the generator stops if the two disagree.
Each residual is made with the set that the canceller held, rotated at the
phase of its sample. All five sets are good and match the model word for
word, and each ``CAPTURE_PHASE`` read matches the table.

On a copy of the RTL in which the sine and cosine generator is never
started for the next PIM sample (mutant 94 of the draw with ``--seed 2``),
``nco_phase`` fails at the first capture with all 16 words wrong, for
example::

    BENCH FAIL at 22225.154 ns: PIM set 1 word 0: 0xffe700076, expected 0x0002c0257 (case nco_phase capture 1)

The ``workload`` run passes on that copy, because at a zero phase every
phasor is the same.

Cases at the limits
-------------------

Two cases reach limits that the other cases never reach. The model's limit
counters (see the reference model) show what each capture reaches, and the
generator stops if a case no longer reaches its limit.

.. list-table::
   :header-rows: 1

   * - Case and capture
     - Stimulus
     - Limit reached in the model
     - ``STATUS`` cause
   * - ``beta_limit`` 1 and 2
     - ``BETA`` 0x1FFFF, the largest 17-bit value, both sets at -3 dBFS
     - None
     - 0 for both sets
   * - ``beta_limit`` 3
     - As above
     - 164 rotated R words and 3 scaled R words of the DPD set saturate on
       the positive side
     - 0 for both sets, both sent
   * - ``product_limit`` 1
     - PIM basis terms 1 and 2 equal term 0 plus independent signals at
       -50 dBFS, true set +8.0 and -8.0 on them
     - None
     - 0, sent
   * - ``product_limit`` 2
     - As above with +30.0 and -30.0
     - One back-substitution product saturates positive and one negative,
       in row 0. Their sum, the coefficients and every R word stay in range
     - 4 (saturation), not sent

The saturation cause of ``product_limit`` capture 2 therefore comes from
the products alone, and ``PIM_NEWEST`` must still hold the set of capture 1.
Both cases pass on the RTL of this checkout.

Scan-mode repeat
----------------

The last part of ``core_reset`` needs a set whose words depend on R words
that processor 0 holds, with an expected result that needs no reference
model. The bench makes the samples itself with a linear congruential
generator. Basis terms 0 and 2 are random in -64 to 63, terms 1 and 3 are
16 times them plus a value in -16 to 15, and the residual is term 0 plus j
times term 2, with a little noise. In the reference model the diagonals
then lie between 554 and 2,355, and the R words next to the diagonal in the
odd columns, which processor 0 holds, are above 2**15.

The second capture has zero basis terms, so every boundary cell sees
x = 0 and gives s = 0, and every entry that an internal cell passes down
stays zero. The boundary formula with x = 0 returns every diagonal below
2**13 unchanged, while c is not exactly 1.0 for about 40% of them. This was
found by evaluating the formula for every 23-bit value, and 8,192 is the
first value that it changes. The second capture therefore
scales R and u by c and leaves the diagonals as they are. The third capture
uses the same samples, because the capture SRAMs keep them in scan mode,
and ``BETA`` 1.0 leaves every word as it is. With every SRAM write held
off, its solve sees the state of the second capture again and must give
the same set. A write of processor 0 that got through would scale its R
words by c once more.

The same samples were run through the reference model's functions for 20
seeds of the generator, with the writes of processor 0 let through in the
third capture. Every seed kept the diagonals below 2**13 and gave good sets,
and every seed changed some words of the third set (11 of 16 for the seed
that the bench uses).

Core reset and the register interface
-------------------------------------

``core_reset_irq``, ``core_reset_first_read`` and ``core_reset_read`` sweep
the time at which a core reset is asserted, because each fault that they
target shows only where the reset falls close to an edge of a handshake.

An event toggle that a core reset moves must not reach ``IRQ_STATUS``. The
fabric side blocks events two fabric edges after the assertion, so a
toggle that changes within about one core cycle of the fabric edge before
the assertion could still be taken. ``core_reset_irq`` prints, for each
point, the time of the first core edge after the assertion, measured from
the fabric edge. The bench's clocks are rounded to whole picoseconds (core
1.112 ns, fabric 3.334 ns), so the phase of the core clock moves by about
2 ps per fabric cycle and each point sees a different phase.

A read cut by a short core reset must leave no step of the handshake
behind in the core, and the read data must not be reloaded by the reset
while the fabric side may still return it. ``core_reset_first_read`` waits
for the core with core register writes, which give ERROR while the core is
blocked and start no handshake, so that its ``STATUS`` read is the first
read after the reset.

``core_reset_irq`` and ``core_reset_read`` rely on a capture with both sets
disabled counting as a solve and giving ``SOLVE_DONE``. This RTL does so,
but the interface specification leaves it open (see Not covered), and a
design that did not count such captures would fail both tests.

The tests were run on the RTL of commit 4fbbd16 and on a copy of it with
``qrd_regs.sv`` of commit 5ad0efb, from before the register interface
fixes. The figures are those of the two sign-off runs that hold the tests.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Points
     - Failed, commit 5ad0efb
     - Failed, commit 4fbbd16
     - Failure on commit 5ad0efb
   * - ``core_reset_irq`` (``registers_triggers``)
     - 17
     - 11
     - 0
     - ``irq`` high at the third fabric edge after the assertion.
       ``IRQ_STATUS`` reads 0x23 after the first reset and 0x20 after the
       others. The points that pass are those at which the first core edge
       comes more than 1.1 ns after the fabric edge.
   * - ``core_reset_first_read`` (``registers_triggers``)
     - 34
     - 21
     - 0
     - ``STATUS`` reads 0x00000000 after 4 or 5 wait states, at points from
       4.1 ns to 9.5 ns after the address phase edge, with passing points
       between them. Every cut read ends with ERROR on both RTLs.
   * - ``core_reset_read`` (``fab_reset``)
     - 333
     - 55
     - 0
     - OKAY with 0x00000000 after 5 wait states, at every point from
       10.05 ns to 12.40 ns after the address phase edge and at seven later
       points up to 13.15 ns. The reads that meet an earlier reset end with
       ERROR (200 points) on both RTLs.

``fab_reset`` and ``registers_triggers`` themselves pass on both RTLs.

Reset edges
-----------

``tb/reset_edge_tb.sv`` instantiates the testbench as ``bench`` and watches
the synchronized resets of the design by their hierarchical names. Each of
them drives synchronous resets, and each clock-gate override in the design
is the inverse of one of them, so an override changes only where its reset
does. A change must fall in the same time step as a rising edge of the
net's own clock. The watch marks itself present in the bench, which
otherwise refuses to run ``reset_sync_edge``, and the test fails any net
that changed fewer than twice. A renamed net stops the build.

.. list-table::
   :header-rows: 1

   * - Clock
     - Nets under ``bench.dut``
   * - core
     - ``core_rst_sync_n``; ``wr_half_rst_n`` of ``u_act_link.u_fifo``
       and ``u_pim_link.u_fifo``; ``rd_first_rst_n`` and ``rd_half_rst_n``
       of ``u_capture.u_fifo``
   * - smp
     - ``smp_rst_sync_n``; ``rd_first_rst_n`` and ``rd_half_rst_n`` of
       ``u_act_link.u_fifo`` and ``u_pim_link.u_fifo``;
       ``u_capture.u_fifo.wr_half_rst_n``; ``u_capture.core_rst_smp_n``
   * - fab
     - ``fab_rst_sync_n``; ``u_regs.core_reset_fab_n``;
       ``u_regs.smp_reset_fab_n``

Results
-------

All twelve runs of ``design.json`` pass on the RTL of this checkout with
Verilator 5.046 (sign-off design and bench checks on the bench of commit
166954b, 14 of 14 and 17 of 17 items, 83 s with the build and four cores).
The twelve runs simulated 40 us to 260 us each, 2,161 us together, and took
18.1 s of processor time together. The longest run, that of ``pim_busy``,
``core_reset_pim`` and ``smp_reset_pim``, took 2.3 s for 260 us.
``core_reset_read`` adds 165 us to the run of ``fab_reset``, and
``core_reset_irq`` and ``core_reset_first_read`` add 72 us to that of
``registers_triggers``.

On the bench of commit 4ee16a2 the runs simulated 1,925 us together and
took 18.8 s on a loaded machine, with 3.1 s for the longest run, that of
``config_race`` and ``limits``. ``nco_phase`` adds 116 us to the run of
``phase``, ``limits`` adds 165 us to that of ``config_race`` and
``smp_reset_rows`` 21 us to that of ``smp_reset``. Before these three tests
were added, the runs simulated 1,623 us together.
``reset_sync_edge`` under ``reset_edge_tb`` passes on the same bench, built
with the commands of ``scripts/reset_edge.sh``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``solve_cycles`` (workload run)
     - 35,428
     - 37,000
   * - ``SOLVE_CYCLES`` register (workload run)
     - 35,360
     -
   * - Lines of the RTL reached by the twelve runs (sign-off coverage check,
       1,707 of 1,717)
     - 99.4%
     - 90%
   * - Branches of the RTL reached by the twelve runs (sign-off coverage
       check, 808 of 814)
     - 99.3%
     - 90%

The coverage check gave these figures on the benches of commits 1ca802d
and 4ee16a2. Before the ``nco_phase`` and ``limits`` tests it gave 99.2% of
lines and 98.9% of branches. Among the six branches still not reached are the saturation of a
back-substitution sum in ``qrd_backsub`` and both sides of the 24-bit
saturation in ``qrd_basis``, which no case reaches.

In the sign-off runs of runs release_1_0 (commit 3a83817),
signoff_third (commit 851254b) and signoff_fourth (sign-off at commit
b0a7439), all of RTL c3f4727, the bench passed 17
of 17 items, coverage and the mutant check passed with 28
of 30 mutants caught in all modules and 14 of 20 in control logic, and the
gate-level simulation passed 24 of 24 items: every bench run on the
synthesized and on the final netlist.

The saturation flag of the back-substitution products is reached only by
``product_limit``. The ``config_race`` run sees the new ``BETA`` take effect at the capture after
the one whose trigger it met. In the ``smp_reset`` run the capture cut by a
sample reset one cycle after its last sample is solved. The ``STATUS`` read
that meets a core reset in the ``core_reset`` run ends with ERROR after five
wait states. A capture with both sets disabled counts in ``SOLVE_COUNT``.
The ``TRIGGER`` write made in a sample reset in ``reset_copy`` is refused
and counted.

The checks were seen to fail on bad input. With one bit of one DPD word
changed in a copy of ``tests/cases/workload/expected.hex``, the workload run
ends with::

    BENCH FAIL at 39248.354 ns: DPD set 1 word 5: 0x000080014, expected 0x000080015 (case workload capture 1)

Each check on configuration copies, limits, scan mode and resets was also
seen to fail on a copy of the RTL with one fault of the kind it targets.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Run
     - First failure
   * - Sample-clock copy started again while one is in progress
     - ``registers_triggers``
     - ``STATUS.BUSY`` 0 after ``obs_trigger``, because ``ARM`` from the
       second write was lost
   * - Core copy loaded whenever no request is pending
     - ``fab_reset``
     - DPD set 3 differs from the case, and the PIM link offers a word
   * - A clear of ``IRQ_STATUS`` wins over a new event
     - ``registers_triggers``
     - ``irq`` high in 0 cycles, expected 1
   * - ``THRESH`` ignored (10 used)
     - ``registers_triggers``
     - No small-diagonal cause with ``THRESH`` 0
   * - DPD R scaled in a capture with both sets disabled
     - ``converge``
     - DPD set 2 differs from the case
   * - ``scan_mode`` does not hold the SRAM writes off
     - ``core_reset``
     - No DPD set after the capture of zero samples
   * - ``scan_mode`` does not hold the PIM SRAM of processor 1 off
     - ``core_reset``
     - PIM words not zero after the solve with writes held off
   * - ``scan_mode`` does not hold the PIM SRAM of processor 0 off
     - ``core_reset``
     - PIM word 0 of the capture in scan mode differs from the set before
   * - Link FIFO write half never reports its reset
     - ``converge``
     - No set sent again after the sample reset
   * - No first ERROR cycle for a read that meets a core reset
     - ``core_reset``
     - No response after 300 fabric cycles
   * - No PIM clear after a change of ``NCO_FREQ``
     - ``phase``
     - PIM set 3 differs from the case
   * - A finished set written to both links' ``NEWEST`` buffers
     - ``converge``
     - ``DPD_NEWEST`` holds PIM words
   * - A PIM set that waits or is being sent does not hold triggers off
     - ``pim_busy``, ``converge``
     - ``TRIG_BUSY_COUNT`` rises by 1, not 2, with the set waiting, and
       ``BUSY`` is high
   * - The PIM R is scaled, not cleared, after an NCO restart
     - ``smp_reset_pim``, ``phase``
     - PIM set 3 differs from the case
   * - The held PIM set is kept through a sample reset
     - ``smp_reset_pim``
     - PIM set 3 differs from the case
   * - The held PIM set is kept through a core reset
     - ``core_reset_pim``
     - Word 0 of the set after the first core reset differs from the case
   * - The actuator link data register clears at once on the raw sample
       reset
     - ``reset_link``
     - DPD word 2 changed before its transfer edge (data zero, valid high)
   * - The core copy does not run again after a core reset
     - ``reset_copy``
     - ``CONFIG_PENDING`` 0 during the core reset, then PIM words with
       ``PIM_EN`` clear
   * - Triggers are not held off until the copies after a reset are done
     - ``reset_copy``, ``fab_reset``
     - The ``TRIGGER`` write after the fabric reset, and ``obs_trigger``
       in the fabric reset, are not counted and start a capture
   * - The sample copy of ``NCO_FREQ`` loads during a capture
     - ``nco_sync``
     - ``pim_nco_sync`` marks sample 37 of the capture in progress
   * - The reset synchronizers keep their new stages in scan mode
     - ``reset_link``
     - ``act_coef_valid`` and ``pim_coef_valid`` still 1 one edge after a
       sample reset in scan mode
   * - The reset synchronizers never reset in scan mode
     - ``reset_link``
     - As above
   * - The NCO restart never reaches the core (``restart_toggle`` held)
     - ``nco_sync``
     - PIM set 1 after ``NCO_FREQ`` 0 differs from the case

The tests of the second review were also run on the RTL from before its
changes. Those that target a change fail there as follows. ``pim_busy``
passes, because its rule was already in place. The cuts of ``reset_link``
pass as well, because an RTL simulation applies every synchronous reset at a
clock edge, and only its scan-mode part fails, for want of the set of
zeros.

.. list-table::
   :header-rows: 1

   * - Run
     - First failure on the RTL before the second review's changes
   * - ``core_reset_pim``
     - PIM link: word 0 not offered within 5000 ns (no set of zeros)
   * - ``smp_reset_pim``
     - PIM link: the first set after the sample reset is not a zero set
   * - ``reset_copy``
     - ``STATUS.BUSY`` is 1 after ``obs_trigger`` high in the clear pass.
       The trigger was accepted in the clear pass, and the solver then
       stayed busy for more than 50 us. The ``TRIGGER`` write after the
       fabric reset is not counted either.
   * - ``reset_sync_edge``
     - ``u_regs.smp_reset_fab_n`` changed 1.634 ns after the last edge of
       its clock, at the first cut of the actuator link. Every watched net
       changes away from an edge at every assertion that reaches it, 58
       failures in all.
   * - ``reset_link``
     - PIM link: word 0 not offered within 5000 ns (no set of zeros before
       the reset in scan mode)
   * - ``nco_sync``
     - No ``pim_nco_sync`` mark after an ``NCO_FREQ`` write. That RTL has
       no such port, and the bench connects its ports by name, so the
       signal stays low.
   * - ``converge``
     - PIM zero sets after the sample reset is 0
   * - ``fab_reset``
     - ``TRIG_BUSY_COUNT`` after ``obs_trigger`` in the fabric reset is 0

Mutant check
------------

The sign-off mutant check was run with the default draw and with
``--seed 2``. The last row is the bench of this checkout, and the figures
of the earlier benches are given for comparison. You can run the check
alone with ``signoff run signoff/fluke_qrd.toml --only mutants``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - Default, earlier bench
     - 25
     - 13
   * - Default
     - 28
     - 15
   * - Seed 2
     - 28
     - 17
   * - Default, with the second review's RTL and tests (bench of commit
       55812ca)
     - 28
     - 14
   * - Default, with the ``SOLVE_COUNT`` part of ``registers_triggers``
       (bench of commit 0457f81)
     - 28
     - 15
   * - Default, with the scan-mode repeat of ``core_reset`` as well
       (bench of commit 6b6d0d2)
     - 28
     - 16
   * - Seed 2, bench of commit e39a264
     - 28
     - 17
   * - Default, with ``nco_phase`` and ``limits`` (bench of commit 1ca802d)
     - 28
     - 16
   * - Seed 2, with ``nco_phase`` and ``limits`` (bench of commit 1ca802d)
     - 28
     - 18
   * - Default, with ``smp_reset_rows`` as well (bench of commit 4ee16a2)
     - 28
     - 16
   * - Seed 2, with ``smp_reset_rows`` as well (bench of commit 4ee16a2)
     - 29
     - 18
   * - Default, with ``core_reset_irq``, ``core_reset_first_read`` and
       ``core_reset_read`` as well (bench of commit 166954b)
     - 28
     - 16

With the second review's RTL and the bench before its tests, the default
draw gave 13 control mutants. The tests added two catches: the scan-mode
part of ``reset_link`` catches a reset synchronizer of the PIM link FIFO
that never resets in scan mode, and the last part of ``nco_sync`` catches an
NCO restart that never reaches the core.

Bit 8 of ``SOLVE_COUNT`` stuck at 0 at the input of its increment
survived the default draw on the bench of commit 55812ca. The last part of
``registers_triggers`` now catches it. On a copy of the RTL with that
fault, the count read 256 and then 1, and the run failed with
``SOLVE_COUNT went down from 256 to 1``. The part reaches bit 8 only
because this RTL counts a capture with both sets disabled as a solve. A
design that did not count them would still pass, since the interface
specification leaves it open, and the part would then say nothing about
bit 8. 256 solves of one set would take about 5 ms of simulated time,
which does not fit the bench's time budget.

The ``scan_mode`` hold-off of the PIM SRAM of processor 0, stuck open,
survived the default draw on the benches of commits 55812ca and 0457f81.
Processor 0 holds no word of the u column, so the capture in scan mode from
cleared R gives zero coefficients whatever it writes. The scan-mode repeat
at the end of ``core_reset`` now catches it. On a copy of the RTL in which
only that SRAM ignored ``scan_mode``, 11 of the 16 words of the repeated set
differed from the set before, as the reference model gives for that fault.

On the bench of commit 6b6d0d2 the default draw leaves six survivors: two
over all modules (the held ``x_limit`` of processor 0 and the ``trig_req``
clear condition) and four in control logic (the core read address,
``since_entry``, ``smp_cfg_loaded`` and the core ready wait). They are
described below with the survivors of the other draws. The check took
515 s with three cores.

On the benches of commits 1ca802d, 4ee16a2 and 166954b the default draw
leaves the same six survivors (numbers 8, 22, 100, 101, 104 and 107), and
took 429 s, 433 s and 514 s with four cores. The register interface tests
of the bench of commit 166954b catch none of them, and the draw with
``--seed 2`` was not run on that bench. The draw with ``--seed 2`` leaves four, two over all modules (21, the
reset of the diagonal registers, and 25, ``done_seen`` of the sequencer
inverted) and two in control logic (98, the reset of the accumulate tags,
and 109, the clear condition of the core ready count inverted). It took
442 s. On the bench of commit e39a264 the same draw had also left 94, the
start of the sine and cosine generator for the next PIM sample stuck at 0,
which the run of ``phase`` and ``nco_phase`` now catches (see Captures at a
non-zero NCO phase).

``done_seen`` of the sequencer inverted (25 of the draw with ``--seed 2``)
survived both benches until ``smp_reset_rows`` was added. The forgetting
pass of one set is shorter than a capture, so the sequencer waits for the
capture's last sample, and with the flag inverted it starts the rows at
once and no longer sees an abort. On the bench of commit 4ee16a2 the draw
with ``--seed 2`` catches it in the run of ``smp_reset`` and
``smp_reset_rows`` and leaves three survivors (21, 98 and 109), in 422 s.
On a copy of the RTL in which the sequencer reads the flag inverted,
``smp_reset_rows`` fails with::

    BENCH FAIL at 20844.878 ns: STATUS 0x00000001: solver not idle after 20000 ns

and ``smp_reset``, ``phase`` and ``workload`` pass.

These survivors of the draws are left, and no test at the ports can
catch them:

- The clear condition of the ``trig_req`` handshake inverted. The request
  then lasts one fabric cycle (3.333 ns), which is longer than a sample
  period, so the synchronizer still takes it and the sample side makes
  exactly one trigger of it. The next request still waits until the
  acknowledge has fallen. The handshake only ends sooner, so two
  ``TRIGGER`` writes close together are merged less often, which the
  interface specification allows, and refused triggers are counted as
  before.
- The held value of the saturation flag of processor 0 (``x_limit``)
  forced to 1. Back-substitution reads the flag only with a product
  result, eight cycles after it sends the product, which is the cycle
  right after the processor has written the flag. No R write-back shares the
  processor in the solve phase, so no product is delayed and the held
  value is never read. ``product_limit``, which saturates products on both
  processors, does not change this. A copy of the RTL with the held value
  forced to 1 on both processors passes ``limits``, ``singular`` and
  ``workload``. A copy in which the flag never rises fails ``limits``,
  because the set of capture 2 is then sent and ``PIM_NEWEST`` no longer
  holds that of capture 1, and it passes ``singular``.
- The address of a core read loaded again in the later steps of its
  handshake. The fabric side holds the address from the address phase
  until the acknowledge, and the slave keeps ``ahb_hreadyout`` low until
  then, so no other address phase is taken and the address cannot change.
- The value that the sequencer's ``since_entry`` takes at the start of the
  rows. It only decides when the last row has drained, and the next row
  entry sets it to 0 again. Every enabled set gives 125 rows, and the
  second row is ready within 63 cycles of the first, so a start value that
  is too large (64 in place of 0 in the default draw) is always
  overwritten. One that is too small could show only in a capture without
  rows, as up to 323 core cycles more before the solver is idle, and the
  specification gives no time for such a capture.
- The eight core cycles that the core ready flag waits after the clear
  pass, in two forms. With the wait cut to one cycle the flag still rises
  only after the clear pass, and the interface specification asks only
  that accesses get ERROR until the flag reaches the fabric clock.
- The reset of the diagonal registers and the reset value of the core copy
  of ``NCO_FREQ``. The clear pass rewrites every diagonal, and the copy of
  the configuration lands during the clear pass, before any capture can
  start.
- The reset of the accumulate tags in the basis unit, which flush
  themselves within four cycles of any core reset.
- ``smp_cfg_loaded`` in ``qrd_regs`` held at 1. After a sample reset the
  set of zeros holds triggers off until the canceller takes its word 15,
  which is at least 40 sample cycles after the release. The sample copy
  needs only a few fabric cycles after the release, so it lands before
  that. The flag of the copies that follow a reset, which a capture also
  needs, rises within three fabric edges of the assertion and falls only
  once the sample copy has been acknowledged. Its synchronizer in the
  sample clock reads 0 for two cycles after the release, but so does that
  of the core's idle flag, which has the same reset. ``obs_trigger`` is
  ignored until then as well, because the copy of ``CTRL.ARM`` returns to
  0 in the reset.


Four-state reset simulation
---------------------------

``scripts/reset_x.sh`` compiles the RTL files listed in ``design.json``, the
SRAM model ``sim/fakeram7_128x64.sv`` and ``tb/reset_x_tb.sv`` with Icarus
Verilog 13 (``iverilog -g2012``) and runs the simulation with ``vvp``. Every
flip-flop, latch and SRAM word starts unknown. Every input is driven to a
known value, and ``scan_en`` and ``scan_mode`` stay low throughout. The three
resets are held for 16 fabric cycles and released in the order fabric,
sample, core. From the ninth cycle after the release of its domain's reset,
the following outputs are checked at every falling edge of their clock until
600 core cycles after the core reset release:

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - smp
     - ``act_coef_valid``, ``act_coef_index``, ``pim_coef_valid``,
       ``pim_coef_index``
   * - fab
     - ``ahb_hreadyout``, ``ahb_hresp``, ``irq``

A few register reads and one write are made after the clear pass. The
script prints its progress and ends with ``RESET_X PASS``, or with
``RESET_X FAIL`` and exit status 1 when an output is unknown, the
compilation fails or a file is missing. It writes into ``build/reset_x``.
You can give it another checkout as its argument, for example a copy with
one fault::

    scripts/reset_x.sh /path/to/copy

The script passes on the RTL of this checkout. It was also run on a copy in
which the four synchronous resets of the sample-clock half of
``qrd_coef_link`` were made never true. That copy fails as it should::

    UNKNOWN act_coef_valid = x at 81.650 ns
    UNKNOWN act_coef_index = xxxx at 81.650 ns
    ...
    reset_x: a control output is unknown after its reset
    RESET_X FAIL

Cell latency
------------

The two latency bounds of the architecture are measured on the cells
themselves, because the sign-off bench sees only the ports of the block.
``make check-latency`` runs ``scripts/cell_latency.sh``, which compiles
``tb/cell_latency_tb.sv`` with ``qrd_boundary``, ``qrd_rotate``, their
package, clock gate, reciprocal square root and SRAM wrapper (the files of
``design.json``) and the SRAM model in Icarus Verilog 13, and runs it with
``vvp``. ``make signoff`` runs it among its own checks.

The bench puts one register between the boundary cell's output and the
processor's operand inputs, because ``qrd_sequencer`` loads
``rot_opr_c`` and ``rot_opr_s`` from that output in the same way. The
boundary-cell latency counts the clock edges from the edge that takes a
ROTATE command to the edge at which the processor's own parameter copy
holds the new c and s. It is measured with the processor reading on even
and on odd cycles after the command (16 and 15 edges). A processor takes
its copy only in the cycle after one of its reads, so the larger count is
the figure. The internal-cell
latency counts the edges from the SRAM read of an R word to the later of
x' in the output register and the write of R'. The script prints both
figures and fails when one is above its limit, when a figure is missing or
when the compilation fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``boundary_latency_cycles`` (13 edges to the boundary output, one to
       the operand register, one or two to the processor's copy)
     - 16
     - 17
   * - ``internal_latency_cycles`` (x' after 5 edges, R' written after 7)
     - 7
     - 8

The check passes on the RTL of this checkout. ``BOUNDARY_LIMIT`` and
``INTERNAL_LIMIT`` override the limits, only to show that the check fails.
With the limits at 15 and 6, one cycle below the figures, it ends with::

    cell_latency: boundary-cell latency 16 cycles is above the limit of 15
    cell_latency: internal-cell latency 7 cycles is above the limit of 6
    cell_latency: a latency is above its limit
    CELL_LATENCY FAIL

Scan shift simulation
---------------------

``scripts/scan_shift.sh NETLIST [RECORD]`` checks scan shift through all
16 chains of a gate-level netlist. It traces each chain from its
``scan_out`` port back through buffers, delay cells and inverters to
``scan_in``, fails on a chain that mixes clocks, an undriven or
multiply driven net, a logic gate in the chain or a scan flip-flop on no
chain, and compares the order with the stitch record
(``build/flow/scan_chains.txt``) when one is given. It then simulates the
netlist in Icarus with the kit's cell models (flip-flop outputs delayed by
20 ps, since the clock tree has no delay there), ``scan_en`` and
``scan_mode`` at 1 and all three clocks at 10 ns. Zeros, then ones, then a
64-bit random burst per chain are shifted through every chain at once, and
every bit at each ``scan_out`` is compared, with its polarity, from the
chain's length on. An unknown counts as a mismatch. The script ends with
``SCAN_SHIFT PASS``, or with ``SCAN_SHIFT FAIL`` and exit status 1.

It passed on netlists written from the placed database, the clock tree's
database and the global route's database, which holds about 15,000 hold
delay cells on the scan paths (45,957 bits on 16 chains, about 5
minutes). The longest
chains are the two on ``smp_clk`` (1,269 and 1,268 flip-flops). It failed
as it should on copies of the placed netlist with one scan input cut, with
one flip-flop's scan enable tied low (2,857 unknown bits on one chain),
with an inverter added in a chain and the old chain table, with an empty
chain, with a truncated netlist and with a line missing from the record.
On the final netlists of runs signoff_second, release_1_0,
signoff_third and signoff_fourth, after detailed routing and the ECO, it
passed with 46,398 bits on the 16 chains. It does not check that
the SRAM writes stay off during shift.

Estimates
---------

The SRAM ``fakeram7_128x64`` has one timing view, a typical one, and
sign-off times it at SS and FF with the grade's SRAM derates (1.16 late and
0.90 early). Every slack, hold and clock-to-output figure of a path that
starts or ends at an SRAM pin, and the SRAMs' share of the power and IR
drop figures, is therefore an estimate. The gate-level and scan shift
simulations use the project's own behavioural SRAM model and no SRAM
timing.

Not covered
-----------

These behaviours are not checked by any run:

- The time that a capture with both sets disabled takes, and whether it
  counts as a solve.
- ``scan_en`` at 1. The scan shift simulation covers scan.
- The refusal of an ``obs_trigger`` whose sample 0 would be the sample
  just before a ``pim_nco_sync`` mark.
- Whether a ``TRIGGER`` write that reaches the sample clock while the
  capture FIFO is still in reset is counted.
- Saturation of a rotated value in the PIM set, of a row term in the
  basis unit (a DPD term, a PIM term after the NCO rotation or the rebuilt
  target), and of a back-substitution sum. ``beta_limit`` saturates rotated
  R words of the DPD set only, and ``product_limit`` keeps its sums in
  range.
- ``BETA`` after a fabric reset. The captures after it check the enables,
  ``THRESH`` and ``NCO_FREQ``, but their DPD words are not compared.
- The reset edge watch runs only under ``reset_edge_tb``, outside the
  sign-off bench, and sees the design in RTL simulation. It shows that each
  reset changes only at an edge of its clock, not that the paths behind it
  meet timing.
