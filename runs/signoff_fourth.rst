Fourth whole sign-off run
=========================

Run signoff_fourth takes the frozen RTL (commit c3f4727) through the flow
with the ECO of commit 4cfab8e, and through the whole sign-off twice. It
was made in a clean clone of main. The stages up to detailed routing are
run signoff_third's: their database files and content stamps were copied
from that run's clone, since every input of those stages is the same at
commits 1b27c8a, 851254b and 4cfab8e (the stamps were not rewritten, and
``make`` started at the ECO). The rest was made at commit 4cfab8e by::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record RUN=signoff_fourth

That first sign-off pass read::

    SIGNOFF FAIL fluke_qrd (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

and slack and electrical failed only on their pending rows ("nothing
fails under the pending row fluke_qrd:slack:setup/func/SS: remove the
row", and the same for fluke_qrd:electrical:slew/*). The clock check
passed, so the rows of setup, data slew, insertion delay and skew were
taken out at commit b0a7439, which changes only ``signoff/pending`` and
the trial records. The clone was brought to that commit and the same
command run again: ``make`` rebuilt nothing before the sign-off, which ran
on the same final database and GDS. Its last line::

    SIGNOFF PASS fluke_qrd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The figures below are the second pass's. The first pass's report was
replaced by the second's, since a run empties its folder; its class lines
are the same apart from the two pending rows.

Flow
----

Setup slack of the core clock at SS in func and the worst hold slack over
SS, TT and FF, as the flow's reports give them (the stages up to detailed
routing are run signoff_third's):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Note
   * - Detailed route, extracted
     - -49.8
     - -290.6
     - -3.1 (FF)
     - the database of run signoff_third
   * - ECO round 1, extracted
     - -63.9
     - -1,581.9
     - -15.3 (FF)
     - 1,308 nets routed again, 114 of them clock nets: 5313, 388, 311, 31, 2, 2, 0 after one retry
   * - ECO round 2, extracted
     - -6.1
     - -13.6
     - +8.5 (FF)
     - 457 nets routed again: 2223, 124, 71, 2, 1, 1, 0
   * - Vt swaps (no wire changed)
     - +1.1
     - 0
     - +8.5 (FF)
     - 24 cells to SLVT

ECO round 1 (``flow/eco_round1.tcl``) on the routed parasitics:

- Output port buffers moved: 0. ``repair_design``: 511 buffers on 326
  nets, 95 cells resized, as in run signoff_third.
- Tie split (new): the tie-low net ``net21`` of ``u_regs/_1982__22``,
  which drove 18 back-substitution inputs, gave 17 of them tie cells of
  their own.
- Early gated groups delayed: the same four top gates as in run
  signoff_third.
- Chain trim: ``u_solver/u_backsub/delaybuf_5`` and
  ``u_basis/delaybuf_22`` removed, sinks 347.1 to 399.5 ps on estimates.
- Clock slew, with clock wires now estimated on M5 (new): 27 drivers
  stepped up and 15 nets split along their loads' wider axis in six
  passes, to 42 ps at TT on leaves and 72 ps at SS on the trunk; the
  second pin buffer ``clkpin_core_clk_133950``, on the root's path, was
  stepped up to a BUFx24 and left unsplit. On estimates 1 pin was left
  over 80 ps and 8 clock pins over 50 ps at SS (40 and 9 in run
  signoff_third).
- Routing: the first detailed route stopped with DRT-1231 at
  ``u_solver/u_boundary/diag[19][9]/SI``; that net was routed globally
  again and the second route ended with 0 violations.
- After extraction: no pin over 80 ps at SS, TT or FF (22, 21, 23 in run
  signoff_third), and the core clock's sinks at 349.9 to 399.8 ps at SS.

ECO round 2 (``flow/eco_round2.tcl``) on round 1's extracted parasitics:
169 hold pads (164, then 5 after the repairs), 112 cells resized for
setup (69 up, 43 to SLVT), 34 buffers on 21 nets for slew, and then the
launch advance (new): ``delaybuf_49_core_clk`` above rotate processor 1's
operand branch was removed (its 53 sinks then from 357.5 ps, capture
setup 103.2 ps, launch hold 14.0 ps), and ``delaybuf_48_core_clk`` and
the basis unit's ``delaybuf_80_core_clk`` were put back after timing
(sinks below the window and launch hold 7.8 ps; capture setup -0.8 ps).
Setup at SS went from -17.4 ps after sizing to -3.9 ps after the advance
on these parasitics, and 87 cells were swapped to SLVT after it. The last
step (``flow/eco.tcl``) swapped 24 cells to SLVT on round 2's parasitics.

Stage times (minutes), with the trials of ``runs/clock_trials.rst``
beside the ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ECO round 1: edits 14, routing 18 (stopped), 1 and 20 (12 threads), extraction 7
     - 59
   * - ECO round 2: edits 19 (the launch advance 7 of them), routing 17, extraction 7
     - 43
   * - Vt swaps, finishing and the GDS
     - 7.5
   * - Sign-off run (12 jobs), views beside it, first pass
     - 42
   * - Own checks, first pass
     - 5
   * - Sign-off run and own checks, second pass
     - 34 and 5

Sign-off
--------

Every sign-off class passes. Lock passed (2 of 2), since the clone's
parent folder held the lock copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_third
     - signoff_fourth
   * - Setup, func at SS, TT, FF (ps)
     - -13.7 (3 endpoints, TNS -20.2), +282.0, +418.4
     - +1.1, +293.5, +411.3
   * - Setup, shift at SS, TT, FF (ps)
     - +34.0, +336.0, +506.7
     - +35.5, +337.1, +507.5
   * - Hold, both modes, at SS, TT, FF (ps)
     - 19.4, 14.2, 9.0
     - 23.7, 13.0, 8.5
   * - Pins over 80 ps at SS, TT, FF
     - 22, 21, 22
     - 0, 0, 0
   * - Clock pins over 50 ps at TT
     - 0, worst 48.6 ps
     - 0, worst 48.9 ps
   * - Routing violations; drc; lvs
     - 0; pass (36,453 stock markers); pass
     - 0; pass (36,494 stock markers); pass
   * - Cell area (um2); wire length (um); power (mW); IR drop
     - 19,829; 716,024; 71.2; 1.77%
     - 19,829; 716,311; 71.3; 2.47%

The worst setup path at SS is the one that missed in run signoff_third,
rotate processor 1's ``param_s_q[5]`` to ``part_high[3][29]``, now with
1.1 ps left, and the next are rotate processor 0's ``x_valid`` to the
back-substitution unit's ``acc_i[0][26]`` (3.6 ps) and ``acc_i[1][27]``
(4.8 ps). The hold margin of 6 ps holds with 8.5 ps at FF. The output ports keep their buffers at the pins, and
no port is over a limit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_third
     - signoff_fourth
   * - Scan shift, 16 chains
     - pass, 46,398 bits
     - pass, 46,398 bits
   * - Four-state reset; reset edge; grade settings
     - pass; pass; pass
     - pass; pass; pass (6 of 6)
   * - SLVT share; utilization
     - 15.86%; 63.25%
     - 15.92%; 63.25%
   * - core_clk insertion delay and skew at SS
     - 410.0, 58.9 ps
     - 399.8, 50.0 ps
   * - smp_clk; fab_clk insertion delay and skew
     - 269.6, 61.9; 143.3, 16.7 ps
     - 269.8, 50.3; 143.2, 16.6 ps
   * - Trunk below M5 beyond landings, trunk above M6, leaf above M4 (um)
     - 74.32, 12.35, 197.58
     - 70.36, 10.30, 195.80

The clock check passes: the core clock's insertion delay is 0.2 ps inside
its limit and its skew 5.5 ps inside. The clock-layer report fails, as
before. The leaf wire above M4 is on the same nets as in run
signoff_third: three back-substitution leaf nets on M5 (70.7 um) and the
sample clock's ``clknet_leaf_0_smp_clk_regs`` (24.5 um).

What this leaves
----------------

With the launch advance, the tie split and clock estimates on M5, the
ECO closed setup, data slew, the core clock's insertion delay and its
skew, and sign-off passes. One row is left in ``signoff/pending``: the
clock layers. ``runs/clock_trials.rst`` (section Leaf nets routed again on
M2 to M4) shows that the leaf nets' guides on M5 and M6 come from the
global router's clock range, which a leaf pass with both ranges at M2 to
M4 leaves out; the flow does not route them so yet. The trunk's wire
below M5 and above M6 is the detailed router's choice at trunk pins, as
in the runs before. The setup margin at SS is 1.1 ps, and the core
clock's insertion delay 0.2 ps inside its limit, so a change to the flow
before the ECO can undo either.
