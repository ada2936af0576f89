Protocol and pipeline models
============================

We check the ordering and replay rules of the unit with two Murphi models
before the slice RTL is trusted. ``murphi/tile_protocol.m`` follows the
transfers, reload beats, writeback words and pass masks as messages between
the top and two slices. ``murphi/slice_pipeline.m`` follows one slice clock
by clock, from the top's command credits to the bank write and the summary
update. Both are checked with Rumur, and ``make model`` runs them outside CI.

Each model holds the corrected rules by default. Every rule that a
counterexample showed to be wrong is kept behind the constant ``FAULT``, so
that ``make model`` also replays each counterexample and fails if the
checker no longer finds it.

Tile protocol model
-------------------

The model is built at the smallest size where requests collide.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - design
   * - slices
     - 2
     - 8
   * - skid buffer entries (command credits)
     - 2
     - 6
   * - pass mask entries per port
     - 2
     - 16
   * - words of a tile per slice (reload and writeback beats)
     - 2
     - 256
   * - reload buffer entries per slice
     - 1
     - 4
   * - top lane buffer entries per slice (writeback credits)
     - 1
     - 3
   * - transfers offered after reset
     - 5
     - unbounded

Both ports share one ready. A pair is accepted when the input registers are
free and both reorder buffers have room for the quads in it, and each quad
allocates its pass mask entry at acceptance. The pair leaves the input
registers when every slice that it feeds has a credit for each entry it adds.
A quad goes to its own slice and every configuration packet goes to both.
Each slice applies its skid buffer in order. It merges the reload words of a
``TILE_OPEN`` with reload before it applies anything behind it, and reads
every word of a ``TILE_CLOSE`` with flush into its lane buffer before it
applies anything behind that. The reload source runs independently of the
transfer source. It may send the beats of a reload open as soon as the
transfer source has decided to send that open, and the top takes a beat only
when every slice has a free reload buffer entry. A writeback beat leaves when
every lane buffer holds a word. The pass mask receivers and the writeback
receiver may stall for any time.

Data are abstract. A quad's result is the number of ``SET_COMPARE`` packets
applied in its slice and the identity of the slice's open tile. A tile is
identified by the ordinal of its ``TILE_OPEN``, and every reload and
writeback word carries its tile and word index. The transfer kinds are a
quad for either slice, ``SET_COMPARE``, ``TILE_OPEN`` without and with
reload, and ``TILE_CLOSE`` with flush.

The model checks:

- ownership: a result lands only in an allocated pass mask entry that is
  still waiting, the allocated entries are exactly those between head and
  tail, and the command credits plus the skid entries of each slice stay
  at the skid depth
- data: every pass mask carries the configuration count and tile that
  sequential execution in acceptance order gives, a slice merges only the
  reload words of the open it is executing, and every writeback beat holds
  one word of the flushed tile in all lanes
- order: pass masks leave each port in acceptance order, every slice applies
  the ``SET_COMPARE`` packets in order, and writeback words leave in flush
  order and word order
- deadlock: every state other than the idle one has a successor

Every rule moves a transfer, beat or word forward and the number of
transfers is bounded, so the state graph has no cycle. A state with no
successor then stands for any state from which idle cannot be reached. We
use the checker's stuck deadlock mode with a rule that is enabled only in
the idle state. We tried the checker's liveness property first, and its
proof did not finish within five minutes.

Slice pipeline model
--------------------

One rule firing is one clock edge. The model follows the plan's stages:
the transfer leaves the top's input registers, enters the slice's skid
buffer (up to two writes per cycle), moves to the quad range register, and
reaches the issue stage, which issues one half-quad per cycle. The banks are
read on the edge into the compare stage. The compare stage selects the
forward register, the bank data or the tile clear value, compares, and
writes the passing samples and their valid bits on the next edge. The
forward register is loaded when the half-quad entering the compare stage
was found, at issue, to use the same word as the one leaving it. Valid bits
are read at issue. A write's summary update reaches the summary two edges
after the bank write. The coarse test reads the summary at issue.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - design
   * - words, samples per word
     - 2 (one per half-quad), 2
     - 256, 2
   * - subblocks
     - 1
     - 8
   * - depth values
     - 2
     - 2\ :sup:`24`
   * - compare functions
     - ``LESS``, ``GEQUAL``
     - 8
   * - skid buffer entries
     - 2
     - 6
   * - summary update stages after the write
     - 2
     - as built

