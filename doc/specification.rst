Fluke-QRD specification
=======================

Fluke-QRD solves the least-squares coefficients for one pair of transmit
chains in the radio-unit front end. After each trigger it captures 128
samples, builds two least-squares problems of 16 complex unknowns,
triangularizes both with complex Givens rotations, and sends 16 DPD
coefficients to the actuator and 16 PIM coefficients to the canceller. It is
one flat block, ``fluke_qrd``, on ASAP7 at 900 MHz in the long-life grade.
The ports and registers are specified in the interface specification
(``interface.rst``). This document gives the function, the number formats
that the reference model follows bit for bit, the clocking and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Capture
     - ``qrd_capture``
     - smp, core
     - Edge registers, trigger acceptance, 8-entry 224-bit FIFO from sample
       to core clock, writes of the four capture SRAMs
   * - NCO
     - ``qrd_nco``
     - smp
     - Phase accumulator for the PIM receive offset, its restart and
       ``pim_nco_sync``
   * - Basis
     - ``qrd_basis``
     - core
     - One 17-column complex row every row interval, for DPD or PIM, with
       the PIM target rebuilt
   * - Boundary cell
     - ``qrd_boundary``, ``qrd_rsqrt``
     - core
     - Diagonal of R for both sets, reciprocal square root, rotation
       parameters, division for back-substitution
   * - Rotate processors
     - ``qrd_rotate`` x ``NUM_ROT``
     - core
     - One complex internal cell every two cycles, one R SRAM per set
   * - Sequencer
     - ``qrd_sequencer``
     - core
     - Modulo schedule, operand buffers, forgetting-factor and clear passes
   * - Back-substitution
     - ``qrd_backsub``
     - core
     - Solves R w = u on the rotate processors and the boundary cell, holds
       the sets of each link
   * - Coefficient links
     - ``qrd_coef_link`` x 2
     - core, smp
     - 4-entry FIFO to the sample clock, valid/ready output
   * - Control
     - ``qrd_ahb``, ``qrd_regs``
     - fab, core, smp
     - AHB-Lite slave, registers, interrupt, configuration and status
       handshakes

The SRAM, the clock gate, the two-flop synchronizer, the reset synchronizer
and the asynchronous FIFO are wrappers (``qrd_sram``, ``qrd_clock_gate``,
``qrd_sync``, ``qrd_reset_sync``, ``qrd_async_fifo``). ``NUM_ROT`` in
``qrd_pkg`` sets the number of rotate processors and is 2.

Capture
-------

A trigger starts a capture of 128 consecutive samples in the sample clock.
Each sample is 224 bits: the four actuator basis terms b0 to b3
(``act_basis``), the actuator output a (``act_sample``), the observation y
(``obs_sample``) and the receive residual e (``res_sample``). Every value is
16-bit two's complement I and Q, with I in the low half of its 32 bits.

The samples cross to the core clock in the capture FIFO and sample n is
written at address n of the four capture SRAMs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits 63:32
     - Bits 31:0
   * - ``cap0``
     - b1
     - b0
   * - ``cap1``
     - b3
     - b2
   * - ``cap2``
     - y
     - a
   * - ``cap3``
     - NCO phase of the sample
     - e

The NCO phase accumulator advances by ``NCO_FREQ`` at every sample-clock
edge from the release of the sample reset, so the phase of successive
captures is continuous while the word stays the same. A new word takes
effect only between captures, and the phase then restarts from zero at a
sample that ``pim_nco_sync`` marks for the canceller. The phase phi(n)
stored with sample n is that of the edge at which the sample is presented
on the ports.

Number formats
--------------

All arithmetic is integer. ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an
arithmetic shift, which rounds halves up. ``sat(v, w)`` clamps v to the
range of a w-bit two's complement number. Complex values are pairs
``(I, Q)``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Samples
     - 16-bit I and Q
   * - Row entries x, R words, target and u column
     - 24-bit I and Q
   * - Diagonal r
     - 24-bit, never negative
   * - Rotation parameters c (real) and s (complex)
     - 18-bit, 1.0 is 2**16
   * - Forgetting factor beta
     - 17-bit unsigned, 1.0 is 2**16
   * - Phasor
     - 18-bit I and Q, 1.0 is 2**16
   * - Coefficients w
     - 18-bit I and Q, 1.0 is 2**12

