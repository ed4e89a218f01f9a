Integration notes
=================

``fluke_qrd`` is one of four solvers on the chip, one for each pair of
transmit chains. Each copy is a flat hard block with its own three clocks,
three resets and AHB-Lite slave, one supply, and a timing model, abstract
and netlist of its own. The chip top places the four copies, joins their
supply pins to the chip grid, builds the clock trees to their clock pins and
meets the port budgets below.

Figures marked with a run name come from that run's record in ``runs/``.
The tables of pin spans, clock insertion delay and model comparison are
written from the hand-off views by ``make doc-figures`` (see Hand-off views),
and each names the run and commit of its views in the line above it. The
supply pins, the IR drop result and the pin track offsets are written by
the same target from the abstract and the sign-off report. All of them
come from run release_1_3 (commit bcf1056), which laid out the RTL of
commit 4fbbd16.

Outline and pins
----------------

The block is a rectangle of 162.054 x 226.876 um (36,766 um2), fixed at RTL
freeze. Its origin is the south-west corner. Signal pins are on the edges,
on M4 on the west and east edges and on M5 on the south and north edges,
each on a track of its layer. Each interface has one edge. Spans and
positions are those of the pin centres, taken from the abstract:

.. include:: generated/pin_spans.rst

The placement rules that give these spans are fixed: the actuator pins lie
in the upper half of the west edge, the observation and residual pins
within the western 0.6 of the south edge, and the PIM pins on the east edge
above the R SRAMs. Most AHB-Lite pins lie in the western part of the north
edge, next to ``fab_clk`` and ``fab_rst_n``.

The abstract obstructs M1 to M8 over the whole outline. The chip top routes
no signal over the block, and reaches every pin from outside the outline.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its grid is an M8 and M9
mesh over M1 and M2 rails and M7 straps, and its pins are the M9 straps
themselves. They run north to south over the block, on one pitch for each
net. Left edges are given from the copy's western side:

.. include:: generated/integration_figures.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

M9 is the top routing layer of the kit, so the chip grid joins the block on
M9 itself. Run the chip's M9 straps of each net over the block exactly on
these pins, so that every pin becomes part of a chip strap, and feed them
outside the outline from the chip's M8 and from the bumps. Keep the chip's
M8 off the block, where the abstract obstructs it. In a mirrored copy the
pins move with the mirror (see Placing four copies).

IR drop
-------

The block takes 3% of the supply on each rail as its own static drop,
measured with ideal supplies on its M9 pins and 3 mW on each of its eight
SRAMs.

.. include:: generated/integration_figures.rst
   :start-after: .. ir-start
   :end-before: .. ir-end

The chip grid's
drop from the bumps to the block's pins comes on top of it, so the chip
grid must keep its own drop at each copy's pins within the chip's limit
less those 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Setup / hold uncertainty
     - Relation
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 30 / 8 ps
     - Asynchronous to the others
   * - ``smp_clk``
     - 491.52 MHz (2.0345 ns)
     - 50 / 8 ps
     - Asynchronous to the others, shared with the actuator, the
       observation receiver and the canceller
   * - ``fab_clk``
     - 300 MHz (3.333 ns)
     - 80 / 8 ps
     - Asynchronous to the others, the AHB-Lite fabric clock

Every crossing inside the block is a two-flop synchronizer, a
request-and-acknowledge handshake or a Gray-pointer FIFO. Each is bounded
in the SDC by ``set_max_delay -ignore_clock_latency`` of at most one core
period, with hold cut. You need no constraint between the three clocks at the
chip level beyond declaring them asynchronous.

Each clock has its own tree inside the block, from its pin to the register
and SRAM clock pins. Balance the chip tree at each copy's clock pin against
the insertion delay below. It is the late arrival of the active edge at the
block's sinks, from the pin, with the grade's derates and the extracted
parasitics of each corner, as ``scripts/check_clock.tcl`` reports it on the
views' database and SPEF (mean, with the earliest and latest sink in
brackets).

.. include:: generated/clock_insertion.rst