The ops are a quad (each half uncovered, or covering one or both samples at
one depth), ``SET_COMPARE``, ``TILE_OPEN`` without reload and ``TILE_CLOSE``
with flush. ``SET_COMPARE`` and ``TILE_OPEN`` are applied by the issue stage
after their drain. The flush saves the summary and then reads one word per
cycle, and the writeback may stall it for any time.

A sequential reference copy of the tile is updated in issue order, which is
acceptance order. Every half-quad carries the stored values and pass bits
that the reference gives, and the compare stage must see the same. The
model checks:

- every covered sample in the compare stage sees the value that sequential
  execution gives, and passes exactly when sequential execution passes
- a coarse-rejected quad has no sample that would pass
- at every coarse test the bound in use covers every stored value, counting
  the writes still in the pipeline
- the summary, widened by the updates still pending, covers every stored
  value at all times, and the saved summary covers every stored value
- a flushed word and every word of an idle slice match the reference
- the command credits plus the skid entries stay at the skid depth
- from every state the slice can drain to idle (Rumur liveness)

Runs
----

Both models were run with ``make -f flow/model.mk model`` (Rumur 2025.02.02,
GCC 12.4 with ``-O2 -mcx16``, two checker threads, ``--pack-state off``).
The limit is five minutes per model.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``tile_protocol``
     - 1,720,580
     - 5,794,048
     - 20 s
   * - ``slice_pipeline``
     - 711,014
     - 9,581,684
     - 234 s

The pipeline model's exploration takes about 85 s, and the rest is the
liveness proof. It is about 65 s inside the limit, so any addition to it must
come with a cut elsewhere.

The fault runs use one thread, and each stops on the property listed.

.. list-table::
   :header-rows: 1

   * - run
     - stops on
     - states
   * - ``tile_protocol`` FAULT 1
     - deadlock
     - 284,545
   * - ``tile_protocol`` FAULT 2
     - deadlock
     - 420,721
   * - ``tile_protocol`` FAULT 3
     - every lane holds the same word of one tile
     - 163,009
   * - ``slice_pipeline`` FAULT 1
     - summary minimum is conservative
     - 16,778
   * - ``slice_pipeline`` FAULT 2
     - idle slice matches sequential execution
     - 608
   * - ``slice_pipeline`` FAULT 3
     - compare sees the sequential value
     - 8,622
   * - ``slice_pipeline`` FAULT 4
     - compare sees the sequential value
     - 8,244

Findings
--------

Each counterexample below is given with the testbench case that should
reproduce it. Depths are written in full D24 values, with 0xFFFFFF as the
clear value.

Compare-function change before the summary update (pipeline FAULT 1).
A ``LESS`` quad writes 0x000100 to one sample of a freshly cleared tile. The
next transfer is ``SET_COMPARE(GEQUAL)``. The compare stage is already empty,
so a drain that waits only for the compare pipeline applies the new
function while the subblock minimum still reads 0xFFFF. The next quad
covers the same sample at 0x000100. It is coarse-rejected, although
0x000100 >= 0x000100 passes. The drain before a change of compare function
must therefore also wait for the pending summary updates. The plan states
this for the purpose but its stage description names only the compare
pipeline, and the interface specification is silent.

- Bench case: open cleared, ``LESS``, quad A at 0x000100 on one sample, then
  on the next edges ``SET_COMPARE(GEQUAL)`` and quad B at 0x000100 on the same
  sample. B's mask must have the sample set.

``TILE_OPEN`` behind a write in flight (pipeline FAULT 2). A ``LESS`` quad
at 0x000100 is in the compare stage when a ``TILE_OPEN`` without reload,
right behind it, is applied. The open clears the valid bits on the edge on
which the quad's write sets one, so the new tile holds 0x000100 where it
should hold the clear value. The plan drains only before a compare-function
change and a ``TILE_CLOSE``, and the interface specification allows an open
without a close (and a close without flush has no effect). ``TILE_OPEN`` must
drain the pipeline and its summary updates first, with or without reload.

- Bench case: quad at 0x000100 on port 0 and ``TILE_OPEN`` (no reload) on
  port 1 of the same edge, then a quad at 0x800000 on the same sample under
  ``LESS``. It must pass. A flush of the new tile must return 0xFFFFFF for
  the sample.

Forwarding ahead of the clear-value select (pipeline FAULT 3). Two quads
on one sample of a freshly cleared tile follow each other. The first writes
0x000100 and sets the valid bit on the edge on which the second, already at
issue, has read that bit as clear. If the clear-value select follows the
forward mux and uses that valid bit, the second quad compares against
0xFFFFFF instead of 0x000100. The forward register must hold the word as
written, with the clear value already substituted, and its select must
take priority over the valid bit read at issue. This is the order we model.