Rows
----

A capture gives 125 DPD rows for n = 3 to 127, followed by 125 PIM rows for
n = 3 to 127, so that every row has its four taps. A row has 16 basis
columns x0 to x15 and a target x16. Column ``4k + p`` holds tap k
(k = 0 to 3) of term p (p = 0 to 3).

The DPD terms are odd orders of the observation y. The scale of order p + 1
is that of order p times ``2|y|**2``, with ``|y|`` taken as 1 at full scale,
so the orders keep similar magnitudes for signals near -3 dBFS::

    m(n)    = rnd(yI(n)**2 + yQ(n)**2, 15)              # 17 bits
    t0(n)   = (4 * yI(n), 4 * yQ(n))
    tp+1(n) = (sat(rnd(tpI(n) * m(n), 14), 24), sat(rnd(tpQ(n) * m(n), 14), 24))
    x[4k+p] = tp(n - k)
    x16     = (4 * aI(n), 4 * aQ(n))

The PIM terms are the actuator basis terms rotated by the NCO phasor of
their own sample::

    P(n)    = phasor(phi(n))
    zm(n)   = (sat(rnd(bmI * PI - bmQ * PQ, 14), 24), sat(rnd(bmI * PQ + bmQ * PI, 14), 24))
    x[4k+m] = zm(n - k)

The residual e(n) comes after the canceller, which has subtracted its
estimate with the PIM set h that it held during the capture. The target is
therefore rebuilt as the residual plus that estimate, and the solve gives the
whole set::

    d(n)    = 4 * e(n) + sum over c of prod(h[c], x[c])          # each part wide
    x16     = (sat(dI, 24), sat(dQ, 24))
    prod(w, x) = (rnd(wI * xI - wQ * xQ, 12), rnd(wI * xQ + wQ * xI, 12))

h is the last PIM set that the canceller accepted in full before the
capture. After every core or sample reset the PIM link sends a set of
zeros, and no trigger is accepted until the canceller has taken it, so h is
zero until the next PIM set has been accepted. A
canceller that keeps its set in this format and subtracts
``sum over c of prod(h[c], zc(n))`` scaled back by 4 matches this model.

The phasor is a 16-step CORDIC on the top 18 bits of the phase, where a
full turn is 2**18 and the two top bits give the quadrant::

    theta    = phi >> 14
    quadrant = theta >> 16
    x, y, z  = 39797, 0, theta & 0xFFFF          # 39797 is 2**16 times the CORDIC gain correction
    for i in 0..15:
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * ATAN[i]
    P = (x, y), (-y, x), (-x, -y) or (y, -x) for quadrant 0, 1, 2 or 3
    ATAN[i] = round(atan(2**-i) * 2**17 / pi)

Givens rotations
----------------

The triangular array has 16 boundary cells (diagonal r_i, real) and 136
internal cells (R_ij for j > i, complex), where column 17 holds the
transformed target u. A row passes array row 1 to 16 in turn.

The boundary cell of array row i takes the diagonal r and the row's entry x
of column i, and gives c, s and the new diagonal. Its reciprocal square root
uses a 7-bit seed table and one Newton step::

    t = r*r + xI*xI + xQ*xQ                      # 48 bits, unsigned
    if t == 0:  c, s, r' = 2**16, (0, 0), 0
    k  = (number of leading zeros of t in 48 bits) // 2
    tn = t << 2k                                 # tn[47:46] != 0
    y0 = SEED[tn >> 41]                          # index 32..127
    a  = rnd(y0 * y0, 16)
    b  = rnd((tn >> 24) * a, 24)
    y1 = rnd(y0 * (3 * 2**16 - b), 17)
    c  = sat(rnd(r * y1, 24 - k), 18)
    s  = (sat(rnd(xI * y1, 24 - k), 18), sat(rnd(xQ * y1, 24 - k), 18))
    r' = min(rnd((tn >> 24) * y1, 16 + k), 2**23 - 1)
    SEED[i] = round(2**16 / sqrt((i + 0.5) / 128))   # for i = 32..127

