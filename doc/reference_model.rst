Fluke-QRD reference model
=========================

The reference model in ``model/fluke_model.py`` computes, bit for bit, the
coefficient sets that ``fluke_qrd`` sends on its two links for a sequence of
captures. It follows the arithmetic of the Fluke-QRD specification (Number
formats, Rows, Givens rotations, Forgetting factor and clearing,
Back-substitution) and the link and status rules of the Fluke-QRD interface.
The testbench compares every coefficient word of the RTL with the words that
the model writes into ``tests/cases/``. The model is written in Python 3.11
with NumPy, and only its stimulus and its double-precision solve use NumPy.
The fixed-point path is plain integer arithmetic.

Running the model
-----------------

Run every command from the root of the checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - Writes every case into ``tests/cases/`` (about 5 s). Give case names
       to write only those, and ``--out DIR`` to write elsewhere.
   * - ``python3 model/check_model.py``
     - Runs the self-checks and exits non-zero when one fails (about 12 s)
   * - ``python3 model/accuracy.py``
     - Prints the error of the fixed-point sets against double precision
       (about 12 s)

Commit the regenerated cases together with any change to the model, because
the self-checks fail while ``tests/cases/`` differs from what the model
writes.

What the model computes
-----------------------

Each step of the datapath is one function, named as in the specification.

.. list-table::
   :header-rows: 1

   * - Function
     - Step
   * - ``rnd``, ``sat``
     - Rounding (halves up, arithmetic shift) and two's complement clamping
   * - ``phasor``
     - 16-step CORDIC on the top 18 bits of the NCO phase
   * - ``dpd_terms``, ``dpd_rows``
     - Odd orders of the observation over four taps, target 4a
   * - ``pim_term``, ``pim_rows``
     - Actuator terms rotated by the phasor, target rebuilt from the
       residual and the held set h
   * - ``rsqrt``, ``boundary``
     - Seeded Newton reciprocal square root, rotation parameters c and s,
       new diagonal
   * - ``internal``
     - Internal-cell rotation of one R word and one row entry
   * - ``forget_word``, ``forget_diagonal``
     - Forgetting-factor scaling
   * - ``divide``, ``TriangularArray.solve``
     - Back-substitution with the causes small diagonal and saturation
   * - ``capture``
     - One capture: rows, scaling or clearing, 125 rows per set,
       back-substitution, no-energy cause, link update

``SEED`` and ``ATAN`` are computed from their formulas when the module is
loaded. ``capture(state, samples, config)`` takes the 128 samples of a
capture with their NCO phases (``Capture``), the configuration (``Config``:
``CTRL``, ``BETA``, ``NCO_FREQ``, ``THRESH``) and the solver state, and
returns the rows, the two sets with their causes, and a new state. The
state holds:

* R and the diagonals of both sets, zero after a core reset
* the frequency word of the last capture that ran the PIM set
* each link's newest good set, the set being sent and a waiting set, and
  its overrun count
* the PIM set that the canceller holds (the last one delivered in full),
  which feeds the target rebuild
* the cause of the last solve of each set, as ``STATUS`` shows it

``LIMITS`` counts, by place and sign, every value that a saturation or a
clamp changed (rotated R and x, scaled R, PIM terms, products, sums,
coefficients and diagonals). It only watches the arithmetic. The case
generator clears it before each capture and prints what the capture
reached, and a case written to reach a limit stops the generator when it
no longer does.

The testbench drives the links' ready, so the model takes ready as whole
deliveries. Call ``state.dpd_link.drain()`` or ``state.pim_link.drain()``
when the bench lets a link deliver everything it holds. ``capture`` refuses
to run while the PIM link holds an undelivered set, as the trigger is
refused then.

``DoubleSolver`` solves the same integer rows in double precision, weighting
the rows of each earlier capture by BETA once per capture (BETA squared in
the squared error, as the scaling of R gives) and dropping them where the
PIM set was cleared.

Stimulus
--------

The stimulus is drawn from a seeded NumPy generator, so every case is
reproduced exactly.

The actuator output a is complex Gaussian noise through a 31-tap low-pass
filter (0.45 of the sample rate), scaled to -9 dBFS rms and clipped in
envelope at 0.95 of full scale. Full scale is 32768 on I and Q.

The power amplifier is a memory polynomial of odd orders 1, 3, 5 and 7
over four taps, with a gain of 1 at small signal, AM/AM compression of
about 0.6 dB at the clip level and small memory terms. The observation y is
the amplifier output with 1 LSB rms of Gaussian noise on I and Q.