- Bench case: freshly cleared tile, ``LESS``, back-to-back quads on one
  sample at 0x000100 and then 0x000200, both on one port and both on the two
  ports of one edge. The second mask must have the sample clear.

Pipeline FAULT 4 removes forwarding altogether and is kept to show that the
model sees the read-during-write hazard. It is not a fault of the plan.

Shared lane buffer (protocol FAULT 1). This replays row R4 of the design
review. A flush of tile A is followed by a reload of tile B, and B's beats
fill a buffer shared with A's writeback words. A's flush cannot read and
B's open cannot be reached, which the checker reports as a deadlock. The
plan's separate buffers remove it.

- Bench case: ``TILE_CLOSE(A, flush)`` then ``TILE_OPEN(B, reload)``, with
  B's reload beats offered from the edge on which the close is accepted and
  ``writeback_ready`` held low for 50 cycles. Both tiles must complete.

Reload open held back for its beats (protocol FAULT 2). The interface
specification lets beats arrive before their ``TILE_OPEN`` and forbids the
reload source to wait for quads, but it does not forbid the transfer source
to wait for the reload beats. A source that offers ``TILE_OPEN`` with reload
only after all its beats were accepted deadlocks as soon as the reload
buffers fill, because the beats leave the buffers only after the open is
applied. The specification must forbid that wait.

- Bench case: offer all 256 beats of a reload before its ``TILE_OPEN``. The
  testbench must see ``reload_ready`` stay low after the reload buffers and
  the fan-out register are full, and the tile must complete once the open is
  offered.

Entries behind a flush applied early (protocol FAULT 3). This replays row
R3 of the design review. ``TILE_CLOSE(A, flush)`` is followed by
``TILE_OPEN(B)``. A slice that applies the open while its flush is still
reading sends B's words under A's flush, and the writeback beat holds words
of two tiles.

- Bench case: ``TILE_CLOSE(A, flush)`` and ``TILE_OPEN(B)`` on the two ports
  of one edge, ``writeback_ready`` low for 100 cycles, then every writeback
  word compared with tile A.

Decisions
---------

The models needed these rules, which the specification and the plan did not
state. Each is written as we model it.

- The banks return the old word when one address is read and written on the
  same edge. The forward register covers exactly that case, an operation
  on the word in the compare stage, and anything older is read from the
  bank.
- The forward register holds the word after the compare, written samples
  with their new depth and the others with the value that was compared,
  clear value included. Its select takes priority over the valid bit.
- ``SET_COMPARE`` is applied in the issue stage. The compare stage is one
  cycle deep and completes on the edge on which a configuration is applied,
  so a change of the depth write enable needs no drain. The function change
  drains for the summary only. This follows from the stage timing, and the
  model holds the write enable at 1.
- Every drain, before a change of compare function, before ``TILE_OPEN`` and
  before ``TILE_CLOSE`` with flush, waits for the compare stage and for the
  pending summary updates.
- The top takes a reload beat only when every slice has a free reload
  buffer entry, so all slices receive a beat on the same edge.
- Quads behind ``TILE_CLOSE`` with flush would give the right result if they
  were applied during the flush, because the tile's contents stay. We keep
  the stated rule that nothing behind the close is applied.

What the models leave out
-------------------------

The tile protocol model leaves out:

- reset, and the ready and valid outputs during and after it
- cycle timing, the registered stages of ``reload_fanout`` and
  ``writeback_collect``, and the credit return latency
- depths, masks and tags (results are abstract, see above)
- ``SET_CLEAR``, ``NOP``, the reserved opcodes, ``TILE_CLOSE`` without flush and
  the final revision's packets
- the summary store
- sizes above the table's, and more than five transfers after reset

The slice pipeline model leaves out:

- ``TILE_OPEN`` with reload, the reload merge and the restore from the
  summary store. An earlier version of the model held them, together with
  a depth per sample, the depth write enable and ``ALWAYS``, and did not
  finish within five minutes. The protocol model covers the order of
  reload words, but the summary widening by reload words is not checked.
- the depth write enable (held at 1), ``SET_CLEAR`` (every open uses the
  clear value 0xFFFFFF) and the functions other than ``LESS`` and ``GEQUAL``
- different depths within one half-quad, tags, the 16-bit truncation of the
  summary and more than one subblock
- the result path and the pass mask reorder buffers
- four banks per half-quad (one word stands for the four)
- reset and scan
