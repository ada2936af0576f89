Depth merge unit verification
=============================

We check the unit at its top-level ports against a reference model. Both the
model and the testbench were written from the interface specification (Depth
merge unit interface), and neither was built from the RTL. The model
(``model/depth_merge_model.py``) takes transfers one at a time in acceptance
order and gives the pass masks of each port and the writeback beats.
``model/make_cases.py`` turns each test into a case under ``tests/cases/``:
the steps to offer, the reload beats, and the expected masks and beats. The
testbench (``tb/depth_merge_tb.sv``) drives a case into ``depth_merge`` and
compares everything that comes out.

Outcomes depend only on order, never on timing, so the bench is free to
insert idle cycles and back-pressure. A run with ``+seed`` does so at random.
A run without it keeps every output ready and offers steps back to back.

Reference model
---------------

The model holds, for each slice, the 256 words with their valid bits, the
subblock summary and the summary store, and in common the compare function,
depth write enable, clear value and tile clear value. It follows the
specification for:

- acceptance order, with port 0 ahead of port 1 on one edge
- the eight compare functions on unsigned D24 depths
- depth write enable gating depth, tag and valid bit together
- the clear value latched at ``TILE_OPEN`` and invalid samples compared as it
- reload words written unconditionally, with both valid bits set
- flush of invalid samples as the tile clear value with tag 0
- summary saved at a flush and restored at a reload
- the reset state, a tile opened cleared with 0xFFFFFF

Coarse reject is computed as well. It cannot change a mask, so the model
raises an error if a rejected quad would have passed the full test. The
model also refuses a reload of a slot that no flush has written since reset.

Its own tests run with ``python3 -m pytest model``. One of them,
``test_partial_cover_wrong_expectation``, expects the stale-contents outcome
of review row R1 and is marked as a strict expected failure, so the suite
fails if that expectation ever passes.

Testbench
---------

Each run reads ``tests/cases/NAME/`` for ``+test=NAME``. A missing file, or a
steps file without its end record, fails the run. The formats are given in
the README of that folder.

The bench offers one step at a time on both quad ports and holds it until the
shared ready takes it. Reload beats are offered in order, independently of
the quad ports, except that a beat may be held until a given step has been
accepted (never a step behind its own ``TILE_OPEN``, because the unit may
stop taking transfers while it waits for beats). With a seed, 25% of cycles
drop each output ready, 20% leave a gap in the reload beats and a quarter of
the steps get up to three extra idle cycles.

In every run, each data input whose valid is low (``quad0_data``,
``quad1_data`` and ``reload_data``) takes new random values at every falling
edge. They come from a generator of their own, so a seeded run keeps its
timing draws and its cycle counts. A pair or beat on offer keeps its data
until it is taken, as the interface requires. The ``workload`` run sends no
reload beat, so its ``reload_data`` changes on every cycle and the lane
registers of ``reload_fanout`` load on every edge. That run gives the activity
for power, which therefore includes review row R52's case.

Checks made on every edge:

- every pass mask against the next expected one of its port
- every writeback beat against the next expected one, sample by sample
- no pass mask without an outstanding quad on that port, and no mask or beat
  after the last expected one
- the exact accept-to-mask latency of every quad that the case sends alone
- ``quad0_ready`` equal to ``quad1_ready``
- at most 16 quads between acceptance and pass mask transfer on each port
- a valid output that was not taken stays valid with the same data
- while ``rst_n`` is low, every ready output and every output valid is low,
  except on the first edge that sees the reset
- after ``rst_n`` rises, no output valid before quad ready is high, and quad
  ready and ``reload_ready`` high within 12 cycles
- where a case marks a window with a lowest rate, at least that many quads
  accepted per cycle in it
- where a case times a reload, its 256 words merged within the cycles that
  the step allows

A reset step gives the pulse's length and shape. Besides whole cycles from
one falling edge to another, a pulse can lie between two rising edges, end
just after one, or start just before one. The ready outputs and output
valids are registered, so the values seen on the first rising edge after
``rst_n`` falls still come from before the reset. For every shape the bench
checks that they are low a tenth of a period after that edge. For a pulse
between two edges this check comes after ``rst_n`` has risen again. A shaped
pulse that spans an edge is also checked just before ``rst_n`` rises. From
the next edge on, the per-edge checks above hold them low until the unit is
ready again, so an output that falls one edge late fails the run.

A handshake on the first edge after ``rst_n`` falls is a transfer that the
unit discards. The bench ignores every transfer on that edge, expects no pass
mask for a quad taken there and offers the same pair again after the reset.
A reload beat on offer stays valid up to that edge and is dropped after it.
The reload source then starts again at beat 0 of the first reload opened
after the reset, and the writeback receiver expects the first beat of the
first flush after it.

The power-up reset (16 cycles) is not judged, since registers may start at
any value. Every reset pulse after it is. A run ends 64 cycles after the last
expected output, so a late extra output is still caught. A watchdog fails the
run after 3,000 cycles with no transfer on any port, and every run is limited
to 60,000 cycles. The last line is ``BENCH PASS`` or ``BENCH FAIL``, and a run
stops at its tenth error.

Interpretations
~~~~~~~~~~~~~~~

The specification leaves a few points to the reader. The bench takes them as
follows:

- A pass mask or writeback beat taken on the first edge after ``rst_n``
  falls belongs to a discarded transfer, and is neither checked nor counted.
- The 12 cycles to ready are counted in rising edges after ``rst_n`` rises.
  For a pulse between two edges, the edge that follows it is the first.
- A quad is uncontended when it is offered after every earlier pass mask has
  been taken and four further idle cycles have passed, with no reload merge
  or flush ahead of it. Its mask must then be offered exactly 5 + n cycles
  after the accepting edge, where n is the quad's issue cycles: the number of
  groups of ``LANES`` samples with coverage, or 1 when the quad is
  coarse-rejected or has no coverage. The model gives n
  from its own coarse test, which follows the specification's summary rules.
- A pulse that no rising edge sees still resets the unit when ``test_mode`` is
  0, since the synchronizer is cleared asynchronously. With ``test_mode`` at 1
  the synchronous registers would never see such a pulse, so the bench sends
  it only with ``test_mode`` at 0.
- With ``pass0_ready`` held low and the unit otherwise idle, port 0 must take
  16 quads before quad ready falls, since the port has 16 pass mask entries.
  The ``config_order`` run fails if the unit refuses quads earlier.
- A coarse-rejected quad, or a quad whose coverage lies in one group of
  ``LANES`` samples, issues in one cycle, so a slice fed only such quads takes one per cycle. The
  ``latency`` run feeds two slices and requires 1.8 quads per cycle, which
  leaves room for the credit round trip.
- The reload rate is one word per cycle once the merge has begun. The ports
  show it only while the beats wait, because each merged word then frees an
  entry in every slice's reload buffer and the unit takes the next beat. The
  bench times a reload by those beats, and both ends of the count trail
  their word by the same credit return. The count leaves out the open's path to the slices, the
  summary store read before the first word and the drain after the last,
  which hold the transfers behind the open but merge no word. The last four
  words let in beats of the next tile, so a timed reload needs that tile's
  beats on offer. A timed reload whose beats were not waiting, or that the
  run never saw whole, fails the run.

Skid buffer assertions
~~~~~~~~~~~~~~~~~~~~~~

