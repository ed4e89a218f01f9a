Boundary cell
=============

The boundary cell (``qrd_boundary`` with ``qrd_rsqrt``) holds the diagonal
of R for both coefficient sets and computes the rotation parameters of every
array row, the division of back-substitution and the forgetting-factor and
clear updates of the diagonal. Its arithmetic is that of the specification
(sections Number formats, Givens rotations, Forgetting factor and clearing,
and Back-substitution) bit for bit. The 32 diagonals (set 0 is DPD, set 1 is
PIM, 16 rows each) are registers inside the unit. A diagonal never exceeds
2**23 - 1, so only 23 bits of the 24-bit format are stored.

Commands
--------

FORGET and CLEAR can be given in any cycle. ROTATE and DIVIDE share the
multipliers of the unit over a window of four cycles, so each ROTATE or
DIVIDE must come at least four cycles after the ROTATE or DIVIDE before it.
FORGET, CLEAR or idle cycles may fill the cycles between them. The
sequencer keeps this spacing without a stall: its schedule places the 16
ROTATEs of a period at least four cycles apart for both values of
``NUM_ROT``, and back-substitution sends each DIVIDE only after the result
of the one before has arrived. An assertion in ``qrd_boundary`` fails in
simulation when two of these commands come closer, and the results of both
are then undefined.

A command presented with ``cmd_valid`` in cycle T gives ``out_valid`` in
cycle T + 14 (``LAT_BOUNDARY``), with its op, tag, set and row passed
through. The sequencer's two cycles after the output make 16 cycles from a
command to the parameters registered at a rotate processor, within the
bound of 17.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Diagonal
     - ``out_c``
     - ``out_s`` and ``out_w``
     - ``out_sat``
   * - ``BC_ROTATE``
     - r', the new diagonal
     - c (2**16 when t is zero)
     - s
     - 0
   * - ``BC_DIVIDE``
     - Unchanged
     - 0
     - w of a = ``cmd_x``, or 0 when r is zero
     - A component of w is at either limit of 18 bits
   * - ``BC_FORGET``
     - min(rnd(beta r, 16), 2**23 - 1)
     - beta
     - 0
     - 0
   * - ``BC_CLEAR``
     - 0
     - 0
     - 0
     - 0

``out_s`` and ``out_w`` are driven by the same register, so they carry s
after a ROTATE and w after a DIVIDE. ``out_sat`` follows the specification's
rule for a coefficient that reached the limit of its format, so a w of
exactly 131071 or -131072 sets it as well as a saturated one. The outputs of
FORGET and CLEAR are the parameters of the matching internal-cell update
(c = beta or 0 with s = 0), so the sequencer can pass them to the rotate
processors unchanged. Outputs are undefined while ``out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and its synchronized reset, which clears every diagonal
   * - ``cmd_valid``, ``cmd_op[1:0]``, ``cmd_set``, ``cmd_row[3:0]``
     - in
     - Command and the diagonal that it addresses
   * - ``cmd_x[47:0]``
     - in
     - Row entry x (ROTATE) or sum a (DIVIDE), ``{Q, I}``
   * - ``cmd_beta[16:0]``
     - in
     - Forgetting factor (FORGET)
   * - ``cmd_tag[7:0]``
     - in
     - Returned with the result
   * - ``out_valid``, ``out_op``, ``out_tag``, ``out_set``, ``out_row``
     - out
     - Result of the command of 14 cycles before
   * - ``out_c[17:0]``, ``out_s[35:0]``, ``out_w[35:0]``, ``out_sat``
     - out
     - Results as in the table above, complex values ``{Q, I}``
   * - ``chk_thresh[4:0]``
     - in
     - Singularity threshold of the small-diagonal check
   * - ``diag_small[1:0]``
     - out
     - Per set, some diagonal is zero or below ``r_max >> chk_thresh``

Diagonal timing
---------------

A command reads its diagonal in the cycle T in which it is presented, and a
ROTATE, FORGET or CLEAR writes the new value at the clock edge that ends
cycle T + 13. A command in cycle T + 14 or later therefore sees the new
value, and one in cycles T + 1 to T + 13 sees the old one. When two writing
commands of one diagonal overlap, both write in command order and the later
one has read the old value. The sequencer keeps ROTATEs of one diagonal 136
cycles apart and a ROTATE and any other command of the same diagonal 16
cycles apart, so no rotation reads a stale diagonal. A reset drops every
command in flight.

