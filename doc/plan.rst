Depth merge unit plan
=====================

The depth merge unit (``depth_merge``) tests the samples of rasterized quads
against the depth of the open 32x32 tile (4x MSAA). It writes the depth and
tag of every passing sample and returns a 16-bit pass mask for each quad in
acceptance order. After an early bin flush it reloads a saved tile and merges
it, so that samples resolved in an earlier pass go on rejecting new geometry.
We build it in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, as eight
identical hardened slices under one top.

The ports, packet formats, storage map, ordering rules and reset behaviour are
specified in *Depth merge unit interface* and are not repeated here. This
document is the specification of how the unit is built, with its floorplan
and clocking.

Partition
---------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and its sign-off configuration
     - ``depth_merge``
   * - slice module and its sign-off configuration
     - ``depth_slice``, instances ``slice0`` to ``slice7``
   * - revisions
     - ``base`` and ``final`` (``-D revision=final``)
   * - clock
     - ``clk``, the only clock at both levels
   * - reset
     - ``rst_n``, active low
   * - timing modes
     - ``func`` and ``scan``
   * - compare lanes per slice
     - parameter ``LANES``, even, 4 to 8, planned 8

The top decodes only the class bit of a transfer and, for a quad, the slice
that owns its 8x8 block. Every configuration packet is broadcast to all eight
slices and decoded there. The final revision adds opcodes but no top logic.

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - placed in
   * - ``quad_ingress``
     - the two input registers, which advance as a pair, and a command credit
       counter per slice
     - wall strip, north end
   * - ``quad_router``
     - owner slice from the 8x8 block, a one-hot select per port, the
       broadcast trunk
     - wall strip and bands
   * - ``pass_reorder``
     - one reorder buffer of 16 entries per port, allocated at acceptance,
       and the pass mask output registers
     - north band, east end
   * - ``reload_fanout``
     - one register stage and a reload credit counter per slice
     - south band
   * - ``writeback_collect``
     - a lane buffer of 3 entries per slice and one register stage
     - south band
   * - ``reset_sync``
     - two-stage reset synchronizer, bypassed in test mode
     - wall strip, beside ``rst_n``
   * - ``reset_pipeline``
     - registered reset stages to the slices and the top registers
     - wall strip and bands

Slice units:

- ``skid_buffer``: the slice input register and 6 skid entries, written up to
  twice per cycle
- ``config_decode``: compare function, depth write enable and clear value
- ``coarse_reject``, ``hazard_track`` and ``issue``: the subblock test, the
  same-word check against the compare stage, word selection and bank address
- ``quad_range``: 16-bit minimum and maximum of the written samples, which
  widen the summary
- ``compare_lane`` (``LANES`` copies): compare, pass decision and write mask
- ``depth_bank`` (4 copies): wrapper around ``fakeregfile_64x64``
- ``summary_store``: wrapper around ``fakeram7_64x256``, with the 256-bit
  summary register of the open tile beside it
- ``result_return``: the result register at the north edge
- a reload buffer of 4 words and a separate writeback buffer

A slice owns two of the tile's sixteen 8x8 blocks, which is 512 samples in
256 words, a quarter of them in each bank. Six skid entries cover a credit
round trip of about three cycles at two entries per cycle. They make up about
half of the flops of a slice.

Pipeline
--------

A quad issues in ``n`` cycles in its slice, one issue cycle for each group of
``LANES`` samples (samples ``LANES*g`` to ``LANES*g + LANES - 1``) that holds a
covered sample, so a fully covered quad takes ``16/LANES`` rounded up (2 at
``LANES = 8``). A coarse-rejected quad, or one without coverage, takes one
cycle. Edges are counted from the edge that accepts the quad at the top.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - 0
     - pair captured in the input registers
     - ``quad_ingress``
   * - 1
     - slice input register, skid buffer write
     - ``skid_buffer``
   * - 2
     - skid head loaded into the issue register
     - ``skid_buffer``, ``issue``
   * - 3 to 2+n
     - coarse test, hazard check, word selection and bank address, one cycle
       per issue
     - ``coarse_reject``, ``hazard_track``, ``issue``
   * - 4 to 3+n
     - read-compare-write, one word per bank per cycle, ending in the result
       register at the north edge of the slice
     - ``compare_lane``, ``depth_bank``, ``result_return``
   * - 4+n
     - reorder buffer write
     - ``pass_reorder``
   * - 5+n
     - pass mask output register
     - ``pass_reorder``

The coarse test needs no minimum and maximum of the quad. A quad lies above
the subblock's maximum exactly when every covered sample does, so the first
issue cycle compares each covered sample's depth bits 23:8 with the bound in
parallel. The first placement showed why: the skid head mux followed by a
16-sample minimum and maximum tree took 1,330 ps.