The four actuator basis terms are ``b_m = a * (abs(a) / 0.95)**(2m)``, so
that each term reaches the clip level at the envelope peak. The true PIM set w_true
has random complex values of about 0.05 rms, halved from each tap to the
next. The residual is made as the canceller would leave it::

    e(n) = rnd(sum over c of prod(w_true[c], x_c(n)) - sum over c of prod(h[c], x_c(n)), 2) + noise

where x_c(n) are the PIM row entries and h is the set that the canceller
holds during the capture. The rebuilt target is then close to the sum over
c of prod(w_true[c], x_c(n)). The taps of e(0) to e(2) reach the three
samples before the capture, which are generated but not stored.

Test cases
----------

Every case starts from the reset state. All but ``nco_phase`` keep
``NCO_FREQ`` at 0, so the NCO phase is zero at every sample.

.. list-table::
   :header-rows: 1

   * - Case
     - Captures
     - Stimulus
     - Outcome in the model
   * - ``workload``
     - 1
     - Standard stimulus, BETA 0xF333
     - Both sets good and sent
   * - ``converge``
     - 3
     - BETA 0xE666. Each residual is made with the PIM set delivered after
       the capture before
     - Both sets good. The PIM set comes within -28.8, -34.4 and -37.8 dB
       of w_true
   * - ``cw_tone``
     - 1
     - Actuator is a tone at half scale, observation and residual with
       2 LSB rms of noise
     - Both sets singular with small diagonal (DPD diagonals from 744184
       down to 3)
   * - ``muted``
     - 2
     - Capture 1 all zero. Capture 2 has observation and residual at 3 LSB
       rms of noise with the actuator running
     - Capture 1 both sets small diagonal and no energy. Capture 2 DPD
       small diagonal and saturation, PIM good
   * - ``saturate``
     - 1
     - PIM terms are independent signals at -46 dBFS, w_true[0] is 36
     - DPD good, PIM singular with saturation
   * - ``overrun``
     - 3
     - ``act_coef_ready`` held low from the first trigger until the third
       solve has ended
     - DPD set of capture 2 is replaced while it waits (one overrun). The
       actuator receives the sets of captures 1 and 3
   * - ``config_race``
     - 2
     - BETA 0xF333 at capture 1. BETA 0x8000 is written so that the write
       meets the trigger of capture 2
     - ``expected.hex`` with the new BETA at capture 2,
       ``expected_alt.hex`` with the old one
   * - ``nco_phase``
     - 5
     - PIM set only. Each capture has its own ``NCO_FREQ`` and trigger
       count in ``phase.hex``, and sample 0 of the captures lies in
       quadrants 0, 1, 2, 3 and 2. Capture 4 keeps the word of capture 3
     - PIM set good at every capture. Captures 1, 2, 3 and 5 follow a
       restart and clear R, and capture 4 scales it
   * - ``beta_limit``
     - 3
     - BETA 0x1FFFF, stimulus at -3 dBFS
     - Both sets good. Capture 3 saturates 164 rotated R words and 3 scaled
       R words of the DPD set, all on the positive side
   * - ``product_limit``
     - 2
     - PIM set only. Basis terms 1 and 2 are term 0 plus independent
       signals at -50 dBFS, and the true set is +W and -W on them (W 8.0,
       then 30.0)
     - Capture 1 good. In capture 2 one product saturates positive and one
       negative, no other value saturates, and the set is singular with
       saturation

