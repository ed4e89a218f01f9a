Release 1.3 run
===============

Run release_1_3 lays out the RTL of commit 4fbbd16, which mends the
register interface's faults at a core reset, with release 1.2's routed
ECO and three new scripted steps in it. Its figures are those of commit
bcf1056.

How it ran
----------

The run used one clone and build folder throughout, and went on from
stage databases that the content stamps accepted:

1. The clone was made at commit bb2a251 with copies of run
   clock_slew_eco's stage databases and stamps up to the routed database.
   Between the two runs no input of synthesis, placement, the tree or the
   routing differs. ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
   ran round 1 of the ECO and reached round 2, and was then stopped.
2. At commits 8d57fc1, 3a33b83 and bad6698 the same command ran round 2
   again, the last ECO step, the GDS, the whole sign-off and the own
   checks. Sign-off passed. The own clock check failed on the core clock's
   spread, 56.3 ps at SS against 55.5 ps.
3. At commit bcf1056 the same command ran the last ECO step again, on the
   same round 2 database, and then the GDS, the sign-off (signoff 1.6d)
   beside the views, and the own checks. The figures below come from this
   part. It took about 1 hour 5 minutes.

A later commit changes only a comment in ``flow/eco_round2.tcl``, which
claimed a cause for the slow nets that was not traced. Its content stamp
differs, so ``make`` from that commit runs round 2 again, from the same
inputs.

Round 1, as in run clock_slew_eco, routed its changed nets at the third
attempt (the first two stopped with DRT-1231 on pins without access point).
Round 2 routed its changed nets at the first attempt.

Verdict
-------

The sign-off run's last line::

    SIGNOFF PASS fluke_qrd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Lock passed (2 of 2). Every own check passes except two: the clock slew
check (``make check-clock-slew``) and the clock-layer report. So ``make
signoff`` exited 2, and ``signoff run --release`` was not run. Both
failures stand in ``signoff/pending``.

What the three new steps did
----------------------------

**Slow routed data nets (round 2, commit 8d57fc1).**
Round 1's extracted parasitics had 13 data pins over 80 ps at SS, up to
139.9 ps. They were the loads of two routed nets that carry ``scan_mode``
to the reset synchronizers' bypass: ``net14850``, 12 loads 60 to 64 um
from its driver in two groups, and ``net14849``, whose far load
``wire14849/A`` lies 103 um from its driver. repair_design in both rounds
left both nets as they were. The new step takes every data net with a
load over 70 ps at some corner and gives each group of loads more than
25 um from the driver a chain of buffers toward it. It found 149 nets,
gave 52 groups on 42 nets 53 buffers, and left 107 nets whose loads lie
within 25 um of their drivers. After extraction 7 pins were over 80 ps at
SS, 80.1 to 80.3 ps. All 7 were loads of one new net, where one BUFx4f
drives 16 loads. The last step's existing driver swap set that buffer to
SLVT, and sign-off then read no data pin over 80 ps.

**Shift mode (last step, commits 3a33b83 and bad6698).**
The flow times functional mode only, with ``scan_mode`` low. In shift
mode the reset ports reach the synchronous resets through the reset
synchronizers' bypass, under the one-core-period bound of the reset
constraints. Run clock_slew_eco failed that bound by 17.6 ps at SS. A
session in shift mode at SS now reads round 2's extracted parasitics. It
read -15.1 ps (TNS -54.9 ps) and swapped 41 cells of the 6 failing paths
to SLVT, after which it read +94.2 ps. The functional session applied
the swaps, and its hold check took one of them back. Sign-off reads
+94.2 ps at SS.

