Depth merge unit design review
==============================

The plan was reviewed against the specification before any design work, by
working concrete cases through it and recomputing its budgets. This table
keeps the result. Every row is a fault that was shown with a failing case,
and the plan was corrected for each. Rows R1 to R11 come from the first
reading of the plan, and rows R12 to R16 from a second reading. Rows R17 to
R20 were found while the specification was written: three by the Murphi
models of the tile protocol and the slice pipeline, one by the top's first
placement. A later
change to the architecture gets the same review, and its rows are added
here. Rows R21 to R28 come from a review of the scan port gating and of the
slice's clock tree and scan order, made from the specification and the plan
alone. Row R29 is the skid buffer's port select, changed after the routed
slice missed setup on it. Rows R30 to R37 come from a review of that change
and of the top's designed clock tree, made from the specification and the
plan alone. Rows R44 and R45 come from a review of a trial change to the
writeback output register, made from the specification and the plan alone.
Rows R46 to R50 come from a review of the clock gates that take the leaf
buffers' place in the top's tree, and rows R51 to R53 from a review of the
reload lane gates' enable, both made from the specification and the plan
alone. Row R54 is the lanes' own copies of ``pop``'s select, changed after
the routed top missed setup at the output gates' enables.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tile is opened cleared (0xFFFFFF, ``LESS``) over a word that still
       holds 0x100000 from the previous tile. A quad writes sample 0 of the
       word and marks it valid. A later quad on sample 1 at 0x800000 is then
       compared with the stale 0x100000 and fails, where it should pass
       against the clear value.
     - serious
     - A valid bit per sample (512 per slice). A sample whose bit is clear is
       compared and written back as the clear value latched at
       ``TILE_OPEN``.
     - partial_cover, with the flush compared sample by sample with the model
   * - R2
     - Port 0 had fixed priority and a slice took one transfer per cycle. An
       older quad on port 1 for slice 3 was held while the next quad on port
       0 for slice 3 went first, so on one pixel under ``LESS`` the port 1
       mask came out wrong. A configuration packet held on port 1 could be
       overtaken in the same way.
     - serious
     - The two transfers of a cycle leave the ingress as a pair on a
       broadcast trunk. Each slice enqueues up to two entries per cycle in
       port order, and no transfer is held while a younger one passes.
     - same_pixel (both ports on one pixel in one cycle), config_order
   * - R3
     - ``TILE_CLOSE(A, flush)`` is followed by ``SET_CLEAR`` and
       ``TILE_OPEN(B)``. Applied at once, they gave A's unwritten samples
       B's clear value in the writeback, or cleared valid bits under the
       flush. The summary was also saved before the last minimum update,
       and a later reload under ``GREATER`` rejected a sample that passes.
     - serious
     - ``TILE_CLOSE`` drains the pipeline and pending summary updates.
       Nothing behind it in a slice is applied until the writeback has read
       every word. The clear value is latched at the open.
     - flush_reload, with the next tile's packets right behind the close,
       ``writeback_ready`` held low for a while and the reload under another
       compare function
   * - R4
     - Early reload beats for tile B and the flushed words of tile A used
       one lane buffer. B's beats filled it before A's first read. A's flush
       then had no room, and B could not merge before A's flush ended, so
       neither went on.
     - serious
     - Separate reload and writeback buffers in each slice. A waiting reload
       back-pressures the reload port and never blocks a writeback.
     - flush_reload, with B's beats sent right after ``TILE_CLOSE(A, flush)``
   * - R5
     - The latency table counted one issue cycle, but a fully covered quad
       at ``LANES = 8`` needs two. The plan's own stages gave 9 cycles, 11
       with the transport registers it reserved, and 11 at ``LANES = 4``
       with none.
     - serious
     - Latency is 5 + 16/LANES (7 at ``LANES = 8``). The compare result
       register is the result register of the slice. Transport registers
       only in what is left, and ``LANES`` only among values that keep both
       latency and throughput.
     - latency, ``FIGURE pass_latency_cycles`` at most 10
   * - R6
     - The workload only required the two quads of a cycle to go to
       different slices. Port 0 always to slice 0 and port 1 always to slice
       1 satisfies that and measures 1.0 quads per cycle, and a latency read
       from that loaded run is 17.
     - serious
     - The workload rotates quads over all eight slices so that no slice is
       offered more than ``LANES`` samples per cycle on average. Latency
       comes from a separate uncontended run.
     - workload, ``FIGURE quads_per_cycle`` at least 2.0
   * - R7
     - After a short ``rst_n`` pulse the top left reset two edges before the
       slices behind their three-stage pipeline. The top took a stale credit
       and pass mask from slice 4 and raised ``quad0_ready`` while slice 4
       was still in reset. The next quad was lost, and port 0 waited for its
       reorder entry for good.
     - serious
     - Every register of both levels takes its reset at the same depth,
       counting the internal stages of the slice. Ready rises only with
       empty slice buffers and full credit counters.
     - reset_short, reset_long, each in mid-traffic and with a transfer on
       the first cycle after reset
   * - R8
     - With 100 x 104 um slices the bands were 12 um across and 33 um high.
       Feeding slices 0 to 5 through the wall strip and north band needed
       about 2,660 vertical wires where 719 tracks exist, and 1,780
       horizontal wires where M4 and M6 give 838.
     - serious
     - One broadcast trunk of about 860 wires. Bands sized from their wire
       counts at 60% track use, and the outline derived again, about 575 x
       261 um.
     - placement and global route of the top without overflow, CI floorplan
       check of band widths and pin sides
   * - R9
     - The final slice, placed again, gets a new clock tree. An insertion
       delay 40 ps off the one that the top was balanced to would cost
       about 27 ps of hold at FF on the south band lane registers, which sit 10 to 20
       um from the lower slices.
     - serious
     - The insertion delay of the final slice is held within 10 ps of the
       base. A scripted top ECO repairs hold on the final views.
     - flat timing of the final revision at FF
   * - R10
     - The loop budget left out the write-mask fan-out. Each pass signal
       drives 32 mask pins (about 160 fF), about 110 ps at SS. With a 200 ps
       compare the loop is about 800 ps with derate, so the slack is 140 ps
       and not 280 ps.
     - minor
     - Fan-out added to the budget, pass split per bank, LVT and SLVT cells
       in the lanes, 95 ps reserve for the final revision kept.
     - placement, slow-corner timing of the loop paths
   * - R11
     - Counting the macros in the utilization, the final revision gives
       (2,900 x 1.08 + 2,492) / 10,400 = 54%, not the specification's 56%.
     - minor
     - Utilization is the standard-cell area over the core area outside the
       macros, which takes 52% to 56% with 8% more logic. Slice core
       estimated again at about 8,100 um2.
     - utilization script on the placed base and final slices
   * - R12
     - A reload word went through the depth test. A tile reloaded under
       ``EQUAL`` with depth writes off compared its saved depths with the
       clear value, failed, and wrote nothing, so the saved depths were lost.
     - serious
     - Reload words write depth, tag and both valid bits unconditionally,
       whatever the compare function, write enable, bounds and depth mode.
     - flush_reload, with the reload under ``EQUAL`` and depth writes off
   * - R13
     - ``TILE_OPEN(B, reload)`` followed at once by ``TILE_CLOSE(B,
       flush)``. The close ran ahead of the merge and wrote back words whose
       reload was still in the buffer.
     - serious
     - Nothing behind a ``TILE_OPEN`` with reload, configuration packets
       included, is applied in a slice until all 256 words are merged and
       their summary updates are complete.
     - flush_reload, with the close directly behind the open, random seeds
   * - R14
     - With a ready per port, port 1 could accept a ``TILE_CLOSE`` while an
       older quad waited on port 0. The quad then landed in the next tile,
       and a younger quad could likewise pass an older one.
     - serious
     - One common ready drives ``quad0_ready`` and ``quad1_ready``, so the
       transfers offered in one cycle are accepted on the same edge or not
       at all.
     - config_order, random seeds with the two valid inputs raised
       independently
   * - R15
     - In the final revision the reversed floating-point compare was left
       out of coarse reject and of the drain rule. Coarse reject read the
       bound of the unreversed order and rejected quads that pass, and a
       depth-mode change missed pending summary updates.
     - serious
     - A depth-mode change drains like a compare-function change. Coarse
       reject takes its bound and comparison from the effective order. Both
       rules belong to the specification and test plan of the final
       revision.
     - compare_functions in the final revision, with depth-mode changes
       between quads on one subblock
   * - R16
     - The tag of a sample never written since the open was undefined in
       the writeback, and with depth writes off a passing sample could get
       the new tag over its old depth.
     - serious
     - Write enable gates depth, tag and valid bit together. An unwritten
       sample is written back as the tile clear value with tag 0.
     - partial_cover, with depth writes off and the flush compared sample by
       sample, tags included
   * - R17
     - A ``LESS`` quad writes 0x000100 on a cleared tile, and a
       ``SET_COMPARE(GEQUAL)`` is applied as soon as the compare stage is
       empty. The subblock minimum still reads 0xFFFF because its update is
       in flight, so the next quad at 0x000100 on the same sample is
       coarse-rejected where it should pass.
     - serious
     - A compare-function change waits until every quad ahead of it has
       completed, its summary update included.
     - slice pipeline model (fault 1), compare_functions, latency
   * - R18
     - A quad on port 0 and a ``TILE_OPEN`` on port 1 of the same edge. The
       quad's valid bit is set after the open has cleared them, so its
       depth appears in the new tile.
     - serious
     - ``TILE_OPEN``, with or without reload, first completes every quad
       ahead of it.
     - slice pipeline model (fault 2), partial_cover
   * - R19
     - A transfer source that holds a ``TILE_OPEN`` with reload until its
       256 beats have been taken deadlocks once the reload buffers are full.
     - serious
     - The specification requires the source to offer the open without
       waiting for its beats to be taken, and the integration notes repeat
       it.
     - tile protocol model (fault 2), early_reload
   * - R20
     - The ready and valid outputs were gated by the synchronizer output,
       so ``rst_n`` at half the period reached outputs with a 520 ps budget
       in the same cycle: -286 ps at the top's first placement.
     - serious
     - The outputs fall on the first edge after ``rst_n`` falls, from a
       register that also waits for every reset stage.
     - reset_short, reset_long, top placement timing
   * - R21
     - The slice's own ``scan_out[k]`` is driven by a functional flop and
       toggles in the slice's functional mode, since the ``test_mode`` gates
       sit at the top. With no output delay it would be an unconstrained
       endpoint of the slice.
     - moderate
     - The slice's constraints keep an output delay on ``scan_out[k]`` in both
       modes. Only the top's ports lose their functional budget.
     - slice sign-off (constrained and sdc pass in ``signoff_slice_base``)
   * - R22
     - The gates of the top's own chains 0 to 7 are added by the stitcher, so
       the RTL, the synthesized netlist and the equivalence check do not see
       them, and a stitch that skipped them would leave ``scan_out[7:0]`` live
       in the functional mode unseen.
     - moderate
     - The top's floorplan check now traces every one of the 72 chains and
       fails unless each passes exactly one ``test_mode`` gate at each top
       port and none in between; it is shown failing on a copy with chain 0's
       output gate bypassed. Putting all 144 gates in the RTL as one wrapper,
       so that the netlists see them too, is left open.
     - ``checks/floorplan.py`` on the placed top (``make top-checks``, ``make
       top-check-cases``)
   * - R23
     - A shift simulation that left ``test_mode`` at 0 or shifted only zeros
       would pass with every chain cut.
     - minor
     - The scan shift bench holds ``test_mode`` at 1 and shifts a pseudo-
       random pattern, compared bit by bit. A negative run with ``test_mode``
       at 0, in which every ``scan_out`` must stay 0, is not yet written.
     - ``make scan-shift`` (negative run open)
   * - R24
     - Functional-mode views of the slice and the unit carry no arcs for the
       scan ports, so an integrator cannot time the scan paths from them.
     - minor
     - Views per mode for the hand-off, and the integration notes say that
       ``test_mode`` must be held at 0 in functional use.
     - hand-off views (not yet built)
   * - R25
     - Register skew inside the slice (37.8 ps estimated) falls on the one-
       cycle loop and can eat into the 95 ps reserve for the final revision.
     - moderate
     - The loop slack is reported with propagated clocks after the tree and
       after routing, against the reserve.
     - slice runs, loop figure in the run records
   * - R26
     - Each memory's clock is tapped at the mean arrival of all registers, not
       at the lanes it exchanges data with, which can cost setup on bank reads
       and hold at bank inputs.
     - moderate
     - The project's clock report holds every memory within 47 ps of the
       register mean, and sign-off times the bank paths at SS and FF. A tap at
       the connected registers' own arrival is left as an option if those
       paths miss.
     - ``checks/clock_tree.py`` (macro offsets), slice sign-off slack
   * - R27
     - Restitching after the tree adds scan wire to each flop's output at
       jumps between clock leaves, which can slow loop registers.
     - minor
     - Functional setup is compared before and after the restitch at global
       route (-19.0 ps before, -27.3 ps after, at the skid clock gates'
       enables, not on the loop).
     - slice global-route runs
   * - R28
     - The chain check at global placement runs before the restitch and so
       does not see the final chains.
     - minor
     - The scan shift simulation runs on the final netlists of both levels in
       ``make signoff``.
     - ``make scan-shift`` on the final databases
   * - R29
     - The routed slice at RTL 3835372 missed setup at SS by 39.9 ps on 41
       endpoints (-0.62 ns in all) and slew at FF (up to 0.38 ns against 0.32
       ns on 29 to 47 pins), every miss on the data select of the skid
       entries. ``cmd_take[0]`` chose between the two ports in all 422 bits of
       an entry through one ``BUFx24`` with 79 loads, and the entry gate
       enables came from the same strobes. The select cannot come from the
       pointer flops alone, because a slice can receive the second transfer of
       a pair without the first (``cmd_take`` = 2'b10).
     - serious
     - Each entry is split into eight bit groups of 53 bits (51 in the last),
       and each group decodes its select from its own copy of the one-hot
       pointer flops, which synthesis keeps apart, so ``cmd_take[0]`` drives
       48 small gates. Splitting the select alone moved the miss to the gate
       enables (-46.0 ps at global route against -19.4 ps), so the entry at
       the write pointer and the one behind it are now clocked on every edge
       where they are free, from a registered enable, and the strobes reach
       only the data selects. A free entry written without a transfer is never
       read, and a full buffer never clocks its head. Latency, order and
       credits at the ports are unchanged.
     - all bench runs; the bench fails 10 of 15 runs with the enable's free-
       entry condition removed; mutants and the routed slice's sign-off run
       (see the run records)
   * - R30
     - The top's registers are clocked 595 to 631 ps after the ``clk`` pin at
       SS, so port delays measured from the pin would miss by hundreds of
       picoseconds.
     - serious
     - Port budgets count from the mean clock arrival at the registers, in the
       limits and in every SDC, and the integration notes state that the
       chip's tree is balanced to the unit's insertion delay from its timing
       views. No change.
     - sign-off sdc and slack checks; *Depth merge unit integration notes*,
       section Clocking
   * - R31
     - An entry freed by a pop could be needed on the same edge, which the
       registered enable cannot open.
     - serious
     - The credit for a pop returns a cycle later from a register, so the
       sender never writes a freed entry on the edge of its pop; the enable
       for the next edge already counts the pop. No change.
     - bench (every run); the bench fails 10 of 15 runs with the free-entry
       condition removed
   * - R32
     - The two entries at the write pointer are clocked on every edge while
       free, even when idle, which raises power.
     - moderate
     - Measured: slice power 49.0 mW against 46.0 mW, and the slice's IR drop
       0.77% against 1.2%.
     - slice sign-off run ``signoff_slice4``
   * - R33
     - A wrong open condition shows only when the buffer holds five or six
       entries, and opening one more free entry or another reset value cannot
       be seen at the ports.
     - moderate
     - Assertions bound into every skid buffer by the testbench: a write
       never clocks an entry that the count covers, and the count stays
       within the six entries. The edges at five and six entries are counted
       by entries taken and pop. Both hold in all twelve runs, and
       ``config_order`` fills slice 3's buffer alone. Each assertion fails on
       its own faulty copy of the RTL in ``config_order``, and the open-head
       fault stops ten of the twelve runs.
     - ``make skid-checks`` (12 of 12 runs), ``make bench-cases``
   * - R34
     - Top-to-slice paths share only the root of the tree, so 5% OCV costs
       about 45 to 60 ps at SS, and hold on the short lane paths in the 10.8
       um south band needs extra delay.
     - moderate
     - Measured on the trial: hold cells fell to 4,192 with the chains
       restitched, and functional hold after repair reads -3.5 ps at FF on
       estimated wires. The routed figure is open.
     - top clock-tree trial ``clk2``; routed run open
   * - R35
     - The tree's detour wires use the bands that set the outline and can
       crowd them.
     - moderate
     - Global route on the trial left an overflow of 2. The detours run in the
       notch band east of the wall, the east margin and the north band.
     - trial ``clk2`` and run 18 global route
   * - R36
     - The derivation table of the top tree does not follow from the plan's
       own unit costs (slice 0 works out at about 195 ps, not 351 ps).
     - minor
     - The text now says that the unit costs hold for a stage that drives
       only the next one, gives the measured stage costs of the west line
       (61 to 98 ps at SS on run 20), and that the table holds measured
       arrivals.
     - plan, section Top clock tree; run 20 global-route timing report
   * - R37
     - Restitching the top's chains after the tree might take in the
       synchronizer's flops or add a second pair of ``test_mode`` gates.
     - minor
     - The synchronizer's flops are not scan flops and are never stitched.
       The floorplan check, run on the trial's database after the tree, traces
       8 chains of 622 and 623 flops, each through exactly one gate at each
       port, and passes.
     - ``checks/floorplan.py`` on the trial's ``4_cts.odb``; scan shift on
       the final netlists
   * - R38
     - Drivers for the clock pins of slices 2 and 4 placed in the channel
       between the slice rows, to cut the 145 ps pin slew, find no site
       there: the channel is under a hard placement blockage from x = 5.2 to
       333.3 um, and the top's rails run only in the bands. The nearest row
       would be about 100 um away, and the 106 um drop from the north band
       would still be one unbuffered wire.
     - serious
     - Change not taken. Proposed: a small row island with its own rails and
       vias to the nearest M7 straps at each channel crossing west of the
       slice corner, made in the floorplan before the taps, the driver fixed
       on it, and the drop routed down the column channel. Until then the
       slew of slices 2 and 4 stays open.
     - open; rows and blockages queried on run 20's floorplan
   * - R39
     - The final revision's loop reserve (95 ps) is measured at placement on
       the typical-only bank model, and the two new pass terms are not
       costed against it; scaled as the slice's cells scale from TT to SS,
       the bank read is about 60 ps slower than the model gives.
     - moderate
     - The reversed order is folded into the registered compare-function
       decode, and the bound compares run beside the depth compare and join
       the pass term at the level of coverage. The loop's slack is reported
       from the routed final slice against the reserve, and the figures that
       rest on the typical-only bank model are marked as estimates.
     - final slice's routed timing report on the loop path groups
   * - R40
     - ``SET_BOUNDS`` neither drains nor waits, and the plan does not say on
       which edge it takes effect. Decoded at the skid head, it reaches a
       quad accepted before it (a full quad on port 0 beside ``SET_BOUNDS``
       on port 1 gets mask 0x0000 or 0x00FF for 0xFFFF).
     - moderate
     - The specification states which quad sees which setting when a packet
       stands beside it. The RTL writes the bounds while the issue register
       holds the packet, on an edge where no operation enters the compare
       stage, so no drain is needed.
     - final-revision bench ``bounds``: ``SET_BOUNDS`` beside quads on
       either port and on adjacent edges (passes, ``build/so_final_bench``)
   * - R41
     - The base's utilization ceiling after freeze was taken as 58 / 1.08 =
       53.7%; with the base at 8% less logic than the final it is
       58 x 0.92 = 53.36%.
     - minor
     - Corrected in the plan and in ``checks/utilization.py``. The base
       stands at 53.25%.
     - ``checks/utilization.py`` on the placed slice
   * - R42
     - The specification does not say that reload beats are counted afresh
       after a reset, so a source that keeps offering beat 100 of a tile
       through a reset would have it merged as word 0 of the next reload.
     - moderate
     - The specification now states that the first beat accepted after
       reset is beat 0 of the first reload opened after it, and that the
       source and the receiver restart with the unit. The reset runs now
       pulse about 85 words into a reload merge and about 45 words into a
       flush, then offer the next tile's beats at once, reload it and flush
       it. A beat on offer stays valid up to the pulse's first edge. Both
       runs pass on the base and on the final revision's RTL. They fail when
       the slice's reload word count is left out of the reset, and passed
       with that fault before.
     - ``reset_short``, ``reset_long`` (sign-off bench of both revisions,
       15 of 15 items each), ``make bench-cases``
   * - R43
     - The stated latency without contention does not say whether a
       configuration packet queued ahead of a quad counts as contention; a
       depth-mode change beside a quad delays it by the drain.
     - minor
     - The specification counts as contention a transfer that still holds
       the slice's issue stage when the quad reaches it, a drain, and an
       older quad of the same port whose mask has not been sent. The drain's
       length in cycles is not stated.
     - bench ``latency`` (lone quads only)
   * - R44
     - A data enable in place of the clock gate on ``writeback_collect``'s
       output register, proposed because ``writeback_ready`` through
       ``pop`` missed setup at the gate's enable by 122 ps, still misses:
       ``pop`` then drives 64 mux selects a lane across the south band, and
       the lane-local tree and mux alone cost 110 to 200 ps at SS, against
       the 182 ps gained by timing at the registers' own clock pins.
     - serious
     - Change not taken. Run 21 measured it at -97.9 ps after the tree's
       repair (572 endpoints, against 8 enables before). Proposed instead:
       four clock gates a lane, each beside its 16 registers, so that the
       gates' clock pins stand one cell ahead of the registers, and a
       review of the 520 ps input budget of ``writeback_ready``.
     - top timing after the tree, run 21 (trial RTL); open
   * - R45
     - The same trial drops clock gating on 512 of the top's registers,
       which then switch every cycle while ``pop`` is high only at flushes.
     - moderate
     - Not taken with R44. A coarse gate enabled by ``&lane_filled`` would
       keep the gating, since that term comes from registers.
     - none (change not taken)
   * - R46
     - Clock gates of up to 64 registers in the leaf buffers' place gain
       only 95 to 110 ps on ``writeback_ready`` through ``pop``, not the
       140 ps expected, because an ICGx5 on 64 registers and their wire is
       itself 84 ps slow and leads its registers by that much.
     - serious
     - Each lane's output register now has four gates of 16 registers
       (``writeback_collect``), only gates of up to 16 registers take the
       leaf's place, and ``pop`` is selected from two registered terms by
       one kept gate, since flat mapping put ``writeback_ready`` four gates
       deep. Run 23 (64-register gates) measured -77.2 ps at the output
       gates' enables against -128.3 ps on the same placement with the old
       tree, and run 24 (16-register gates) -22.6 ps. Run 24 then missed by
       76.4 ps at ``reload_fanout``'s gates, the same shape after
       ``reload_valid``. Their split (run 25) met there but broke the
       tree's balance (R49), so it is not kept.
     - top timing after the tree, runs 23 to 25; reload gates open
   * - R47
     - A gate of 64 registers drives its registers without a leaf buffer,
       so its clock slew at TT and the fan-out limit are at risk, and no
       repair step resizes it (every ICG is barred from repair).
     - moderate
     - Removed with R46: the gates in the leaf's place clock 16 registers
       each, as ICGx2 (LVT).
     - sign-off slew, capacitance and fan-out at TT and SS
   * - R48
     - The group trim measured each group's first eight registers, which
       lie at one end of a lane, and so misjudged the group mean.
     - moderate
     - The trim samples eight registers spread over the group.
     - project's clock report at SS, TT and FF, runs 24 and later
   * - R49
     - Gates in the leaf's place are slowed only through delay cells
       ahead of them, which scale from SS to FF unlike the trunk's buffers.
     - moderate
     - Run 24 passed the clock report at every corner. Run 25, with 24 more
       gates in the leaf's place under the same south taps, ended its trim
       at 94.2 ps of spread and failed at SS (85.3 ps). Open.
     - project's clock report, runs 24 and 25
   * - R50
     - Scan links between groups and the enables of gates in the leaf's
       place see the gate's own delay as hold skew, and the LVT gate cells
       differ from the plan's ``ICGx1_ASAP7_75t_R`` wrapper.
     - minor
     - Hold is repaired after the tree and judged by sign-off in both modes.
       The plan states the sizing rule, and the gates keep the wrapper's
       pins.
     - sign-off hold in func and scan modes; scan shift simulation
   * - R51
     - ``reload_valid`` through ``accept`` to the lane gates of
       ``reload_fanout`` misses setup by 76.4 ps after the tree (run 24),
       since each gate clocks 64 registers three stages ahead of them.
       Split gates (run 25) broke the tree's balance.
     - serious
     - The lane gates are enabled by the registered ``reload_ready``. The
       slices read a lane word only while ``lane_valid`` is high, the cycle
       after an accept, and the registers load the accepted beat on that
       edge as before. Run 26 measured +57.2 ps at these enables. The
       review's side-by-side simulation of both versions behind eight
       reload buffers (52,152 cycles, 200 resets) found no differing slice
       word.
     - bench (15 of 15 items on this RTL); top timing after the tree, run 26
   * - R52
     - With that enable the 512 lane registers clock on every cycle while
       the reload port is idle and ready, about 1 mW in the south band, and
       their activity then follows whatever ``reload_data`` does between
       transfers, which the IR run's activity does not model.
     - moderate
     - Accepted as the cost of the timing fix. Closing the gates on idle
       cycles would need a registered copy of ``reload_valid`` and a stated
       rule that ``reload_valid`` never waits for ``reload_ready``. The plan
       states that a lane word counts only while ``lane_valid`` is high.
     - static IR with random ``reload_data`` between transfers; not run
   * - R53
     - The bench shows a wrong lane word only if ``reload_data`` changes
       between transfers, and it has no check at the slice ports that a
       word taken under ``lane_valid`` equals the beat accepted one edge
       earlier. A gate enabled one cycle late fails such a check on its
       first beat.
     - moderate
     - The bench gives every data input new random values on each cycle
       with its valid low, in every run, and holds a beat on offer as the
       interface requires. A module bound into the top compares every word
       that the slices take under ``reload_lane_valid`` with the beat
       accepted on the edge before, and it holds on the current RTL. With
       the gates enabled by ``lane_valid`` it fails at beat 0 of every run
       with a reload. With ``reload_ready`` registered once more at the
       gates it fails in five runs, two of which pass at the ports.
     - ``make reload-checks`` (12 of 12 runs, 5,821 words); ``make
       bench-cases`` (``lane_gate_late``, ``lane_ready_late``); sign-off
       bench, 15 of 15 items
   * - R54
     - ``pop``'s one select (``late_select``, an ``AOI21x1``) stood beside
       ``writeback_ready``'s pin at x = 358 um and drove an 80 um net to the
       root of ``pop``'s tree (79 ps at SS, 18.3 fF). The pin, at x = 336.7
       um with the other stream controls, stood 332 um from lane 0's output
       gates and 219 um from lane 7's. The gates' enables missed setup by
       117.6 ps at sign-off after the routed tree trim (``so_top29t``), and
       by 114.3 ps at global route in run 31.
     - serious
     - Each lane takes its own copy of the select, next to its four output
       gates and its count, from the same registered terms and
       ``writeback_ready``; the shared copy still drives the read pointer,
       ``out_valid`` and the lane credit. The copies see the same inputs on
       every edge, so all lanes pop together as before. A lane whose copy
       differs pops alone: with lane 3's copy made to pop whatever
       ``writeback_ready`` says, the bench failed 10 of its 15 runs (beats
       changed before their transfer, and transfers that stopped). ``writeback_ready``'s
       pin moves to the middle of the lanes' span (x = 280.5 um), inside
       the south edge's tile pins, which the plan allows.
     - bench (15 of 15 items) and the top's default mutant draw (30 of 30,
       18 of 20 in control; mutant 20, a term of lane 5's copy inverted, is
       caught; survivors 96 and 109 are the proved 97 and 109 of earlier
       draws) on this RTL; top run 32: -58.2 ps at the enables at global
       route, against -114.3 ps in run 31, and -47.6 ps after the route,
       trim and ECO (run 31: -116.7 ps), where they are no longer the worst
       paths
