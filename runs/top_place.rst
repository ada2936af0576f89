Top placement, base revision
============================

These runs placed ``depth_merge`` with the eight slices as hardened blocks on
the L outline (632.88 x 287.82 um, notch from x = 379.73 um, y = 158.22 um),
at SS with 5% OCV and 30 ps of setup uncertainty, ideal clocks and estimated
wires, using the flow's SDC with ``scan_en`` and ``test_mode`` free. The
slice's timing comes from its views, written from the placed slice, so every
figure here is an estimate.

Slice views before the clock tree
---------------------------------

The first run on the slice's real views read::

    SUMMARY slow setup worst slack -896.5 ps, total negative slack -1545228.0 ps
    slice0/cmd_data1[0] (depth_slice)     124.67 1021.20 -896.53 (VIOLATED)

The views were written from the slice before its clock tree. Its clock port
drives one unbuffered net, so ``write_timing_model`` gave the clock pin a
clock tree path of 605 ps (minimum) to 2,214 ps (maximum), which the top
subtracted at every slice input. The flow now removes those two arcs from
the slice's Liberty by script (``flow/lib/ideal_clock_view.py``) until views
come from the slice with its tree. With that, the trunk from the input
registers to the slices reads -8.4 ps at worst (slice 1, 453 um from the
ingress): +9.6, -8.4, +112, +75, +178, +175, +211 and +131 ps for slices 0
to 7.

Reset-gated outputs
-------------------

The worst remaining paths ended at the output ports::

    writeback_valid (output)              393.00  679.58 -286.58 (VIOLATED)
    reload_ready (output)                 393.00  679.39 -286.39 (VIOLATED)
    pass1_valid (output)                  488.00  724.90 -236.90 (VIOLATED)
    quad0_ready (output)                  538.00  756.53 -218.53 (VIOLATED)

Every ready and valid output was gated by the reset synchronizer's output,
which ``rst_n`` clears asynchronously. ``rst_n`` arrives at half the period
and the outputs leave 520 ps to the receiver, so no placement can close
that path. The specification now lets the outputs fall on the first edge
after ``rst_n`` falls, and the RTL gates them with a register.

Other misses
------------

- The scan outputs of slices 6 and 7 (-121 ps): in functional mode the
  slice's and the top's 50% budgets leave no time for the wire to the west
  edge.
- The ingress ready (-117 ps) and the reorder buffers' ``used`` counters
  (-110 ps).
- A trial global route (5 rounds, before the clock tree) overflowed by
  274,803: M2 81k, M3 41k, M4 91k, M5 39k, M6 22k, M7 384. The congestion map
  (``doc/images/depth_merge_congestion.png``) shows the trunk branches to
  slices 0, 2 and 4 running east and west through the 5 um channel between
  the rows, where the plan has them drop over the upper slices on M7, which
  is only 10% used. The corner of the wall strip and the notch band, and the
  north band, are hot too.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
   * - slice views with the clock tree path
     - -896.5
     - -1,545,228
     - -564.5
     - not run
   * - slice views with an ideal clock
     - -286.6
     - -3,316
     - -7.3
     - 274,803 (trial)

The top then had 20,663 cells, 4,982 flops and 18.4% SLVT cells, and a
utilization of 6.7% of its rows. Its scan chains were not stitched, since
the scan flop swap stopped on the reset synchronizer's flops; the swap now
skips them. Not run: the clock tree, detailed routing and IR drop.

The placed top of the second run is in ``doc/images/depth_merge_placed.png``:
the quad pins on the notch's west wall, the pass mask pins at the east end
of the north edge, the lanes along the south edge and the scan pins on the
west edge. The ingress and the reorder buffers sit at the corner of the wall
strip and the north band.