The latency of a fully covered quad is therefore 5 + 16/LANES cycles: 7 at
``LANES = 8``, 8 at ``LANES = 6`` and 9 at ``LANES = 4``. At ``LANES = 6`` a
quad takes 3 issue cycles, so 16/6 is rounded up. The specification's limit
is 10 cycles. A transport register added after placement must fit in what is
left, which is three at ``LANES = 8`` and one at ``LANES = 4``.

The trunk from the input registers reaches every slice input register in one
cycle, and the result wires from every slice reach ``pass_reorder`` in one
cycle. These are the longest top paths and are checked at placement.

The one-cycle loop
------------------

Bank data or the forward register feeds a 24-bit compare and the pass
decision. The pass decision drives two destinations: the write mask of the
bank, and the forward register that the next operation on the same word
compares against. The write data are the quad's own depth and tag, registered
a cycle earlier, so they are not in the loop. The hazard check in the issue
stage compares the word address with the operation in the compare stage and
registers the forward select. The sample valid bits are read there too. The
loop therefore carries one 2:1 mux and the clear-value select.

.. list-table::
   :header-rows: 1

   * - segment
     - ps
   * - bank clock-to-output (218 ps plus 10%, typical-only model)
     - 240
   * - forward and clear-value select
     - 25
   * - 24-bit compare
     - 200
   * - pass decision
     - 40
   * - write-mask fan-out (32 pins, about 160 fF)
     - 110
   * - bank write setup
     - 55
   * - wire
     - 60
   * - setup uncertainty
     - 30
   * - total
     - 760

With 5% OCV the loop comes to about 800 ps, which leaves about 140 ps of the
943 ps period. The bank figure is an estimate because ``fakeregfile_64x64``
has a single typical-only timing view. Each pass signal is split per bank and
buffered to drive its mask pins. The lanes use LVT and SLVT cells where the
loop needs them, within the specification's SLVT limit.

The base revision keeps at least 95 ps (10% of the period) of slack on these
paths at placement. The final revision's bounds and floating-point terms go
into that reserve.

Coarse reject and the summary
-----------------------------

Coarse reject reads the subblock maximum under ``LESS`` and ``LEQUAL`` and
the minimum under ``GREATER`` and ``GEQUAL``. Summary updates from writes and
reload words can land a few cycles after the write. Under ``LESS`` and
``LEQUAL`` a write never raises the maximum that the test reads, and under
``GREATER`` and ``GEQUAL`` it never lowers the minimum, so a late update can
only make the test reject less. A late update of the other bound would be
missed after a change of direction. To avoid this, the slice drains its
compare pipeline, including pending summary updates, before it applies a
compare-function change. Every ``TILE_CLOSE`` drains the same way, so the
saved summary holds every update.

Reload and writeback
--------------------

Reload words pass through the same read-compare-write path as quads, one word
per cycle, and are written unconditionally. A slice merges a tile in 256
cycles. Early beats wait in the reload buffer and back-pressure the reload
port through the credits of ``reload_fanout``. Its lane registers load on
every edge where ``reload_ready`` is high, taken or not, and a slice takes
the lane word only in the cycle after an accept, while ``lane_valid`` is
high (review row R51). The writeback buffer is separate, so a waiting
reload never blocks a flush. ``writeback_collect`` sends beat ``i`` when
all eight lane buffers hold word ``i``.

Sizing
------

Cells are counted at the first synthesis of the base revision. ``LANES`` is
then set to come nearest the planned 22,000 base cells per slice (24,000 in
the final revision), among the values that keep both the throughput and the
latency limits. For throughput the eight slices must test more than 32
samples per cycle, the rate of two fully covered quads, with room for
imbalance. ``LANES = 4`` gives exactly 32, so in practice the choice is
between 6 and 8. If no allowed value comes near the planned size, the planned
size is corrected in this document. The design is neither padded nor cut to
reach it.

The first synthesis of the base revision gave, per slice:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - note
   * - 8
     - 30,364 in all, 27,743 logic cells without buffers, 4,795 flops
     - flat synthesis with the flow's settings
   * - 6
     - about 24,600 (generic synthesis)
     - larger than 8 here, since lane pairs rotate over the banks
   * - 4
     - about 22,300 (generic synthesis)
     - 32 samples per cycle, no room for imbalance

