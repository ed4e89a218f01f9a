Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it.
Each row gives the failing case that was shown, its severity, what changed
in the plan (or why nothing did), and the test or run that covers it. Run
names are those of the top-level testbench (``+test=NAME``) and of the
project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each R SRAM read on even cycles with the write-back six cycles after
       the read lands on the next read slot, so every update collides on
       the single port.
     - High
     - The x' products are computed in the first multiplier pass and R' in
       the second, and R' is written seven cycles after its read, on an odd
       cycle. The internal-cell latency becomes 7, within the bound of 8.
     - ``model/schedule.py --check`` (dependencies and port parity); bit-exact
       coefficient comparison in every bench run; ``make check-latency``
       (internal-cell latency measured as 7 cycles)
   * - R2
     - With the NCO phase restarted at every capture, a 10 MHz offset and
       triggers 40.05 us apart make two captures disagree by pi, and the
       solved set shrinks to about 0.1 of the true one.
     - High
     - The phase accumulator runs in the sample clock from the release of
       the sample reset, the phase of each sample is stored in ``cap3``, and
       a change of ``NCO_FREQ`` clears the PIM set's R at the next capture.
     - ``+test=phase``: two captures at an unaligned spacing with a non-zero
       frequency word, ``CAPTURE_PHASE`` difference checked;
       ``+test=nco_phase``: PIM words of five captures at known non-zero
       phases in every quadrant, one of them 14,404 samples after its
       restart with R scaled
   * - R3
     - The residual comes after the canceller, so solving on it gives the
       increment. With beta = 0.9 the canceller settles at half the true
       set (6 dB of cancellation); with beta = 0 it alternates between the
       true set and zero.
     - High
     - The basis unit rebuilds the target as the residual plus the estimate
       of the set that the canceller held during the capture, and no PIM set
       is delivered while a capture runs.
     - ``+test=converge``: three captures, each residual made with the set
       delivered after the capture before
   * - R4
     - With ready held low longer than one solve, words 0 to 3 of set A were
       already in the link FIFO when set B replaced the rest, so the
       actuator received A0 to A3 followed by B4 to B15.
     - High
     - Each link keeps the set being sent and the newest set. It finishes
       the set it has started, the newest follows from word 0, and a newer
       solve replaces only a waiting set and counts an overrun.
     - ``+test=overrun``: ready held low across two solves and released
       partway through a set
   * - R5
     - A configuration word sampled into the core clock while it changes
       gives a torn value, such as 0x1FFFFFFF between 0x0FFFFFFF and
       0x10000000, or a beta near 0 or 2.
     - Medium
     - Configuration reaches a core-clock copy (and a sample-clock copy of
       ``NCO_FREQ`` and ``CTRL.ARM``) through a handshake started in the
       fabric clock, and a capture samples the copy. The interface
       specification states which capture a write near a trigger reaches.
     - ``+test=config_race``; the crossing check of sign-off
   * - R6
     - A core reset alone, with the link FIFO holding four words, set the
       write pointer from 5 to 0 while the read side kept 1. The sample side
       then saw seven entries in a four-entry FIFO and sent stale words.
     - High
     - Each asynchronous FIFO is reset as a whole when either side's reset
       asserts, each half stays in reset until it has seen the other half's
       reset, and a link keeps valid low until both halves are out of reset.
     - ``+test=core_reset`` and ``+test=smp_reset``: each reset alone in
       mid-traffic, with a transfer in the first cycle after it ends;
       ``+test=smp_reset_rows``: a sample reset in the last samples of a
       one-set capture
   * - R7
     - Flip-flops behind a clock gate that is closed at power-up never see
       their synchronous reset, so the link valid outputs and ``irq`` stay
       unknown and a later resend can deliver 16 random words.
     - High
     - Every clock gate is open while its domain's reset is asserted.
     - ``scripts/reset_x.sh`` (four-state Icarus simulation); gate-level
       simulation from random and all-ones starts (sign-off ``gatesim``)
   * - R8
     - Only an exactly zero diagonal was treated as singular. A
       continuous-wave tone at half scale with 2 LSB of noise leaves
       diagonals down to about 20 LSB, and the set was sent with
       coefficients up to 15 in magnitude.
     - High
     - A set is singular when a diagonal is below a programmable fraction of
       the largest, when the capture carried no row energy, or when a
       coefficient saturates the output format. A singular set is reported
       and not sent.
     - ``+test=singular`` with the ``cw_tone``, ``muted`` and ``saturate``
       cases; ``+test=limits`` with the ``product_limit`` case (saturation
       from back-substitution products alone)
   * - R9
     - An access to core state during a core reset alone was never
       acknowledged, so ``ahb_hreadyout`` stayed low for the whole reset and
       stalled the bus, and a trigger written then was lost without a count.
     - High
     - A core-in-reset flag, held until the clear pass ends, reaches the
       fabric clock. While it is set every access to core state completes
       at once with ERROR, and ``TRIGGER`` writes are refused and counted.
     - ``+test=core_reset``: accesses in the first cycle of, during, and in
       the first cycle after a core reset
   * - R10
     - The locked cell ceiling is twice the planned 52,000, and the size
       check allows 1.5 times that, so it would pass 90,000 cells.
     - Medium
     - None. The ceiling only stops a runaway netlist, since synthesis
       settings alone move the count by half. Nearness to 52,000 is tracked
       by the project's own count after each synthesis, which sets
       ``NUM_ROT``.
     - ``scripts/count_cells.py`` after each synthesis; ``runs/``
   * - R11
     - Sign-off asks only for 5% derates and checks clock slew at the
       typical corner. A clock buffer with 39 ps at TT gives 60 ps at SS,
       and an SDC without the aging derate would time a core stage about
       50 ps optimistic and still pass.
     - Medium
     - A project check reads the constraints as sign-off read them, in every
       mode and corner, and fails unless the late cell derate is 1.11 (1.16
       on the SRAMs) and the SDC sets 80 ps on data and 50 ps on clock
       paths. With propagated clocks OpenSTA holds the clock network's pins
       to the 80 ps design limit, not to the clock-path limit, so a second
       check measures every pin of the three clock networks (tree cell and
       clock gate inputs, register and SRAM clock pins) at SS, TT and FF
       against 50 ps. The routed ECO repairs clock pins at SS.
     - ``scripts/check_grade.py``, seen to fail on an SDC without the aging
       derate; ``make check-clock-slew``, seen to fail on the tree-stage
       database (202 pins over 50 ps at SS)
   * - R12
     - The IR-drop check adds 3 mW to all eight SRAMs, while only two R
       SRAMs are active during rows.
     - Low
     - None. The capture and the forgetting-factor pass run together, so
       all eight are active then, and the static drop must hold for that
       case.
     - Sign-off ``ir`` (first run at the full pass)
   * - R13
     - ``irq`` had no port budget, because the limits matched only
       ``ahb_*``.
     - Low
     - An ``irq`` entry with an output delay of 1.67 ns was added to the
       limits.
     - Sign-off ``sdc`` check of the port budgets

