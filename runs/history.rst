History of the block
====================

This record keeps what the README said about each stage of the block
before it was cut down to its current state. The figures are those of the
runs named beside them. Each run has its own record in this folder, listed
in the `table of runs <README.rst>`_.

Run signoff_seventh
-------------------

Run signoff_seventh (`record <signoff_seventh.rst>`__) was the first whole
run of the clock-first flow: the tree built to a 14 um leaf reach budget,
with long leaves split by copies of their drivers, every tree cell padded
by two sites, and the clock nets routed in a trunk pass and a leaf pass
before the signals. Its stages up to detailed routing were built at
commit 55812ca and the ECO, GDS and sign-off at commit 558e9c7, in one
clone. It gave ``SIGNOFF FAIL fluke_qrd: 27 passed; failed: electrical``:
218 pins over 80 ps at SS, all inputs of tree buffers on the gated root
nets that the leaf split loaded. The core clock's insertion delay (415.2
ps) and skew (75.1 ps) were over their limits, and hold at FF kept 0.9 ps.
Setup was met (+3.0 ps at SS in func). The clock-layer figures were 50.6,
0.00 and 0.00 um after the clock passes and 86.6, 12.0 and 96.8 um on the
final database. The flow went back to run signoff_fourth's tree and
routing for release 1.1 (run release_1_1).

Run signoff_fourth
------------------

Run signoff_fourth (`record <signoff_fourth.rst>`__) was made in a clean
clone of main. Its stages up to detailed routing are run signoff_third's,
copied with their content stamps, since their inputs are the same. The
rest was made by ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record
RUN=signoff_fourth`` at commit 4cfab8e. That sign-off pass failed slack and
electrical only on their pending rows, which were then taken out (commit
b0a7439, which changes only ``signoff/pending`` and trial records), and the
same command ran the sign-off and the own checks again on the same final
database at that commit.

The ``eco`` stage is the routed ECO in two rounds. Round 1 gives slow tie
nets tie cells of their own, delays the core clock's early gated groups,
trims the latest delay chains, repairs data slew and steps up or splits
slow clock drivers, now with clock wires estimated on M5 and without
splitting the cells on the root's path. Round 2 pads hold, sizes for setup,
repairs slew, advances the launching registers of the paths still short at
SS by taking delay buffers off their clock chains where timing again keeps
the skew window, setup and hold, and swaps to SLVT.

The verdict is ``SIGNOFF PASS fluke_qrd: 28 passed`` (not applicable:
frozen, antenna, rebuilt, levels, faults, record). Of the project's own
checks, scan shift, four-state reset, reset edges, grade settings, SLVT
share, utilization and the clock check (insertion delay and skew) pass, and
the clock-layer report fails. These figures changed since run
signoff_third:

.. list-table::
   :header-rows: 1

   * - Item
     - Run signoff_fourth
     - Run signoff_third
     - Limit
   * - Setup, func at SS
     - +1.1 ps, +293.5 at TT, +411.3 at FF, shift +35.5 ps at SS
     - -13.7 ps at 3 of 32,797 endpoints
     - no failing endpoint
   * - Data slew
     - no pin over at SS, TT or FF
     - 22, 21, 22 pins over
     - 80 ps
   * - Core clock insertion delay at SS
     - 399.8 ps
     - 410.0 ps
     - at most 400 ps
   * - Core clock skew at SS
     - 50.0 ps
     - 58.9 ps
     - at most 55.5 ps
   * - Clock layers (open)
     - trunk 70.4 um below M5 beyond the landings and 10.3 um above M6,
       leaf 195.8 um above M4
     - 74.3, 12.4, 197.6 um
     - 0 um each

Run signoff_fifth
-----------------