We set ``LANES = 8``. It is the only value that meets both limits with room,
and 6 would be larger, not smaller. No allowed value comes near 22,000, so the
planned size is corrected to about 29,000 logic cells per slice for the base
revision (31,031 cells in all and 4,868 flops with the current RTL and the
flow's hierarchical synthesis), about 31,000 for the final revision. The
skid buffer (about 12,500 cells) and the written-range trees of the summary
update are the largest parts.

Clocks
------

``clk`` is the only clock. The setup uncertainty is 30 ps and the hold
uncertainty 10 ps in both modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 943 ps
     - 0
     - 0
   * - ``scan``
     - 10 ns (100 MHz shift)
     - 1
     - free, covering shift and capture

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The top clock
tree starts at the ``clk`` pin on the notch's west wall, near the inner
corner of the L. It drives the clock pins on the west edges of the eight
slices and the top registers in the bands. The top tree is balanced against
the insertion delay in the slice timing model.

Clock gates are instances of the ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``, so gated registers
shift. Gates are placed on register groups that load under an enable, such
as the skid, reorder and lane buffer entries and the summary register.

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built by ``flow/depth_merge/trunk.tcl`` in place of the
stock tree builder. It finds its sinks from the ``clk`` net: the eight slice
clock pins, the 102 clock gates and the 194 ungated registers, among them the
two flops of ``reset_sync``. Positions come from the outline (band edges,
slice origins, channel width) and from the rows and placement blockages of
the database, so the script holds no instance names or coordinates.

Structure
^^^^^^^^^

Every sink is reached through a fixed sequence of stages.

- A root buffer (``BUFx16f``) stands beside the ``clk`` pin on the notch
  wall.
- The west line runs up the wall strip and along the north band, with one
  node at each column of upper slices (x = 224.8, 113.7 and 2.6 um).
- The east line is one stage in the notch band, 12 um east of the wall.
- Each slice pin is driven by its own branch from the nearest west node
  (slices 0 to 5) or from the east stage (slices 6 and 7). The branch ends in
  a driver at the first row above the pin, or beside it in the west margin
  for slices 0 and 1.
- The south band hangs from one branch of the east stage. It drops over
  slice 6 to the band and feeds an H-tree on a line: a centre stage, then
  2, 4 and 8 stages, each of the 8 taps at the middle of one eighth of the
  band. Every south tap has the same stages and the same wire behind it.
- The groups of the wall strip, the north band and the notch band are
  gathered into six taps of up to 8 groups. Each tap is a branch of the east
  stage.
- Below each tap, a group is its clock gate, or a buffer that stands in for
  one (ungated registers, gathered by 60 um squares), then a gate buffer,
  then leaf buffers of up to 20 registers each. Each clock gate is moved to
  the middle of its registers. The gate buffer and the leaves are sized to
  their loads, so that a group of 16 registers is about as fast as one of
  421.
- A clock gate of at most 16 registers takes the leaf's place instead: a
  stand-in buffer, a gate buffer, then the gate, resized to ICGx2 (LVT),
  which drives its registers directly. Its clock pin then leads its
  registers by one gate delay (about 55 ps at SS) instead of three stages
  (about 180 ps), which the late enables need: ``pop`` after
  ``writeback_ready`` (520 ps budget) and ``load`` after ``pass_ready``
  (425 ps). Each lane's output register in ``writeback_collect`` therefore
  has four gates of 16 bits. The 16 entry gates and the output gate of each
  ``pass_reorder`` port qualify as well.

A branch reaches its sinks later by a detour, which goes out along a lane
of the notch band and the east margin (east branches) or of the north band
(slice branches) and back again. A detour adds stages and wire together, so
its delay scales between the corners as the rest of the tree does. A
chain of buffers at one spot scales about 0.55 from SS to FF and could not
do this. The trunk nets, root to taps, get a rule of twice the width and
spacing (``clock_trunk``) at the tree stage, but the routed trunk does not
keep it. The global router drops a rule net by net where a gcell overflows
and then restarts its rounds, so every rule but the slice clock pin nets'
comes off for the global route. Put back for detailed routing, the rule
kept the router from converging (run 37, runs/top_route.rst), so the trunk
is routed at the default width and spacing, which misses this rule. The
nets into the slices' clock pins keep a rule of three times the width
throughout, and the tree builder's own nets below the taps are routed at
the default rule.

Derivation
^^^^^^^^^^

Port budgets and the slice views count arrivals midway between the early
and the late arrival, and so does the balance. One trunk stage with 90 um
of M5 wire (estimated at 19 ohm/um) costs about 30 ps at SS and 19 ps at FF.
That is the cost of a stage that drives only the next one over that
distance. The stages of the west line drive 130 to 150 um and the taps of
the branches as well, and on run 20 at global route they took 61 to 98 ps
each at SS, with 117 to 149 ps of slew at their inputs. The table below
therefore holds arrivals measured on the trial, not sums of the unit costs,
and slice 0's pin arrived at 455.8 ps at SS on run 20's global route.
A um of detour wire adds about 0.36 ps at SS and 0.33 ps at FF. The slice's
own latency is 261.8, 205.1 and 174.1 ps at SS, TT and FF (a ratio of 0.665
from SS to FF).

The insertion delay is set by slice 0, whose pin is farthest from the root
by the bands (586 um). Its branch has no detour.

.. list-table::
   :header-rows: 1

   * - sink
     - stages from the port
     - wire (um)
     - pin (ps, SS / TT / FF)
     - registers (ps, SS / TT / FF)
   * - slice 0
     - 6
     - 586
     - 351.2 / 288.0 / 251.3
     - 613.0 / 493.1 / 425.4
   * - slices 1 to 7
     - 6 to 7
     - 488 to 597
     - 346.8 to 354.8 / 286.3 to 289.3 / 247.3 to 255.9
     - 608.6 to 616.6 / 491.4 to 494.4 / 421.4 to 430.0
   * - ``quad_ingress`` gates
     - 12
     - 771 to 783
     - 483 at the gate (SS)
     - 604 to 616 / 485 to 492 / 418 to 422
   * - ``pass_reorder`` gates
     - 13 to 14
     - 809 to 867
     - 526 to 541 at the gate (SS)
     - 595 to 620 / 482 to 498 / 418 to 428
   * - ``reload_fanout`` gates
     - 14
     - 717 to 759
     - 507 to 521 at the gate (SS)
     - 603 to 626 / 478 to 496 / 408 to 422
   * - ``writeback_collect`` gates
     - 14
     - 718 to 744
     - 514 to 524 at the gate (SS)
     - 614 to 631 / 486 to 499 / 415 to 424

A slice's registers are its pin arrival plus its own latency. A top
register group is its gate input plus 74 to 128 ps at SS (clock gate, gate
buffer, leaf). Every other branch gets the stages and the detour that bring
it to slice 0 at both SS and FF. The number of stages follows from how the
branch's shortfall scales between the corners, and the detour length from
what is left. Later rounds correct the detour length with what it gave.
For example, a north tap short by 280 ps at SS and 207 ps at FF was first
given 6 stages and 280 um of detour, and three more rounds took the detour
to 566 um, where it came within 6 ps at both corners. After a round of
gate buffer sizing and a second legalization, two more rounds left every
branch within 11 ps of slice 0 at SS and 7 ps at FF. In all, the detours
hold 60 stages: 17 on slice branches, 2 on the south branch and 41 on the
north taps, which sit nearest the root.

So the tree cannot be shorter than slice 0's trunk (351 ps at SS) plus the
slice's own latency, that is about 613 ps at SS and 425 ps at FF. Stages
at the delay-optimal spacing on the west line (about 140 um rather than
90) might save some 50 ps at SS. That was not tried.

The measured tree is in the run records (``runs/top_route.rst``).

Reset
-----

``rst_n`` is released through a two-stage synchronizer in ``reset_sync`` and
then passes through the registered stages of ``reset_pipeline``. ``test_mode`` bypasses the
synchronizer. Every register of both levels takes its synchronous reset at the
same depth, so the top and all slices enter and leave reset on one edge.

.. list-table::
   :header-rows: 1

   * - depth after the synchronizer
     - top
     - slice
   * - 1
     - ``reset_pipeline`` stage 1, driving the ``rst_n`` pins of the slices
     -
   * - 2
     - stage 2
     - stage 1, at the west edge
   * - 3
     - stage 3, driving the top registers
     - stage 2, driving the slice registers

The synchronizer output is cleared asynchronously. A register that samples
it, with every pipeline stage, gates the ready and valid outputs of the unit,
so these fall on the first edge after ``rst_n`` falls, edges before the
registers behind them enter reset. A combinational gate from the
synchronizer would put ``rst_n`` (at half the period) and the 520 ps output
budget on one path, which cannot fit: placement read -286 ps on it. After
the release, the registers leave reset with empty buffers and full credit
counters, and the ready outputs rise on the next edge. That is 6 edges after
``rst_n`` rises, or 7 when the first synchronizer stage misses the release,
within the 12 cycles of *Depth merge unit interface*, section Reset. The
reset stages are ordinary scan flops and may be duplicated by synthesis and
placement, as long as every copy keeps its depth.

Scan
----

Every register except the two synchronizer flops is a scan flop. ASAP7 scan
flops have no asynchronous reset, which is why every reset in the design is
synchronous. Scan flops are swapped in and the chains are stitched by location
after placement, at each level separately. Once a level's clock tree is
built, its chains are stitched again, clock gate by clock gate and leaf by
leaf, so that nearly every shift pair shares a clock leaf and hold repair
needs few buffers at the scan inputs. At the top the chains keep their ports
and ``test_mode`` gates.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - planned flops
     - flops per chain
   * - top
     - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - about 3,900
     - about 490
   * - slice ``s``
     - ``8 + 8s`` to ``15 + 8s``
     - slice ``scan_in[k]``, ``scan_out[k]`` on its west edge
     - about 4,800
     - about 600

Chain ``8 + 8s + k`` of the top is chain ``k`` of slice ``s``. The
specification's limit is 700 flops per chain.

The scan ports carry data in the scan mode alone, and the limits give them a
budget in that mode only. Every chain is therefore gated by ``test_mode`` at
both of its top ports, with one AND gate at the input and one at the output.
The gates of the slice chains are in the top's RTL, and those of the top's
own chains are added by the flow when it stitches them. With ``test_mode``
held at 0 the chains' ports are constant, so the functional mode does not
time them and sets no delay on them. The scan mode sees each gate as a buffer.
Before this change the scan ports of slices 6 and 7 missed the half-period
budget that the functional mode gave them, because their west-edge pins lie
more than 330 um east of the scan ports on the west edge of the top. The top count is taken from the
buffer depths: the input pair (836 flops), the reorder buffers (544), the
reload register stage (513), and the writeback lane buffers with their
register stage (2,049).

Floorplan
---------

The top outline is a 2.2:1 rectangle of width W and height H minus a
northeast notch 0.4W wide and 0.45H high, which the rasterizer holds. The
slices stand in a grid of five columns and two rows without the two positions
under the notch. The lower row has five slices along the south edge, and the
upper row has three in the west arm. Every slice is placed R0, with channels
of 10 um between slices. No top logic sits in the channels.

.. list-table::
   :header-rows: 1

   * - slice
     - row, column
     - origin (um, estimate)
     - reload and writeback lane
   * - ``slice0``
     - lower, 0
     - (5, 10)
     - bits 63:0
   * - ``slice1``
     - upper, 0
     - (5, 105)
     - bits 127:64
   * - ``slice2``
     - lower, 1
     - (110, 10)
     - bits 191:128
   * - ``slice3``
     - upper, 1
     - (110, 105)
     - bits 255:192
   * - ``slice4``
     - lower, 2
     - (215, 10)
     - bits 319:256
   * - ``slice5``
     - upper, 2
     - (215, 105)
     - bits 383:320
   * - ``slice6``
     - lower, 3
     - (320, 10)
     - bits 447:384
   * - ``slice7``
     - lower, 4
     - (425, 10)
     - bits 511:448

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - top pins
     - edge
   * - ``quad0_*``, ``quad1_*``
     - notch's west wall, north end
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - notch's west wall, south of the quad pins
   * - ``pass0_*``, ``pass1_*``
     - north edge of the west arm, east end
   * - ``reload_*``, ``writeback_*``
     - south edge, each lane under its slice column, in bit order
   * - ``scan_in``, ``scan_out``
     - west edge

A slice has its command and result pins on the north edge, its reload and
writeback lane pins on the south edge, and its clock, reset and scan pins on
the west edge, as listed in *Depth merge unit interface*, section Slice ports.

Layers
~~~~~~

The slices route on M1 to M6 and the top on M1 to M7. M7 is therefore the
only top layer over a slice, and it runs vertically. Every horizontal top bus
runs in a band outside the slice grid, and only vertical crossings use M7
over a slice and the row channel. M8 and M9 carry only the supply mesh.

Bands
~~~~~

The quad distribution is one broadcast trunk carrying both ports' transfers,
the per-slice selects and the pass mask indices, about 860 wires. Each slice
returns about 22 result wires point to point. A band's width follows from the
wires that cross it at 60% use of its routing layers, plus the area of the
logic placed in it.

- Horizontal: M4 (48 nm pitch) and M6 (64 nm) give 36.4 tracks per um, so
  21.8 wires per um at 60%.
- Vertical: M3 (36 nm), M5 (48 nm) and M7 (64 nm) give 64.2 tracks per um, so
  38.5 wires per um at 60%.

.. list-table::
   :header-rows: 1

   * - band
     - wires
     - from wires
     - logic
     - width (estimate)
   * - wall strip, between ``slice5`` and the notch's west wall
     - 900 vertical
     - 23 um
     - ``quad_ingress``, ``reset_sync``
     - 35 um
   * - north band of the west arm
     - 1,000 horizontal
     - 46 um
     - ``pass_reorder``
     - 48 um
   * - notch band, along the notch floor
     - 900 horizontal
     - 41 um
     - none
     - 42 um
   * - south band
     - 1,026 lane pins, vertical only
     -
     - ``reload_fanout``, ``writeback_collect``
     - 10 um

The trunk runs from ``quad_ingress`` down the wall strip. In the north band
it runs west over slices 1, 3 and 5 and drops into their north edges, and it
crosses each upper slice on M7 and the row channel to reach slices 0, 2 and
4. In the notch band it runs east to slices 6 and 7. The lanes of slices 1, 3
and 5 cross the lower slices on M7 to reach the south band.

An upper slice 95 um wide has 1,484 M7 tracks, about 1,300 of them free of
top straps. The drops to the slice below and its result wires take about 890
of them, which is 68% and more than the 60% that the bands are sized for. The
global route of the top must show this without overflow.

Each of these drops has a buffer in the north band straight above its pin
(one buffer serves the upper and the lower slice of a column for a broadcast
bit), and each upper-row lane pin one in the south band straight below it,
so that every wire over a slice is one vertical M7 segment. The global router
blocks the last layer of its range above a block's obstruction, so its range
ends at M8, which an obstruction keeps free of signals. It also halves M7
over a block as a fat-via layer, which leaves 3 to 4 tracks a gcell for the
drops where detailed routing has about 8.

Slice outline
~~~~~~~~~~~~~

Utilization is the standard-cell area (after scan insertion, with taps) over
the core area outside the macros, measured at placement before the clock tree
and repair. The placement figure of sign-off counts the macros as well, so
the project's utilization script computes this one. The base netlist is
placed at 52%, which fixes the outline at RTL freeze. The final revision's 8%
more logic then comes near 56% in the same outline.

The figures below are the estimates made before synthesis. The first
synthesis replaced them: placed at 52.35%, the slice has 4,352 um2 of cells
with taps and scan flops over 8,313 um2 of core outside the macros, in a
106.11 x 106.11 um die (core 1.08 um inside it). This outline is frozen
with the RTL (see "RTL freeze"). A base RTL change after the freeze may raise
the utilization only as far as leaves the final revision under its 58%.
The base has 8% less logic than the final, so that is 58 x 0.92 = 53.36%. The skid buffer's change (review row R29) brought 53.25%.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - base cells per slice (estimate)
     - about 22,000, 2,900 um2
   * - core outside the macros at 52%
     - 2,900 / 0.52 = 5,580 um2
   * - four banks, 8.36 x 28 um each
     - 936 um2
   * - summary store, 33.25 x 46.8 um
     - 1,556 um2
   * - slice core
     - about 8,100 um2
   * - slice outline (estimate)
     - 95 x 85 um
   * - final revision in the same outline
     - 2,900 x 1.08 / 5,580 = 56%

The four banks stand in two facing columns with their M4 pin edges toward the
compare lanes between them, and each bank serves two lanes. The pins of a
bank are on its west edge, so the west column is mirrored (MY) and the east
column is placed R0. A column of two
banks is 56 um tall, and with 14 um to the core edge at both ends it needs 84
um, which sets the height of 85 um. Macros are flush with the core edge or at
least 14 um from it. The summary store sits in the south-east corner with its
pins toward the summary register. Halos are kept narrow on the pin edges so
that about five hold buffers per bank input pin can be placed next to the
pins. The skid buffer and issue logic are near the north edge, and the lane
buffers near the south edge.

Top outline
~~~~~~~~~~~

The west arm is 0.6W wide and holds a west margin of 5 um, three slice
widths, two channels and the wall strip:

.. math::

   W = (5 + 3 \times 95 + 2 \times 10 + 35) / 0.6 = 575 \text{ um}, \quad
   H = W / 2.2 = 261 \text{ um}

That is the estimate. ``flow/depth_merge/outline.py`` derives the outline
from the slice's LEF, the band widths from their wire counts and the area of
their logic, and 5 um channels. The south band's logic sits under the lanes'
columns, and the three western columns carry two lanes each, so its logic
term is taken over four column widths rather than the whole width. With the
routed slice's LEF (106.11 x 106.11 um) the least widths are 615.5 um for
the west arm, 560.5 um for the lower row, 609.9 um for the arm height and
632.4 um for the notch band, which binds.

The slices' west-edge pins are on M4, so the slice rows must stand on a
multiple of both the row height (0.27 um) and the M4 pitch (0.048 um), that
is on a 2.16 um grid, or the pins fall between the top's M4 tracks and have
no access point. The rows stand at 10.80 and 123.12 um, the row channel is
6.21 um, and the outline is 636.12 x 289.17 um with the notch from
x = 381.672 um, y = 159.03 um. The bands are 48.3 um (wall strip), 59.9 um
(north), 42.1 um (notch) and 10.8 um (south), with an east margin of
80.3 um.

.. list-table::
   :header-rows: 1

   * - check
     - need (um)
     - available (um)
   * - lower row, 5 + 5 x 95 + 4 x 10
     - 520
     - 575, leaving 55 east of ``slice7``
   * - south band, lower row and notch band, 10 + 85 + 42
     - 137
     - 144 (notch floor at 0.55H)
   * - west arm height, 10 + 85 + 10 + 85 + 48
     - 238
     - 261
   * - wall strip, 0.6W minus ``slice5`` east edge at 310
     - 35
     - 35

The notch is 230 x 118 um, and the L encloses about 123,000 um2. The width
is set by the west arm, so a change of the slice width or of the wall strip
moves W and H together.

Power
-----

The slice grid has M1 and M2 rails, M5 and M6 straps and supply pins on M6.
Macro supply pins on M4 are joined to the M5 straps. The top adds M7 straps
connected to the slices' M6 straps, and an M8 and M9 mesh above. M7 runs
vertically and M6 horizontally, so every top strap crosses every slice strap
under it and the two levels need no common strap pitch. The top straps take
about 180 of the 1,484 M7 tracks over a slice, which leaves about 1,300 for
the trunk drops.

We assume that the chip grid feeds the unit's M9 straps every 40 um in both
directions over the whole outline. Only these points are given to the IR
analysis as sources, never the whole of the top straps, so the drop in the
top mesh is counted.

The static drop limit of 2% per rail is divided between the levels,
because their drops add. The slice's straps on M5 and M6 take tracks from its
own routing, while the top's M8 and M9 carry no signals and can be widened at
no routing cost, so the slice gets the larger share.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at TT, 0.7 V
     - measured from
   * - slice
     - 1.2%
     - 8.4 mV
     - its M6 supply pins
   * - top
     - 0.8%
     - 5.6 mV
     - the feed points

The macro powers are the specification's estimates: 2.0 mW per bank and 3.5
mW per summary store, so 11.5 mW per slice and 92 mW for the unit. IR results
that rest on them are estimates too.

Top grid
~~~~~~~~

The top grid (``flow/depth_merge/pdn.tcl``) has M1 and M2 rails in the bands,
M7 straps in the bands, channels and over the slices, and an M8 and M9 mesh
fed by the chip grid's bumps. The slices bring their supplies as M6 straps,
20 per net across the full width, and the top's M7 straps land on them.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch (VDD and VSS pair)
     - where
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - rows in the bands
   * - M7
     - 0.544 um, 0.544 um apart
     - 10.8 um
     - bands and channels, one pair 1 um inside the notch's west wall
   * - M7
     - 0.544 um, 0.072 um apart
     - 10.8 um
     - over each slice, one pair astride the centre of its pin straps
   * - M8
     - 2.0 um, 1.0 um apart
     - 6.0 um
     - whole outline
   * - M9
     - 1.5 um, 1.0 um apart
     - 5.0 um
     - whole outline

M8 and M9 carry no signals, so they are as dense as the deck allows. The kit's
DRC deck limits both to 2.0 um (M8.W.5, M9.W.5) and keeps long straps 1.0 um
apart (M8.S.8, M9.S.8), so a net can cover at most a third of either layer. M9
keeps a 5 um pitch so that the 40 um bump pitch lands on every eighth strap of
a net. The M6 to M7 arrays use a 78 nm cut pitch across the strap, as the
default M7 to M8 arrays do, which gives 21 cuts in place of the 6 of
``{0.34 0.08}`` and keeps the 45 nm spacing of V6.

Feed points
^^^^^^^^^^^

We assume, as before, that the chip grid feeds the unit's M9 straps every
40 um in both directions, and a bump is a 16 um pad. The pad feeds every M9
strap of its net under it, at five points along the pad. With the old 20 um
pitch that was one strap. With the 5 um pitch it is three, since the pad's
cuts land on all of its net's metal under it. This is a restatement, not a
new assumption, and the sources stay at the bumps (1,415 VDD and 1,410 VSS
points under 104 and 94 bumps, written by ``flow/depth_merge/bumps.py``).
Fed at the centre strap alone, the same grid reads 1.15% (VDD) and 1.13% (VSS).

How the drop is estimated
^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's ir check runs on the routed database at the power of the
workload, and the early run has no ir check, so it cannot judge a floorplan or
a placed database. We used OpenROAD's ``analyze_power_grid`` on the top's
floorplan with the same feed points, 46 mW per slice (``set_pdnsim_inst_power``),
TT at 0.7 V, and M8 and M9 at sign-off's 0.01 kohm/um. For the rails we
copied the cells of the current placement onto the new grid and spread the
top's own 32 mW over them by cell area (17,983 of 26,933 cells, the rest
being repair buffers that the floorplan database does not have).