A wrong open condition of the skid buffer's entry gates shows only while the
buffer holds five or six entries, and some faults there never reach the
ports (review row R33). ``tb/skid_checks.sv`` is therefore bound into every
``skid_buffer`` and checks on every rising edge out of reset:

- the count never exceeds the six entries
- no entry that is clocked on the edge lies in the range that the count
  covers from the head

The module samples before the edge's own updates, so ``write_open`` is the
enable that the entry gates latched for that edge. It also counts the edges
at five and six entries by entries taken and pop, and prints one ``SKID`` line
per slice at the end of a run.

Sign-off's bench does not carry the module, since that bench may not reach
inside the design and its netlists have no ``skid_buffer``. ``make
skid-checks`` builds the top's bench with it instead (Verilator with
``--assert``, through ``tb/bench_runs.py``) and runs all twelve runs of
``design.json`` in about 30 s on three threads. Both assertions hold in
every run:

.. list-table::
   :header-rows: 1

   * - run
     - highest count
     - slices that reach six entries
   * - workload
     - 2
     - none
   * - latency
     - 5
     - none
   * - partial_cover
     - 6
     - 1
   * - same_pixel
     - 6
     - 0 and 5
   * - config_order
     - 6
     - 3
   * - flush_reload
     - 6
     - all eight
   * - early_reload
     - 6
     - 7
   * - reset_short, reset_long
     - 6
     - all eight
   * - compare_functions
     - 6
     - all but 6
   * - random_a
     - 6
     - 1, 3, 5 and 6
   * - random_b
     - 6
     - 4, 5 and 7

``config_order`` is the run that fills one slice alone. While ``pass0_ready``
is held low, slice 3's buffer stays full for 449 edges and no other slice
passes four entries. A full buffer never takes a transfer, and a buffer at
five entries never takes two on one edge, since the top holds no credit for
them. A take beside a pop at five entries occurs in eight runs.

``make bench-cases`` shows the assertions failing on copies of the RTL made by
``tests/cases/verify/break_rtl.py``. With both entries kept open at five held
entries (``skid_open_head``) and with the top starting each slice at seven
command credits (``credit_seven``), ``config_order`` stops at:

.. code-block:: text

   %Error: skid_checks.sv:40: Assertion failed in depth_merge_tb.dut.slice3.skid.checks: skid entries 000001 clocked while the count covers 011111 (count 5)
   %Error: skid_checks.sv:38: Assertion failed in depth_merge_tb.dut.slice3.skid.checks: skid count 7 is above its 6 entries

With the first fault, ten of the twelve runs stop at the first assertion.

Reload lane check
~~~~~~~~~~~~~~~~~

The lane registers of ``reload_fanout`` load on every edge where
``reload_ready`` is high, and the slices read them only while
``reload_lane_valid`` is high (review row R51). A gate that opens an edge
late, or a register that loads on the wrong edge, hands the slices the word
of another cycle. At the ports this shows only after the merge, where the
word reaches a pass mask or a flush, and not at all if a quad overwrites it
first (review row R53). ``tb/reload_lane_checks.sv`` is therefore bound into
``depth_merge`` and watches the nets that drive every slice's
``reload_valid`` and ``reload_word``. On every rising edge after the first
one in reset it checks that:

- every word that the slices take under ``reload_lane_valid`` equals, in all
  eight lanes, the beat that the top accepted on ``reload_data`` on the edge
  before
- ``reload_lane_valid`` is high on the edge after every accepted beat, and
  on no other edge

The module holds one beat, so the beats are also taken in order, each exactly
once. It counts beats afresh after a reset, as the interface does. An edge
with ``core_rst_n`` low also resets the slices, so a beat still in flight
there is dropped unchecked. At the end of a run it prints a ``RELOAD LANES``
line with the beats accepted and the words taken.

Sign-off's bench does not carry it, for the reason given for the skid
module. ``make reload-checks`` builds the top's bench with it and runs all
twelve runs of ``design.json`` in about 30 s on two threads. Every word
matches in every run:

.. list-table::
   :header-rows: 1

   * - run
     - beats accepted and words checked
   * - latency
     - 1,024
   * - flush_reload
     - 1,024
   * - early_reload
     - 512
   * - reset_short
     - 1,119
   * - reset_long
     - 1,118
   * - random_a, random_b
     - 512 each
   * - workload, partial_cover, same_pixel, config_order, compare_functions
     - none (no reload)

In ``reset_short`` the check counts one beat more than the bench. That beat
is taken on the first edge of the mid-reload pulse, which the bench ignores,
and the slices take its word one edge later, before the reset reaches them.

``make bench-cases`` runs the check on two copies of ``reload_fanout.sv``
written by ``break_rtl.py``. In ``lane_gate_late`` the lane gates are enabled
by ``lane_valid``, the registered accept, so every register loads one edge
after its beat. ``flush_reload`` stops at the first beat of its first reload:

.. code-block:: text

   %Error: reload_lane_checks.sv:44: Assertion failed in depth_merge_tb.dut.checks.unnamedblk1: slice 0 took reload word 0000000000000000 on edge 108, but beat 0 accepted on edge 107 carries 00ffffff00ffffff

In ``lane_ready_late`` the gates follow ``reload_ready`` one edge late, so a
beat accepted on the first edge after ``reload_ready`` was low is not loaded.
``random_b`` stops at beat 260, accepted on the edge after a cycle with
``reload_ready`` low:

.. code-block:: text

   %Error: reload_lane_checks.sv:44: Assertion failed in depth_merge_tb.dut.checks.unnamedblk1: slice 0 took reload word 70b56963636fa29d on edge 2104, but beat 260 accepted on edge 2103 carries 0082397900823979

Both faults were also run through the twelve runs without the check. The
ports caught ``lane_gate_late`` in the same seven runs, but later (in
``flush_reload`` at cycle 1,739, 1,631 edges after the wrong word). They
caught ``lane_ready_late`` only in ``latency`` and the two reset runs. With
the check it fails in ``random_a`` and ``random_b`` as well, which pass at
the ports. The random idle data alone changed neither set of runs.

.. list-table::
   :header-rows: 1

   * - fault
     - runs failed, earlier bench
     - runs failed, idle data random
     - runs failed, with the check
   * - ``lane_gate_late``
     - 7
     - 7
     - 7, each at beat 0
   * - ``lane_ready_late``
     - 3
     - 3
     - 5

Other lane counts
~~~~~~~~~~~~~~~~~

The requirements accept 4 to 8 compare lanes a slice, and the design builds
8. With fewer lanes, ``depth_slice`` rotates its lane pairs over the four
banks by compare group (the ``rotated_banks`` block), code that the eight
lane build never elaborates. Sign-off's bench and its mutants see only the
eight-lane build, since the top instantiates every slice without a
parameter override and sign-off's bench may not override one.

``make lanes-checks`` therefore builds the top's bench on a copy of the RTL
whose ``depth_slice`` has ``LANES = 4``, and again with ``LANES = 6``
(``tb/bench_runs.py --lanes``), and runs every run of ``design.json`` but
``latency``. That run's expected latencies are those of eight lanes (5 + n
issue cycles, with n counted in groups of eight samples), and fewer lanes
take more issue cycles by design: at four lanes the first mask comes after
9 cycles, at six after 8, against the 7 expected. Every other run compares
every pass mask and writeback word with the model, which is independent of
the lane count. CI runs it (step ``lane_counts``, about a minute):

.. list-table::
   :header-rows: 1

   * - lanes
     - runs
     - workload cycles
   * - 4
     - 11 of 11 pass
     - 1,727
   * - 6
     - 11 of 11 pass
     - 1,726

