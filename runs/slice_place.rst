Slice placement, base revision
==============================

These runs took ``depth_slice`` from its first synthesis to a placed
database at 943 ps. Every figure is at SS (0.63 V, 100 C) with scan flops,
clock gates, 5% OCV, a 10% derate on the banks and the summary store, and
30 ps of setup uncertainty, with ideal clocks and estimated wires. The
banks and the summary store have only a typical view, so every figure here
that passes through them is an estimate.

Flat synthesis
--------------

The first run synthesized the slice flat with the platform's adder map.
Placement showed two causes of failure::

    SUMMARY slow setup worst slack -445.6 ps, total negative slack -152857.4 ps
    SUMMARY slow loop worst slack -92.6 ps
    banks[1].bank.macro/rdata_out[15] 239.8 ... MAJx2 MAJx2 MAJx2 MAJx2 ... wmask_in[31]  -92.64 (VIOLATED)

The loop's 24-bit compare had become a ripple chain of ``MAJx2`` cells, about
490 ps against the plan's 200 ps. Hierarchical synthesis (each compare lane
kept as a module, ABC's area script, which maps for delay) gave a short
compare, and the loop went from -92.6 ps to +222 ps before placement. SLVT is
left out of mapping and brought in only by repair.

The worst path ran from the skid buffer's read pointer through the 422-bit
head mux and a 16-sample minimum and maximum tree into the issue register,
1,330 ps long. The RTL was changed so that the coarse test compares every
covered sample with the subblock bound in parallel, and the skid head is
selected by a one-hot register. A second RTL change registered the
subblock's bounds when a quad enters the issue stage and took the bank read
enables off the coarse result.

Derates and setup repair
------------------------

With the RTL fixed, placement read -74.9 ps. The flow's stage SDC had lost
the derates between stages, so the report was read again with the flow SDC
at every timing stage. Setup repair was added after detailed placement.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - loop slack (ps)
     - hold at FF (ps)
   * - flat synthesis
     - -445.6
     - -152,857
     - -92.6
     - -12.1
   * - RTL fixes, no setup repair
     - -74.9
     - -82,773
     - +176.3
     - -7.7
   * - final placement
     - -1.2
     - -1.2
     - +135.9
     - -12.1

The final placement has 52.35% utilization (4,352 um2 of cells with taps
over 8,313 um2 of core outside the macros) in a die of 106.11 x 106.11 um,
8 scan chains of 608 or 609 flops, and 1.9% SLVT cells. The remaining path
runs from the compare-function register through the coarse test to the skid
count, 28 levels. Hold at FF with ideal clocks is -12.1 ps and waits for
repair after the clock tree. The worst path and the loop paths are in
``runs/excerpts/``.

Not run: the clock tree, routing, extraction and IR drop.