The tool draws a hardened block's current at the centre of each of its pin
shapes. The slice's 65.7 mA per rail therefore enters at 20 points on its
vertical centre line (3.3 mA each) and runs along its M6 pin strap to the
nearest M7 strap, through one V6 array, up that strap and out along M8 to the
bump columns. On the old grid, whose M7 pattern did not follow the slices,
that strap lay 0.1 to 4.8 um from the centre, and the M6 strap alone (1.32
ohm/um) cost up to 24 mV on slice 4.

Sizing
^^^^^^

Per rail, at the worst slice (slice 7, VDD). The estimate is the hand figure
for the element and the measured share is the fall in the worst drop when
that element is made ideal.

.. list-table::
   :header-rows: 1

   * - element
     - size
     - resistance
     - current
     - estimate
     - measured share
   * - M6 pin strap, centre to M7
     - 0.288 um, 0.308 um long
     - 0.41 ohm
     - 3.3 mA
     - 1.3 mV
     - 5.7 mV with the arrays below (the ideal strap spreads the current)
   * - V6 array
     - 21 cuts of 8.2 ohm
     - 0.39 ohm
     - 3.3 mA
     - 1.3 mV
     - 0.9 mV
   * - M7 centre strap and V7
     - 0.544 um, M8 every 6 um, 182 cuts
     - 0.74 ohm/um
     - 65.7 mA along 106 um
     - 0.5 mV
     - 1.5 mV
   * - M8, M9 and V8 to the bumps
     - 2.0 um at 6 um, 1.5 um at 5 um, 221 cuts
     - 1.2 ohm/sq per net
     - 0.62 mA/um along the slice's centre line
     - up to 7 mV (one-dimensional bound)
     - 4.4 mV