Each file begins with the line ``// Generated by model/gen_cases.py; do
not edit``, which ``$readmemh`` skips, and holds one hexadecimal word per
line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``case.hex``
     - 8 words of 32 bits
     - [0] number of captures N, [1] ``CTRL``, [2] ``BETA``,
       [3] ``NCO_FREQ``, [4] ``THRESH``, [5] flags, [6] the second
       ``BETA`` of a configuration race (else 0), [7] zero
   * - ``samples.hex``
     - N x 128 words of 224 bits
     - ``{res_sample, obs_sample, act_sample, act_basis[127:0]}``, sample 0
       of capture 1 first, each port word as it is driven
   * - ``expected.hex``
     - N x 34 words of 40 bits
     - Per capture: 16 DPD words, DPD status, 16 PIM words, PIM status
   * - ``expected_alt.hex``
     - as ``expected.hex``
     - Results with the other BETA, only where flag bit 2 is set
   * - ``phase.hex``
     - N x 4 words of 32 bits
     - Per capture: ``NCO_FREQ``, the trigger count, the phase of sample 0
       (``NCO_FREQ`` times the count, modulo 2**32) and 1 if the word
       restarts the NCO, only where flag bit 3 is set

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 0
     - The NCO phase is zero at every sample (``NCO_FREQ`` is 0 at every
       capture)
   * - 1
     - ``act_coef_ready`` is held low from the first trigger until the last
       solve has ended, then high
   * - 2
     - Word 6 is written to ``BETA`` so that the write meets the trigger of
       the last capture, and ``expected_alt.hex`` exists
   * - 3
     - ``phase.hex`` gives each capture's ``NCO_FREQ`` and trigger count.
       Before a capture whose word restarts the NCO, the word is written
       between captures, and the count is taken from the ``pim_nco_sync``
       mark that follows. Sample 0 is presented that many sample-clock
       edges after the mark. Word 3 of ``case.hex`` is 0

Unless flag bit 1 is set, both links' ready are high, and every set is
delivered before the next trigger. ``ARM`` is clear in ``CTRL``, and you
set it if you trigger with ``obs_trigger``.

A coefficient word holds ``{Q, I}`` of 18 bits each in bits 35:0, as on
``act_coef_data``. A status word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - Cause, as in the ``STATUS`` fields (bit 0 small diagonal, bit 1 no
       energy, bit 2 saturation). For a set that was not solved, the cause
       of its last solve
   * - 4
     - The set was solved at this capture
   * - 5
     - The set is sent on its link (good, and not replaced while it waited)

The 16 words of a good set are its solution, also where a newer set
replaces it before it is sent. For a singular set, or a set that was not
solved, they are the newest good set that the link holds (zero if there is
none), which is the set that the link sends again after a sample reset.
In the ``overrun`` case the DPD ``OVERRUN_COUNT`` is 1 after capture 3.

Self-checks
-----------

