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

Second ECO run
--------------

This run built the final revision's slice again as an ECO on a rebuilt base
slice (``make slice-final-eco``, 4 threads). Synthesis and the patch came
out as in the first run: 33,383 cells, 1,011 of 11,056 sinks changed, 7,130
gates and 51 flops copied. The timing ECO stage (``flow/lib/eco.tcl``) ran
its flavour round only, with no round of repair and reroute.

Changes since the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every net whose pins differ from the base's is estimated from placement
  after the patch is placed, and the other nets keep the base's
  extraction. In the first run the 1,908 base nets that also feed copied
  gates kept their old extracted load, so repair could not see the new one.
  10,260 nets are now estimated.
- The high-fanout buffer carries its own name (``*_fanout_buffer``). When
  the buffer and its output net shared one name, the loaded SPEF left the
  driver partly unannotated, and these were the 61 nets that sign-off
  reported without parasitics.
- ``repair_design`` runs on the estimated nets before timing repair, and
  timing repair runs again while setup is under the 20 ps margin.
- Cells on loop paths under 95 ps plus the setup margin take the SL flavour
  of their own layout before the route.
- The base's own timing ECO stage follows the route.

Figures
~~~~~~~

Pre-route figures are on placement estimates. The others are from the
flow's reports on the extracted database and from sign-off
(``--only timing,clocks,placement,goals,electrical,parasitics``).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run, before route
     - this run, routed
   * - setup at SS
     - -257.8 ps, 648 endpoints
     - +2.0 ps
     - -152.7 ps, then -57.0 ps on 33 endpoints after the flavour round
   * - hold at FF
     - +1.9 ps
     - +8.0 ps
     - -6.8 ps on 14 endpoints
   * - loop, bank read to write mask
     - +6.9 ps
     - +131.0 ps
     - -27.3 ps, then -3.6 ps after the flavour round
   * - loop, bank read to forward register
     - +96.8 ps
     -
     - +92.2 ps
   * - slew misses at SS (sign-off)
     - 335 pins, worst 582.8 ps
     - 0
     - 131 pins, worst 439.3 ps
   * - nets without parasitics
     - 61
     -
     - 0
   * - clock arrival at SS / TT / FF (sign-off)
     -
     -
     - 308.1 / 230.7 / 188.4 ps, within 10 ps of the base
   * - utilization, routed (sign-off)
     - 61.54%
     -
     - 61.70% (at most 63.45%)
   * - SLVT share
     -
     -
     - 11.9%

Sign-off passed placement, parasitics, corners, exceptions, clocks,
constraints and goals, and failed slack and electrical. A run of the frozen
check alone passed, so the outline and every pin stay as in the base::

    fail setup/func/SS: -0.057028 ns (at least 0), tile/tile_clear[21]$_SDFFE_PN1P_/QN to banks[3].bank/macro/wmask_in[63]; 33 of 10839 endpoints miss, by 1.745 ns in all
    fail hold/func/FF: -0.006763 ns (at least 0), merge/buffer/entries[2].stored[31]$_DFF_P_/QN to issue_stage/compare_data[223]$_DFF_P_/D; 14 of 10839 endpoints miss, by 0.05351 ns in all
    fail slew/func/SS: 131 pins over; worst configuration/eco_549_/B 0.4393 ns (at most 0.32)

Diagnosis
~~~~~~~~~

Before the route, repair closed setup and slew on estimates. The routed
extraction was 155 ps worse on the same paths. The worst setup path and
the loop path to the write mask both pass three of the ECO's high-fanout
buffers::

     25   41.2   37.4   52.3  951.0 v lanes[7].lane/eco_0453__fanout_buffer/Y (BUFx24_ASAP7_75t_SL)
     25   39.6   36.3   50.9 1034.9 ^ lanes[7].lane/eco_0454__fanout_buffer/Y (BUFx24_ASAP7_75t_SL)
      2   15.1  133.6   68.5 1103.4 v lanes[7].lane/eco_1381_/Y (NOR2x1_ASAP7_75t_SL)
     17   85.7   61.1   87.1 1190.6 v eco_bank_write_mask[224]_fanout_buffer/Y (BUFx24_ASAP7_75t_SL)

