Release 1.3 run
===============

Run release_1_3 lays out the RTL of commit 4fbbd16 with the routed ECO of
release 1.2. It starts from the routed database of run clock_slew_eco,
whose flow up to the routing is the same, in a clone of commit bb2a251
with copies of that run's stage databases and content stamps, and runs
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from the ECO on. It
started at 03:13 and had not finished when this record was written, so
there is no sign-off figure of it.

Reached
-------

Round 1 routed its changed nets at the third attempt (the first two
stopped with DRT-1231 on pins without access point, and the nets of those
pins were routed globally again before the next attempt). These lines come from the flow's own
reports, on the extracted parasitics of round 1 and on round 2's edits
before routing. Its clock pin count covers register and SRAM clock pins
only, as release 1.2's report does.

::

    Slack eco1: SS  setup WNS   -15.5 ps TNS    -130.1 ps, hold WNS    20.1 ps
    Slack eco1: FF  setup WNS   414.5 ps TNS       0.0 ps, hold WNS    -1.3 ps
    Slew eco1: SS    13 pins over 80 ps,   19 clock pins over 50 ps
    Slew eco1: TT    12 pins over 80 ps,    0 clock pins over 50 ps
    Slack eco2_edited: SS  setup WNS     5.3 ps TNS       0.0 ps, hold WNS    29.8 ps
    Slack eco2_edited: FF  setup WNS   414.5 ps TNS       0.0 ps, hold WNS    10.0 ps
    Slew eco2_edited: SS    13 pins over 80 ps,   19 clock pins over 50 ps

The 12 to 13 data pins over 80 ps are also in run clock_slew_eco at the
same points, so they come from the routed database, not from either clock
step. Round 2 did not repair them in either run, and sign-off failed
electrical on 12 of them in run clock_slew_eco.

Not run
-------

The end of round 2, the Vt swaps, the GDS, the sign-off and the own checks
of this run. The stage databases stay in the run's build folder for a
later run to go on from.