Each internal cell rotates its R word against the row's entry and passes
the rotated entry down its column::

    R'I = sat(rnd(c*RI + sI*xI + sQ*xQ, 16), 24)
    R'Q = sat(rnd(c*RQ + sI*xQ - sQ*xI, 16), 24)
    x'I = sat(rnd(c*xI - sI*RI + sQ*RQ, 16), 24)
    x'Q = sat(rnd(c*xQ - sI*RQ - sQ*RI, 16), 24)

Every R word is updated by the rows in their order, so the results do not
depend on the schedule.

Forgetting factor and clearing
------------------------------

Once per capture, before its first row, every R word and diagonal of each
enabled set is scaled by beta::

    R' = (sat(rnd(beta*RI, 16), 24), sat(rnd(beta*RQ, 16), 24))
    r' = min(rnd(beta*r, 16), 2**23 - 1)

This is an internal-cell update with c = beta, s = 0 and x = 0. A set whose
R was cleared (after a core reset, and the PIM set after an NCO restart)
starts from zero. The NCO restarts when a new ``NCO_FREQ`` takes effect and
at a sample reset. The PIM set is cleared in place of the scaling at the
first capture that runs the PIM set after a restart, because its rows from
before the restart are in another phase reference.

Back-substitution
-----------------

After the last row of a capture, each enabled set is solved for
i = 15 down to 0 (column numbers from 0)::

    acc_i = uI_i, uQ_i  (wide) + sum over j > i of q(R_ij, w_j)
    q(R, w) = (sat(rnd(-wI*RI + wQ*RQ, 12), 24), sat(rnd(-wI*RQ - wQ*RI, 12), 24))
    a_i   = (sat(acc_iI, 24), sat(acc_iQ, 24))
    w_i   = division of a_i by r_i

The division is the boundary cell's reciprocal square root of t = r_i**2,
with the product shifted for the coefficient format::

    w_i = (sat(rnd(a_iI * y1, 28 - k), 18), sat(rnd(a_iQ * y1, 28 - k), 18))

A set is singular, and is not sent, when any of these holds:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - Small diagonal
     - Some r_i is zero or below ``r_max >> THRESH``, where r_max is the
       largest diagonal of the set
   * - No energy
     - Every entry of every row of the set in this capture was zero
   * - Saturation
     - A product q, a sum a_i or a coefficient w_i reached the limit of its
       format

A singular set is reported in ``STATUS`` with its cause, and the link keeps
its last good set. A PIM set that was solved from a capture taken before an
NCO restart is dropped in the same way, and so is a PIM set that still waits
for its link at the restart.

Latencies
---------

