Depth merge unit interface
==========================

The depth merge unit (``depth_merge``) tests the samples of rasterized quads
against the depth of the open 32x32 tile (4x MSAA), writes the depth and
visibility tag of every passing sample, and returns a 16-bit pass mask for
each quad. After an early bin flush it restores a saved tile, so that samples
resolved in an earlier pass reject new geometry. This note gives everything
that is seen at the ports of the unit and of its slice (``depth_slice``), and
the outcome wherever two requests meet on one address or resource. It is the
reference for the RTL, the reference model and the testbench.

All ports are synchronous to ``clk`` (943 ps). Every data interface uses
valid/ready. A transfer happens on a rising edge where valid and ready are
both high. A sender that raises valid keeps valid and its data unchanged
until the transfer. A ready output of the unit does not depend on the valid
input of the same interface, so it may rise and fall at any time.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizer; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - scan chains; chain ``8 + 8s + k`` is chain ``k`` of slice ``s``,
       chains 0 to 7 are the top's own
   * - ``quad0_valid``, ``quad1_valid``
     - in
     - 1
     - a transfer is offered on the port
   * - ``quad0_data``, ``quad1_data``
     - in
     - 417
     - quad or configuration packet
   * - ``quad0_ready``, ``quad1_ready``
     - out
     - 1
     - both driven by one signal
   * - ``pass0_valid``, ``pass1_valid``
     - out
     - 1
     - a pass mask is offered
   * - ``pass0_mask``, ``pass1_mask``
     - out
     - 16
     - bit ``s`` is set when sample ``s`` was covered and passed
   * - ``pass0_ready``, ``pass1_ready``
     - in
     - 1
     - the receiver takes the mask
   * - ``reload_valid``, ``reload_data``
     - in
     - 1, 512
     - one reload beat
   * - ``reload_ready``
     - out
     - 1
     -
   * - ``writeback_valid``, ``writeback_data``
     - out
     - 1, 512
     - one writeback beat
   * - ``writeback_ready``
     - in
     - 1
     -

``quad0_ready`` and ``quad1_ready`` are the same signal. The two transfers
offered in one cycle are therefore accepted on the same edge, or neither is.
Separate ready signals would let a younger transfer on one port be accepted
ahead of an older one held on the other, which breaks the ordering rule below.

Ordering
--------

Transfers are ordered by the edge on which they are accepted, and within one
edge port 0 comes before port 1. Every quad and every configuration packet
takes effect in exactly this order, as if the unit processed one transfer at
a time. Pass masks return on the port that the quad came in on, in that
port's acceptance order. There is no order between the two pass ports, nor
between pass masks and writeback beats. Configuration packets return nothing.

Transfer format
---------------

Bit 0 of a transfer is its class: 0 for a quad, 1 for a configuration packet.

Quad:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - class, 0
   * - 4:1
     - ``x``, quad column in the tile (0 to 15)
   * - 8:5
     - ``y``, quad row in the tile (0 to 15)
   * - 24:9
     - coverage, bit ``s`` for sample ``s``
   * - 408:25
     - depth of sample ``s`` in bits ``25+24s+23 : 25+24s`` (D24, unsigned)
   * - 416:409
     - tag

A quad covers 2x2 pixels of 4 samples each. Sample ``s`` belongs to pixel
``p = s[3:2]`` and is sample ``s[1:0]`` of that pixel. Pixel ``p`` lies at
tile pixel column ``2x + p[0]`` and row ``2y + p[1]``.

Configuration packet:

.. list-table::
   :header-rows: 1

   * - opcode (bits 4:1)
     - name
     - operands
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``SET_COMPARE``
     - compare function in bits 7:5, depth write enable in bit 8
   * - 2
     - ``SET_CLEAR``
     - clear value in bits 28:5
   * - 3
     - ``TILE_OPEN``
     - slot in bits 10:5, reload in bit 11
   * - 4
     - ``TILE_CLOSE``
     - slot in bits 10:5, flush in bit 11
   * - 5
     - ``SET_BOUNDS`` (final revision)
     - bounds and enable, given under Final revision
   * - 6
     - ``SET_DEPTH_MODE`` (final revision)
     - depth mode, given under Final revision
   * - 7 to 15
     - reserved
     - none