Pipeline
--------

Each stage ends in a register, and stage 14 is the output register.
ROTATE and DIVIDE use four multipliers that they share over four cycles,
and FORGET has one of its own.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Stages
     - Products
   * - Squarer, 12 x 12 (three products)
     - 2, 3, 4
     - r**2, xI**2 and xQ**2 (x is taken as zero for DIVIDE)
   * - Newton, 24 x 18 (in ``qrd_rsqrt``)
     - 8, 10
     - b and y1
   * - a, 25 x 17
     - 12, 13
     - r' and c (ROTATE), wI (DIVIDE)
   * - b, 25 x 17
     - 12, 13
     - sI and sQ (ROTATE), wQ (DIVIDE)
   * - Forgetting factor, 23 x 17
     - 2
     - beta r (FORGET)

One command uses a shared multiplier only in stages that are at most three
apart, so two commands four or more cycles apart never meet on it. For the
same reason a value of a ROTATE or DIVIDE that is held in a register loaded
in stage n can be read up to stage n + 4. The long-lived operands r and x
therefore pass between hold registers loaded in stages 1, 5 and 9 instead of
shifting through every stage. Every operand is selected before its register,
so no multiplexer lies between a register and a multiplier.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - 1
     - ``qrd_boundary``
     - Diagonal read (32 to 1), command registered, r and beta for FORGET, r and x held for ROTATE and DIVIDE, r to the squarer
   * - 2
     - ``qrd_boundary``
     - Squarer partial products of r, FORGET partial products of beta r, ``|xI|`` to the squarer
   * - 3
     - ``qrd_boundary``
     - Squarer partial products of ``|xI|``, t = r**2, FORGET sum, rounding and clamp, ``|xQ|`` to the squarer
   * - 4
     - ``qrd_boundary``
     - Squarer partial products of ``|xQ|``, t + xI**2
   * - 5
     - ``qrd_boundary``
     - t + xQ**2 (48 bits), r and x to the second hold register
   * - 6
     - ``qrd_rsqrt``
     - Leading-zero count of bit pairs (tree), k, shift to tn, t = 0 flag, all held to stage 10
   * - 7
     - ``qrd_rsqrt``
     - Table lookups of y0 and a, tn >> 24 and a to the Newton multiplier
   * - 8
     - ``qrd_rsqrt``
     - Partial products of (tn >> 24) a
   * - 9
     - both
     - 3 x 2**16 - b, and y0 and 3 x 2**16 - b to the Newton multiplier, in ``qrd_rsqrt``; operands, shifts and rounding constants of the final products to the third hold register
   * - 10
     - ``qrd_rsqrt``
     - Partial products of y0 (3 x 2**16 - b)
   * - 11
     - both
     - y1 = rnd(y0 (3 x 2**16 - b), 17) in ``qrd_rsqrt``, then the first operands to multipliers a and b
   * - 12
     - ``qrd_boundary``
     - Partial products of r' and sI (ROTATE) or wI and wQ (DIVIDE), second operands to a and b
   * - 13
     - ``qrd_boundary``
     - Partial products of c and sQ (ROTATE), sums of the first products with the half unit of their shift
   * - 14
     - ``qrd_boundary``
     - Shifts by 16 + k, 24 - k or 28 - k, saturation of w, clamp of r', sums of c and sQ, output register and diagonal write

Every product wider than 12 x 12 is split into two partial products, one
for each half of its narrower operand, and their sum is registered in the
following stage. The squarer works on the magnitude of x. Its halves h and
l give h*h << 24 + h*l << 13 + l*l, where h*h and l*l do not overlap and are
built from each bit product once.

The rounding shift depends on the command. ROTATE shifts r' by 16 + k and
sI by 24 - k, and DIVIDE shifts w by 28 - k. A stage 13 product has no
stage left for a variable shift, so its operand is shifted left by k in
stage 9 and the product is rounded at a fixed 24 bits, which gives the same
result as a shift by 24 - k. Because r and ``|x|`` are below 2**(24 - k),
r << k fits 24 bits and xQ << k fits 25 bits. Multipliers a and b have one
adder each, which sums the first product in stage 13 and the second in
stage 14. When t is zero every operand is zero and c is forced to 2**16.

