Release 1.0 run
===============

Run release_1_0 is the release run of release 1.0. It was made from a
clean clone of commit 3a83817 with an empty ``build/`` folder, by::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record RUN=release_1_0

The run built the flow from synthesis to the GDS, ran the whole sign-off
(signoff 1.6d, func and shift at SS, TT and FF) beside the hand-off views,
their comparison and the integration notes' figures, and then ran the
project's own checks. The RTL is the frozen RTL of commit c3f4727. Its
last sign-off line::

    SIGNOFF OPEN fluke_qrd (not signed off): 24 passed; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The verdict is not SIGNOFF PASS, so the run was not also made with
``--release``. Every open item is a row of ``signoff/pending``, and no
class failed outside those rows.

Flow
----

The flow rebuilt, stage by stage, the database of run signoff_second: the
stage reports, the router's violation counts and every sign-off figure
are equal to that run's. Setup slack of the core clock at SS in func, and
the worst hold slack over SS and FF, as the flow's reports give them::

    stage                 WNS (ns)  TNS (ns)  failing
    placement              +0.009     0.000        0
    after the tree         -0.011    -0.032        7
    global route           -0.049    -7.315      519
    detailed route: violations 35588 6509 5122 207 20 9 7 7 0

Stage times, with ``.ci/run`` on a second clone for the first 22 minutes
and the placement trial of run place_port_buffers (at a lower priority)
beside it until global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 6
   * - Floorplan, power grid, scan
     - 1
   * - Placement
     - 12.5
   * - Clock tree
     - 6.5
   * - Repair after the tree
     - 15.5
   * - Global route
     - 13.5
   * - Detailed route (12 threads, 21.6 GB at its peak)
     - 42.5
   * - ECO, finishing and the GDS
     - 12
   * - Sign-off run (``-j 12``)
     - 62
   * - Own checks after the sign-off run
     - 13

From an empty folder to the GDS took 1 hour 49 minutes, and the whole
command 3 hours 5 minutes.

Sign-off classes
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - slack
     - Open. Setup in func at SS misses by 1.2 ps at 1 of 32,797
       endpoints (``param_s_q[6]`` to ``part_high[3][29]`` of rotate
       processor 1). Setup is met in shift and at TT (+291.4 ps) and FF
       (+416.8 ps). Hold is met at every corner: 22.3 ps at SS, 11.5 ps at
       TT and 0.44 ps at FF.
   * - electrical
     - Open. 272 pins over the 80 ps transition limit at SS, 55 at TT and
       52 at FF, the worst ``scan_out[7]`` (309.5 ps at SS). No pin over
       its capacitance limit.
   * - clocks
     - Open. 22 of 16,112 clock pins over 50 ps at TT, the worst 53.7 ps
       at ``u_solver/u_backsub/g_work[2].word[23]``. Port skew passes for
       every clock.
   * - routing, drc, lvs
     - Pass. 0 routing violations, 0 opens and 0 shorts on 142,389 signal
       nets. The deck ran 258 rules on 79 of the die's 391 windows, with
       36,271 markers in 16 rules that stock blocks break too, which are
       not judged.
   * - lock
     - Not applicable in this clone, whose parent folder held no copy of
       the locked limits. ``signoff run signoff/fluke_qrd.toml --only
       lock`` on the repository's own checkout at the same commit passed
       (2 of 2 items).
   * - record
     - 14 figures written to ``runs/signoff.csv``. They are equal to those
       of run signoff_second, so the file did not change.
   * - Every other class
     - Pass, or nothing to judge.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the 16 chains of the final netlist
     - Pass, 46,398 bits
   * - Four-state reset simulation, reset edge watch
     - Pass, pass
   * - Grade settings as the sign-off run read them
     - Pass in both modes at SS, TT and FF
   * - SLVT share, utilization, outline
     - Pass: 16.07% of 142,183 cells, 63.03% routed, 53.01% at the
       floorplan
   * - Clock insertion delay and skew at SS (``check-clock``)
     - Fail for core_clk: 408.7 ps against 400, and 83.6 ps against 55.5.
       smp_clk (268.4 and 63.1 ps) and fab_clk (143.7 and 16.9 ps) pass.
   * - Clock layers and the clock report
     - Fail: 74.27 um of trunk below M5 beyond the via landings, 11.07 um
       of trunk above M6, 87.75 um of leaf above M4. No mixed or
       unclassified net, every clock net routed.

The clock report's totals, trunk and leaf over all three clocks (um)::

    class   nets     M2      M3      M4      M5      M6     M7      all
    trunk    429   143.0   214.9   236.4  7598.5  4865.1   11.1  13069.0
    leaf     921 14407.4 21665.1  1876.8    49.4    38.4    0.0  38037.1

Views
-----

``make views views-compare`` and ``make -j 3 doc-figures`` ran beside the
sign-off run, and wrote the LEF abstract, the netlist, the SDC of both
modes, and the Liberty models and SPEF at SS, TT and FF, each corner in a
session of its own. The abstract's check passed. The figures in
``doc/generated/`` are these views', and differ from those of run
signoff_second only in the run and commit that they name.

``doc-figures`` writes into the checkout, so the own checks that followed
counted the checkout as changed: ``check-clock`` rebuilt the SS model and
SPEF, and the clock report was written, with ``3a83817-dirty`` in their
headers. The LEF, the netlist, the SDC and the TT and FF views name
3a83817. The views' commit now leaves out the files that ``make signoff``
writes itself, ``doc/generated/`` and ``runs/signoff.csv``.

What was not run
----------------

``signoff run --release`` was not run, since the verdict is not SIGNOFF
PASS. The view of the SRAM has typical timing only, so paths through the
SRAMs are estimates at SS and FF (derated, see the verification plan).