Each copied net with more than 16 loads got one BUFx24 at the centre of
all its loads. That suits the write-mask nets, whose loads sit along one
macro edge, but not the configuration and tile nets. The net
``configuration/eco_236__fanout`` has 98 loads over 47 x 24 um, and
``tile/eco_1169__fanout`` has 141 loads over 33 x 19 um. Every slew miss
above is on a load of such a net. On placement estimates these trees look
clean, and the routed trees reach 440 to 475 ps at their far loads.

The hold miss is on unchanged base logic, and the base met the same path
at +14.9 ps. The capture register's leaf buffer
(``clkbuf_leaf_13_issue_stage/compare_clk``) became 14.6 ps slower at FF.
The net that feeds it and eight other leaf buffers keeps its 9 loads, but
its wire grew from 17.0 to 24.6 fF::

    base   Net clknet_1_0__leaf_issue_stage/compare_clk  Wire capacitance: 17.0-17.0
    final  Net clknet_1_0__leaf_issue_stage/compare_clk  Wire capacitance: 24.6-24.6

The ECO removes every signal wire and routes the block again from a new
global route, clock nets included. This net came out longer than in the
base, and the subtree lost its hold margin with it.

Fix
~~~

The run above used one BUFx24 a net and is the flow of this record's
commit, with ``ECO_ROUNDS=0`` in ``final.mk`` (flavour round only). The
next commit splits every copied net with more than 16 loads into groups of
at most 16 nearby loads, in strips across x and then along y, each behind
its own BUFx12f at its centre. Up to the route, on the same base, this
gives 170 buffers in place of 61, and the largest group spans 30 x 20 um.
Setup (+2.0 ps) and hold (+8.0 ps) on estimates stay as they were, and the
loop reads +117.7 ps. Its effect on the routed slew and setup is judged
only after a route.

Not run
~~~~~~~

- The changed script was not routed, and sign-off was not run on it.
- No round of repair and reroute ran in the timing ECO stage.
- DRC, LVS and the rest of the full sign-off were not run on this
  database.
- The hold miss at FF has no fix yet. The clock nets need to keep their
  base routing through the ECO, or hold needs a repair after the route.

Third ECO run
-------------

The third run is the flow of 8ccb6ce: copied nets over 16 loads split into
groups of 16, each behind its own BUFx12f (``make slice-final-eco``, 4
threads, on the rebuilt base). Detailed routing ended with 0 markers. The
timing ECO stage read the routed database at -102.2 ps, and its flavour
round swapped 1,091 cells::

    ECO round0   setup  -102.2 ps (total -14696.5), hold  -12.2 ps (total  -266.6), limit misses 83
    ECO flavours setup    -4.8 ps (total    -60.8), hold  -10.5 ps (total  -215.8), limit misses 67, 2.0 min
    LOOP bank read to write mask: worst slack 81.8 ps at the slow corner, -13.2 ps against the 95 ps reserve

Sign-off (``--only timing,clocks,placement,goals,electrical,parasitics,frozen``,
run ``so_final_3``) passed placement, frozen, parasitics, corners,
exceptions, clocks, constraints and goals, and failed slack and
electrical::

    fail setup/func/SS: -0.004823 ns (at least 0), issue_stage/held[0]$_DFF_P_/QN to tile/rows[5].bits[3]$_SDFF_PP0_/D; 21 of 10839 endpoints miss, by 0.05549 ns in all
    fail hold/func/FF: -0.010463 ns (at least 0), merge/buffer/entries[1].stored[61]$_DFF_P_/QN to issue_stage/compare_data[253]$_DFF_P_/D; 17 of 10839 endpoints miss, by 0.1079 ns in all
    fail slew/func/SS: 47 pins over; worst configuration/eco_453_/A 0.358 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup at SS (sign-off)
     - -57.0 ps, 33 endpoints
     - -4.8 ps, 21 endpoints
   * - hold at FF (sign-off)
     - -6.8 ps, 14 endpoints
     - -10.5 ps, 17 endpoints
   * - loop, bank read to write mask
     - -3.6 ps
     - +81.8 ps (13.2 ps short of the reserve)
   * - slew misses at SS
     - 131 pins, worst 439 ps
     - 47 pins, worst 358 ps
   * - clock insertion against the base, SS / TT / FF
     -
     - +3.9 / +3.4 / +3.1 ps
   * - utilization (sign-off)
     - 61.70%
     - 61.91%