The mesh term follows from where the slice's centre line falls between two
bump columns of its net. The slice pitch of 111.0 um against the 40 um bump
pitch puts at least one slice near the middle for every phase of the bump
array, so the bump array is left anchored on the first VDD strap.

The estimated drop before and after, and what is still open, are in the run
records (``runs/top_route.rst``).

Budgets against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - plan
   * - 943 ps at SS, hold also at FF, 30 and 10 ps uncertainty
     - loop about 800 ps with 5% OCV, at least 95 ps kept for the final
       revision
   * - port delays of 375 ps (quad), 425 ps (pass) and 520 ps (reload and
       writeback)
     - every port registered in the band beside its pins
   * - quad accept to pass mask at most 10 cycles
     - 5 + 16/LANES, 7 at ``LANES = 8``
   * - two quads per cycle
     - input pair, 64 samples per cycle over eight slices at ``LANES = 8``,
       16 reorder entries per port
   * - reload of a tile in 256 cycles
     - one word per slice per cycle
   * - 4 to 8 compare lanes, 8 planned
     - ``LANES = 8``, set from the first synthesis by the sizing rule
   * - slice 24,000 cells and 5 SRAMs, top 15,000 cells
     - counted at the first synthesis
   * - slice utilization 52% at RTL freeze, final near 56%
     - outline 95 x 85 um (estimate)
   * - channels at most 10 um
     - 10 um, top logic only in the bands
   * - SLVT at most 35% of cells
     - SLVT in the compare lanes where the loop needs it, counted by the
       project's own script
   * - static IR drop at most 2% per rail
     - 1.2% slice plus 0.8% top
   * - 8 chains per slice and 8 at the top, at most 700 flops each
     - about 600 per slice chain and 490 per top chain
   * - scan shift at 100 MHz
     - mode ``scan`` at 10 ns
   * - layers: slice M1 to M6, top M1 to M7
     - horizontal top buses in bands, M7 crossings over slices
   * - L outline and pin edges
     - 575 x 261 um (estimate), edges as in Pins
   * - final revision in the base outline and pins
     - frozen comparison of pins and outline against the base