A second review worked reset and NCO cases through the design after RTL
freeze. Its findings changed the RTL, so they went through the same process,
and the table below keeps them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - The PIM link starts set B while the canceller holds A. A trigger after
       word 5 was accepted, so the canceller changed sets during the capture
       and the rebuilt target did not match the residual. The same held for a
       solved set that waited, and with ready held low the window had no end.
     - High
     - Mostly in place already: ``core_idle`` includes ``pim_pending``. The
       flag now also covers a set that waits, which closes the one-cycle gap
       between two sets and the time while the link's FIFO is in reset.
     - ``+test=pim_busy``; ``+test=converge`` (trigger refused with the PIM
       set waiting)
   * - R15
     - A core reset alone zeroed the held PIM set while the canceller kept A
       close to the true set h. The next solve returned h - A, which was sent
       and replaced A, so cancellation was lost; a reset in mid-set left an
       unknown mixture.
     - High
     - After every core reset the PIM link sends one set of zeros, the held
       set is zero, and triggers are refused until the canceller has taken
       its word 15. The actuator link is unchanged.
     - ``+test=core_reset_pim``
   * - R16
     - A sample reset restarted the NCO half a turn away, but the PIM R and u
       kept 49 parts of old rows to 1 of new, so the next set was about -0.96
       of the right one, and the resent held set had the same phase error.
     - High
     - A sample reset counts as an NCO restart: the PIM R is cleared at the
       next PIM capture, a waiting or in-flight PIM set of the old phase is
       dropped, the PIM link sends zeros instead of the held set, and
       triggers are refused until word 15 of the zeros.
     - ``+test=smp_reset_pim``
   * - R17
     - A sample or core reset returned its configuration copy to reset values
       while the registers still showed the programmed ones, and a fabric
       reset did the reverse, so a capture could use an NCO word that no
       register showed.
     - High
     - The copies already ran again after a reset of any clock. A fabric
       flag that every reset sets and the completed copies clear now refuses
       triggers in the sample clock, together with a sample-side flag that
       waits for the first copy after its own reset. Register writes do not
       block triggers, so the old-or-new rule for a write at a trigger stays.
     - ``+test=reset_copy``; ``+test=fab_reset``
   * - R18
     - The reset synchronizer output fell at once, so a reset just before a
       sample edge reached the link's output flip-flops and the clock-gate
       enables through their D inputs inside the setup window, and the
       actuator could take a corrupted word.
     - High
     - Two plain flip-flops follow each reset synchronizer and drive every
       synchronous reset and clock-gate override, so assertion is also
       synchronous. Scan mode bypasses them with the synchronizer. Each
       reset now takes effect two edges after assertion and ends four edges
       after release.
     - ``+test=reset_sync_edge`` under the reset edge watch
       (``make check-reset-edge``); ``scripts/reset_x.sh``. The scan shift
       simulation has not yet run on a netlist of this RTL.
   * - R19
     - A new NCO word reached the block and the canceller at different
       samples after handshakes of variable length, and no port showed when
       the block's phase changed. Half a turn of offset made the loop
       diverge towards 3h.
     - High
     - A new word takes effect only between captures and restarts the phase
       from zero at a sample marked by the registered output
       ``pim_nco_sync``, from which the canceller starts its NCO. A restart
       also clears the PIM R at the next PIM capture.
     - ``+test=nco_sync``; ``+test=phase``; ``+test=nco_phase`` (trigger
       counted from the mark, PIM R cleared after each new word)