Bits that a packet does not use are ignored. The base revision treats opcodes
5 and 6 like the reserved ones: they have no effect.

Compare functions (new depth against stored depth, unsigned 24-bit):

.. list-table::
   :header-rows: 1

   * - code
     - function
     - a sample passes when
   * - 0
     - ``NEVER``
     - never
   * - 1
     - ``LESS``
     - new < stored
   * - 2
     - ``EQUAL``
     - new = stored
   * - 3
     - ``LEQUAL``
     - new <= stored
   * - 4
     - ``GREATER``
     - new > stored
   * - 5
     - ``NOTEQUAL``
     - new != stored
   * - 6
     - ``GEQUAL``
     - new >= stored
   * - 7
     - ``ALWAYS``
     - always

Registers
---------

The unit has no register bus. Its state is set by configuration packets and
is the same in every slice.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - set by
     - value after reset
   * - compare function
     - 3
     - ``SET_COMPARE``
     - ``LESS`` (1)
   * - depth write enable
     - 1
     - ``SET_COMPARE``
     - 1
   * - clear value
     - 24
     - ``SET_CLEAR``
     - 0xFFFFFF
   * - tile clear value
     - 24
     - ``TILE_OPEN``, which copies the clear value
     - 0xFFFFFF
   * - sample valid bits
     - 512 per slice
     - cleared by ``TILE_OPEN``, set by writes and reload words
     - all clear
   * - subblock summary
     - 8 x (16 + 16) per slice
     - ``TILE_OPEN``, writes, reload words
     - min and max 0xFFFF
   * - summary store
     - 64 words of 256 bits per slice
     - ``TILE_CLOSE`` with flush
     - not reset
   * - bounds, depth mode (final revision)
     - 49, 1
     - ``SET_BOUNDS``, ``SET_DEPTH_MODE``
     - disabled, 0

After reset the unit behaves as if a tile had just been opened cleared with
the clear value 0xFFFFFF. A quad sent before any ``TILE_OPEN`` is therefore
tested against 0xFFFFFF.

Tile storage
------------

The tile's sixteen 8x8-pixel blocks are spread over the eight slices. Block
column ``bx = x[3:2]`` and block row ``by = y[3:2]``. A quad belongs to slice
``s = 4 y[2] + x[3:2]`` and to its local block ``b = y[3]``. Each slice holds
512 samples in 256 words of two samples. A word holds, from bit 0, the depth
(24) and tag (8) of its low sample, then the depth and tag of its high
sample.

The words sit in four banks of 64 words. The eight samples of one half of a
quad (half ``h = 0`` is samples 0 to 7, ``h = 1`` samples 8 to 15) use one
word in each bank, all at the bank address
``a = 32 y[3] + 8 y[1:0] + 2 x[1:0] + h``. Bank ``k`` holds samples
``8h + 2k`` (low) and ``8h + 2k + 1`` (high). The word index of bank ``k`` at
address ``a`` is ``w = 4a + k``. Reload and writeback beats use this index.

The summary keeps a 16-bit minimum and maximum (depth bits 23:8) for each
4x4-pixel subblock. A slice has eight subblocks, numbered
``j = 4 y[3] + 2 y[1] + x[1]``, and the 256-bit summary holds subblock ``j``'s
minimum in bits ``32j+15 : 32j`` and its maximum in bits ``32j+31 : 32j+16``.

Quad processing
---------------

For each covered sample the stored depth is the sample's written depth when
its valid bit is set, and the tile clear value when it is clear. The sample
passes when the compare function holds between its new depth and the stored
depth. Uncovered samples never pass and are never written. A quad without
coverage returns an empty mask.

When depth writes are enabled, a passing sample's depth and the quad's tag
are written and its valid bit is set. When they are disabled, nothing is
written: not the depth, not the tag and not the valid bit.