The timing models already contain these latencies in their arcs, so the
chip's own timing with the models needs no further clock latency for the
block.

In scan shift (mode ``shift``) every clock runs at 100 MHz with ``scan_en``
and ``scan_mode`` held at 1.

Resets
------

Each reset is active low, may be asserted asynchronously, and is
synchronized inside the block in its own clock in both directions. The
logic behind it enters reset at the second edge after the assertion and
leaves it at the fourth edge after the release, so the clock must run while
the reset is asserted, a reset pulse must last at least two edges, and the
domain takes transfers from the fifth edge after the release. No port takes
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - ``core_rst_n``
     - Aborts a capture and solve, clears both coefficient sets and both
       links, and clears R in a pass of 70 core cycles after the release.
       The PIM link then sends a set of zeros. AHB accesses to core
       registers get ERROR until the core is ready again, about 80 core
       cycles and three fabric cycles after the release.
   * - ``smp_rst_n``
     - Aborts a capture in progress, restarts the NCO phase and resets the
       capture FIFO and both link FIFOs. After the release the actuator link
       sends its last set again from word 0 and the PIM link sends zeros. A
       solve of a capture already in the core goes on.
   * - ``fab_rst_n``
     - Returns the registers to their reset values and drops ``irq``. A
       capture or solve in progress goes on with the configuration that it
       started with.

The resets need no order of release. Each half of an asynchronous FIFO
leaves reset only after it has seen the other half's reset, and the
configuration is copied again to the core and sample clocks after every
release. Triggers are refused until both copies are done
(``CONFIG_PENDING`` reads 1 until then) and the canceller has taken the set
of zeros that follows a core or sample reset. At power-up, hold all three
resets with their clocks running and release them in any order. The full
rules are in the interface specification (Resets).

Port budgets
------------

Every input of the data interfaces is registered at the block's edge and
every output comes from a flip-flop, so the budgets below are what the chip
top must meet outside the block. Budgets count from the mean clock arrival
at the port registers. The minimum delay outside is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External input / output delay
     - Left inside the block
   * - Actuator link (``act_*``)
     - West
     - smp
     - 1.32 ns / 1.32 ns
     - 0.7145 ns
   * - Observation and residual (``obs_*``, ``res_*``)
     - South
     - smp
     - 0.92 ns in
     - 1.1145 ns
   * - PIM link (``pim_*``)
     - East
     - smp
     - 0.81 ns / 0.81 ns
     - 1.2245 ns
   * - AHB-Lite (``ahb_*``) and ``irq``
     - North
     - fab
     - 1.67 ns / 1.67 ns
     - 1.663 ns
   * - Resets (``*_rst_n``)
     - North
     - asynchronous
     - none
     - 1.111 ns from the pin to every synchronizer

The actuator drives ``act_basis`` and ``act_sample`` straight from its basis
pipeline, so about 0.71 ns of the sample period is left inside the block for
the pin, buffer, wire and setup of the edge registers, which sit within a few
microns of their pins. Place the actuator against the west edge.

The coefficient links are valid/ready. ``act_coef_ready`` and
``pim_coef_ready`` steer only the link's own output register, so a receiver
that asserts ready combinationally from valid is supported.

NCO phase for the canceller
---------------------------

The PIM coefficients are solved in the phase reference of the block's NCO,
so the canceller must run its own NCO in step with it. ``pim_nco_sync`` is a
flip-flop output in the sample clock, on the east edge with the PIM link.
At every edge at which it is high, the sample presented at that edge has NCO
phase zero, and the phase then advances by ``NCO_FREQ`` at each edge. The
canceller must restart its NCO from zero at every sample that
``pim_nco_sync`` marks, with the same frequency word that software writes to
``NCO_FREQ``.

