Depth merge unit integration notes
==================================

The depth merge unit (``depth_merge``) is one hard block per GPU core. It is
an L-shaped block of 636.12 x 289.17 um less a northeast notch of
254.448 x 130.14 um (150,833 um2), fixed at RTL freeze of the base revision,
and the rasterizer sits in the notch. It holds eight hardened slices
(``depth_slice``, 106.11 x 106.11 um each). The unit is delivered in two
revisions, base and final, with the same outline, the same pins and the
slices in the same places. The first SoC takes the base revision and the
second takes the final one. The function, packet formats and ordering are
given in *Depth merge unit interface*.

Ports
-----

Every port is synchronous to ``clk``. The delays below are the share of the
cycle taken outside the unit, at the pin. They count from the mean clock
arrival at the unit's registers. The timing views assume that every input is
driven by ``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - width
     - outside, mode ``func`` (943 ps)
     - outside, mode ``scan`` (10 ns)
   * - ``quad0_valid``, ``quad0_data``, ``quad1_valid``, ``quad1_data``
     - in
     - 1, 417 each
     - 375 ps
     - 40%
   * - ``quad0_ready``, ``quad1_ready``
     - out
     - 1 each
     - 375 ps
     - 40%
   * - ``pass0_valid``, ``pass0_mask``, ``pass1_valid``, ``pass1_mask``
     - out
     - 1, 16 each
     - 425 ps
     - 45%
   * - ``pass0_ready``, ``pass1_ready``
     - in
     - 1 each
     - 425 ps
     - 45%
   * - ``reload_valid``, ``reload_data``
     - in
     - 1, 512
     - 520 ps
     - 55%
   * - ``reload_ready``
     - out
     - 1
     - 520 ps
     - 55%
   * - ``writeback_valid``, ``writeback_data``
     - out
     - 1, 512
     - 520 ps
     - 55%
   * - ``writeback_ready``
     - in
     - 1
     - 520 ps
     - 55%
   * - ``rst_n``
     - in
     - 1
     - 50%
     - 50%
   * - ``scan_en``
     - in
     - 1
     - tied low
     - 50%
   * - ``scan_in``
     - in
     - 72
     - ignored
     - 50%
   * - ``scan_out``
     - out
     - 72
     - held at 0
     - 50%
   * - ``test_mode``
     - in
     - 1
     - tied low
     - tied high
   * - ``clk``
     - in
     - 1
     -
     -

Bit ``64s + j`` of the reload and writeback data belongs to slice ``s``, and
the pins of each 64-bit lane lie under that slice on the south edge. The tile
memory should keep this bit order in its routing.

Pins
----

The pins are placed by the floorplan script, and the final revision keeps
every one of them in the same shape and place. Positions below are pin
centres in um from the unit's lower left corner, as placed in top run 19.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - along the edge (um)
   * - ``quad0_*``
     - notch west wall, x = 381.672
     - M4
     - y 247.020 to 287.148
   * - ``quad1_*``
     - notch west wall, x = 381.672
     - M4
     - y 206.796 to 246.924
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - notch west wall, x = 381.672
     - M4
     - y 162.012, 163.020, 164.028 and 165.036
   * - ``pass0_*``, ``pass1_*``
     - north edge of the west arm, y = 289.17
     - M5
     - x 323.436 to 330.156
   * - ``reload_*``, ``writeback_*``
     - south edge, y = 0
     - M5
     - x 10.188 to 548.124
   * - ``scan_in``, ``scan_out``
     - west edge, x = 0
     - M4
     - y 39.084 to 287.148
   * - ``VDD``, ``VSS``
     - over the whole outline
     - M7 to M9
     - straps

Signal pins are 0.024 um wide and 0.3 um deep, on the layer's routing
tracks.

Rules for the neighbours
------------------------

The unit is only correct, and only free of deadlock, when its neighbours keep
these rules:

- A sender that raises valid keeps valid and its data unchanged until the
  transfer. The ready outputs of the unit never depend on the valid input of
  the same interface, so a sender may wait for ready before it raises valid.
- ``quad0_ready`` and ``quad1_ready`` are one signal. The two transfers
  offered in one cycle are accepted on the same edge or not at all, and port
  0 is the older. A single transfer can be offered on either port.
- The reload source must not wait for quads to be accepted. It can send the
  beats of a tile before the ``TILE_OPEN`` that uses them, and
  ``reload_ready`` falls while the slices' reload buffers are full.
- The writeback receiver must not wait for reload beats or quads to be
  accepted, nor for a pass mask.
- The pass mask receivers must not wait for quads to be accepted. Each port
  holds at most 16 quads between acceptance and the pass mask transfer, so a
  receiver that holds ``pass0_ready`` or ``pass1_ready`` low stops the quad
  ports once 16 quads of its port wait for their masks.

The unit can stop taking quads while it waits on any of these outputs. There
is no order between the two pass ports, nor between pass masks and writeback
beats.

Reset
-----

``rst_n`` is active low and can be asserted at any time, without reference to
``clk``. Its release is synchronized inside the unit, and ``clk`` must run
for the reset to reach the registers. The ready and valid outputs fall on the
first rising edge of ``clk`` after ``rst_n`` falls, and a transfer taken on
that edge is discarded. Once ``rst_n`` is high again, the ready outputs rise
within 12 cycles.

A reset discards everything in flight. No pass mask returns for a quad
accepted before the reset, a writeback in progress stops, and accepted reload
beats are dropped. The quad sender, the tile memory and the pass mask
receivers should be reset with the unit, so that they do not wait for results
that will never come. A reload must name a slot that was flushed since the
last reset. The behaviour after reset is given in *Depth merge unit
interface*, section Reset.

In functional use ``test_mode`` and ``scan_en`` are tied low.

Scan
----

The unit has full scan with 72 chains, each from ``scan_in[c]`` to
``scan_out[c]``.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
   * - 0 to 7
     - the top's own
   * - ``8 + 8s + k``
     - chain ``k`` of slice ``s`` (``s`` from 0 to 7, ``k`` from 0 to 7)