The array folds onto one boundary cell and ``NUM_ROT`` rotate processors.
Each processor updates one complex internal cell every two cycles: it reads
its R word on an even cycle and writes it back seven cycles later, on an
odd cycle, so the single SRAM port is used every cycle without conflict.
The two latencies that the architecture bounds are met as follows. The QR
engine document gives the pipelines stage by stage.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bound
     - Design
   * - Boundary cell, input to parameters registered at each rotate processor
     - 17 cycles
     - 16 (14 in the boundary cell, 1 in the parameter file, 1 in the
       processor's copy)
   * - Internal cell, R read to rotated output
     - 8 cycles
     - 7 (R' written at read + 7; x' available at read + 6)

One row's chain through the 16 boundary and 15 internal steps is 323 cycles
from its entry to its last R write, so three rows are in flight at the row
interval of 136 cycles. The schedule is periodic: row k + 1 issues every
operation exactly 136 cycles after row k.

Cycle budget
------------

From the trigger to the last coefficient accepted with ready held high,
with ``NUM_ROT`` = 2 and both sets enabled:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Capture of 128 samples at 491.52 MHz, with the forgetting-factor
       passes of both sets (290 cycles) in parallel
     - about 290
   * - 250 rows at 136 cycles
     - 34,000
   * - Drain of the last row
     - 325
   * - Two back-substitutions
     - about 800
   * - Link crossing and 16 words
     - about 60
   * - Total, against the limit of 37,000
     - about 35,500

The workload run of the top-level testbench measures this interval and
prints it as ``FIGURE solve_cycles N``.

Size
----

With ``NUM_ROT`` = 2 the block has 112,948 cells and 16,112 flip-flops at
synthesis. The figures come from the synthesized netlist of flow run
signoff_second (commit 912f188, frozen RTL of commit c3f4727), counted by
unit with ``scripts/count_cells.py`` (``make cells``), and include the eight
SRAM macros. Scan insertion and the buffers and hold cells of the physical
flow come later and are not in these counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Flip-flops
   * - Rotate processors
     - ``qrd_rotate`` x 2
     - 36,159
     - 1,922
   * - Boundary cell
     - ``qrd_boundary``, ``qrd_rsqrt``
     - 28,015
     - 2,672
   * - Sequencer
     - ``qrd_sequencer``
     - 15,442
     - 3,630
   * - Back-substitution
     - ``qrd_backsub``
     - 12,461
     - 3,205
   * - Basis
     - ``qrd_basis``, ``qrd_cmul``, ``qrd_cordic``
     - 11,078
     - 1,288
   * - Capture
     - ``qrd_capture`` with its FIFO and four SRAMs
     - 4,899
     - 2,468
   * - Coefficient links
     - ``qrd_coef_link`` x 2
     - 2,400
     - 509
   * - Control
     - ``qrd_ahb``, ``qrd_regs``
     - 1,604
     - 371
   * - NCO
     - ``qrd_nco``
     - 341
     - 34
   * - Wiring, R SRAMs and top-level reset synchronizers
     - ``qrd_solver`` and ``fluke_qrd`` themselves
     - 549
     - 13
   * - Total
     -
     - 112,948
     - 16,112

Synthesis keeps every register apart and under its RTL name, so that the
proof of the netlist against the RTL can pair them. That costs 578 cells
against a synthesis that merges equal registers (112,370 cells in the CI
run of commit e9d40df). It also keeps 68 flip-flops that drive nothing,
because the RTL never reads those bits: the low bits of the rotate
processors' ``sum_i`` and ``sum_q``, ``forget_low``, ``newton_low`` and
``control[6][9]``. They are to be narrowed in the RTL at its next change.

The plan first estimated about 52,000 cells. That estimate is corrected
to the measured count of 112,948 cells with ``NUM_ROT`` = 2. The design was
neither padded nor cut to meet it. No logic was added to reach a size, and
no function or number format of this specification was reduced.

The main contributors are the following.

- Each rotate processor completes a complex internal-cell update every two
  cycles. It has six two-stage 18 x 24 multipliers, built as twelve
  18 x 12 half products. Each part of R' and x' is a sum of three products,
  rounded in 43 bits and saturated.
- The boundary cell holds the squarer, the Newton multiplier of the
  reciprocal square root, the two 25 x 17 multipliers for r', c, s and w,
  and the forgetting-factor multiplier. The 48-bit normalization, the seed
  tables and the variable rounding shifts come on top, and the values pass
  down a 14-stage pipeline. The 32 diagonals of 23 bits are flip-flops.
- The sequencer keeps 3,056 bits in flip-flops: the operand buffers
  (44 words of 48 bits), the parameter file (16 words of 53 bits) and
  column 0 (2 words of 48 bits). Each operand word selects its own
  source, and each rotate processor has its own read port.
- Back-substitution keeps the 79 coefficient words of 36 bits (2,844
  bits) of the work set and of the newest and sent sets of both links. The
  sent sets have four read ports (two links, ``held_data`` and
  ``rb_data``) and the newest sets one.
- The basis unit has a complex multiplier of two real 24 x 18 multipliers,
  the phasor CORDIC and a tap history of 16 words of 48 bits.
- The capture FIFO of 8 entries of 256 bits carries each sample and its
  NCO phase from the sample clock to the core clock. Its 2,048 bits of
  words are most of the capture unit's 2,468 flip-flops.

Clocking
--------

The three clocks are asynchronous to each other. Each has its own
active-low reset, which clears a two-flop synchronizer asynchronously. Two
plain flip-flops follow it, so the reset reaches the logic at the second
edge after assertion and leaves it at the fourth edge after release, and
every synchronous reset and clock-gate override changes only at an edge of
its own clock. Every other flip-flop resets synchronously, since ASAP7 has no
scan flip-flop with an asynchronous reset, and data registers whose value is
always written before it is used have no reset. Every clock gate is open
while its domain's reset is asserted, so the synchronous resets reach every
flip-flop behind it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Units
   * - ``core_clk``
     - 1.111 ns
     - 30 / 8 ps
     - Capture (read side), basis, QR engine, back-substitution, link
       write sides, core registers
   * - ``smp_clk``
     - 2.0345 ns
     - 50 / 8 ps
     - Edge registers, trigger, NCO, capture FIFO write side, link outputs
   * - ``fab_clk``
     - 3.333 ns
     - 80 / 8 ps
     - AHB-Lite slave and the fabric registers

The long-life grade adds a 6% late derate to every cell delay over the 5%
on-chip variation, so cells are derated 1.11 late and 0.95 early, nets 1.05
and 0.95, and the SRAMs, which have only a typical view, 1.16 and 0.90. At
1.111 ns with 30 ps of uncertainty and the 1.11 derate, a core stage has
about 900 ps of slow-corner cell delay after flip-flop overhead. The
actuator link has 2.0345 - 1.32 = 0.714 ns inside the block, less 50 ps of
uncertainty, for the pin, buffer, wire and setup of its edge registers.

Clock tree
----------

Each clock gets its own tree from the OpenROAD tree builder, built on
the placed design with the wire model of M5, the trunk layer. The root
buffer is a ``BUFx12f`` in SLVT, and the tree uses ``BUFx4``, ``BUFx8`` and
``BUFx12f`` in SLVT, which is faster than LVT by about an eighth and keeps
the insertion delay within 400 ps. The tree adds about a thousand cells to
the SLVT share. Sinks are clustered in groups of at most 24 within
30 um, about one SRAM height, and wires are buffered every 70 um. Every
clock gate is a sink of its parent tree and the root of a tree of its own,
and the builder balances the gated branches against the free ones by
adding levels.

Leaf reach budget
~~~~~~~~~~~~~~~~~

Leaf nets are routed on M2 to M4, whose wire has about twice the
resistance of M5 (40 against 19 ohm/um), so a leaf driver carries the
clock only a short way within the 50 ps clock slew limit. The reach of a
leaf net is the Manhattan distance from its driver's output pin to its
farthest sink pin, as placed. ``scripts/leaf_budget.tcl`` finds the longest
reach with OpenSTA. A leaf driver in SLVT, driven with a 45 ps slew,
drives 24 ``SDFHx1`` clock pins spread evenly along a path as long as the
reach, which carries 3.1 um of M2 and M3 wire per um of reach (the median
of the routed leaf nets in run signoff_fourth) at the flow's layer values,
with the grade's derates:

.. list-table::
   :header-rows: 1

   * - Leaf driver
     - Reach at SS (um)
     - Reach at TT (um)
     - Reach at FF (um)
     - Delay at SS, longest reach and 1 um (ps)
   * - ``BUFx8``
     - 22.4
     - 27.4
     - 29.0
     - 51.2, 37.6
   * - ``BUFx12f``
     - 27.8
     - 30.5
     - 30.9
     - 40.3, 25.7
   * - ``BUFx16f``
     - 29.4
     - 31.3
     - 31.3
     - 43.2, 28.2

The model is optimistic. In run signoff_fifth a back-substitution leaf
with 10 sinks and 25.7 um of reach, routed on M2 to M4, reached 61.3 ps at
TT, which the model gives only at 40.8 um. The routed reach is therefore
taken as 0.63 of the model's, and the budget is 0.63 times the shortest
reach in the table (``BUFx8`` at SS), rounded down to 14 um. A leaf at the
budget takes at most about 51 ps of the core clock's 400 ps of insertion
delay at SS, about 14 ps more than a leaf driver with its sinks beside it,
which leaves the rest to the pin wire, the trunk, the clock gates and the
delay chains.

After the tree is legalized, the flow reports the longest leaf of each
clock against the budget (``scripts/check_leaf_reach.tcl``), but does not
stop on it. The tree described above leaves 346 core-clock and 91
sample-clock leaves beyond the budget (longest 52.7 um). Most of them
belong to clock gates of 40 to 60 registers, to which the builder gives
four leaves whatever the clustering diameter, and the rest to clusters
that the builder spreads over more than 28 um.

Tree built to the leaf reach budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two plans to bring every leaf within the budget were judged at the tree
stage and not taken into the flow. The first, run to sign-off in run
signoff_seventh, clustered the sinks within 1.6 times the budget and split
each leaf beyond 90% of it by copies of the leaf driver. The copies loaded
the gated root nets with up to 22 more buffers, which broke the 80 ps data
slew limit at their inputs, and the core clock's insertion delay and skew
went over their limits (415.2 and 75.1 ps after routing).

The second plan copies the clock gates before the tree is built, so that
the builder drives and balances the copies. Its levels, from each clock
pin to its leaves, are:

.. list-table::
   :header-rows: 1

   * - Level
     - Driver
     - Placement
   * - Pin wire
     - ``BUFx12f`` beside the pin, one more every 50 um
     - From the north edge to the root
   * - Root and trunk
     - The builder's ``BUFx12f`` levels, every 70 um, and its delay buffers
     - Over the registers of the clock
   * - Clock gate copies
     - ``ICGx2`` (eight sinks or fewer) or ``ICGx4``, one copy of each gate
       for every 14 um square that holds some of its registers
     - At the mean position of the clock pins in the square, then
       legalized, as sinks of the parent tree
   * - Leaf
     - ``BUFx8`` or ``BUFx12f``, one for each cluster of at most 16
       registers within 14 um, or the gate copy itself
     - At its cluster or square

A leaf driver at its cluster reaches at most 14 um, and the gates of the
capture SRAMs are placed at the SRAM clock pins. At SS with the grade's
derates, on the tree stage's wire estimate, the levels add up as follows
for the latest ungated register (run X of the clock trials, in ps): 10 at
the pin, 51 for the two pin repeaters, 17 for the builder's register root,
131 for three trunk levels, 45 for the leaf driver, 255 in all. The gated
branches add the gate copy and its leaf to a trunk of the same depth,
and the builder pads the register branches to meet them. The plan is
judged against the specification's 400 ps insertion delay and 5% skew as
they stand, since the copies give no reason to change the derate that
launch and capture do not share, nor the latency that the chip top
balances to.

The copies bring the leaves within the budget but for one core-clock leaf
(21.6 um) and two sample-clock leaves. They also put every gate copy, 1,064
of them on the core clock, on the builder's tree of clock gates, which
needs levels of its own. That tree and the padding of the register tree
to match it cost 33 to 39 ps of core-clock insertion delay and 9 to 13 ps
of skew at the tree stage (468.3 and 80.1 ps against 429.2 and 67.0 ps for
the flow's tree on the same estimate, which reads 29 ps above the routed
figure). Trimming the delay buffers from the top of the tree down, and
letting the copies of up to 12 registers drive them without a buffer, did
not win the delay back. The flow therefore keeps the tree described above,
and the leaves that only M5 can carry stay an open item of the
clock-layer report. The runs are recorded in ``runs/clock_trials.rst``,
section Clock gates copied per register square.

Before the tree is built, every clock gate is resized from the
``ICGx1_ASAP7_75t_R`` that synthesis maps to an SLVT ``ICGx2`` (eight sinks
or fewer) or ``ICGx4``, because the smallest gate took 40 to 80 ps and gave
the gated branches a clock slew of 96 ps. The clock pins are on the north
edge and the roots near the middle of their registers, about 100 um away.
The flow drives each pin's wire with a ``BUFx12f`` beside the pin and one
more every 50 um, where the builder's own repair had placed ten small
buffers 18 um apart (265 ps on ``core_clk``).

The R SRAMs are taken off their gated nets before the tree is built and
hung afterwards on the nearest leaf net of their gate's register tree, so
that each SRAM is clocked with the flip-flops that feed it and read it.
The capture SRAMs stay on their gate, which clocks nothing else.

The builder pads the early branches with chains of delay buffers to match
the latest gated branch, but it overestimates the gated branches, so the
padded branches ended up to 90 ps later than those it left alone. After
the tree is built, the flow takes the latest arrival at SS that no chain
can lower as its target, and takes one buffer off each chain for every
25 ps by which the latest arrival of the chain's sinks exceeds it. The
trim is repeated on the new arrivals, up to three times, because nested
chains move with the chain above them.

Every net of the tree falls in one of two classes. A trunk net drives only
tree cells (buffers, inverters and clock gates), and the nets from a pin to
its root and from a clock gate to its first buffers are trunk nets. A leaf
net drives only sinks (register and SRAM clock pins). The builder's dummy
loads, whose outputs are open, belong to neither class and do not change
the class of their net. No net may drive both a tree cell and a sink, so
the flow gives the sinks of such a net a buffer of their own.

The grade's derates apply to clock cells too, so every short path between
two branches of the tree loses about 0.16 of the clock latency that the
branches do not share. At a latency of about 650 ps that is about 100 ps
of hold at SS, on more than 13,000 endpoints. The flow pads each of them
with an ``HB4xp67`` delay cell in passes of one timing update each, where
the endpoint's setup slack allows it, and leaves the rest to the resizer.
Hold is repaired to a margin of 16 ps, and slew is repaired again after
each round of hold buffers.

Routing
-------

Signals are routed on M2 to M7 and power on M1, M2, M7 (joining straps),
M8 and M9. Trunk nets are routed on M5 and M6 and leaf nets on M2 to M4.
After the global route of every net, and after the incremental routes of
the repairs, the clock nets are routed again in a pass of their own, in
which the global router gives M5 and M6 to the trunk nets (clock nets
without a register clock pin) and M2 to M4 to the leaf nets. That pass
replaces the guides of the clock nets only, and the detailed router
follows the guides.

The detailed router treats a guide as a cost, not a bound, and takes M7
for trunk nets when M7 is in its range. A clock stage of its own, before
the signals, was tried to the end in run signoff_seventh: the clock nets
routed in detail alone with M6 as the top layer, a trunk pass with M2 to
M4 obstructed outside a window 0.6 um around each trunk pin, then a leaf
pass, then the signals around the clock wires. It left 50.6 um of trunk
wire below M5 and no wire on the wrong layers otherwise, but the signal
route and the ECO rounds brought the figures to 86.6, 12.0 and 96.8 um.
It went out of the flow with the tree built to the leaf reach budget, and
stays as ``make clock-route``, a trial on the global route's database
that the signal route does not read.

A trunk net must still come down from M5 to the pins of its cells on M1.
Wire of a trunk net below M5 counts as the landing of that via stack only
where it lies within 1.0 um of one of the net's own pins, which is the
width of a via stack's landing and its enclosure on M2 to M4 with a margin
for the access point's offset on the pin. Any other trunk wire below M5 is
a fault. The project script ``scripts/clock_layers.tcl`` classifies every
clock net as above, reports the routed clock length per layer for each
class, and fails on a net that drives both a tree cell and a sink, on an
unclassified load, on trunk wire below M5 beyond the landings or above M6,
and on leaf wire above M4 or below M2.