``pim_nco_sync`` is high while the sample reset is asserted and for the
first sample after it, and for one cycle when a new ``NCO_FREQ`` takes
effect, which happens only between captures. Its budget is that of the PIM
link (0.81 ns outside). Route it with the PIM link, so that the canceller
sees it at the same sample-clock edge as the block.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, each
within one clock domain, stitched after synthesis. ``scan_en`` shifts and
opens every clock gate. ``scan_mode`` bypasses the reset synchronizers and
holds the SRAM write enables off.

Chains are ordered by location within each clock. ASAP7's scan flip-flop
has only an inverted output, so each chain inverts once per flip-flop, and
``scan_out[i]`` gives the pattern shifted into ``scan_in[i]`` after the
chain's length in cycles, inverted if that length is odd.
``scripts/scan_shift.sh`` gives each chain's length and polarity for a
netlist.

Placing four copies
-------------------

Any of the four orientations can be used. R0 and MX keep the actuator link
on the west edge, MY and R180 put it on the east. MX and R180 put the
AHB-Lite pins on the south edge. Choose each copy's orientation so that its
actuator link faces its actuator.

The block's pins stand on the M4 and M5 tracks of the platform (pitch
0.048 um, offset 0.012 um from the origin). A copy placed as drawn keeps
them on the chip's tracks when its origin lies on a multiple of 0.048 um in
x and y, with the chip's tracks at the same offset from a die origin at
0, 0. A mirror moves the pins by the outline's remainder on that pitch,
because neither side of the outline is a whole number of pitches. Give the
lower-left corner of each placed outline these offsets:

.. include:: generated/integration_figures.rst
   :start-after: .. tracks-start
   :end-before: .. tracks-end

``place_macro`` without ``-exact`` moves a copy to the nearest such
corner.

In MY and R180 the M9 supply pins move too, to the left edges given for
them in section Supply, so the chip's M9 straps over a mirrored copy run on
a different offset from those over an unmirrored one.

Keep-outs:

- No chip routing on M1 to M8 over the outline, and on M9 only the supply
  straps that land on the block's pins.
- No chip cells inside the outline. Leave a placement halo along each edge
  that carries pins, wide enough for the chip's pin buffers and the wires to
  them. Keep the west halo small, because the actuator link has only
  0.71 ns inside the block and the actuator's drivers must sit close to it.
- Leave each copy's supply pins reachable from the chip's M8 and bumps on
  all four sides.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final
database, each in an OpenROAD session of its own. Every view except the GDS
names in its first line the commit (with ``-dirty`` for a checkout with
changes) and the run that made it. Give the run a name with ``RUN``:

.. code-block:: text

    make views RUN=NAME
    make views-compare clock-report RUN=NAME
    make -j3 doc-figures

``VIEWS_ODB`` and ``VIEWS_DIR`` write views of another database into another
folder. The views are written again when the commit or the run changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fluke_qrd.lef``
     - Abstract: pins on M4 and M5, supply pins on M9, and an obstruction
       over M1 to M8
   * - ``fluke_qrd.v``
     - Netlist without fillers and tap cells
   * - ``fluke_qrd_func.sdc``
     - The functional constraints as read on the block
   * - ``fluke_qrd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model for each corner, with the extracted parasitics and the
       long-life grade's derates
   * - ``fluke_qrd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics. ASAP7 has one rule set, so the three agree
   * - ``fluke_qrd.pins.rpt``
     - The check of the views: the pins of the abstract and the models
       against the netlist, and the abstract against the pin plan, the
       obstructions on M1 to M7 and the M9 supply pins
   * - ``fluke_qrd_compare.rst``
     - The models against the block's own timing at SS and FF
       (``make views-compare``)
   * - ``fluke_qrd_clock_layers.rpt``
     - Routed clock length per layer, trunk and leaf, for each clock, ending
       with the judgement of trunk wire below M5 (``make clock-report``)