Each chain holds at most 700 flops. In the base revision a slice chain holds
615 or 616 flops and a top chain 622 or 623 (top run 37). The final
revision adds its new slice registers to the slice chains, the longest of
which then holds 665. With
``test_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` controls
the reset directly from the tester. ``scan_en`` at 1 shifts the chains and
also opens every clock gate. Shift and capture both run ``clk`` at up to
100 MHz. Every chain is gated by ``test_mode`` at both ports, so with
``test_mode`` low ``scan_out`` is held at 0 and ``scan_in`` is ignored.

Clocking
--------

``clk`` is the only clock, 943 ps (1.06 GHz) in functional use, with 30 ps of
setup and 10 ps of hold uncertainty. The unit has no other clock, no divided
clock and no clock output. The ``clk`` pin is near the inner corner of the L.

The unit's own tree runs from the pin to the eight slices and the top's
registers, and is balanced with each slice's own insertion delay. The chip
tree should be balanced to the unit's mean register arrival, which the
views give in a ``.latency`` file per corner. The port budgets count from
the same point. In the views of run 37's routed tops (``make handoff``, both
revisions) the mean is 643.9 ps at SS, 499.5 ps at TT and 414.2 ps at FF.
The top is not signed off, so these figures will change.

The clock tree path arcs of the top's Liberty model must not be used for
balancing. The model does not look into the slices' own models, so its
arcs end at the slices' clock pins and at the top's registers. In run 35's
models they span 347.6 to 683.9 ps at SS, and at FF the minimum arc
(396.7 ps) lies above the maximum (292.3 ps), as in run 32's (409.2 and
299.8 ps). We have not traced why.

The final revision holds the slice's mean register arrival within 10 ps of
the base slice's at every corner, so the top's tree stays balanced.

Power and layers
----------------

The unit routes signals on M1 to M7 and uses M8 and M9 for its supply mesh,
so no chip signal should be routed over it. ``VDD`` and ``VSS`` have pins on
M7 to M9. The static drop limit of 2% per rail is shared out as 0.8% in the
top mesh and 1.2% in the slices, because the two drops add. Sign-off feeds
the mesh on M9 under the bumps of a 40 um pitch that fall on the unit (104
for ``VDD`` and 94 for ``VSS``, at 1,415 and 1,410 points). This budget
holds only if the chip grid feeds the M9 straps of the unit every 40 um in
both directions over the whole outline. A coarser feed must be agreed with
the block team, because the top mesh would then need more of the drop.

The slice's drop is 0.77% in its base sign-off. The top's share has not yet
been met on a routed top.

Layout rules
------------

Each level's GDS is judged by sign-off's drc, which runs the flow's KLayout
deck, on a sample of windows where the die is large. That deck drops every
M1 to M3 spacing marker that touches an edge of another length class, so it
marks no narrow gap at a wire's tip, nor between two sides whose ends line
up. ``make metal-spacing`` (``checks/metal_spacing.py``) measures every M1
to M3 gap of each whole layout, classed by the lengths of its two edges as
in the ASAP7 PDK Design Rule Manual, section 3.12 ("M1 - M3 Design Rules"),
and fails on any gap under 18 nm. In run 38 both slices pass, and both tops
have 7 M3 gaps under 18 nm (narrowest 6 nm), each a signal wire's tip
against a supply wire's side, left by the route that was capped at 15
iterations. Integration should expect them until the top is routed to the
end.

Gaps from 18 nm up to the manual's tip and corner values (25 nm tip to
side, 27 and 31 nm tip to tip, 20 nm corner to corner) are present in every
level by design, since the flow's technology LEF gives M2 and M3 an
end-of-line spacing of 18 nm. The check counts them without judging (run 38,
base top: M1 40,958 tip to side, 30,727 and 10,342 tip to tip, 30,292 corner
to corner; M3 13,700 tip to side; none on M2). A chip deck that enforces the
manual's tip values will mark them.

Revisions
---------

Both revisions have the same ports and behave alike until a configuration
packet with opcode 5 (``SET_BOUNDS``) or 6 (``SET_DEPTH_MODE``) arrives,
which the base revision ignores. The final revision is an ECO on the base.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
   * - outline, pins, pin order, slice places and orientations
     - as fixed at RTL freeze
     - the same, checked by ``make geometry`` and sign-off's frozen comparison
   * - slice logic
     - compare lanes with the eight compare functions
     - adds the depth-bounds test and the reversed floating-point compare
   * - slice layout and views
     - routed slice
     - the base slice with the added logic, placed in the same floorplan
   * - slice insertion delay
     - the top's tree is balanced to it
     - within 10 ps of the base at SS, TT and FF
   * - top logic
     - the top's units around the eight slices
     - unchanged
   * - top layout
     - routed top
     - the base layout with the final slice views, after a flavour ECO that
       moves no wire, cell or pin (``make top-final-eco``)
   * - slice scan chains
     - 608 or 609 flops
     - longer by the added registers, at most 700
   * - sign-off configuration
     - ``signoff/depth_slice.toml``, ``signoff/depth_merge.toml``
     - ``signoff/depth_slice_final.toml``, ``signoff/depth_merge_final.toml``

The timing views of the two revisions differ, so each SoC must use the views
of its own revision.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels, each
from its level's routed database, under
``build/handoff/REVISION/LEVEL/`` (``make handoff-base`` and
``make handoff-final`` write one revision). The core needs the top's views
(``depth_merge``). The slice's views serve flat timing of the whole unit.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - full layout (the top's includes the slices)
   * - ``LEVEL.lef``
     - abstract with the pins, every used layer blocked over the die
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), for both modes
   * - ``LEVEL_slow.latency`` and the same for typ and fast
     - mean register arrival in ps
   * - ``LEVEL.v``
     - netlist of the layout without physical cells, slices as hard blocks
   * - ``LEVEL.spef``
     - extracted parasitics, one file for every corner since the PDK has one
       set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``
     - the mode's constraints as sign-off reads them, written out whole

One Liberty model per corner serves both chip modes. It is written twice,
each time in an OpenROAD session with that corner's libraries alone: from
the ``func`` constraints, and from the ``scan`` constraints with
``test_mode`` left free. The functional model is kept whole, and every arc
of the scan model that it lacks is added, which gives the scan ports,
``scan_en`` and ``test_mode`` their arcs. The chip times each mode with the
same model and its own case analysis (``test_mode`` and ``scan_en`` low in
``func``, ``test_mode`` high in ``scan``), as the mode's SDC file does.
``test_mode``'s arcs are those of a data input, so they time its fan-out
where the chip does not hold it by case analysis. ``make handoff`` checks
that every scan port has its setup and hold or clock-to-output arcs in each
model.

Both models are written from constraints without their driving cells. The
chip drives every pin from its own cells, and a driving cell in the model
would be counted into every arc. The top's model is written with the
slices' Liberty models of the same revision and corner.

A model's check arcs are scalars, taken at one transition on each input.
Each model is therefore written twice in its session, at no input
transition and at 80 ps on every data input, and merged: the setup and
recovery arcs come from the second, the hold and removal arcs and all
other arcs from the first, and every data input carries
``max_transition : 80``. The model then bounds every transition up to
80 ps, and the driver of each input must keep to that limit. In the slice
a data input that needs hold delay starts with an ``HB4xp67``, which takes
132 ps at no transition and took 336 ps in flat timing of top run 32,
where the top drove slice 0's command pins at about 300 ps; the views of
that time had no limit, and at 80 ps the slice's setup arcs are 16 to
26 ps longer than at none.

The written SDC files set the port delays against a register near the mean
clock arrival (``-reference_pin``), so they hold only with the netlist of the
same hand-off.

The top's LEF gives the bounding box as its size, and its blockages follow
the L, so the notch is free on every layer. The PDK's technology LEF has no
overlap layer, so a chip placement check must allow the rasterizer inside
the unit's bounding box.

.. list-table::
   :header-rows: 1

   * - revision and level
     - status
   * - base ``depth_slice``
     - built from the signed-off slice (``signoff_slice10``). The Liberty,
       LEF, netlist and GDS equal the slice flow's own views (run 35's view
       writer, with the 80 ps input limit).
   * - base ``depth_merge``
     - built from run 35's routed top, which is not signed off. It misses
       setup by 92.4 ps and the slew limits on 1,911 pins (``so_top35``),
       and its route has 5 shorts, so the views serve floorplanning and
       early timing only.
   * - final ``depth_slice``
     - built from the signed-off fifth ECO run (``so_final_full2``), whose
       database ``make slice-final-eco`` rebuilds with the same ECO figures
   * - final ``depth_merge``
     - built from the final top on run 35 (``flow/final.mk``'s recipe run
       by hand, runs/top_route.rst), which inherits the base top's misses
       (setup -87.6 ps in ``so_top35_final``)

These views were built by ``make handoff`` in run 35's work folder, with
the final slice's routed database of its fifth ECO run.

Estimates
---------

The banks (``fakeregfile_64x64``) and the summary store
(``fakeram7_64x256``) inside each slice have typical-only timing models
(0.7 V, 25 C). They are read at every corner with a 10% derate. The slice's
internal setup and hold slack on paths through them, the one-cycle compare
loop among them, is therefore an estimate at every corner. So are the power
and the static drop, which take 2.0 mW per bank and 3.5 mW per summary store.

No port path of either level passes through a memory. The top's ports are
registered in its bands, and the slice's ports reach no memory pin without a
register between, so the port arcs of the Liberty views do not depend on the
memory models.