``make lanes-cases`` writes a copy with the rotation's group select
inverted (``break_rtl.py rotated_group_inverted``), so that every lane pair
reads and writes the banks of the groups not in compare, and builds it with
four lanes. All 11 runs fail, each at its first wrong pass mask or
writeback word, for example in ``random_a``:

.. code-block:: text

   ERROR cycle 50: pass0 mask 5 (quad accepted on cycle 40): expected 4190, seen c190

The same copy at six lanes fails all 11 runs as well (run by hand, not in a
target). At eight lanes it passes every run, since that code is not built.
CI runs ``make lanes-cases`` beside ``make lanes-checks``.

Runs
----

The runs are listed in the bench entry of ``design.json``, and sign-off adds
``+period_ns=0.943`` to each. Rows R1 to R16 are those of the Depth merge unit
design review. Cases 1 to 5 are further cases that we found by reading the
plan, and each is described in the row of the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``+test=workload``
     - R6. A cleared tile (clear 0x800000, ``LESS``), then 1,200 pairs of
       quads. Port 0 takes the even slices and port 1 the odd ones in
       rotation, so every slice gets two quads in any 8 cycles (4 samples per
       cycle). Three quarters are fully covered, a tenth lie behind the clear
       value and are coarse-rejected, and a flush ends the run. Outputs are
       always ready. Prints ``FIGURE quads_per_cycle`` over the 1,000 pairs
       between the 100th and the 1,100th. It is also the activity run for
       power.
   * - ``+test=latency``
     - R5. One fully covered passing quad at a time, to every slice from each
       port, each sent after the previous mask and four idle cycles. Prints
       ``FIGURE pass_latency_cycles``, the longest count of edges from the
       accepting edge to the edge that first offers the mask, over the
       quads that are sent alone. These fully covered ones are the longest,
       and each must take exactly 7 cycles. Bursts follow, each on a fresh tile and on the slice pairs
       0 and 1, 2 and 3, 4 and 5, 6 and 7, with port 0 feeding the first
       slice and port 1 the second: quads covering only the low half, then
       only the high half, and four kinds that coarse reject must remove
       (under ``LESS`` and ``GREATER``, fully covered or with one sample in
       each half, with the nearest depth one code past the subblock bound).
       Each takes one issue cycle, so the bench requires at least 1.8 quads
       per cycle over the middle 18 pairs of every burst. Then every slice
       gets quads sent alone and timed exactly, on tiles cleared to 0xFFFFFF
       and to 0, whose summaries were widened by single-sample writes and by
       reload words (six of the eight lanes unselected), so a quad one code
       past the bound is rejected only if unselected lanes do not count.
       Quads with one sample in each half, their uncovered samples at the far
       depth, test the quad's own range the same way. Last come eight rounds,
       one for each subblock. A round writes one sample into that subblock
       of every slice, raising its maximum (even rounds, tile cleared to 0)
       or lowering its minimum (odd rounds, cleared to 0xFFFFFF). A fully
       covered quad one code past the bound of the open is then timed in
       every subblock of every slice, two slices at a time, one on each
       port. Only the written subblock lets it through, in two issue cycles,
       and the other seven must reject it in one, so a summary update that
       also reaches another subblock fails. Two reload rounds close the
       run. Each writes a minimum and a maximum into every subblock of every
       slice, flushes the tile into its own slot and reloads it with words
       that lie strictly inside every saved range, so the merge widens
       nothing and the coarse test reads the bounds exactly as the summary
       store returned them. Quads at each restored bound and one code past
       it are then timed, under ``GREATER`` and ``LESS`` in the first round
       and ``GEQUAL`` and ``LEQUAL`` in the second. Bit 0 of every saved
       bound is clear in the first round and set in the second, so a stored
       bound one code high rejects the quad at the bound and one code low
       lets the quad past it through. This is the only run where coarse
       reject is seen, through timing. The two reloads of the tiles widened
       by reload words are timed. ``FIGURE reload_cycles`` is the longer of
       their two counts of edges, both ends included, from the edge that
       accepts beat 256(n-1)+4 of the n-th reload, which takes the entry
       freed by its first merged word, to the edge that accepts beat
       256n+3, which takes the entry freed by its last.
   * - ``+test=partial_cover +seed=3``
     - R1, R16 and case 5. Slices 0 to 3 are filled with 0x100000 and
       flushed, then a fresh tile gets quads on the low samples of each word,
       then on the high samples, and is flushed. A second tile with clear
       0x300000 takes random two-sample quads at depths around it, then
       ``GREATER``. Case 5 opens a tile with clear 0xABCDEF and sends passing
       quads with depth writes off. Then, in 32 rounds, each slice writes a
       quad position directly ahead of ``TILE_OPEN``, and the next round tests
       it against the clear value. Every position of every slice is the last
       write before an open once, so a valid bit set again by a write
       retired before the open fails the run. Every flush is compared sample
       by sample, tags included.
   * - ``+test=same_pixel +seed=4``
     - R2 and back-to-back quads. Quads on one pixel from both ports on one
       edge and on consecutive edges, different samples of one word from the
       two ports, and 168 pairs on three pixels of slice 5 under seven
       functions, with depths one code apart, then a flush. A second tile
       then tests the forward between two quads on one word for every lane
       pair of both groups in every slice. A quad that covers another pair
       of the group is followed on the same edge, from port 1, by a quad
       that covers the pair, whose bank was last read at another quad
       position (0x700000 there against 0x300000 here). A forward from the
       uncovered pair would compare the second quad against the other
       position's word and pass it. Ends with a flush.
   * - ``+test=config_order +seed=11``
     - R2, R14 and case 3. ``SET_COMPARE`` and ``SET_CLEAR`` beside a quad and
       beside ``TILE_OPEN`` on either port, and ``TILE_CLOSE`` with flush
       beside a quad on either port. For case 3, ``pass0_ready`` is held low
       from an idle unit until port 0 holds 16 quads while port 1 still
       returns masks. Then quad A on port 0 and younger quad B on port 1 are
       offered on one pixel under ``ALWAYS``, followed by closes beside quads.
       The flushes show B's depth and tag over A's.
   * - ``+test=flush_reload +seed=5``
     - R3, R12, R13, cases 1 and 2. Tile A's last quad lowers a subblock
       minimum to 0x002000 just before ``TILE_CLOSE(A, flush)``, which has
       ``SET_CLEAR(0x123456)`` beside it and a quad and ``TILE_OPEN(B)``
       behind it, with ``writeback_ready`` held low for 300 cycles. A's beats
       are offered from A's close on and A is reloaded under ``GREATER``, where
       a quad at 0x002100 must pass. Case 1 flushes one sample at 0x400000 and
       reloads it under ``EQUAL`` without depth writes, then tests it under
       ``EQUAL``, ``GREATER`` and ``NEVER``. Case 2 sends ``TILE_OPEN(3,
       reload)`` and ``TILE_CLOSE(3, flush)`` together with the beats 50
       cycles after the open, then reloads slot 3 with other data and tests
       it under ``GREATER``.
   * - ``+test=early_reload +seed=6``
     - R4. B's 256 beats are offered as soon as ``TILE_CLOSE(A, flush)`` is
       accepted, while ``writeback_ready`` is held low for 120 cycles. B's
       saved summary is narrower than its reload data, so a quad is wrongly
       rejected under ``GREATER`` unless the reload words widen the summary.
       The next tile's beats follow B's at once, ahead of B's flush.
   * - ``+test=reset_short +seed=7``
     - R7 and R42 with pulses shorter than or equal to one cycle. The first
       pulse, between two rising edges, comes during a writeback with quads
       in flight, after ``GREATER``, write enable and clear value have been
       changed. The second, ending just after an edge, comes during the
       flush ahead of a reload, with that reload's beats waiting in the
       reload buffers. Three more follow with quads in flight: a one-cycle
       pulse, one starting just before an edge and another between two
       edges. Each time a pair is offered during the pulse and accepted on
       the first edge with ready high, and must see the reset state. A flush
       and reload after the reset show that the reload and writeback paths
       start empty. For R42 two more pulses follow, one ending just after an
       edge about 85 words into a reload merge, the other between two edges
       about 49 words into a flush whose next reload has its beats waiting.
       After each, the next tile's 256 beats are offered at once, a tile is
       flushed into a slot, reloaded from those beats and flushed again, so
       the flush shows the merge starting at word 0. In this run a reload
       beat is taken on the first edge of the mid-reload pulse and must be
       discarded.
   * - ``+test=reset_long +seed=10 +test_mode=1``
     - R7 as above with two 20-cycle pulses, and ``test_mode`` at 1 so that
       the reset reaches the pipeline without the synchronizer. Three short
       pulses follow: one ending just after an edge, one starting just
       before an edge and a one-cycle pulse. The R42 part is that of
       ``reset_short``, with a 20-cycle pulse about 85 words into the merge
       and one starting just before an edge about 45 words into the flush.
       With the synchronizer bypassed, a pulse ending just after an edge
       releases the first pipeline stage at once, and the ports must stay
       closed until every stage has left reset.
   * - ``+test=compare_functions +seed=8``
     - Every compare function, with and without depth writes, on a tile
       cleared to 0x800000. Each gets untouched samples at 0x7FFFFF,
       0x800000 and 0x800001, three back-to-back quads on the same quad, a
       pair on one quad from both ports, and a pair that coarse reject
       decides. Then tiles cleared to 0xFFFFFF (``LESS``, ``LEQUAL``) and 0
       (``GREATER``, ``GEQUAL``) get a quad one code inside the clear value
       on every subblock of every slice, which a subblock bound wrong in any
       bit would reject. Before those tiles, single-sample writes under
       ``GREATER`` and then ``LESS`` widen the maximum and the minimum of
       every subblock of every slice, and a quad that passes only against
       the written depth follows on each, so a summary that missed the write
       rejects it. Then every lane of every slice compares 48 bank depths
       under ``GREATER`` and ``LESS``, each pair decided at one bit (all 24,
       both ways) with every lower bit pointing the other way, so a lower bit
       or group that outvotes a higher one fails. After that, every lane of
       every slice writes one sample alone into its own subblock, at code 0
       under ``LESS`` and at code 0xFFFF under ``GREATER``, for the low and
       the high group of samples. A quad in the same code then passes only
       against that sample, so a bit of the written range that is wrong
       anywhere on the lane's path through the minimum or maximum tree
       rejects it. Next, two lanes of one half write depths one code
       apart in a single operation, for every ordered pair of lanes in both
       halves, each pair in its own subblock (three tiles). The nearer
       sample is then tested under ``LESS`` for the maximum and ``GREATER``
       for the minimum, so a compare of the minimum or maximum tree that
       keeps the wrong operand leaves the bound one code short and rejects
       a passing quad. The low two bits of the pair follow the slice, so
       each pattern below the deciding bit occurs in two slices. Ends with
       flushes.
   * - ``+test=random_a +seed=1``, ``+test=random_b +seed=2``
     - Mixed traffic from two generator seeds: 1,400 steps, 60% of quads on
       twelve hot quads, eight depth values, random coverage, every opcode
       including ``NOP``, the final revision's two opcodes with their effect
       disabled and the reserved ones, random bits in unused packet fields,
       three flushes, two reloads (one of saved data and one of random data
       held back by up to 40 cycles) and short writeback holds.