Coarse reject. Before its samples are read, a quad is compared with the
summary of its subblock, using the minimum and maximum of the covered
samples' depth bits 23:8. Under ``LESS`` and ``LEQUAL`` the quad is rejected
when its minimum is above the subblock's maximum. Under ``GREATER`` and
``GEQUAL`` it is rejected when its maximum is below the subblock's minimum.
Other functions never reject. A rejected quad returns an empty mask, which is
the mask that the full test would give, so coarse reject is seen at the ports
only in timing. Every write and every merged reload word lowers the
subblock's minimum or raises its maximum where the written depth lies outside
them. The bounds are never tightened within a tile. Before a
``SET_COMPARE`` takes effect, every quad ahead of it has completed, including
its summary update, since the new function may read the other bound.

Two quads on one pixel. The later quad, in acceptance order, compares against
the result of the earlier one. This holds for back-to-back quads on one port,
for quads on both ports accepted on the same edge (port 0 first), and for any
spacing between them, including the case where the earlier quad set the
sample's valid bit in the cycle before the later one reads it.

A configuration packet beside a quad. The packet takes effect for every
transfer after it in acceptance order. A ``SET_COMPARE`` on port 0 applies to
a quad on port 1 of the same edge. A ``SET_COMPARE`` on port 1 does not apply
to the quad on port 0. ``SET_CLEAR`` changes only the value that the next
``TILE_OPEN`` copies.

Tiles
-----

``TILE_OPEN(slot, reload)`` starts a tile in every slice. With or without
reload, it first completes every quad ahead of it, including its summary
update, so that no write of the old tile lands in the new one. It copies the clear
value into the tile clear value and clears all valid bits. Without reload it
sets every subblock's minimum and maximum to the clear value's bits 23:8, and
the slot is ignored.

With reload it reads the summary store word ``slot`` into the summary and
then merges 256 reload words, in word order. Each reload word writes the
depth and tag of both its samples and sets both valid bits, whatever the
compare function, the depth write enable and the final revision's bounds and
depth mode. It also widens the summary like a write. Nothing behind the
``TILE_OPEN`` with reload in acceptance order, configuration packets
included, is applied in a slice until all 256 words have been merged and
their summary updates are complete. A reload names a slot that a flush has
written since the last reset; otherwise the summary is undefined.

``TILE_CLOSE(slot, flush)`` ends the tile. With flush, the slice first
completes every quad ahead of the close and its summary update, then writes
its summary into summary store word ``slot`` and sends its 256 words to the
writeback port. A sample whose valid bit is clear is sent as the tile clear
value with tag 0. Nothing behind the ``TILE_CLOSE`` in acceptance order,
configuration packets included, is applied in a slice until the slice has
read all 256 words into its writeback path. Without flush the close has no
effect. The tile's contents stay in place in both cases, so a quad between a
close and the next open is tested against them.

Reload port
-----------

Beat ``i`` (0 to 255) of a tile carries word ``i`` of every slice, slice
``s`` in bits ``64s+63 : 64s``. The beats of the n-th ``TILE_OPEN`` with
reload in acceptance order are beats ``256(n-1)`` to ``256n-1`` in reload
acceptance order. Beats may arrive before their ``TILE_OPEN``. They wait in
the slices' reload buffers, and ``reload_ready`` falls when a buffer is full.
A waiting reload never blocks a writeback.

The unit takes a reload beat only when every slice has a free reload buffer
entry. The transfer source must not wait for reload beats to be accepted
before it offers the ``TILE_OPEN`` with reload that they belong to.
The source of reload beats must not wait for quads to be accepted, and the
receiver of writeback beats must not wait for reload beats or quads to be
accepted, nor for a pass mask.
The unit can stop taking quads while it waits for either.

Writeback port
--------------

Beat ``i`` of a flushed tile carries word ``i`` of every slice, slice ``s`` in
bits ``64s+63 : 64s``. Beats leave in the order of the flushes and, within a
flush, in word order. A slice can run ahead of the others by a few words. The
top sends beat ``i`` when every slice has word ``i`` ready. With
``writeback_ready`` high, a flush sends its 256 beats in about 426 cycles,
3 beats every 5 cycles.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, which ``test_mode`` bypasses. A registered reset pipeline
follows. Every register of both levels leaves reset on the same clock edge.