``make doc-figures`` writes the pin spans, the clock insertion delays, the
model comparison, the supply pins, the pin track offsets and the IR drop
result of these notes into ``doc/generated/`` from the views as they stand,
and never writes the views themselves. The last three also read the
platform's tracks and the report of a whole sign-off run on the views'
database, so run it after ``signoff run``, as ``make signoff`` does. A
missing view or report stops it with an error. Give it the same
``VIEWS_ODB`` and ``VIEWS_DIR`` as the views. It runs
``scripts/check_clock.tcl`` once for each corner, in three sessions of two
threads that ``-j3`` runs side by side in about 14 minutes, with the
checkout's own constraints. A failing verdict of that script does not stop
the figures, but the target fails when a log has no arrival table, when a
pin of the abstract belongs to no interface, or when an interface has no
pins. The run and commit come from the views' own headers.

Each model is written in a session of its own corner, from the functional
constraints without input driving cells, because the model would otherwise
count the clock pin's driver into every arc. The models carry the grade's
derates (cells 1.11 late and 0.95 early, nets 1.05 and 0.95, the SRAMs 1.16
and 0.90), so exclude their cell from the chip's own cell derate, for
example with ``set_timing_derate -cell_delay 1.0`` on their library cells.
The clock uncertainty is not in the models. Views written from a database
that is not routed carry estimated parasitics only.

A model has one clock-to-output delay for each output, the late one, which
also serves hold at the chip top. The block's early clock-to-output is
shorter, as the comparison below shows, so hold at the chip top on the
model side is optimistic by that difference. Check hold on the block's
outputs with the netlist and its SPEF, or leave that margin at the
receiving registers.

``make views-compare`` times one port of each interface on the model, in
a top of the block's ports, and on the block itself with its SPEF, each
corner in a session of its own, with a delay of 0 at the port, a load of
5 fF on outputs and no clock uncertainty. Its table follows, in ps. A
figure of none means that no path is timed.

.. include:: generated/views_compare.rst

Setup and hold of the model follow the block within a few ps, with the
model's hold figure at or below the block's. Its late clock-to-output lies
a little above the block's, on the safe side for setup. The model's early
clock-to-output is its late one to within a few ps, well above the block's
early figure, and that difference is the hold margin described above.

The reset's arc in the model is measured against the core clock's arrival
at the reset synchronizers, while the block's constraint bounds the reset
without clock latency (``set_max_delay -ignore_clock_latency``), so the two
setup figures differ by that latency. The constraints cut hold from the
resets, so that row reads none on both sides. Time the resets at the chip
top as asynchronous, against the bound in Port budgets.

Open items
----------

Run release_1_3 (commit bcf1056) laid out the RTL of commit 4fbbd16, and
the views and the figures in ``doc/generated/`` come from its database
(they name the run by its commit). Its sign-off passes (``SIGNOFF PASS
fluke_qrd: 28 passed``). Two of the project's own checks fail. The README
lists the clock slew misses under Known issues, by the names of the
sign-off command's electrical items, and ``signoff/pending`` lists the
clock-layer report, each with its figures. What the figures mean for you
at the chip top:

- Setup is met in both modes at SS, TT and FF, with 6.6 ps left at SS in
  func. Port paths keep their budgets.
- No data pin is over the 80 ps transition limit at SS, TT or FF (worst
  72.0 ps at SS). No register or SRAM clock pin is over 50 ps at TT
  (worst 47.0 ps). Tree-cell inputs of all three clocks are over 50 ps at
  every corner: 79 clock pins at SS (worst 71.2 ps), 21 at TT and 23 at FF.
- Hold inside the block is met at every corner with at least 9.5 ps (at
  FF), more than the 6 ps that flat chip timing takes.
- The core clock's insertion delay at SS is 392.6 ps and its skew 52.3
  ps, against 400 and 55.5 ps. Balance the chip tree against the
  insertion delays in the table of section Clocks.
- ``make clock-report`` finds 46.4 um of trunk wire below M5 beyond the
  via landings, 2.6 um of trunk above M6 and 207.7 um of leaf wire above
  M4, so the report fails.
- The block's own static IR drop is 1.77% (12.4 mV, on VSS), within the
  3% limit.
- Figures of paths that start or end at an SRAM rest on the SRAM's
  typical-only view, derated for SS and FF, and are estimates.