Case 4 concerns the reversed floating-point compare of the final revision.
It belongs to the final revision's test changes and is not run on the base.

Final revision
--------------

The final revision's bench is the base bench with ``eco/final/bench.patch``
applied by ``make final-sources`` to a copy under ``build/final/src``. The
patch gives the model a revision switch (``DepthMergeModel(revision=...)``,
base by default), teaches ``model/make_cases.py`` the new packets and adds a
``+cases=`` argument to the bench, so that the final runs read the cases that
the patched generator writes into the copy. The committed base cases stay as
they are.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``+test=compare_functions +seed=8``
     - The base part, then every function in reversed mode at 0x7FFFFF,
       0x800000 and 0x800001, with and without writes; the zero, the
       exponent edges and 0xFFFFFF back to back on one pixel from both ports;
       reversed coarse reject, including the wrong-rule and wrong-bound cases
       of review row R15; ``SET_DEPTH_MODE`` beside a quad and on the edges
       before and after; a write, a mode change and a quad on the written
       sample with 0 to 3 idle cycles between them (R15).
   * - ``+test=bounds +seed=12``
     - Both bounds at and beside every bit of a stored code, lower above
       upper, single-code and full-range bounds, the clear value, bounds in
       reversed mode, ``SET_BOUNDS`` beside quads on either port and on
       adjacent edges (R40), and reload words under both settings.
   * - ``+test=random_final +seed=13``
     - The base random mix with bounds (edges and lower above upper) and
       depth-mode changes, 1,400 steps.

The sign-off configuration of the final revision allows twelve runs, so
``random_a`` and ``random_b`` are left out of its list; ``random_final``
carries the same traffic. ``signoff run signoff/depth_slice_final.toml --only
design,bench`` passed 14 of 14 design and 15 of 15 bench items on the patched
RTL (``build/so_final_bench``). On the base RTL the three runs above fail at
their first final-revision step, so they reach the new logic.

Mutants drawn on the patched RTL (``signoff run signoff/depth_slice_final.toml
--only mutants,coverage``, ``build/so_final_mut``) meet their bars. Every
mutant placed in the new lane and settings logic was killed. Four survive,
all in base logic: 15 (bank 1's inverted write clock, proved equivalent on
the base), 18 (``issue.sv`` ``held_started`` in ``pop_on_reject``) and 91 and
96 (``depth_slice.sv`` bank write enable held on with an all-zero write mask,
the base's zero-mask write). ``make mutant-proofs-final`` runs the step
proofs behind them on the patched slice. ``bank_hazard`` (9 s),
``writable_mask`` (8 s) and ``pop_unchanged`` (81 s) pass there, and
``hazard_off`` fails as on the base (28 s). The bank proofs need no second
run, because the final revision leaves ``depth_bank.sv`` unchanged. The
mutants were not drawn again after these proofs.

Results
-------

All twelve runs were built with Verilator 5.046 (``--binary --timing``) and
run on the RTL of this landing, with the registered port enable. They all
pass, with the cycle counts below, and sign-off counts 3.2 s of simulation
for them together.
Before the port enable became registered they also passed with
``--x-initial unique`` from three random starts, and every case that takes a
seed passed with five further seeds (101 to 105). Those two sets were not
repeated on the current RTL.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - result
   * - workload
     - 1,725
     - pass, ``quads_per_cycle`` 2.000
   * - latency
     - 11,414
     - pass, ``pass_latency_cycles`` 7, ``reload_cycles`` 256, bursts at
       2.00 quads per cycle
   * - partial_cover
     - 3,438
     - pass
   * - same_pixel
     - 1,792
     - pass
   * - config_order
     - 2,450
     - pass
   * - flush_reload
     - 5,243
     - pass
   * - early_reload
     - 2,905
     - pass
   * - reset_short
     - 7,663
     - pass
   * - reset_long
     - 7,297
     - pass
   * - compare_functions
     - 5,460
     - pass
   * - random_a
     - 5,328
     - pass
   * - random_b
     - 5,477
     - pass

The same twelve runs pass under sign-off (``signoff run
signoff/depth_merge.toml --only lock,design,bench -j 2``, 15 of 15 bench
items, ``build/so_bench_v2``), and the final revision's twelve pass on the
patched RTL (``signoff run signoff/depth_slice_final.toml --only
lock,design,bench -j 2``, 15 of 15, ``build/so_final_bench_v2``). Both were
run with the restored bounds, lane pair and uncovered pair parts, which the
patched generator writes into the final revision's cases as well.

With the random idle data of review row R53 every cycle count above is
unchanged. The runs passed again under sign-off (15 of 15 bench items,
``build/so_bench_r53``), on the final revision's patched RTL (15 of 15,
``build/so_final_bench_r53``) and in coverage (100% of lines and branches,
``build/so_cov_r53``).