``model/check_model.py`` prints one line per check. The error bounds are
derived from the formats, and the seed error e0 comes from the table's
formula (7.72e-3 over the intervals of tn / 2**48).

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Result
   * - Seed table in 18 bits, decreasing, no rounding tie; ``ATAN`` ends
     - exact
     - pass
   * - Reciprocal square root y1 over every seed interval and 20,000 t
     - 1.5 e0**2 + 0.5 e0**3 + 2**-16 = 1.05e-4 relative
     - 9.17e-5
   * - Boundary cell c, s and r' on 20,000 inputs
     - 1.05e-4 relative + 0.5 LSB (r' also 2**-22 for the truncation of tn)
     - 1.00 and 0.99 of the bound
   * - Division in range, and saturation flagged beyond it
     - 1.05e-4 relative + 0.5 LSB
     - pass
   * - Internal cell: norm out against the rotation gain times norm in
     - 1.0 LSB, from four roundings of 0.5
     - 0.82 LSB
   * - Rotation gain sqrt(c**2 + abs(s)**2) / 2**16
     - 1.20e-4 from 1
     - 9.52e-5
   * - Rotation of the boundary cell's own input leaves x' near zero
     - 1.21 sqrt(t) / 2**16 + 0.71 LSB
     - 0.67 of the bound
   * - Phasor against cos and sin
     - 53 LSB (angle terms 16 LSB, shift truncation 37 LSB)
     - 12.7 LSB
   * - Sets of the ``workload`` and ``converge`` cases against double
       precision
     - max -50 dB (DPD), -30 dB (PIM)
     - -59.1 dB, -40.7 dB at worst
   * - ``tests/cases/`` equal to a fresh generation
     - exact
     - pass
   * - ``model/schedule.py --check rtl/qrd_schedule.sv``
     - exit code 0
     - pass for ``NUM_ROT`` = 2 and 3

The option ``--corrupt-seed INDEX`` adds 1% to one seed entry, so you can
see the checks fail. With ``--corrupt-seed 80`` the table, reciprocal square
root, boundary cell, division and rotation gain checks fail (y1 error
2.63e-4 against the bound of 1.05e-4), and the script exits with 1. The
other checks have no such option.

Accuracy
--------

The table was produced by ``python3 model/accuracy.py`` (four captures per
signal level, with seeds 200 to 203). The error is that of the fixed-point
solution against the double-precision solution of the same integer rows, in
dB relative to the norm of the double-precision set. The worst value of the
four captures is given. A cause marks a set that the model reports as
singular, whose words would not be sent.

.. list-table::
   :header-rows: 1

   * - Run
     - DPD max
     - DPD rms
     - PIM max
     - PIM rms
   * - ``workload``
     - -59.1
     - -65.9
     - -40.7
     - -48.2
   * - ``converge``, capture 1
     - -60.7
     - -66.5
     - -41.5
     - -46.4
   * - ``converge``, capture 2
     - -66.1
     - -71.5
     - -42.5
     - -49.3
   * - ``converge``, capture 3
     - -68.4
     - -72.1
     - -45.2
     - -52.1
   * - -3 dBFS
     - -57.4
     - -65.3
     - -41.7
     - -49.0
   * - -6 dBFS
     - -62.6
     - -70.0
     - -38.6
     - -47.1
   * - -9 dBFS
     - -58.5
     - -65.5
     - -38.2
     - -44.2
   * - -12 dBFS
     - -51.4
     - -56.4
     - -20.9 (small diagonal)
     - -28.2
   * - -15 dBFS
     - -26.2 (small diagonal)
     - -33.6
     - -5.8 (small diagonal)
     - -13.4
   * - -18 dBFS
     - -9.3 (small diagonal)
     - -16.8
     - 1.1 (small diagonal)
     - -8.8

The error is close to a fixed number of coefficient LSBs rather than a
fraction of the set. In the workload the largest error is 4.6 LSB (of
2**12) in the DPD set and 6.7 LSB in the PIM set, on the columns of the
highest orders, whose diagonals are smallest. The PIM set is about 0.18 in
norm against 1.0 for the DPD set, so its error in dB is about 15 dB worse.
Below -9 dBFS the seventh-order columns shrink by 6 dB more than the linear
ones for each dB of signal, their diagonals fall below ``r_max >> 10``, and the sets
are reported singular with the reset value of ``THRESH``.

Interpretations
---------------

Where the specification leaves a choice, the model takes the most literal
reading.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - Phasor
     - ``z`` starts at ``theta & 0xFFFF`` and ``x`` at 39797. The quadrant
       maps (x, y) to (x, y), (-y, x), (-x, -y) or (y, -x).
       ``ATAN[i] = round(atan(2**-i) * 2**17 / pi)`` gives 32768 down to 1.
       Shifts of negative values are arithmetic.
   * - ``round`` in the tables
     - No entry of ``SEED`` or ``ATAN`` lies within 1e-6 of a half, so the
       rounding rule for ties does not matter
   * - No energy
     - Every entry of every row of the set, the target x16 included, is
       zero. The two readings differ only when the basis columns are all
       zero and the target is not. No case depends on this.
   * - Saturation reached
     - A saturated q, a_i or w_i equals the most negative or the most
       positive value of its format, also when the unsaturated value is
       exactly that value
   * - Division by a zero diagonal
     - ``w_i`` is zero and no saturation is flagged. The set is singular
       (small diagonal) in any case. a_i is zero whenever r_i has been zero
       since the reset, so the choice matters only where a BETA below 0.5
       rounds a diagonal to zero while its row of R is not.
   * - Forgetting factor
     - Scales the column of u with the other R words
   * - PIM clear after a core reset
     - The first capture that runs the PIM set has no previous frequency
       and scales its R, which is zero
   * - Held set h
     - The last good PIM set offered to the link. The trigger rule ensures
       that the canceller has accepted it in full before the next capture.
   * - Two solves with ready low
     - The first set is taken at once and held while ready is low, and the
       second waits, so an overrun needs a third solve. The ``overrun`` case
       therefore has three captures, as the table of requests that meet in
       the Fluke-QRD interface gives it.
   * - Disabled set
     - Its R, diagonals and link sets are not touched, and ``STATUS`` keeps
       the cause of its last solve

Comparison with the RTL
-----------------------

The top-level testbench reads ``expected.hex`` (and ``expected_alt.hex``
where the order is free) of each case in ``tests/cases/`` and compares the
coefficient words that the two links deliver, and the coefficient read-back,
with the model's words. Every bench run passed on the RTL of commit d115ee9
in run signoff_first, also in gate-level simulation of its synthesized and
final netlists, and every run passed on the RTL of commit c3f4727 in the CI
run of commit e9d40df. ``python3 model/check_model.py`` passes every check
at commit 8462580, the schedule check included.