The grouping took most of the slew and setup miss away. The hold miss is on
the same base path as in the second run, where the ECO's new route of the
clock leaf nets made the capture side slower; it needs the clock nets kept
as routed in the base, or a hold stage after the route. The remaining slew
pins and the loop's 13.2 ps are the next items.

Fourth ECO run
--------------

The fourth run fixes the third run's misses at their causes (``make
slice-final-eco``, 4 threads, on the rebuilt base):

- Hold. The 17 endpoints were ``issue_stage/compare_data`` registers. The
  ECO had removed every wire and routed the block again, and
  ``clknet_1_0__leaf_issue_stage/compare_clk`` came back with 24.6 fF of
  wire against 17.0 fF, although its nine pins were unchanged, so the
  capture clock arrived 15.5 ps later at FF. A clock net now keeps the
  base's wires where its pins and their cells are as in the base (567 of
  576 nets).
- Slew and setup. The patch's nets were repaired against placement
  estimates with the flow's margin and came out up to 12% over the limit
  once routed. ``net8742``, new from that repair, put one BUFx24 in front
  of 85 loads. The touched nets are now repaired at a slew margin of 40%,
  with the untouched nets held.
- Loop. The reserve was set on estimates with 20 ps of margin (+117.7 ps
  estimated, +81.8 ps routed). The margin is now 40 ps.

The timing stage (``flow/lib/eco.tcl``) also gained steps that change only
flavours, each switched on from ``flow/depth_slice/final.mk``: cells on
loop paths under the reserve take SL, the drivers of nets over the slew
limit take SL, a path's own flops may change flavour, and the clock drivers
of registers that still miss hold may change flavour. With
``ECO_CLIP_SLACK`` a round is refused only for a slack that falls below
zero. The base's and the top's stages keep the plain rule and do not set
these switches. A run of the timing stage alone on the third run's route
(``so_final_4``, ``so_final_5``) closed setup and hold by clock skew and
left 35 slew pins on ``net8742``, so the route stage was run again::

    ECO clock nets: 567 of 576 keep the base's wires
    ECO routed: 0 router markers, 100.3 min
    ECO flavours setup     5.4 ps (total      0.0), hold    1.3 ps (total     0.0), limit misses 0, 2.0 min
    LOOP bank read to write mask: worst slack 105.1 ps at the slow corner, 10.1 ps against the 95 ps reserve
    clock insertion slow: base 267.3 ps, final 269.3 ps, +2.0 ps, within 10 ps

The whole sign-off (``so_final_full``) passed 28 checks and failed two::

    FAIL  clocks       8 of 10 items passed, 659 s
            fail slew/func/TT: 83.444 ps (at most 60), tile/retire_write[6]$_DFF_P_/CLK; 3 of 4976 pins over
    ERROR record       0 of 1 items passed, 0 s