The README's test command (``bash .ci/run``) was run in a clean clone before
the restored bounds, lane pair and uncovered pair parts were added and
passed all 11 steps in 1,065 s. It was not run again after them:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - bench and mutants of the top
     - 257 s
   * - coverage
     - 33 s
   * - final sources, model tests and bench
     - 26 s
   * - slice through global placement with its checks
     - 561 s
   * - slice early sign-off
     - 36 s
   * - trial views, top synthesis and top early sign-off
     - 149 s

Mutants
~~~~~~~

The top's figures come from ``signoff run signoff/depth_merge.toml --only
lock,design,bench,mutants`` and the slice's from ``signoff run
signoff/depth_slice.toml --only lock,design,bench,coverage,mutants``, the
lines that CI runs. The seed 2 and seed 3 draws add ``--seed 2`` and ``--seed
3`` to the same lines. The slice has no bench of its own. Its mutants are put
into the slices of the top and judged by the same twelve runs. Mutants that
the command's own proof showed to be equivalent, and those set aside by its
RAM and scan rules, are replaced by new draws and are not counted.

All six draws below were run with ``-j 2`` on the RTL of e530cc7 and the
current bench, each into its own folder (``build/so_mut_top``,
``build/so_mut_top_s2``, ``build/so_mut_top_s3``, ``build/so_mut_slice``,
``build/so_mut_slice_s2`` and ``build/so_mut_slice_s3``). The last column
gives the survivors of the same draws on the bench before the restored
bounds, lane pair and uncovered pair parts were added (same RTL, folders
ending in ``_before``). The default rows there are those of the previous
landing. The top's RTL has changed since in ``writeback_collect`` (four output
gates a lane and the kept late select) and ``reload_fanout`` (lane gates
enabled by ``reload_ready``). On that RTL, and with the random idle data of
review row R53, the bench passes 15 of 15 items and ``make bench-cases``
catches all nine faults. The top's default draw on it (``build/so_mut_r53``)
gives 30 of 30 and 19 of 20, with survivor 97 again and one mutant (24) set
aside by the command's rules. The other five draws were not run again. On
the RTL with a copy of ``pop``'s select in each lane (review row R54), the
bench passes 15 of 15 items and the top's default draw (``build/t32_mut``,
``-j 1``) gives 30 of 30 and 18 of 20. Its survivors 96 and 109 are the
same mutants as 97 of the draw above and 109 of an earlier one, both
proved below, and mutant 20, a term of lane 5's copy inverted, is caught.
With lane 3's copy made to pop whatever ``writeback_ready`` says, the
bench fails 10 of its 15 runs.

.. list-table::
   :header-rows: 1

   * - level and draw
     - all modules
     - control logic
     - survivors
     - survivors before
   * - top, default
     - 30 of 30
     - 19 of 20
     - 1 (97)
     - 1
   * - top, seed 2
     - 29 of 30
     - 19 of 20
     - 2 (22, 103)
     - 2 (22, 103)
   * - top, seed 3
     - 30 of 30
     - 19 of 20
     - 1 (91)
     - 2 (25, 91)
   * - slice, default
     - 28 of 30
     - 18 of 20
     - 4 (15, 18, 91, 96)
     - 4
   * - slice, seed 2
     - 28 of 30
     - 17 of 20
     - 5 (17, 23, 90, 96, 108)
     - 5
   * - slice, seed 3
     - 30 of 30
     - 18 of 20
     - 2 (91, 99)
     - 4 (12, 16, 91, 99)

Every draw meets its bars (85% and 70%). The top's default and seed 2 draws
each set aside one mutant (23) by the RAM rule, slice 7's summary store
enable and one bit of its address. Mutant numbers belong to their draw, so
91 in three rows names three different mutants.

Earlier survivors that are now caught:

- Bit 0 of subblock 2's minimum inverted at the summary store's write data
  (slice, seed 3, 16) is caught by the reload rounds of ``latency``. In the
  first round the minimum is stored one code high, so the quad at the bound
  is rejected and takes one issue cycle instead of two. In the second it is
  stored one code low, so the quad one code past it is not rejected and
  takes two.
- Bit 1 of the upper operand stuck at 1 in the second level of the written
  range's maximum tree (slice, seed 3, 12) is caught by the lane pairs of
  ``compare_functions``. With lanes 2 or 3 one code below lanes 0 or 1 the
  tree keeps the lower value, so the maximum stays one code short and the
  passing quad on the nearer sample is rejected.
- Lane pair 2 of group 0 entering the compare stage active without
  coverage (top, seed 3, 25, in slice 1) is caught by the uncovered pair
  part of ``same_pixel``. The next quad on that word then forwards the
  pair's stale bank data. The earlier parts of the run use slices 3 and 5
  only.
- A bit of a compare in the written range's minimum tree (top, seed 3) is
  caught by ``compare_functions``, and a bit of subblock 5's maximum in the
  multiplexer of its open and restore values (slice, seed 2) by ``latency``,
  both on the bench as it stood before these parts.
- The port enable of the reset pipeline without its synchronizer term is
  caught by ``reset_long``, where ``test_mode`` bypasses the synchronizer and
  a pulse ending just after an edge opens the ports for one cycle while the
  pipeline is still in reset.
- A valid bit row that takes a retired write without its valid qualifier is
  caught by the write-before-open rounds of ``partial_cover``.
- A wrong constant for unselected lanes in the written range is caught by
  the exact latencies of the ``latency`` run.
- A summary maximum that writes fail to raise is caught by the widening
  quads of ``compare_functions``, as are single terms of the lanes' prefix
  compare.
- A bit of one lane's value in the written range's minimum tree stuck at 1
  (slice) is caught by the single-lane writes of ``compare_functions``. The
  earlier widening quads wrote 0x100000 and tested 0x200000, which lies
  above the raised minimum, so the wrong bound never rejected them.
- The gate enable of subblock 6 with one bit of the updated subblock stuck
  at 1 (slice), so that writes into subblock 4 also widen subblock 6, is
  caught by the subblock rounds of ``latency``. The quad in subblock 6 then
  takes two issue cycles instead of one.

