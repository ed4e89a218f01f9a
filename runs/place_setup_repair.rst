Setup repair at placement
=========================

The frozen RTL of commit c3f4727 was placed in the CI run of e9d40df at
-66 ps, outside the -55 ps placement goal, where the RTL of d115ee9 had
placed at -52 ps. This run, ``make place`` at commit ab012da on a build
from empty, tests the cause found in that report.

Cause
-----

The review changes added a retiming stage after each reset synchronizer,
so one flop per clock now drives every synchronous reset and clock-gate
override of its domain. The placed paths through those flops were read
first, and they are not the cause. The worst path through
``u_core_reset_sync/stage`` had 159 ps of slack, and those of the sample
and fabric clocks over 1.3 ns.

All 51 failing endpoints were partial products of the rotate processors.
The worst path starts at an operand register and spends 170 ps in a tree
of four buffers that fans ``mult_b[4][18]`` out to its partial-product
gates, then 22 levels of multiplier logic::

    57.7   57.7 v u_solver/g_rotate[1].u_rotate/mult_b[4][18]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    33.5   91.2 v u_solver/g_rotate[1].u_rotate/place27285/Y (BUFx6f_ASAP7_75t_L)
    45.9  137.1 v u_solver/g_rotate[1].u_rotate/place27284/Y (BUFx10_ASAP7_75t_L)
    45.3  182.4 v u_solver/g_rotate[1].u_rotate/place27282/Y (BUFx3_ASAP7_75t_L)
    45.7  228.1 v u_solver/g_rotate[1].u_rotate/place27281/Y (BUFx3_ASAP7_75t_L)
    ...
                  -66.393   slack (VIOLATED)

The endpoints moved between the two processors from run to run, so the
change from -52 ps was placement noise on the same paths. Placement ran
no setup repair at all, and repair was left to the routed database.

Fix
---

Placement now runs ``repair_timing -setup`` with a 20 ps margin after
the last ``repair_design`` and before legalization. The same commit
buffers ``scan_mode`` while its case analysis is lifted, because the
resizer skips a net held constant (1.55 ns of slew at sign-off).

Result
------

Setup slack at SS in func, from placement wires::

    [INFO RSZ-0094] Found 96 endpoints with setup violations.
    [INFO RSZ-0051] Resized 346 instances: 45 up, 0 up match, 0 down, 301 VT
    [INFO RSZ-0040] Inserted 23 buffers.
      core_clk   WNS    0.014  TNS     0.000  failing endpoints 0
      fab_clk    WNS    1.139  TNS     0.000  failing endpoints 0
      smp_clk    WNS    0.431  TNS     0.000  failing endpoints 0

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS (ns)
     - Core TNS (ns)
     - Failing endpoints
     - SLVT share
     - Cell utilization
   * - CI run of e9d40df
     - -0.066
     - -0.779
     - 51
     - 17.2%
     - 55.0%
   * - place_setup_repair (ab012da)
     - +0.014
     - 0
     - 0
     - 17.2%
     - 55.1%

Placement took about 20 minutes, and the step of repair and legalization, setup repair included, 4.7 minutes. Every
port path meets its budget (worst +0.431 ns, ``act_basis[6]``). The run
was made on the synthesis of commit ab012da; the synthesis hook that keeps
every register apart came later and has not been placed by this record.