**Core clock spread (last step, commit bcf1056).**
At step 2 the own clock check read the core clock's sinks at 336.3 to
392.6 ps at SS on the views' parasitics, a spread of 56.3 ps. The
earliest 41 sinks were the operand registers of the second rotate
processor on four SLVT leaf buffers. The latest were the read data
registers of the register interface, whose leaf buffers are SLVT already.
The new step swapped the four early leaf buffers to LVT. Each swap was
kept only with its sinks at or before the latest sink, its transitions
within bounds, and no loss of setup or hold below the step's floors. The
sinks then read 340.3 to 392.6 ps, and the own check read a spread of
52.3 ps. Sign-off's slack figures did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release_1_3
     - Run release_1_2 (RTL c3f4727)
   * - Setup, func (SS, TT, FF)
     - +6.6, +300.8, +415.0 ps; TNS 0
     - +1.1, +293.5, +411.3 ps
   * - Setup, shift (SS, TT, FF)
     - +94.2, +380.9, +543.0 ps; TNS 0
     - +35.5, +337.1, +507.5 ps
   * - Hold, both modes (SS, TT, FF)
     - +24.7, +15.3, +9.5 ps
     - +23.7, +13.0, +8.5 ps
   * - Data slew (sign-off)
     - 0 pins over 80 ps; worst 72.0 ps at SS, 68.9 at TT, 71.6 at FF
     - 0 over, worst 79.7 ps
   * - Clock slew (sign-off: register clock pins at TT)
     - 0 of 16,112 over 50 ps, worst 47.0 ps
     - 48.9 ps
   * - ``make check-clock-slew``, every clock pin
     - **SS 79 of 18,112 over** (core 71.2, sample 65.3, fabric 52.0 ps);
       **TT 21 over** (68.8, 63.5, 41.4 ps); **FF 23 over** (71.6, 64.4,
       39.4 ps)
     - not measured
   * - Core clock insertion delay and skew at SS (own check)
     - 392.6 ps, 52.3 ps
     - 399.8 ps, 50.0 ps
   * - Sample and fabric clocks
     - 268.2 and 59.8 ps, 156.1 and 14.2 ps
     - 269.8 and 50.3 ps, 143.2 and 16.6 ps
   * - Clock layers (trunk below M5, above M6, leaf above M4)
     - **46.38, 2.62, 207.66 um**
     - 70.36, 10.30, 195.80 um
   * - Bench, coverage, mutants
     - 17 of 17 items, ``bench_solve_cycles`` 35,428; 99.4% of lines,
       99.3% of branches; 28 of 30 and 16 of 20
     - 17 of 17, 35,428; 99.4%; 28 and 16
   * - Scan shift, reset checks, cell latencies
     - 46,398 bits on 16 chains; four-state reset and reset edges pass;
       16 and 7 cycles
     - 46,398 bits; pass; 16 and 7
   * - Cells, SLVT, utilization
     - 112,700 at synthesis, 139,288 in the final database; 17.17%;
       62.23%
     - 112,940; 142,912; 15.92%; 63.25%
   * - IR drop, power
     - 1.77% (12.4 mV, VSS), 70.7 mW
     - 2.47%, 71.3 mW
   * - Routing, DRC, LVS
     - no routing violation; drc passes on the default draw of 79 of 391
       windows (35,704 markers in 16 rules that stock blocks break too, not
       judged), and on the draw of ``--seed 5`` (79 windows, 33,555 such
       markers in 17 rules); lvs passes
     - the same checks pass

Weaknesses
----------

- The split step's buffer is a BUFx4f whatever the group's size. It left
  one 16-load net at 80.3 ps at SS, which only the last step's driver
  swap brought under the limit.
- The shift mode swaps are judged at SS only. Sign-off reads shift setup
  at TT and FF with over 380 ps to spare.
- The spread step moves only early leaves whose buffers are SLVT. It
  cannot make the latest sinks earlier.
- 79 clock pins are over 50 ps at SS. Most are tree-cell inputs at the end
  of long wires, as ``signoff/pending`` (``own:clock_slew``) sets out.

Not run
-------

``signoff run --release``, DRC draws beyond seed 5, and a new clock step.
A draw of seed 6 was started beside seed 5 and stopped, since the two
together oversubscribed the machine.
