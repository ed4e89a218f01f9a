Release 1.2 run
===============

Run release_1_2 is the release run of release 1.2. A clean clone of
commit 28cf5ec with an empty ``build/`` ran, in one pass::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It built the flow from synthesis to the GDS, ran the whole sign-off
(signoff 1.6d) beside the hand-off views and the integration notes'
figures, and then the project's own checks, in 271 minutes. No stage was
copied, and ``signoff/pending`` did not change during the run. The RTL is
the frozen RTL of commit c3f4727. The flow is release 1.1's: the tree
built to the leaf reach budget by clock gate copies was judged at the tree
stage and not taken (``runs/clock_trials.rst``, section Clock gates copied
per register square). The bench gained the ``nco_phase``, ``limits`` and
``smp_reset_rows`` tests, and the own checks gained the cell latency
check.

Verdict
-------

The sign-off run's last line::

    SIGNOFF PASS fluke_qrd: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Lock passed (2 of 2). Every own check passes except the clock-layer
report, so ``make signoff`` exited 2 on that report alone, and
``signoff run --release`` was not run. Release 1.2 is not signed off.

Results
-------

Every sign-off figure equals run release_1_1's, as the flow and RTL are
the same. The GDS files differ from byte 18 on, which is where the GDS
header holds its time stamp; no other comparison of the two GDS files was
made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup, func (SS, TT, FF)
     - +1.1, +293.5, +411.3 ps; TNS 0
   * - Setup, shift (SS, TT, FF)
     - +35.5, +337.1, +507.5 ps; TNS 0
   * - Hold, both modes (SS, TT, FF)
     - +23.7, +13.0, +8.5 ps
   * - Data slew; clock slew
     - 0 pins over 80 ps; worst clock pin 48.9 ps at TT, one figure for all three clocks
   * - Clock check, views' SPEF at SS
     - core clock 399.8 ps and 50.0 ps; sample clock 269.8 and 50.3 ps; fabric clock 143.2 and 16.6 ps
   * - Leaf reach at the tree stage
     - core clock 783 leaves, 346 over 14 um, longest 52.7 um; sample clock 115, 91 over, 39.3 um; fabric clock 22, none over
   * - Clock-layer report, final database
     - **fail**: trunk 70.36 um below M5 beyond the landings and 10.30 um above M6, leaf 195.80 um above M4, 0.00 um below M2
   * - Bench; coverage; mutants
     - 17 of 17 items, ``bench_solve_cycles`` 35,428; 99.4% of lines; 28 of 30 and 16 of 20
   * - Cell latency (``make check-latency``)
     - ``FIGURE boundary_latency_cycles 16`` (at most 17), ``FIGURE internal_latency_cycles 7`` (at most 8)
   * - Routing, drc, lvs, gatesim, equiv
     - pass; drc 0 judged markers and 36,494 stock markers
   * - IR drop; power
     - 2.47% (17.3 mV, VSS); 71.3 mW
   * - Cells; SLVT; utilization
     - 112,940 at synthesis, 142,912 placed; 15.92%; 63.25%

The clock-layer figures at the stages before the final database were not
measured in this run. The clock-first trial of run signoff_seventh gave
50.6 um, none and none after its clock passes.

DRC windows
-----------

``signoff run --only drc --seed N`` ran on run release_1_1's GDS, which
comes from the same flow and RTL, with seeds 2 to 30 and 101 to 108, each
with its own ``--out``, two to four side by side. Every draw passed with
no judged marker. Counted by ``runs/drc_windows.py``, the 38 draws
(the sign-off run's own included) covered 360 of the 391 windows, and the
last 16 draws added one. The other 31 windows were not checked. The count
names a window by the extent that all its layers share, and that extent
does not always lie inside the window, so the 31 windows left could not be
placed on the die. The deck does not list the windows that it draws. No draw ran on the GDS of this run.

Not run
-------

``signoff run --release``, since the clock-layer report fails. The
clock-layer report after the signal route, and a clock slew figure per
clock.