The clock slew miss is on ``clknet_leaf_24_clk_regs``, one of the nine
clock nets that the patch changed: it drove 15 registers in the base and
now drives 33, because the patch's 18 bound registers of
``configuration`` joined it, spread over 32 um. The patch's registers need
a leaf of their own in ``final_eco.tcl``, which costs another route of the
stage (100 minutes) and was not run. The record error asks for the run's
row in ``runs/signoff.csv``, which ``so_final_rec`` (the same run with
``--record``) writes.

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - setup at SS (sign-off)
     - -4.8 ps, 21 endpoints
     - +5.6 ps
   * - hold at FF (sign-off)
     - -10.5 ps, 17 endpoints
     - +1.3 ps
   * - slew misses at SS
     - 47 pins, worst 0.358 ns
     - none (electrical PASS)
   * - clock slew at TT
     - not run
     - 3 pins at 83.4 ps (limit 60 ps)
   * - loop, bank read to write mask
     - +81.8 ps (13.2 ps short of the reserve)
     - +105.1 ps (10.1 ps over)
   * - clock insertion against the base, SS / TT / FF
     - +3.9 / +3.4 / +3.1 ps
     - +2.0 / +1.8 / +1.7 ps
   * - register arrival spread (ECO stage)
     - 49.2 ps
     - 44.4 ps
   * - utilization (sign-off)
     - 61.91%
     - 62.20%
   * - DRC, LVS, IR, mutants, frozen (sign-off)
     - not run
     - PASS

Fifth ECO run
-------------

The fifth run changes only the clock step for the new flops in
``final_eco.tcl`` (``make slice-final-eco``, 4 threads, on the rebuilt
base). In the fourth run every new flop joined its nearest leaf, and the 18
bound registers of ``configuration`` that joined
``clkbuf_leaf_24_clk_regs`` took it from 14 to 32 loads. The leaf's net was
routed again with them, and its base register ``tile/retire_write[6]``,
about 23 um east of the leaf, saw 83.4 ps of clock slew at TT.

Change
~~~~~~

- A leaf that its new flops would take past the tree's fullest leaf (24
  loads, in ``issue_stage/compare_clk``) keeps its base pins and wires. Its
  new flops get a copy of its buffer at their centre, on the same parent
  net.
- The other 15 new flops join six leaves as before, none past 20 loads.
- Before repair, the parents of the copies keep the base's extraction. In a
  trial up to the route with the parents estimated from placement, they
  read up to 200 ps of slew at the leaf inputs, and repair added 224 cells
  more than in the fourth run.

We also tried a cap of 24 loads a leaf without copies, up to the route. It
changed 11 leaves and put the far bound registers on leaves up to 22.3 um
away, which adds wire delay to those registers alone, so we kept the copies.

.. list-table::
   :header-rows: 1

   * - leaf
     - base loads
     - new flops
     - copy
   * - ``clkbuf_leaf_24_clk_regs``
     - 14
     - 18
     - ``eco_clkbuf_leaf_24_clk_regs``
   * - ``clkbuf_leaf_12_clk_regs``
     - 17
     - 11
     - ``eco_clkbuf_leaf_12_clk_regs``
   * - ``clkbuf_leaf_13_clk_regs``
     - 19
     - 7
     - ``eco_clkbuf_leaf_13_clk_regs``

Results
~~~~~~~

The stage routed clean. The two parent nets were routed again and grew by
about 11 and 15 um, to 206 and 214 um::

    ECO clock nets: 568 of 576 keep the base's wires
    ECO routed: 0 router markers, 99.0 min
    ECO round0   setup   -85.9 ps (total  -2996.2), hold  -18.0 ps (total  -189.4), limit misses 0
    ECO flavours setup     7.4 ps (total      0.0), hold    2.2 ps (total     0.0), limit misses 0, 2.5 min
    LOOP bank read to write mask: worst slack 96.1 ps at the slow corner, 1.1 ps against the 95 ps reserve
    clock insertion slow: base 267.3 ps, final 269.2 ps, +1.9 ps, within 10 ps