Final revision
--------------

The final revision adds a depth-bounds test and a reversed floating-point
compare to every compare lane, inside the one-cycle loop. Their settings
arrive as configuration packets (``SET_BOUNDS`` and ``SET_DEPTH_MODE``), so
no port and no top logic changes. A change of depth mode drains the compare
pipeline like a change of compare function. Coarse reject takes its bound and
its comparison from the effective order, that is from the compare function
with the reversal applied.

The outlines, slice placements and every pin stay as in the base. Sign-off's
frozen comparison of pins and outline against the base database proves it.
The added slice logic is placed incrementally on the base placement, or the
slice is placed again in the frozen floorplan, whichever closes. The clock
insertion delay of the final slice is held within 10 ps of the base slice,
because the top tree was balanced to the base. The top layout is reused with
the final slice views, followed by a scripted top ECO that repairs hold on
those views and is judged by flat timing.

The RTL and test changes of the final revision are a patch in ``eco/`` that
make applies to a copy, so the base still builds unchanged.

RTL freeze
----------

RTL freeze of the base revision is declared at RTL 3835372. The slice
(second pass) and the top (run 11) have been routed to a GDS on it, and each
has had a whole sign-off run with every miss listed in the pending list:
the slice is OPEN, the top FAIL on routing, supply rails and clock skew.
None of those misses has called for an RTL change. A later RTL change needs
a reason from a report, and the outlines below are fixed.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - notes
   * - ``depth_slice``
     - 106.11 x 106.11
     - 11,259
     - placed at 52.35% of the core outside the macros
   * - ``depth_merge``
     - 636.12 x 289.17, less the notch of 254.448 x 130.14 from
       x = 381.672, y = 159.03
     - 150,833
     - a 2.2:1 L, notch 40% of the width and 45% of the height; slice rows at
       10.80 and 123.12 um

The final revision must then fit them near 56%.