From the first rising edge of ``clk`` after ``rst_n`` falls until the unit
is ready again, ``quad0_ready``, ``quad1_ready`` and ``reload_ready`` are
low, and so are ``pass0_valid``, ``pass1_valid`` and ``writeback_valid``.
These outputs come from registers, because ``rst_n`` arrives at half the
period and the ports leave 520 ps to the receiver, so no path from ``rst_n``
to an output fits in one cycle. A pulse that no rising edge sees still
resets the unit, since the synchronizer is cleared asynchronously, and the
outputs fall on the next edge. Transfers accepted up to and including that
edge are discarded. No pass mask returns for them, a writeback in progress stops,
and accepted reload beats are dropped. Beats are counted afresh: the first
reload beat accepted after reset is beat 0 of the first ``TILE_OPEN`` with
reload accepted after it, so the reload source and the writeback receiver
must restart with the unit. After the release, the ready outputs
rise once every slice's buffers are empty and the top's credit counters are
full, within 12 cycles. A transfer accepted on the first edge on which ready is
high is processed normally, against the state after reset given above. The
bank contents and the summary store are not reset, and bank contents are
never seen before they are written again.

Latency and throughput
----------------------

A quad takes one issue cycle for each group of ``LANES`` samples (samples
``LANES * g`` to ``LANES * g + LANES - 1``) that holds a covered sample, so a
fully covered quad takes ``16 / LANES`` rounded up. A coarse-rejected quad, or
one without coverage, takes one cycle. Without contention the pass mask is
offered ``5 + n`` cycles after the edge that accepted the quad, where ``n``
is its issue cycles: 7 for a fully covered quad at ``LANES = 8``. A transfer ahead of the quad that still holds its slice's
issue stage when the quad reaches it is contention, and so are a drain and an
older quad on the same port whose mask has not yet been sent, since masks
return in order.

The unit accepts two quads per cycle as long as no slice is offered more than
``LANES`` samples per cycle on average, counting ``LANES`` samples for each
issue cycle of a quad, and the outputs are ready. Each port has 16 pass mask
entries, and all 16 can be in use, so a port can have at most 16 quads
between acceptance and pass mask transfer.

A reload merges one word per cycle in every slice, so its 256 words take
256 cycles when the beats are waiting. In an idle unit the first word merges
on the fifth edge after the one that accepted the ``TILE_OPEN``, so the last
word merges 260 edges after it.

Slice ports
-----------

The slice is hardened once and placed eight times. The top feeds it a
broadcast trunk of both ports' transfers. Inputs from the top are driven by
top registers, and every slice output comes from a slice register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset from the top's reset pipeline, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west
     - chains 0 to 7 of the slice
   * - ``cmd_take``
     - in
     - 2
     - north
     - bit ``p``: enqueue transfer ``p`` of this edge's pair
   * - ``cmd_data0``, ``cmd_data1``
     - in
     - 417
     - north
     - the pair, as accepted at the top
   * - ``cmd_index0``, ``cmd_index1``
     - in
     - 4
     - north
     - pass mask entry of a quad on that port
   * - ``cmd_credit``
     - out
     - 2
     - north
     - number of skid entries freed, 0 to 2
   * - ``result_valid``
     - out
     - 1
     - north
     - one quad's pass mask
   * - ``result_port``, ``result_index``, ``result_mask``
     - out
     - 1, 4, 16
     - north
     -
   * - ``reload_valid``, ``reload_word``
     - in
     - 1, 64
     - south
     - one reload word, pushed when the top holds a credit
   * - ``reload_credit``
     - out
     - 1
     - south
     - one reload buffer entry freed
   * - ``writeback_valid``, ``writeback_word``
     - out
     - 1, 64
     - south
     - one writeback word, pushed when the slice holds a credit
   * - ``writeback_credit``
     - in
     - 1
     - south
     - one entry of the top's lane buffer freed