``make bench-cases`` shows the three new parts failing on copies of the RTL
written by ``tests/cases/verify/break_rtl.py``. With the minimum bit inverted
at the store (``store_minimum_bit``), ``latency`` fails in both rounds, in
every slice and only in subblock 2:

.. code-block:: text

   ERROR cycle 7624: pass0 mask 1125 (quad accepted on cycle 7617) offered after 6 cycles, expected 7
   ERROR cycle 10012: pass0 mask 1290 (quad accepted on cycle 10004) offered after 7 cycles, expected 6

With the maximum tree compare broken in both halves (``maximum_tree_bit``),
``compare_functions`` fails at the first lane pair test:

.. code-block:: text

   ERROR cycle 4242: pass1 mask 819 (quad accepted on cycle 4229): expected 0200, seen 0000

``break_rtl.py`` edits the module, so its copy with pair 2 of group 0 active
without coverage (``pair_active_uncovered``) has the fault in all eight
slices, and ``same_pixel`` already fails in its first part. The uncovered
pair part alone, written as its own case, passes on the RTL and fails on
that copy at its first test:

.. code-block:: text

   ERROR cycle 147: pass1 mask 2 (quad accepted on cycle 139): expected 0000, seen 0030

Survivors of the default draws
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

None of the five survivors of the default draws changes a port in any run
that we could construct, so no bench check can catch them. We answer them
with formal proofs instead. ``verify/proofs/mutant_proof.py NAME`` builds a
harness for one entry of ``verify/proofs/survivors.toml`` and runs it with
SymbiYosys (k-induction, Yices or Z3 as the entry names), and ``make
mutant-proofs`` runs them all. Every proof starts from zeros, as the
command's own proofs do, and holds ``scan_en`` at 0, as the sign-off
configuration does. The banks and the summary store are their simulation
models in ``sim/``. A clock gate is turned into an enable on the root clock,
which matches the latch of the gate because every enable comes from
registers. A proof that ends without a verdict is not counted as one.

Three kinds of proof are used:

- A step proof on the original slice. It proves a rule of the design that
  makes the mutated net equal to the original net, or makes its difference
  unread, in every reachable state. Where an entry names instances to keep,
  every other register and memory of the slice is cut and drives free
  values, so the rule holds against any behaviour of the rest of the slice.
- A bank proof. Two banks, the original and one with the mutant's pins, get
  the same inputs, and their read data and words must match under the rule
  that the step proof gives. The harness (``bank_word.sv``) watches one word
  and one bit, both free but fixed for the run, so a pass covers every word
  and bit while the solver sees one pair of bits.
- An equivalence of a part. Two copies of the issue stage with the result
  register (``issue_result.sv``), the original and the mutant, get the same
  free inputs, and every output and register outside the mutated ones must
  match. The result register is the only reader of ``compare_first`` and
  ``compare_last``, so a part whose outputs match leaves the slice unchanged.

The earlier bank proofs compared all 64 words of both banks and stopped
without a verdict. The earlier step proof of survivor 18 and the equivalence
of survivor 109 ran on whole slices and stopped after 30 minutes. Note that
the two-copy harness used to build both copies from the mutant, which made
any equivalence pass. That was fixed, and every proof below was run again
afterwards. All are settled, with the times below from one run of ``make -k
mutant-proofs`` (17 minutes, one solver process at a time):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - survivor
     - proofs
     - status
   * - Bank 1's write clock inverted (slice, 15)
     - ``bank_hazard``, ``bank1_write_clock``
     - proved. No bank word is read on the edge that may write it (8 s),
       and under that rule a bank that writes half a cycle early returns
       the same data (two clocks, 401 s).
   * - ``held_started`` stuck at 0 in ``pop_on_reject`` (slice, 18)
     - ``pop_unchanged``
     - proved. With the issue stage and the configuration registers kept and
       the rest of the slice cut, a held quad that was not rejected on its
       first cycle is never rejected later, so the mutant's pop never
       differs (Z3, 131 s).
   * - Bank write enable without its writable term (slice, 91 and 96)
     - ``bank_hazard``, ``writable_mask``, ``bank_zero_mask_write``
     - proved. No word is read while the compare stage holds it (8 s), a
       pair without writable samples gets an all-zero mask (6 s), and under
       that rule a bank with extra zero-mask writes returns the same data
       and words (7 s).
   * - Slice 6's bank 0 read address following the writeback index (top,
       97)
     - ``writeback_bank0``, ``bank_idle_address``
     - proved. Bank 0 is not read while the writeback reads another bank
       (7 s), and a bank returns the same data whatever the address of a
       disabled read (5 s).
   * - Slice 2's ``held_remaining`` and ``held_started`` advancing while no
       quad is held (top, 109)
     - ``held_advance``, ``bank_idle_address``
     - proved. The two parts match in every output, except the bank read
       addresses while their reads are disabled, which ``bank_idle_address``
       covers (Z3, 149 s).

The proofs were seen to fail on mutants that do change the ports, in the
same run. With reads of the word being written allowed, the early write of
``bank1_write_clock_unguarded`` gives other read data after three steps
(28 s). The zero-mask write of ``bank_zero_mask_write_unguarded`` fails the
same way after one step (3 s), and so does ``bank_idle_address_unguarded``,
whose read address differs at every read (3 s). With the forward select
stuck at 0, ``hazard_off`` reads a word on the edge that writes it after six
steps (12 s). The two-copy harness of ``held_advance`` with ``compare_first``
inverted (``first_inverted``) gives another ``result_mask`` after four steps
(Z3, 273 s). The cut slice of ``pop_unchanged``, with a rejected quad kept
past its first cycle (``reject_held``), breaks the reject rule after three
steps (9 s).

The top's survivors 97 and 109 are proved on the slice, since a slice whose
ports are unchanged leaves the top unchanged.

Survivors of the seed 2 and seed 3 draws
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We went through every survivor of these draws. Two are mutants whose proofs
stand above and three have proofs of their own. The others change no
outcome that the specification fixes, for the reasons below. All stay
listed. The draw records are not kept, so the edits of survivors 23, 90 and
99 in the proof entries were written from the descriptions below and were
not compared with the tool's own edits. The proof script now passes an
entry's defines to the slice harnesses as well. After that change we ran
``bank_zero_mask_write``, ``writable_mask``, ``hazard_issue_pair1``,
``bank1_read_always`` and the two bad inputs of these proofs again, with the
same verdicts, and not the other entries.

- ``held_started`` stuck at 0 in ``pop_on_reject`` (top, seed 2, 103, in
  slice 3) is the slice's default survivor 18, and ``held_quad`` stuck at 1
  in the condition of ``held_remaining`` (slice, seed 3, 91) is the top's
  survivor 109 of the earlier default draw. ``pop_unchanged`` and
  ``held_advance`` cover them.
- The result register's load stuck at 1 for ``result_index`` (slice, seed
  2, 108). The index then follows the compare stage on every edge. The edge
  that sets ``result_valid`` loads it in both versions, and ``pass_reorder``
  decodes the index only with its valid.
  ``result_index_load`` proves on two copies of the issue stage and result
  register that every other output and register matches and that the index
  matches whenever ``result_valid`` is high (Z3, 178 s). With the index
  loaded only for port 0's quads (``result_index_port0``) the same harness
  fails after three steps (2 s). With Yices the equivalence ran into its
  30-minute limit without a verdict, so the entry names Z3 and a 5-minute
  limit.