A run of the timing, clock, placement, goal, electrical, parasitic and
frozen checks (``so_final_6``) passed its 11 checks, and the whole sign-off
(``so_final_full2``) then passed::

    PASS  clocks       10 of 10 items passed, 680 s
            pass slew/func/TT: 43.053 ps (at most 60), tile/retire_write[6]$_DFF_P_/CLK; 0 of 4976 pins over
    SIGNOFF PASS depth_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - setup at SS (sign-off)
     - +5.6 ps
     - +8.4 ps
   * - hold at FF (sign-off)
     - +1.3 ps
     - +2.2 ps
   * - clock slew at TT (sign-off, limit 60 ps)
     - 83.4 ps, 3 pins over
     - 43.1 ps
   * - loop, bank read to write mask (reserve 95 ps)
     - +105.1 ps
     - +96.1 ps
   * - loop, bank read to forward register
     - +128.3 ps
     - +138.2 ps
   * - clock insertion against the base, SS / TT / FF
     - +2.0 / +1.8 / +1.7 ps
     - +1.9 / +1.9 / +2.0 ps
   * - register skew, SS / FF (``checks/clock_tree.py``, 47 ps)
     - 44.4 / 49.5 ps
     - 53.8 / 49.9 ps
   * - SLVT share
     - 12.4%
     - 14.4%
   * - utilization (sign-off)
     - 62.20%
     - 62.22%
   * - sign-off
     - FAIL (clocks, record)
     - PASS, 30 checks

Register skew
~~~~~~~~~~~~~

Once routed, each copy clocks its registers within 2.3 ps of the leaf it
copies (350.4 against 348.1 ps at SS for leaf 24, before the timing stage).
Before repair, though, the copies' inputs had no branch in the base's
extraction and read about 18 ps early. Repair therefore left the hold paths
into their registers alone, and eight of them missed hold at FF after the
route, worst ``issue_stage/held[68]`` to
``configuration/lower_bound[11]$_DFFE_PP_/SI`` at -18.0 ps. The timing
stage mended them by faster flavours on the ``clk_regs`` tree::

    ECO hold clock: eco_clkbuf_leaf_24_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold -18.0 to -14.9 ps
    ECO hold clock: clkbuf_1_0__f_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold -14.9 to -12.7 ps
    ECO hold clock: clkbuf_0_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold -12.7 to -11.9 ps
    ECO flavours: 1908 cells changed flavour or drive, 0 width changes undone, register spread 53.8 ps

That moved the whole ``clk_regs`` tree earlier against the other gated
trees, and the register skew at SS went from 44.4 to 53.8 ps. The next
change estimates the copies' parents on M5, where the tree is routed,
before repair. In a trial up to the route this read each copy within 2.4 ps
of its leaf and ``lower_bound[11]`` at -16.1 ps, and repair added 9 hold
buffers where this run added 1. It has not been routed.

The register skew above was read by the project's clock report before
its fix, when it took the late arrival for both edges (``runs/slice_route.rst``).
The fixed report reads 46.7 ps at SS and 44.2 ps at FF on this database,
within the 47 ps target, and the pending row was removed.

Not run
~~~~~~~

- The Makefile's clock report covers the base slice only, so
  ``checks/clock_tree.py`` ran by hand with that target's arguments.
- The geometry compare, the views' hand-off and the top's final ECO did not
  run on this database.

Rebuilt with views for both modes
---------------------------------

On a new machine the fifth run's ECO was made again from the rebuilt base
slice (``make slice-final-eco``, 4 threads, 12:10 to 13:49), with the flow of
commit 470ec2a. Its figures repeated: SLVT 5,375 of 37,391 cells (14.4%),
clock insertion +1.9, +1.9 and +2.0 ps at SS, TT and FF against the base,
and the routed database at 62.22% (``utilization.txt``, which fails its
58% bar as before). The views carry the scan model's arcs on ``scan_en``.
Sign-off with ``--record``, since the bench's ``bench_reload_cycles`` was
new (``signoff_slice_final``, 3 jobs)::

    figures: ... setup_slack_ns=0.008387 hold_slack_ns=0.002188 timed_endpoints=26903 ...
    SIGNOFF PASS depth_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the final slice's database (``build/verif_final``):

- scan shift: ``SCAN SHIFT PASS slice: 8 chains, 4976 flops, longest 665``
  (the base slice: 4,925 flops, longest 616)
- four-state reset: ``XPROP PASS`` on the synthesized and the layout netlist
- ``make scan-shift-cases`` on the final slice (chain 3 cut at its 100th
  flop, chain 5 bypassing its 200th) fails as it must:
  ``SCAN SHIFT FAIL slice-broken: 2 of 8 chains failed, 0 errors``