Credits. The top holds, for each slice, a command credit counter that starts
at 6 (the skid buffer's entries) and a reload credit counter that starts at 4
(the reload buffer's entries). The slice holds a writeback credit counter
that starts at 3 (the top's lane buffer entries for that slice). A credit
returned on an edge may be spent on the next edge. A transfer pair leaves the
top's input registers only when every slice that it feeds has a credit for
each entry that it adds. Every configuration packet goes to every slice, and a
quad only to its own.

A slice that returns a result never waits. Its entry was allocated when the
quad was accepted.

Final revision
--------------

The final revision adds two terms to the pass decision of every compare
lane, a depth-bounds test and a reversed floating-point compare. Their
settings arrive in two configuration packets, so no port changes. The base
revision ignores both opcodes. Latency, throughput and the ordering rules are
those of the base revision in every setting.

.. list-table::
   :header-rows: 1

   * - packet
     - bits
     - field
   * - ``SET_BOUNDS`` (opcode 5)
     - 28:5
     - lower bound, a 24-bit depth code
   * -
     - 52:29
     - upper bound, a 24-bit depth code
   * -
     - 53
     - enable of the bounds test
   * - ``SET_DEPTH_MODE`` (opcode 6)
     - 5
     - 1 selects the reversed floating-point compare, 0 the normal compare

Every ``SET_BOUNDS`` writes all three fields, so a packet with the enable
clear still loads both bounds. Other bits of both packets are ignored.
After reset the bounds test is disabled and the depth mode is normal, and
the unit behaves as the base revision until one of the two packets sets
them. The bound values after reset are never seen. ``TILE_OPEN`` and
``TILE_CLOSE`` leave both settings as they are, so they hold across tiles.

Pass decision
~~~~~~~~~~~~~

A covered sample passes when the compare function holds between its new
depth and its stored depth, in the order that the depth mode selects, and,
with the bounds test enabled, its stored depth lies within the bounds. The
stored depth is defined as in the base revision. It is the written depth
when the sample's valid bit is set, and the tile clear value when it is
clear. Depth, tag and valid bit are written for a passing sample when depth
writes are enabled, as in the base revision, so a sample that fails either
term is not written.

Bounds test
~~~~~~~~~~~

The bounds test reads the stored depth, never the new depth, and compares
it with both bounds as an unsigned 24-bit code. A sample is within the
bounds when lower <= stored <= upper, so both bounds are included.

.. list-table::
   :header-rows: 1

   * - bounds (lower, upper)
     - stored depth
     - bounds test
   * - 0x400000, 0x7FFFFF
     - 0x3FFFFF or 0x800000
     - fails
   * - 0x400000, 0x7FFFFF
     - 0x400000 or 0x7FFFFF
     - passes
   * - 0x500000, 0x500000
     - 0x500000
     - passes
   * - 0x500001, 0x500000
     - any
     - fails
   * - 0x000000, 0xFFFFFF
     - any
     - passes

With the lower bound above the upper bound no sample passes, under
``ALWAYS`` as well, and nothing is written while that setting stands. An
unwritten sample is tested as the tile clear value. When the bounds exclude
the tile clear value, no unwritten sample of the tile can pass, whatever its
new depth and the compare function. A ``SET_CLEAR`` does not change this
until the next ``TILE_OPEN`` latches the new clear value.

The bounds are compared in code order in both depth modes. The depth mode
reverses the compare function and never the bounds test.

Reversed floating-point compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In reversed mode a depth is an unsigned floating-point number with an 8-bit
exponent in bits 23:16 and a 16-bit mantissa in bits 15:0. The format has
no sign bit, so it has a single zero, the code 0x000000, and no negative
zero. No code stands for infinity or NaN. Exponent 0 holds the zero and the
denormals, and codes with exponent 0xFF are ordinary values above all
others. Since the exponent lies above the mantissa and there is no sign, the
order of the values is the order of the codes as unsigned integers. For
example 0x00FFFF lies below 0x010000, and 0x7FFFFF below 0x800000.

The unit therefore compares the codes as unsigned integers in both modes,
and reversed mode swaps the direction of every compare function:

.. list-table::
   :header-rows: 1

   * - code
     - function
     - normal mode, passes when
     - reversed mode, passes when
   * - 0
     - ``NEVER``
     - never
     - never
   * - 1
     - ``LESS``
     - new < stored
     - new > stored
   * - 2
     - ``EQUAL``
     - new = stored
     - new = stored
   * - 3
     - ``LEQUAL``
     - new <= stored
     - new >= stored
   * - 4
     - ``GREATER``
     - new > stored
     - new < stored
   * - 5
     - ``NOTEQUAL``
     - new != stored
     - new != stored
   * - 6
     - ``GEQUAL``
     - new >= stored
     - new <= stored
   * - 7
     - ``ALWAYS``
     - always
     - always

The clear value and the tile clear value are codes, set and latched as in
the base revision, and the depth mode does not change them. The clear value
after reset is 0xFFFFFF in both modes, so a quad under ``LESS`` in reversed
mode before any ``TILE_OPEN`` never passes, since no code lies above
0xFFFFFF. A flush sends depths as codes in either mode, and an unwritten
sample as the tile clear value with tag 0.

Coarse reject
~~~~~~~~~~~~~

The subblock summary is kept in code order in both modes. Writes and reload
words widen it as in the base revision, and the depth mode never changes
it. Coarse reject takes its bound and its comparison from the compare
function with the reversal applied. The quad's minimum and maximum are those
of its covered samples' depth bits 23:8, as in the base revision.

.. list-table::
   :header-rows: 1

   * - function
     - normal mode, rejected when
     - reversed mode, rejected when
   * - ``LESS``, ``LEQUAL``
     - quad minimum > subblock maximum
     - quad maximum < subblock minimum
   * - ``GREATER``, ``GEQUAL``
     - quad maximum < subblock minimum
     - quad minimum > subblock maximum
   * - other functions
     - never
     - never

The bounds test never rejects a quad coarsely. A quad that fails only the
bounds test takes the issue cycles of a quad that is tested in full. A
rejected quad returns an empty mask, which is what the full test gives, so
coarse reject is seen at the ports only in timing.

Setting changes beside quads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both packets take effect for every transfer after them in acceptance order
and for none before them, like ``SET_COMPARE``. A quad uses the settings of
its place in that order even when its compare happens after the packet has
reached the slice.

.. list-table::
   :header-rows: 1

   * - transfers, in acceptance order
     - settings used
   * - quad A on port 0 and the packet on port 1, same edge
     - A uses the old settings
   * - the packet on port 0 and quad B on port 1, same edge
     - B uses the new settings
   * - quad C on the edge before the packet
     - C uses the old settings
   * - quad D on the edge after the packet
     - D uses the new settings

Before a ``SET_DEPTH_MODE`` takes effect, every quad ahead of it has
completed, including its summary update, since the new order makes coarse
reject read the other subblock bound. The slice drains its pipeline for it
as for a change of compare function. A ``SET_BOUNDS`` may be applied without
a drain, since coarse reject does not read the bounds. Whether the slice
drains for it is seen only in timing.

Two quads on one sample with a ``SET_DEPTH_MODE`` between them behave as if
the unit processed one transfer at a time. The later quad compares, in the
new order, against the depth that the earlier one wrote, and its coarse test
reads a summary that includes the earlier quad's update. This holds for any
spacing, including a write, the packet and the next quad on the same pixel
or subblock on three consecutive edges, and the packet on port 1 beside the
write with the next quad on the following edge. The failing case is row R15
of the Depth merge unit design review.

Reload words
~~~~~~~~~~~~

Reload words ignore both settings. Each word writes the depth and tag of
both its samples and sets both valid bits, and widens the summary, exactly
as in the base revision. A ``SET_BOUNDS`` or ``SET_DEPTH_MODE`` behind a
``TILE_OPEN`` with reload is applied only after the merge, like every packet
behind it. A tile flushed in one mode can be reloaded in the other, since
the saved depths and summary are codes and are restored unchanged.