- The reject finish term of the issue stage, with ``!held_started``
  inverted in ``finishing`` (slice, seed 2, 17, and top, seed 3, 91, in
  slice 2) or ``held_quad && !held_started`` stuck at 0 there (slice, seed
  2, 96). A coarse-rejected quad that covers both groups and finds the skid
  buffer empty then stays held for one more cycle and issues its second
  group. That operation writes nothing, because every covered sample of a
  rejected quad fails the full test. It returns the same all-zero mask to
  the same reorder entry one edge after the first, when the entry is still
  valid or is being read on that edge. The only change at the ports is that
  a configuration or tile packet right behind the quad waits one cycle
  longer for the pipeline to drain. That is timing under contention, which
  the specification leaves open.
- The reload word select of word 3 stuck at 1 (slice, seed 2, 23) makes
  lane pair 3 also write words 0 to 2 and 4 to 6 of each quad position into
  bank 3. Words 3 and 7 always come last in their group and overwrite those
  writes before any quad can read the tile. The extra writes widen the
  summary only with depths that their own words write anyway.
  ``reload_order`` proves on the original slice that reload words pass the
  compare and retire stages in index order and set exactly their own valid
  bits (Z3, 12 s). Under these rules, ``reload_word3`` compares two copies of
  the slice without its skid buffer, banks 0 to 2 and summary store
  (``slice_part.sv``). It gave no verdict within 600 s with Z3 or Yices, nor
  within 1500 s with Z3, so it is not counted as a proof, and ``make
  mutant-proofs`` leaves it out. The same harness catches the select of word
  7 stuck at 1 (``reload_word7``) after four steps (31 s).
- Bank 1's read enable stuck at 1 (slice, seed 2, 90) is proved equivalent
  by ``bank1_read_always``. Two copies of the issue stage get the same free
  inputs. Each copy has bank 1, the compare lanes, the result register and
  the writeback buffer, connected as in the slice (``issue_lanes.sv``), and
  the mutant's bank 1 reads on every edge. Bank 1's read data must match
  after every read of the original, and the forward registers of lanes 2
  and 3 must match wherever pair 1 is active and forwards. Lane writes must
  match while the compare stage holds an operation, because the retire and
  range registers read them only with ``retire_valid``. Every other output
  and register must match at all times (Z3, 241 s). With the read enable
  stuck at 0 (``bank1_read_never``), the same part gives another writeback
  word after three steps (7 s).
- The hazard check's issue select of one lane pair stuck at 1 (slice, seed
  3, 99) is proved equivalent on the same part. The description does not
  name the pair, so ``hazard_issue_pair0`` to ``hazard_issue_pair3`` prove
  each of the four. A pair's bank and forward selects may differ only while
  the pair has no covered sample, and a forward register must match
  wherever a covered lane takes it. Every output and every other register
  must match at all times, lane writes included (Z3, 170 s to 339 s). With
  the compare select of pair 1 stuck at 1 instead
  (``hazard_compare_pair1``), pair 1 forwards stale data and the part reads
  bank 1 differently after one step (3 s).
- The asynchronous clear of the synchronizer's first stage stuck inactive
  (top, seed 2, 22). The second stage is still set by ``rst_n``, so the unit
  enters reset as before and leaves it one edge earlier, through one
  synchronizing stage instead of two. The specification bounds the time to
  ready (12 cycles) and does not fix it. The lost stage would show only as
  a shorter mean time between failures, which simulation does not model.

Coverage
~~~~~~~~

``make coverage`` runs ``signoff run signoff/depth_merge.toml --only
coverage`` on two cores, in about 35 s. In the CI run of the current bench
all runs together reach 100% of lines (498 of 498) and 100% of branches (223
of 223). An earlier run on the same RTL counted 476 lines and 218 branches.
One point is left out by an exclusion in ``signoff/depth_merge.toml``: the
``default`` arm of the tile sequencer's state case. The state register is
reset to ``IDLE`` and every transition names one of the five encoded states,
so no input reaches the three unused codes. Before that exclusion the same
bench gave 99.6% of lines and 99.5% of branches.

We saw the bench fail on four faults put into a behavioural stand-in of the
unit, which served only to bring the bench up before the RTL existed:

- invalid samples written back with the current clear value instead of the
  latched one (``config_order``, ``random_a``, ``random_b``)
- a pass valid dropped before its transfer (every run with a seed)
- the two transfers of an edge applied in the wrong order (every run but
  ``latency``)
- ready outputs that follow ``rst_n`` one cycle late (``reset_short``,
  ``reset_long``)

The exact latency check and the reset checks were seen to fail on edited
copies of the RTL, built outside the repository: a changed constant for
unselected lanes in the written range (``latency``), and a port enable
registered once more, so that it falls one edge late. With the late port
enable, ``reset_short`` and ``reset_long`` both fail:

.. code-block:: text

   ERROR cycle 580: a ready output is high just after the first rising edge of the reset
   ERROR cycle 580: an output valid is high just after the first rising edge of the reset

The R42 part of the reset runs is shown failing by ``make bench-cases``, on
copies of the RTL written by ``tests/cases/verify/break_rtl.py``. With the
slice's reload word count left out of the reset (``merge_index_unreset``),
the merge after the mid-reload pulse starts near word 85, where the count
stood, and both reset runs fail at the first quad that tests the reloaded
tile:

.. code-block:: text

   ERROR cycle 5608: pass0 mask 284 (quad accepted on cycle 4945): expected 8022, seen a000

Before the R42 part was added, both runs passed with this fault, because
every earlier pulse falls outside a merge. With the writeback word count left
out of the reset (``writeback_index_unreset``), both runs fail already at the
flush after their second pulse, which falls inside a flush.

The timed reloads are shown failing by ``make bench-cases`` on a copy of
``reload_merge.sv`` that takes a word on every second cycle at most
(``merge_half_rate``). ``latency`` fails at both timed reloads and prints
``FIGURE reload_cycles 511``:

.. code-block:: text

   ERROR cycle 2165: reload of step 776 merged 256 words in 511 cycles, above the 256 expected

The other eleven runs pass with this fault, since a slower merge changes no
outcome and no other check has a bound on it.

A missing case folder fails every run.

Gate-level models
-----------------

The two netlist simulations below use the same cell models.
``verify/cell_models.py`` writes them to ``build/verif3/cells.v`` from the
kit's TT Liberty files of all three threshold flavours, read by Yosys
(``read_liberty``). The Liberty gives the ICG cells a state table instead of
a function, so the script adds a latch model for each of them (enable and
test enable sampled while the clock is low). Tap, filler and decap cells get
empty modules. Any other cell without a function stops the script. The SRAM
macros use their models in ``sim/``. The cells have no delays.

Layout netlists are written from the databases by OpenROAD
(``write_verilog``). The make variables ``VERIFY_SLICE_ODB`` and
``VERIFY_TOP_ODB`` name the databases, by default the placed ones
(``3_place.odb``), and can point at the routed ones. The targets take the
databases as they stand and never start a flow stage.

Scan shift simulation
---------------------

Each level has its own chains, stitched after placement, and in the slice
again after the clock tree (Depth merge unit plan, section Scan). The slice has chains 0 to 7. The top has 72,
of which chains 0 to 7 run through its own flops and chain ``8 + 8s + k`` is
chain ``k`` of slice ``s``. The SDFH scan flops have only an inverted output,
so a chain with an odd number of flops inverts.