c and s are not saturated in hardware (sI passes through the saturation of
w, which never acts on it). Since r and ``|x|`` never exceed sqrt(t) and y1
is within 1e-4 of the exact reciprocal, c and ``|s|`` stay below 65538, far
from the 18-bit limit, so the specification's saturation never acts on
them.

FORGET forms rnd(beta r, 16) and its clamp on its own multiplier in stages
2 and 3, and the result and beta travel with the command to stage 14,
where they are selected into the output register and the diagonal write.
CLEAR gives zero outputs and writes zero. Neither uses a shared multiplier
or a hold register, so both can come in any cycle, including the cycles
between two ROTATEs.

Reciprocal square root
----------------------

``qrd_rsqrt`` takes t from the stage 5 register, with ``t_valid`` high in
the cycle in which t is complete. Its k, tn >> 24 and zero flag are loaded
in stage 6 and held until the next t, which comes at least four cycles
later, so ``qrd_boundary`` reads them in stage 9. y1 leaves its last adder
unregistered in stage 11, so that ``qrd_boundary`` loads the operands of
multipliers a and b in the same stage. One multiplier forms b in stage 8
and y1 in stage 10. The subtraction 3 x 2**16 - b shares one sum with the
rounding of b, which saves the stage that it would take, because
3 x 2**16 - rnd(p, 24) = (3 x 2**40 + 2**23 - 1 - p) >> 24 for every
product p in range. The held mantissa keeps the table index, so y0 is read
from the table again in stage 9 instead of being registered.

The seed table has 96 entries, for index i = tn >> 41 from 32 to 127::

    SEED[i] = round(2**16 / sqrt((i + 0.5) / 128))

Because a = rnd(y0 * y0, 16) depends only on the index, a second table of
the same index holds it, so the square of the seed needs no multiplier and
no pipeline stages. Both case statements in ``qrd_rsqrt.sv`` are printed by
``model/gen_rsqrt_seed.py``, and ``model/gen_rsqrt_seed.py --check
rtl/qrd_rsqrt.sv`` fails if they differ from it. Each table is 128 x 18 bits
as synthesis infers it, below the 4096-bit limit at which the flow treats an
inferred memory as an error.

The accuracy below was computed with ``rsqrt`` of the reference model, which
follows the specification's arithmetic, over every 24-bit mantissa tn >> 24
from 2**22 to 2**24 - 1, against the exact 2**16 / sqrt(tn / 2**48) with the
low 24 bits of tn at both extremes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Largest relative error of y1
     - 9.52e-5 (about 2**-13.4), at tn >> 24 = 4194337, where y1 is 131059
   * - Relative error range of y1
     - -9.52e-5 to +1.46e-5
   * - Range of y1
     - 65536 to 131060 (17 bits)
   * - Range of b and of 3 x 2**16 - b
     - 64528 to 66544, and 130064 to 132080

The error is largest at the bottom of the table, where the seed of index 32
is furthest from the reciprocal across its interval and one Newton step
leaves a negative residue.

Small-diagonal check
--------------------

``diag_small`` is computed by a scan that reads one diagonal of each set in
every cycle. A pass over rows 0 to 15 finds the largest diagonal r_max of
the set, and a pass over rows 1 to 15 and 0 compares every diagonal with
``r_max >> chk_thresh`` from the last completed pass, so the two passes
overlap and the scan repeats every 16 cycles. ``diag_small`` is correct from
49 cycles after the last diagonal write takes effect or ``chk_thresh``
changes, whichever is later. For a writing command in cycle T that is cycle
T + 63. The worst case is a new peak in row 0 written just after the scan
has read that row. A reset sets ``diag_small`` to 3 at once, which matches
the cleared diagonals. A back-substitution takes about 500 cycles, so the
flag has settled by the end of the solve that follows the last rotation.

Clocking and reset
------------------

The unit runs on a free-running core clock and contains no clock gate. The
valid bits of the command pipeline and of ``qrd_rsqrt``, the diagonals and
the scan registers reset synchronously. The data registers have no reset,
because a command writes each of them before anything reads it, and the
outputs are undefined while ``out_valid`` is low. If the unit's clock is
gated, keep it running for 63 cycles after the last command that writes a
diagonal, so that the scan settles.
