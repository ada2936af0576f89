Final slice, first ECO run
==========================

The final revision's slice is built as an ECO on the base slice's routed
database (``make slice-final-eco``, ``flow/depth_slice/final.mk``). This run
started from the fourth pass after its first ECO round, the base database of
``signoff_slice6``, on 4 threads.

Method
------

- Synthesis runs the slice's own settings on ``build/final/src/rtl`` and
  gives 33,383 cells and 4,976 flops (base 31,377 and 4,925).
- ``flow/depth_slice/eco_cones.py`` compares the two synthesized netlists
  by structure, sink by sink, with flop outputs, macro outputs and ports as
  leaves matched by name. 1,011 of 11,056 sinks changed, and 7,130 gates are
  copied. Since the comparison is structural, logic that ABC mapped
  differently counts as changed, so it can copy more than the change, never
  less.
- ``flow/depth_slice/final_eco.tcl`` creates the 51 new scan flops and the
  copied cones in the routed database, hangs each new flop on the nearest
  leaf of its clock (median 11.7 um), stitches them into the nearest chain
  and removes 5,355 base gates left without loads. Only the new cells are
  placed, with the base cells locked, then legalized and repaired once.
- Every signal wire is routed again. The incremental global route stopped
  repair with GRT-0703, so a fresh global route was used. Detailed route
  went from 9,414 to 0 markers in 76 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - func setup, SS / FF (flow's report)
     - +8.7 / +128.1 ps
     - -257.8 / +136.9 ps, 648 endpoints at SS
   * - func hold, SS / FF
     - +30.5 / +6.5 ps
     - +29.5 / +1.9 ps
   * - loop, bank read to write mask
     - +143.0 ps
     - +6.9 ps (reserve 95 ps)
   * - loop, bank read to forward register
     - +115.9 ps
     - +96.8 ps
   * - mean clock arrival, SS / TT / FF
     - 267.1 / 207.5 / 173.4 ps
     - 267.9 / 208.0 / 173.7 ps, within 10 ps
   * - chains
     - 8 x 615 or 616
     - 615 to 665, chain 2 takes 49 configuration flops
   * - utilization of the routed database, fillers left out
     - 58.70%
     - 61.54%

Sign-off (``--only timing,clocks,placement,goals``) fails slack, electrical
and parasitics::

    fail setup/func/SS: -0.25777 ns (at least 0), tile/tile_clear[15]$_SDFFE_PN1P_/QN to banks[3].bank/macro/wmask_in[32]
    fail slew/func/SS: 335 pins over; worst lanes[0].lane/eco_1315_/A1 0.5828 ns (at most 0.32)
    fail SS: 61 of 38129 loaded nets have no or partial parasitics

Diagnosis
---------

The ECO session reads the base's extraction before it edits. The 1,908 base
nets that now also feed copied gates keep their old extracted load, so
repair does not see the new one: the base inverter ``tile/_2977_`` (INVx1)
drives 9 loads and 35.9 fF with 567 ps of slew. Estimating every net from
placement instead gave -248 ps and 1,312 hold buffers on unchanged paths,
so the copied cones also need the buffering and sizing that the base got
from its own flow. The 61 nets without parasitics are the ones behind the
ECO's high-fanout buffers, and why they lack them is not yet known.

The next run re-estimates the reused nets from placement before repair,
repairs slew and timing on the copied logic with the base locked, and then
runs the base's ECO stage on the result. Excerpts:
``runs/excerpts/final_slice_eco1.txt``.