``verify/scan_chains.py`` traces every chain in the database, backwards from
its ``scan_out`` port, through scan flops (SI to QN), buffers, inverters and
a slice's own chain. It gives each chain's flop count and inversion. The
check fails when:

- a chain reaches any other cell, an open net or the wrong ``scan_in`` port
- a scan flop is on no chain, or on two
- a top chain does not pass through the slice chain that its number gives
- a chain has more than 700 flops, the specification's limit

The bench (``verify/scan_shift_tb.sv``) is built with Verilator. It holds
``scan_en`` and ``test_mode`` at 1, ``rst_n`` at 1 and every other input at
0, and clocks at 100 MHz. Every chain is flushed with zeros, then a single 1
is shifted in, then a random pattern twice as long as the longest chain. A
chain passes when the 1 appears at its ``scan_out`` after exactly its flop
count from the database, for one cycle, with the inversion that the database
gives, and when every random bit comes out that many cycles later with that
inversion. ``verify/scan_shift.py`` prints a line for each chain and a
summary, and fails on any miss.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - chains
     - flops per chain
     - result
     - time
   * - ``make scan-shift`` (base)
     - slice and top, finished databases of top run 37
     - 8 and 72
     - slice 615 or 616; top 622 or 623 (chains 0 to 7), 615 or 616 (chains 8 to 71)
     - pass, 4,925 and 44,380 flops
     - 167 s build of the top, under 1 s run
   * - ``make scan-shift`` (final, ``VERIFY_WORK=build/verif_final``)
     - final slice and final top, finished databases of top run 37
     - 8 and 72
     - slice 615 to 665; top up to 665
     - pass, 4,976 and 44,788 flops
     - about the same

The base slice has 4,925 scan flops and the top 4,980 of its own, 44,380 on
all 72 chains. The final revision's ECO splices 51 new flops into the slice
chains, so its longest chain holds 665. The plan estimated about 490 flops
per top chain, and every chain is under the limit of 700. The tracer passes
each top port's ``test_mode`` gate on its chain input, and stops with an
error at any gate whose other input is not ``test_mode``.

``make scan-shift-cases`` breaks a copy of the slice's layout netlist with
``tests/cases/verify/break_netlist.py``: chain 3 is cut at its 100th flop,
whose SI is tied low, and chain 5 bypasses its 200th flop. The target passes
only when the script fails on exactly these two chains. On the final slice
(``VERIFY_WORK=build/verif_final``) it reads ``SCAN SHIFT FAIL slice-broken:
2 of 8 chains failed``, as on the base slice:

.. code-block:: text

   slice-broken chain 3: 609 flops in the database, 0 shifts, inverting, 0 of 0 random bits wrong  FAIL the walking one never reached scan_out[3]
   slice-broken chain 5: 609 flops in the database, 608 shifts, inverting, 0 of 737 random bits wrong  FAIL 608 shifts, not 609; non-inverting, not inverting
   SCAN SHIFT FAIL slice-broken: 2 of 8 chains failed, 0 errors

Verilator has two states, so this bench says nothing about unknown values.
Capture, shift timing and fault coverage are not part of it.

Four-state reset simulation
---------------------------

``verify/xprop.py`` runs a short Icarus Verilog simulation of a gate-level
netlist (``verify/xprop_tb.sv``), in which every flop, latch and memory word
starts unknown. ``rst_n`` is high for three cycles, falls between two rising
edges, stays low for eight rising edges and rises between two edges.
``test_mode`` is 0, so the synchronizer is in use. Then 48 idle cycles
follow. Idle inputs are valids, takes, credits, scan inputs and data at 0,
with ``pass0_ready``, ``pass1_ready`` and ``writeback_ready`` high. The
control outputs below are sampled just after every rising edge and at every
falling edge, from the judged edge to the end, and any unknown or floating
bit fails the run.

.. list-table::
   :header-rows: 1

   * - level
     - outputs judged
     - judged from
   * - top
     - ``quad0_ready``, ``quad1_ready``, ``reload_ready``, ``pass0_valid``,
       ``pass1_valid``, ``writeback_valid``
     - the first rising edge after ``rst_n`` falls
   * - slice
     - ``cmd_credit``, ``result_valid``, ``reload_credit``, ``writeback_valid``
     - the third rising edge after ``rst_n`` falls

The top's edge is the one from which the Depth merge unit interface (section
Reset) requires these outputs to be low. The slice's ``rst_n`` is synchronous
and passes its own two stages, so its registers take the reset on the third
edge. Its ports have no stated behaviour during reset, and we judge them
from there. Data outputs (masks, words, result port and index) are qualified
by their valids and are not judged. Nor is ``scan_out``, which shows the last
flop of a chain and may be a data flop without reset.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time (build and run)
   * - slice, synthesized
     - pass, all 109 samples known
     - 12 s
   * - slice, finished database of top run 37 (base and final)
     - pass, all 109 samples known
     - 7 s
   * - top, synthesized, with the synthesized slice (base and final)
     - pass, all 113 samples known
     - 43 s
   * - top, finished database of top run 37, with the finished slice (base
       and final)
     - pass, all 113 samples known
     - 60 s

At the end of every run the three ready outputs are 1 and the three valids
0. Judged from the first edge, the slice's four outputs are unknown there, so
the bench does see the unknown start.

``make xprop-cases`` leaves the D pin of the slice's first reset stage open
in a copy of the synthesized slice. Every judged output then stays unknown:

.. code-block:: text

   slice-unreset: unknown result_valid = x at edge 3, 56000
   XPROP FAIL slice-unreset: 109 of 109 samples hold an unknown control output

The models are plain gate equations, so a multiplexer whose select is unknown
gives an unknown output even where both inputs agree. This pessimism can only
add failures, and none of the runs above has one.

Not covered
-----------

- The final revision's bounds test and reversed compare on the base bench
  (case 4, R15). They run in the final revision's own bench.
- Scan shift and ``scan_en``, which the scan shift simulation covers. The
  bench holds ``scan_en`` and ``scan_in`` at 0, and ``test_mode`` at 0
  except in ``reset_long``.
- Unknown values after reset, left to the four-state simulation.
- Coarse reject outside the latency run. Elsewhere only its outcome is
  visible, so rejecting less than it could passes there.
- The summary store contents, seen only through coarse reject.
- A reset during the power-up reset, and a pulse that no rising edge sees
  while ``test_mode`` is 1.
- Whether a ready output depends on its own valid input.
- The exact number of cycles from the release of ``rst_n`` to ready, which
  is only bounded.
- A reload of a slot that no flush has written since reset, whose outcome is
  undefined.
- Throughput with unbalanced slices, and latency under contention.
- The skid assertions and the reload lane check in sign-off's bench. They
  run through ``make skid-checks`` and ``make reload-checks``, which CI
  runs, and ``make bench-cases``, which it does not.
- Latency at four and six lanes: ``make lanes-checks`` leaves out the
  ``latency`` run, whose expected latencies are those of eight lanes. The
  rate is judged only where the bench judges it at eight lanes, in the
  windows of ``compare_functions`` (at least 1.80 quads a cycle, met at
  both); the workload run prints 2.000 at both and judges nothing.
- The cycles that a reload holds the transfers behind it beyond its 256
  words (the open's path to the slices, the summary store read and the
  drain), which the specification does not bound, and the merge rate in
  runs with a seed, whose reload source leaves gaps.