Run signoff_fifth (`record <signoff_fifth.rst>`__, commit 10be559) added a
clock layer repair after the ECO. The leaf nets above M4 are routed again
on M2 to M4 guides widened by two and then four global cells, with the
detailed router's guide cost kept in every iteration (`clock trials
<clock_trials.rst>`_, section Clock layer repair). It took the leaf wire
above M4 from 195.8 to 26.9 um, with the trunk at 68.3 um below M5 and 10.5
um above M6. It failed the clock slew limit at TT (61.3 ps, 43 of 16,112
clock pins over 50 ps) and put the core clock's insertion delay at its 400
ps limit (400.0 ps), because the long gated write-clock leaves of the
back-substitution unit and the sequencer's operand entries lose speed and
edge rate without M5. Its verdict was SIGNOFF FAIL on the clocks class, so
the stage was taken out of the flow again, and main's figures stayed run
signoff_fourth's.

Routing the trunk nets again the same way took M7 for them, and the
detailed router refuses a narrower layer range (DRT-0155, DRT-0415).
Closing the clock layers needs those leaf nets split in the clock tree, and
the trunk pins given via stacks of their own, which change every stage
from the clock tree on.

Release 1.0
-----------

Release 1.0 is not signed off. Its figures come from run release_1_0
(`record <release_1_0.rst>`__), made from a clean clone of commit 3a83817
with an empty ``build/`` by ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record RUN=release_1_0``. The run built the frozen RTL
(commit c3f4727) from synthesis to the GDS, ran the whole sign-off beside
the hand-off views, and ran the project's own checks. It rebuilt the
database of run signoff_second exactly, and every figure equals that
run's. The release commit is d4d1b39. It adds the run's record and figures
to the files of 3a83817, and has the views name their commit without the
files that ``make signoff`` writes itself. Its verdict was SIGNOFF OPEN
with three classes open (slack, clocks, electrical), with these rows in
``signoff/pending`` at the release commit:

.. list-table::
   :header-rows: 1

   * - Open item
     - Run release_1_0
     - Limit
   * - Setup, func at SS
     - -1.2 ps at 1 of 32,797 endpoints
     - no failing endpoint
   * - Data slew
     - 272 pins over at SS, 55 at TT, 52 at FF
     - 80 ps
   * - Clock slew
     - 22 pins over at TT, worst 53.7 ps
     - 50 ps
   * - Hold margin
     - 0.4 ps at FF (22.3 at SS, 11.5 at TT)
     - at least 6 ps
   * - Core clock insertion delay at SS
     - 408.7 ps
     - at most 400 ps
   * - Core clock skew at SS
     - 83.6 ps
     - at most 55.5 ps
   * - Clock layers
     - trunk 74.3 um below M5 beyond the landings and 11.1 um above M6,
       leaf 87.8 um above M4
     - 0 um each

Release 1.0 is rebuilt the same way as main from its commit, d4d1b39. The
bench, mutant and coverage figures of run signoff_fourth equal those of run
release_1_0, which has the same RTL. Against run release_1_0, run
signoff_fourth changed these figures of the target table: setup at SS from
-1.2 ps at one endpoint, hold at FF from 0.4 ps, data slew from 272, 55
and 52 pins over, clock slew from 22 pins over with the worst at 53.7 ps,
the core clock's insertion delay from 408.7 ps and its skew from 83.6 ps,
and the clock layers from 74.3, 11.1 and 87.8 um.

Since the release, placement puts each output port's buffer at its pin
(run place_port_buffers), the routed ECO in two rounds was tried on the
release database (run eco_two_rounds) and then made the flow's ``eco``
stage, with the early gated groups delayed as a whole (runs clock_trials
and signoff_third), and with the launch advance, the tie split and clock
wires estimated on M5 (run signoff_fourth).

Work items
----------

This was the state of the work items after run signoff_fifth.

.. list-table::
   :header-rows: 1

   * - Work item
     - State
   * - Specification, interface, review table, reference model, RTL,
       testbench, constraints, flow to global placement
     - Landed.
   * - Clock tree, hold padding, routing, ECO, finishing, GDS and hand-off
       view stages, own sign-off scripts, ``make signoff``
     - Landed, and run to the GDS on the frozen RTL (run signoff_fourth).
       The ``eco`` stage is the routed ECO in two rounds.
   * - Second plan review, cases 1 to 6
     - Landed in the RTL, the specification, the reference model and the
       bench.
   * - Closure: every sign-off class to SIGNOFF PASS with the clock on its
       planned layers
     - Run signoff_fourth gives SIGNOFF PASS and closed setup, data slew
       and the core clock's insertion delay and skew. The clock layers stay
       open in ``signoff/pending`` after the attempts listed there. The
       last, run signoff_fifth's clock layer repair, failed clock slew and
       is not in the flow.
   * - Hand-off views, integration notes, release 1.0
     - Release 1.0 is out from the best routed database, not signed off
       (run release_1_0). ``make signoff`` builds the views beside the
       sign-off run, and the integration notes take their pin spans,
       insertion delays and model comparison from the views of the last
       ``make signoff``, run signoff_fourth.

Run and CI times
----------------

From an empty ``build/``, ``make signoff`` runs the whole flow first (3
hours 10 minutes in run signoff_third, with trials and a CI run beside it,
of which the ECO's two rounds took 72 minutes; in run signoff_fourth the
two rounds took 102 minutes, with one routing retry and the launch
advance), then the sign-off run with the views beside it (34 to 45
minutes), then the own checks (5 to 6 minutes).

In run signoff_third the flow's stages took these times: synthesis 7.5
minutes, placement 16, the clock tree 8, repair after the tree 21.5, global
routing 15, detailed routing 42 (12 threads, 21.3 GB at its peak), ECO
round 1 40 (its routing 20 minutes at 12 threads, 20.3 GB), round 2 32,
and the Vt swaps, finishing and the GDS 7. In run signoff_fourth ECO round
1 took 59 minutes (its first routing stopped with DRT-1231 after 18 minutes
and was run again), round 2 43, and the Vt swaps, finishing and the GDS
7.5.

On this machine ``make ci`` took 26 minutes on clean clones of commits
ba25370 and 3a2a7e2, while flow runs shared the machine, and 19 minutes on
commit 9c07678 beside one routing trial, each run as ``.ci/run`` with only
PATH in the environment and an empty HOME. ``make -j 4`` runs the sign-off
subset (11 minutes, mutants the longest part) beside synthesis and
placement, and the early sign-off runs its six timing sessions at once.
Early sign-off on the placed database passes placement (taps), sdc,
constrained and exceptions in both modes at SS, TT and FF.
