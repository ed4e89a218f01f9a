Routed ECO trial
================

The flow's ECO stage only swaps Vt flavours, so the routes stand, and in
run signoff_second it left one setup endpoint (-1.2 ps at SS), 272 pins
over the 80 ps slew limit at SS, 22 clock pins over 50 ps at TT and 0.4 ps
of hold at FF. This trial edits the routed database of that run and routes
the changes, with ``eco_trial/eco.tcl`` and ``eco_trial/eco_edits.tcl``
(``OUT`` names the output folder), from the repository root with the flow
files of commit d86fcdf, at 6 threads. It did not finish. The scripts are
in the repository up to commit 1b27c8a; the flow's ECO stage
(``flow/eco_*.tcl``) has taken over their procedures since.

Edits
-----

The script reads the routed database, estimates every net from the
placement, and then overwrites the estimates with the droute stage's SPEF
on SS, TT and FF, so that only changed nets carry estimates. Inside one
incremental global-route session, each edit is legalized with the
unchanged cells locked, and the wires of every net whose pins changed or
moved are destroyed.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - Output port buffers moved beside their pins
     - 57 moved. ``scan_out[7]`` was driven from 175 um away.
   * - ``repair_design`` with 10% slew and capacitance margins
     - 617 buffers on 365 nets, 128 cells resized
   * - Clock slew: drivers stepped up or split
     - 5 resized, 17 nets split, no mixed clock net
   * - Hold pads to 10 ps at every corner
     - 3,862 pads, 25 endpoints left
   * - Setup: sizing, then SLVT swaps
     - 536 resized, 148 swapped, SLVT 15.3% of 150,482 cells
   * - Global routing
     - 7,609 nets, 121 of them clock nets in a pass of their own

Setup and hold before routing, flow constraints, SPEF with estimates for
the changed nets (ps). "Before" is the routed database without the flow
ECO's 390 Vt swaps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - -20.4
     - -27.5
     - +17.6
     - +24.1
   * - TT
     - +281.4
     - +283.7
     - +4.7
     - +15.8
   * - FF
     - +408.3
     - +426.4
     - -6.4
     - -12.6

Result
------

Detailed routing reached 12,435 markers after its first iteration (21
minutes) and 1,112 after the second (16.5 minutes), with a peak of 25.7
GB, then stopped 1 h 35 min into the run::

    [ERROR DRT-1231] Pin u_capture/u_fifo/words\[402\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_solver/u_backsub/g_link\[0\].g_word\[5\].sent_word\[23\]$_DFF_P_/D does not have access point

No database was saved, so finishing and sign-off did not run on it.

Causes
------

- The two pins without an access point are flip-flop data pins. Whether
  hold pads stood next to them was not checked. The remedy is to destroy
  those nets' wires as well and route again, which the script does not do
  yet.
- The clock edits made hold far worse in the flow's reading. The split
  clock nets were estimated with the platform's clock wire RC, below the
  extracted value (36 ps estimated against 57 ps extracted at one leaf
  pin), so the sped-up branches looked earlier than they will be once
  routed, and 2,833 endpoints fell below 10 ps. The 3,862 pads that
  followed cost setup (-80.7 ps before setup repair) and most of the
  router's markers.
- A pad was allowed where SS setup slack was at least 60 ps, below the
  112 to 120 ps that an HB4xp67 takes at SS.

On the routed parasitics the flow reads the FF hold of the capture FIFO
path (``phase_edge[0]`` to ``words[1760]``) as 0.44 ps, as sign-off does,
with the platform's libraries, with the sign-off copy of the clock gates'
arcs and in the flow's two-corner session alike. The 16 ps by which the
flow read these paths better than sign-off in run signoff_second is
therefore the difference between global-route estimates and the extracted
routes, not between the tools.

Next
----

A next try routes and extracts the clock changes first, keeps the
extracted values on clock nets whose driver was only resized, pads hold
only then, counts the chosen pad's late delay in the setup reserve, and
reroutes the nets of any pin that the router reports without access.
