Top clock tree and routing, base revision
=========================================

These runs took the placed top (placement run 7 and its successors) into the
clock tree and routing. The top's tree runs from ``clk`` on the notch wall
to the eight slices' clock pins, 78 clock gates and 194 ungated registers.

Slice views without a tree
--------------------------

The first tree was built against the views of the placed slice, whose clock
port drives the unbuffered clock net of 4,868 flops. Each slice's clock pin
then loaded the top's tree with 6.8 pF::

     3 1363.59  251.15  177.82  624.22 ^ max_length9801/Y (BUFx24_ASAP7_75t_SL)
               6787.02 2264.52 2888.74 ^ slice4/clk (depth_slice)

The tree builder answered with chains of up to 60 delay buffers on the
register tree, and insertion delays of 1.2 to 2.9 ns (skew 1.4 ns; 2.6 ns
with ``-no_insertion_delay``). Views from the slice with its own tree
(``4_cts``, estimated wires) give the clock pin one buffer's load and an
insertion delay of 343 to 385 ps at SS, which the top's tree now balances.

Hold repair
-----------

With those views the tree left setup at -445.0 ps (slice 7's scan inputs in
the functional mode, 76 endpoints) and 6,965 hold endpoints. Hold repair
stopped on the sum output of a half adder that the stock adder map put into
the ingress::

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'quad_ingress/_7096_/SN' is not connected to net 'quad_ingress/_2684_'.

For this pass only setup is repaired after the tree, and the repair after
global routing is off. Synthesis of the top without the adder map, as the
slice already does, is the fix to make before hold can be repaired.

Pin access
----------

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for slice0/clk (depth_slice).

The rows stood at 8.10 and 119.34 um, which left the slices' west-edge M4
pins 24 nm off the top's M4 tracks (48 nm pitch). The outline derivation
now puts the slice rows on a 2.16 um grid (rows and M4 tracks both), at
8.64 and 120.96 um, with a row channel of 6.21 um.

Run 9
-----

Placed again on the new rows, with slice views written from the slice's
``4_cts`` database with estimated wires (``flow/lib/views.tcl`` without a
SPEF), the top reads -133.5 ps at placement, every miss a scan port of
slices 6 and 7 in the functional mode; functional paths keep +8.3 ps, the
trunk +53.0 ps (slice 1), and the floorplan check passes.

The tree (``checks/clock_tree.py`` on ``4_cts``, SS, estimated wires)::

    clock_tree: depth_merge at slow: 4982 registers, insertion delay min 893.5, max 1191.8, mean 955.0 ps, skew 298.3 ps

The slices' clock pins arrive 323 to 411 ps ahead of the registers' mean,
which is their own tree's insertion delay, as intended. The register skew
of 298 ps and the port registers of the south band, up to 204 ps after the
mean, are not: the stock tree builder spreads the lane clock gates over the
560 um of the south band. After setup repair the tree leaves -397.6 ps
(``slice6/scan_in[0]``) and 92 failing endpoints.

Global routing of run 9 passed pin access and was still in its third round
of ten overflow iterations after about 70 minutes, each round ending by
dropping the non-default rule of more clock nets (GRT-0273). No final
overflow, detailed route, DRC count or IR drop exists for the top yet.

Run 10
------

Run 10 took the top from synthesis again, with four changes (flow
5afe9a1 and after):

- Synthesis maps no adder cells, as in the slice, and repair after the tree
  covers hold too, with the platform's delay cells let in.
- Slice views from the routed slice of the first pass, written without
  driving cells, in ``build/depth_merge/slice_views_route1``. The routed
  slice of the second pass has the same LEF.
- Each clock gate whose registers arrive more than 15 ps before the
  register mean gets a chain of buffers at its clock pin.
- The global route no longer halves M7 over the slices, runs its rounds
  once, and goes on to detailed routing with what overflow is left.

Placement
~~~~~~~~~

Setup read -249.5 ps, all of it on the scan ports of slices 6 and 7 in the
functional mode, and hold -19.7 ps with ideal clocks. The floorplan check
failed for the first time since run 5::

    floorplan FAIL: 2 cells of reload_fanout lie outside its band
    floorplan FAIL: 59 cells of writeback_collect lie outside its band

These 61 cells sit in the west margin beside slice 0, between 5 and 20 um
from the south edge, where the south band's lane logic meets its output
pins.

Clock tree
~~~~~~~~~~

With the stock tree, the registers behind the lane clock gates of the south
band arrived about 100 ps (FF) before the others, which made 4,190 hold
misses before repair. A trial of ``-balance_levels`` changed nothing, and
``-no_insertion_delay`` halved the misses but lost 190 ps of setup. The
gate delays then gave::

    clock: 24 of 78 gates delayed by 49 buffers, register mean 918.6 ps, largest remaining offset -11.9 ps

Hold repair still found 7,507 endpoints and inserted 6,691 buffers. Several
of them landed on input paths that also have to meet setup. After repair
the tree reads (SS setup, FF hold, estimated wires)::

    SUMMARY slow max worst slack -547.4 ps, total negative slack -51984.4 ps
    SUMMARY fast min worst slack -121.0 ps, total negative slack -4019.1 ps

The worst setup paths are the scan ports of slices 6 and 7 (-547 ps), and
the ingress's ``fits`` and ``head_select1`` registers (-488 ps), whose input
paths from ``quad1_data`` now carry three ``HB4xp67`` delay cells from hold
repair::

     2    3.2   73.9  134.2 1620.4 v hold15845/Y (HB4xp67_ASAP7_75t_R)
     6   10.1  180.9  211.8 1832.2 v hold15032/Y (HB4xp67_ASAP7_75t_R)

An input's minimum delay is 0% of the period, measured from the register
mean, while the ingress registers sit behind their clock gates up to 60 ps
after it at FF. Hold repair filled that gap on paths with no setup margin
left. The input ports' hold budget and the ingress gates' own delay need a
second look before the tree is built again.

Global route
~~~~~~~~~~~~

On run 10's tree, 30 rounds left 7,635 overflow, and the flow's reroute
after power recovery then stopped on it (GRT-0116), because that call has
no ``-allow_congestion``. 6,706 of the 7,635 lie in one corner, the first
25 um from the west edge and 20 um from the south edge, among the
``writeback_collect`` cells that the floorplan check flagged, the reload
words and the south column buffers. The rest of the die is used to 12 to 35%
on every layer. The route now runs ten rounds, and the incremental calls
also allow congestion.

The project's clock report on run 10's tree (``checks/clock_tree.py``, SS,
estimated wires)::

    clock_tree: depth_merge at slow: 4982 registers, insertion delay min 947.2, max 1220.4, mean 981.2 ps, skew 273.2 ps

The slices' clock pins arrive 320 to 418 ps before the register mean, which
is about their own trees' insertion delay. The skew is still 273.2 ps, and
396 port registers lie more than 30 ps from the mean, up to +230.3 ps at
``writeback_collect/out_valid``. The gate delays therefore moved the lane
registers' mean but left their spread.

A first reading of the same database gave a mean of 698.6 ps. The
resistance script of the top needs ``PLATFORM_DIR``, which that session
lacked, and the script took the Tcl error as text and went on with the
kit's bare layer values. It now stops on any Tcl error, and
``make clock-report-cases`` shows it failing on a resistance script that
does not exist. OpenSTA's ``mean_clock_arrival`` reads 920.1 ps on the same
tree, since it takes the late arrival where the script takes the midpoint.

The route of ten rounds left 13,128 overflow, 10,100 of it in that corner
(flow SDC on global-route parasitics: -834 ps). The corner holds lane 0's
word flops of both south band units, which belong under slice 0, and 298
``HB4xp67`` hold cells with them::

    ('writeback_collect', 'SDFHx1') 296
    ('hold#', 'HB4xp6') 248
    ('reload_fanout', 'SDFHx1') 102
    ('writeback_collect', 'HB4xp6') 50

The south band is 8.64 um tall, so the hold cells that the lane skew calls
for have nowhere else to go. Detailed routing was started on this route and
ended its first pass with 206,858 violations, spread over the whole die
rather than the corner alone::

    Completing 50% with 68608 violations.
    Completing 100% with 199639 violations.
    [INFO DRT-0199]   Number of violations = 206858.

We stopped it there, since it could not converge in the time left. The
next run must first bring the lane registers to the register mean, so
that hold repair needs few cells in the band, and route globally without
overflow before detailed routing starts. The route's violation types were
not read.

Not run on the top: detailed routing to the end, GDS, the whole sign-off,
IR drop, flat timing on final netlists, and the scan shift and four-state
simulations on a final database.

Run 11
------

Run 11 took the top from synthesis again (RTL 3835372) on the second-pass
slice views, with three changes made from run 10's reports:

- The south band's logic term is taken over the four lane columns that it
  fills, since the three western columns carry two lanes each. The band is
  10.8 um and the outline 636.12 x 289.17 um (``flow/depth_merge/outline.py``).
- The tree is built with ``-obstruction_aware``. Without it the tree
  builder put buffers over the slices, beyond the legalizer's reach.
- After the tree, ``flow/depth_merge/balance.tcl`` hangs the 18 ungated
  leaves from the nearest gate's clock input, removes the register tree
  left behind, and puts buffer chains at every gate and leaf so that each
  group reaches the latest one. Each slice's clock pin is then set from its
  worst hold slacks into and out of it at FF, within its setup slack at SS.

Placement
~~~~~~~~~

The floorplan check passes again, with the south band at 10.80 um. Setup
reads -222.5 ps (TNS -1.59 ns), every miss a scan port of slices 6 and 7 in
the functional mode. The trunk paths into the slices keep +79.6 ps
(slice 0) to +264.5 ps.

Clock tree
~~~~~~~~~~

A trial on run 11's placement gave these register arrivals (SS, estimated
wires, the flow's clock wire on M5)::

    SPREAD stock slow: 4982 regs, min 862.8 p5 867.0 p50 918.6 p95 971.8 max 1214.3
    SPREAD balanced slow: 4982 regs, min 1030.6 p5 1059.5 p50 1081.7 p95 1094.0 max 1102.1
    SPREAD balanced fast: 4982 regs, min 650.1 p5 651.4 p50 671.7 p95 685.0 max 747.4

In the flow the balance took 795 buffers. The slices came to these slacks
(FF hold out of and into each slice, SS setup out of it)::

    clock balance: slice0 9 buffers, clock pin +118.8 ps at FF, hold out -115.9 to -4.6 ps, in 176.6 to 49.2 ps, setup out 333.7 to 54.7 ps
    clock balance: slice6 12 buffers, clock pin +150.3 ps at FF, hold out -177.8 to -36.9 ps, in 179.5 to 19.6 ps, setup out 391.0 to 35.8 ps

After repair, the project's clock report on ``4_cts`` with each slice's
register latency (261.8 ps SS, 174.1 ps FF, from its views) reads::

    clock_tree: depth_merge at slow: 4982 registers, insertion delay min 1096.3, max 1260.0, mean 1170.4 ps, skew 163.7 ps
    clock_tree: depth_merge at fast: 4982 registers, insertion delay min 695.9, max 794.3, mean 719.8 ps, skew 98.4 ps

The slices' registers lie -60.5 to +114.5 ps from the register mean at SS
and -1.5 to +70.1 ps at FF, against -415 ps on run 10. Buffer chains scale
about 0.55 from SS to FF while the tree's long wires scale about 0.85, so
one chain cannot balance both corners.

Hold repair still inserted 6,709 buffers and left -80.6 ps. Most are not
caused by skew. An input's minimum delay counts from the register nearest
the mean, and with 5% derates on both clock paths and no common-path credit
for that reference, an input at FF needs about 65 ps of delay on a 680 ps
tree. The quad inputs took 2,930 hold cells (about 3.5 per pin) and the
south band's inputs 780, and on paths with logic these cells cost setup at
SS: ``quad_ingress/fits`` and ``head_select`` miss by up to 290 ps. The cure
is a shorter tree, which the stock builder does not give here: it balances
the quad registers beside the root against the far south band with 20 delay
buffers.

Global route
~~~~~~~~~~~~

Overflow fell from 13,128 to 6,564, and the south-west corner is clear.
About 6,400 of it is in one spot, x 350 to 381 um and y 250 to 289 um, the
north end of the wall strip, where the 838 quad pins stood on every second
M4 track over the wall's upper 80 um with their hold cells::

    M2             1975068        666462           33.74%             6 /  1 / 2065
    M4             1839967        450315           24.47%             7 /  2 / 1676
    M6             1455183        160810           11.05%             5 /  1 / 1418
    Total         12954709       2710375           20.92%            21 / 17 / 6564

The horizontal layers carry 5,159 of it. Run 12 places the quad pins on
every third track, down to the clock pins, and is otherwise the same.
Detailed routing of run 11 was started on this route.

Run 12
~~~~~~

Run 12 was run 11 with the quad pins on every third M4 track, from the top
of the wall down to the clock pins (0.144 um pitch, 121 um). Its global
route left more overflow, 9,631, in the same spot::

    (350, 250) 4471
    (350, 275) 3683
    (375, 250) 1334

So the pins' spacing is not the cause. The spot is where the quad inputs
enter from the east and the trunk from ``quad_ingress`` turns west into the
north band and south into the wall strip: about 1,700 horizontal wires
(838 inputs and about 860 trunk wires) cross the 40 um at the strip's north end, where the band widths allowed for
the trunk alone. The pins went back to every second track, and run 11 went
on to detailed routing.

Run 12 also showed the hold cost again: 6,483 hold buffers, and setup
-417.5 ps at ``slice7/scan_in[3]`` after the tree.

Run 11 detailed route
~~~~~~~~~~~~~~~~~~~~~

The route is capped at iteration 2 (``DETAILED_ROUTE_END_ITERATION``), on 14
threads. The first pass took 34 minutes and ended with 154,478 violations,
against 206,858 on run 10::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4023      0   4094      0    607      0    524      0
    EOL                  0   3498      0   4122      0   2688      0   1535      0    370      0    186
    Metal Spacing       82   3153      0   5463      0   1843      0   2319      0   1612      0    200
    Short                0  17121   1802  13110    480  10352    657   3958    192   2553    152    631
    eolKeepOut           0  15084      0  13527      0  18722      0   8758      0   2406      0    585

Iteration 1 left 146,400. At this rate the route does not converge within a
session, and the count is spread over the lower layers rather than held in
the overflow spot alone: 898 violations at 10% of the first pass, 38,315 at
20%. Where the rest lie has not been mapped yet; the router's report
``5_route_drc.rpt`` holds them.

Iteration 2 ended with 153,035 violations after 65 minutes in all. The
flow's final report then stopped before writing the DEF::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

and the GDS merge found no ``6_final.def``. Run 11 therefore has
``6_final.odb`` but no GDS, and no sign-off run, IR drop, flat timing or
final-database simulations.

Run 11 finish and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is an L, and the database keeps the notch as system-reserved
obstructions on every layer. The flow's final report deletes every
obstruction before it writes the DEF, and the database refused to delete
those. ``flow/depth_merge/final.tcl`` now skips them, and the finish wrote
``6_final.def``, the SPEF and the GDS (10 minutes on 8 threads). The flow's
own drop analysis read 19.4% worst and 0.07% on average, the first sign of
the rail fault below.

The whole sign-off run (``signoff run signoff/depth_merge.toml -j 8``, 76
minutes, 44 of them in drc) ended FAIL: 20 checks passed, and crossings,
routing, ir, drc, lvs, slack, clocks, electrical and record failed. The
excerpt is ``runs/excerpts/top_run11_signoff.txt``. By cause:

- Routing in the ingress and reorder boxes (x 300 to 381 um, y 225 to
  289 um). The router's violations stood almost all there, and sign-off
  found 385 shorts (VDD to VSS among them), 38 failing routing rules and
  22 failing drc rules in the same place. The detours there give the worst
  setup, -969.9 ps at SS from ``quad0_data[175]`` to
  ``quad_ingress/head_data0[175]``, and slews up to 1.47 ns.
- Supply rails. Drop read 110.6% on VDD at (228.8, 229.8) um and 72.3% on
  VSS at (267.1, 10.3) um. Every terminal below 0.68 V lay on the first rail
  outside a slice: y 229.77 over the upper slices, y 117.45 in the row
  channel and y 10.26 under the lower slices. The slices' grid had the same
  halo as the rows (0.54 um), so that rail lay on the halo's edge and got
  no vias to M7; it was fed only from its far end. The halo is now one row
  (``flow/depth_merge/pdn.tcl``). On the floorplan of run 14 the rail at
  y 229.77 has 181 VDD vias (36 before) and the one at y 10.26 has 306 VSS
  vias (66). Away from those rails the slices' supply pins read 0.670 to
  0.684 V, 2.3 to 4.3% against the top's 1.5%.
- Clock. Port skew 198.3 ps at SS, 113.4 ps at FF; the reset synchronizer
  is clocked about 200 ps after the mean. Removal from ``rst_n`` misses by
  163.0 ps and hold by up to 154.3 ps at SS.
- Crossings. The slice ties ``cmd_credit[1]`` low (one skid entry freed a
  cycle), so its view has no arc on the pin, and sign-off took it as
  asynchronous into ``quad_ingress``. It is now listed as a static crossing,
  and ``signoff run --only crossings`` passes 5 of 5 on this run.
- Record: ``runs/signoff.csv`` has no top row yet.

Equivalence, RTL comparison, gate simulation, bench, coverage, mutants,
grid, macros, placement, parasitics, power, corners and the SDC checks
passed. Every miss is in ``signoff/pending``.

Project checks on the final databases:

- Flat timing (``make flat-timing`` with both levels' sign-off runs,
  ``runs/excerpts/top_run11_flat.txt``): func SS setup -982.4 ps (22,427
  endpoints), hold -156.2 ps; func FF setup -381.2 ps, hold -115.0 ps
  (1,721 endpoints); scan mode setup met, hold -156.2 ps at SS. Inside the
  slices the flat setup is -44.9 ps at SS and the hold -14.3 ps at FF
  (bank write data).
- Scan shift on the final netlists: PASS, 72 chains, 43,948 flops, longest
  623.
- Four-state simulation of the top's synthesized netlist: PASS, 6 control
  outputs known in all 113 samples after reset.
- SLVT share of ``6_final``: 13.6% (4,776 of 35,214 cells), PASS.

The routed picture is ``doc/images/depth_merge_routed.png``.

Run 13
~~~~~~

Run 13 is run 11 from global placement with one change: the ingress box
holds its cells at 30% and the reorder box at 35%, instead of 50%
(``flow/depth_merge/place.tcl``), so that the tree's hold and balance
buffers find room there. The boxes came to 45.3 x 68.5 um and
46.3 x 56.9 um. The balance took 698 buffers and hold repair 6,542.

Global route overflow fell from 6,564 to 1,040, the rest at the strip's
north-east corner (x 350 to 400 um, y 275 to 289 um) and along the south
edge near x 325 um::

    M2             1975193        618377           31.31%             4 /  0 / 150
    M3             2335244        550734           23.58%             0 /  5 / 344
    M4             1839967        440959           23.97%             3 /  1 / 106
    M5             1686539        236475           14.02%             1 /  4 / 228
    Total         12954834       2558207           19.75%            12 / 14 / 1040

Setup after the tree was -392.2 ps, still at ``slice7/scan_in[3]``.
Detailed routing (7 threads, capped at iteration 2) ended its first pass at
57,512 violations, against 154,478 on run 11.
Iteration 1 ended at 39,579 and iteration 2 at 39,670; the violations no
longer fall, and run 14 was routed next.

Run 14
~~~~~~

Run 14 is run 13 from the floorplan with the slices' grid halo at one row
(``flow/depth_merge/pdn.tcl``), so it is the first run of the flow as it
now stands. Global placement ran again from the start, so the reorder box
took 7,404 cells (7,213 in run 13). After the tree, setup read -334.8 ps
(``slice7/scan_in[0]``), with 709 balance buffers and 6,984 hold buffers.
Global route left an overflow of 5, all on M6::

    M2             1975158        559419           28.32%             0 /  0 /  0
    M4             1839892        473835           25.75%             0 /  0 /  0
    M6             1455044        154446           10.61%             1 /  0 /  5
    Total         12953994       2480359           19.15%             1 /  0 /  5

This is the first top placement that comes near a clean global route, and
its detailed route is run without the iteration cap.

The first detailed pass of run 14 (8 threads, 73 minutes) ended at 42,221
violations, against 57,512 on run 13 and 154,478 on run 11, although global
route left almost no overflow. So the rest is local crowding, most likely in
the ingress box beside the quad pins as before, and not a lack of tracks
between the boxes. Iteration 1 was running at the end of the session; where
the violations lie has not been mapped.

Run 15
~~~~~~

Run 15 rebuilt the top from synthesis on a new machine, with the
second-pass slice rebuilt at 8 threads (its sign-off run
``signoff_slice_base`` reproduced every figure of ``signoff_slice3``) and
with the scan ports gated by ``test_mode``. It is otherwise the flow of run
14: the stock tree with its balance chains. At placement the worst paths
were still the scan ports of slices 6 and 7, because the flow SDC then timed
them at the functional period (-180.9 ps). The tree took 551 balance
buffers in 95 groups (group means 987.7 to 1,044.7 ps at SS) and 7,015 hold
buffers. Global route left an overflow of 1, on M6::

    M6             1455044        139547            9.59%             1 /  0 /  1
    Total         12953993       2442468           18.85%             1 /  0 /  1

The first detailed pass (6 threads, uncapped, a DRC report every
iteration) ended at 29,803 violations (run 14: 42,221).

Designed tree, trial on run 15's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock tree and its balance chains were replaced by the project's own
tree (``flow/depth_merge/trunk.tcl``, derived in the plan's Top clock tree
section), and the top's chains were stitched again by clock leaf after the
tree. The flow SDC no longer repairs setup on the scan ports. The clock
stage was run on run 15's ``3_place.odb`` in ``build/depth_merge/clk2``
(4 threads, 5 minutes). The project's clock report
(``make top-clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (stock tree)
     - designed tree
   * - mean register insertion, SS / TT / FF
     - 1.16 ns at SS
     - 661.9 / 527.3 / 451.1 ps
   * - register skew, SS / TT / FF
     - 163.7 ps / not run / 98.4 ps
     - 41.1 / 39.0 / 40.2 ps
   * - port registers from the mean, worst at SS
     - 2,359 of 2,885 beyond 47.15 ps
     - -18.7 ps
   * - slice pins (with the slice's own latency) from the mean at SS
     - -60.5 to +114.5 ps
     - -30.2 to -21.2 ps
   * - verdict at SS, TT and FF
     - FAIL
     - PASS

Restitching raised the shift pairs that share a clock leaf from 1,565 to
4,678 of 4,972 (78 still cross between gates), and the hold cells after
repair fell to 4,192 (run 15: 6,599). With ``func.sdc`` on estimated wires
after repair (``flow/depth_merge/report.tcl``)::

    SUMMARY slow setup worst slack -27.0 ps, total negative slack -116.6 ps
    SUMMARY fast hold worst slack -3.5 ps, total negative slack -51.8 ps

The worst setup paths end at ``quad_ingress/fits`` and ``pass_reorder``
read pointers. The clock pins of slices 2 and 4 see 145.5 ps of slew at TT
(limit 60 ps), since their pins stand 128 um from the nearest row, and this
is open. The clock report reads the late arrival for both its early and its
late figure (the timing interface returned one value for both), so its
figures lie about 7% above the midway arrival that sign-off takes; this is
a known weakness of ``checks/clock_tree.py``.

Top grid estimate
~~~~~~~~~~~~~~~~~

The grid was resized for the top's 0.8% share (plan, section Top grid) and
estimated with ``analyze_power_grid`` on the floorplan, with sign-off's
feed points and 46 mW per slice. Sign-off's ir check needs the routed
database and has not run on it.

.. list-table::
   :header-rows: 1

   * - grid
     - slice pins VDD / VSS
     - band rails VDD / VSS
   * - run 15 grid
     - 4.25% / 5.26%
     - 2.53% / 3.89%
   * - new grid
     - 0.95% / 0.94%
     - 0.74% / 0.73%

The tool draws a slice's current at the centre of each of its 20 pin
rectangles per net, and with the current spread along the pin straps the
same grid reads 0.21% and 0.16%, so the rest depends on how the slice's
abstract presents its supply pins. The deck has not run on the new arrays.

Runs 16 to 18: the grid and the scan-port false paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 took the flow of aaca8ac from synthesis: the designed tree, the new
grid, and the scan-port setup false paths in the flow SDC. Its tree passed
the clock report at SS, TT and FF again (port registers within +20.3,
+23.8 and +25.2 ps of the mean), but global route left an overflow of
1,380, where the same tree on run 15's placement had left 2::

    M2             1975234        616006           31.19%             3 /  0 / 245
    M4             1839575        541826           29.45%             3 /  0 / 233
    M6             1449917        226673           15.63%             3 /  0 / 895
    Total         12974527       2762186           21.29%            11 /  2 / 1380

The overflow lay in the south band and over slices 2 to 6 (755 of 1,195
markers with no capacity at all, on reload and writeback lane nets), and
setup at global route read -564.8 ps. Two runs of one change each then
isolated the cause:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - false paths at placement
     - overflow
   * - 16
     - new
     - yes
     - 1,380
   * - 17
     - old
     - yes
     - 1,164
   * - 18
     - old
     - no (after the tree only)
     - 2

So the false paths, not the grid, crowded the south band. With the scan
ports free of setup, timing-driven placement and repair handle the lanes
differently; how exactly is not yet understood. The flow now reads the false
paths only in the tree stage's repair (``constraints/depth_merge/flow_tree.sdc``),
as run 18 did. Run 19 is that flow with the new grid.

Run 19
~~~~~~

Run 19 is the flow of 170b48b from the floorplan, on run 15's synthesis:
the designed tree, the new grid, and the false paths read after the tree
only. Global route left an overflow of 8::

    M4             1839575        482469           26.23%             1 /  0 /  3
    M5             1682955        234836           13.95%             1 /  0 /  2
    M6             1449917        142578            9.83%             1 /  0 /  3
    Total         12974500       2474048           19.07%             3 /  0 /  8

Setup at global route reads -353.1 ps on the flow SDC (run 14: -771.6 ps),
from ``slice0`` into the ``pass_reorder`` mask entries, and the hold cells
number 3,891. The clock report misses its own limits narrowly on this
placement: register skew 52.5, 49.6 and 49.5 ps at SS, TT and FF against
47 ps, and 11 to 17 ``pass_reorder`` port registers at +31.5 to +34.3 ps
from the mean against 30 ps (sign-off's own limit is 47.15 ps). The tree's
rounds were tuned on run 15's placement, where the same script passed, so
the north taps that feed ``pass_reorder`` need another round on each new
placement. Detailed routing has not run.

Run 20
~~~~~~

Run 20 is the flow of 23ae6ef from synthesis, with the views of the
slice's fourth pass after its first ECO round (``slice_views_pass4``, latency
267.1, 207.5 and 173.4 ps at SS, TT and FF). Two changes follow from run 19.

Each unit box is now filled by its cells' spread, stretched as well as
shrunk. On run 19 the reorder cells kept a narrow spread in y, and the
25 um tile at x 300, y 250 um held 73% of its area in cells after global
route, where run 15 left 8,592 router violations. On run 20 the same tile
holds 50% and its neighbours 18 to 39%::

    [INFO FLW-0005] reorder: 7378 cells, 947 um2 into 47.5 x 56.9 um, scaled by 0.33 x 1.36

The worst path at global route of the first run 20 build went from the
column buffer above slice 1 to the reorder box, 215 um with no repeater::

     7   59.23   56.60   58.82 1026.91 ^ column0_north_849/Y (BUFx4_ASAP7_75t_SL)
               1012.82  337.62 1364.53 ^ pass_reorder/_08774_/C (AND4x2_ASAP7_75t_SL)

The estimate takes M4 to M7 at about 60 ps for that wire, but global route
puts band nets on M2 and M3 too. The tree stage now runs ``repair_design
-max_wire_length 100`` before timing repair, which put 5,944 repeaters on
3,527 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - register skew, SS / TT / FF (project's clock report)
     - 52.5 / 49.6 / 49.5 ps
     - 37.6 / 39.9 / 39.7 ps, PASS at every corner
   * - worst port register from the mean
     - +34.3 ps
     - +24.7 ps
   * - global route overflow
     - 8
     - 13 (M4 2, M6 7)
   * - setup at global route, flow SDC
     - -353.1 ps
     - -230.7 ps (``test_mode`` into ``slice2``, a port that the mode SDCs
       hold constant); -35.7 ps on the next, ``slice0`` into ``pass_reorder``
   * - hold after the tree's repair, FF
     - not recorded
     - -45.9 ps at ``quad_ingress/skid_data1[0]``, TNS -135.9 ps

The hold miss at the quad inputs comes from the port budget's reference
register, which is clocked 56 ps before the mean at FF (398 against 454 ps),
while the ingress registers stand 15 ps after it. Detailed routing runs
uncapped on 8 threads.

Its detailed route ran uncapped on 8 threads::

    [INFO DRT-0199]   Number of violations = 33937.    first pass, 29.5 min
    [INFO DRT-0199]   Number of violations = 15550.    iteration 1, 35.1 min
    [INFO DRT-0199]   Number of violations = 15917.    iteration 2, 12.2 min
    [INFO DRT-0199]   Number of violations = 7436.     iteration 3

Run 15 had 29,803 and 16,910 after its first two passes. In iteration 4,
at 6,313 violations and 60%, the kernel's out-of-memory killer stopped the
router (24.5 GB), because two slice ECO runs held another 25 GB of the
machine's 47 GB::

    Out of memory: Killed process 11628 (openroad.bin) total-vm:25102888kB, anon-rss:24537784kB

The router writes its violation report only every fifth iteration, so no
map of run 20 exists. The top's detailed route needs the machine to itself,
or at least 26 GB.

The route was started again from the same global route on 10 threads
(``5_route_drc.rpt-5.rpt`` is the router's own report after iteration 5)::

    [INFO DRT-0199]   Number of violations = 33937.    first pass
    [INFO DRT-0199]   Number of violations = 15550.    iteration 1
    [INFO DRT-0199]   Number of violations = 15917.    iteration 2
    [INFO DRT-0199]   Number of violations = 7436.     iteration 3
    [INFO DRT-0199]   Number of violations = 5473.     iteration 4
    [INFO DRT-0199]   Number of violations = 4508.     iteration 5
    [INFO DRT-0199]   Number of violations = 4024.     iteration 6
    [INFO DRT-0199]   Number of violations = 3764.     iteration 7

Each iteration took about 6 minutes at 20 to 25 GB. The map of iteration 5
(``flow/drc_map.py`` on the router's report) puts almost all markers in
two 25 um tiles::

    type:  EolKeepOut 1929, Short 1317, Metal Spacing 462, others 800
    layer: M3 1326, M2 1177, M4 1107, others 898
    tile x 300 y 225: 2172
    tile x 300 y 250: 1848

Both tiles lie in the ``pass_reorder`` box. Its 4,715 cells fill the tiles
to 45.8% only, but mostly with NAND2x1 and AO32x1, so they hold 12.7 signal
pins per um2, against 6.1 in the next tile to the west. The router's
markers are end-of-line keep-outs and shorts on M2 to M4 between the pins'
access wires, so the cause is pin density, not utilization. The machine was
replaced during iteration 8 and the run's databases were lost.

Run 21
------

Run 21 is run 20 with the reorder box's share of its area at 0.25 in place
of 0.35 (``flow/depth_merge/place.tcl``), which lengthens the box westward
by 40% and brings its pin density near the neighbouring tiles'. The whole
top and the slice were rebuilt from synthesis on the new machine, on 8
threads at every stage.

Run 21 also carried a trial RTL change, not kept: ``writeback_collect``'s
output register loaded through a data enable on the free clock in place of
its clock gate (review rows R44 and R45)::

    -    clock_gate out_gate (.clk (clk), .enable (pop), .test_enable (scan_en), .gated_clk (out_clock));
    -    always_ff @(posedge out_clock) begin
    -      out_word <= head_word;
    +    always_ff @(posedge clk) begin
    +      if (pop)
    +        out_word <= head_word;
         end

Run 20 had missed setup by 122 ps from ``writeback_ready`` through ``pop``
to the gates' enables, whose clock pins stand 182 ps ahead of the register
mean. With the data enable, the tree's repair (flow SDC, estimated wires)
ends at::

    final |  0 |  314 |  18 |  16 |  32 |  +0.0% |  -97.901 |  -706.7 |  -32121.7 |  572 | writeback_collect/lane\[7\].out_word\[34\]$_DFFE_PP_/D

The worst slack moved by 24 ps only, and 512 endpoints now miss in place of
8, because ``pop`` has to reach 64 mux selects in each of the eight lanes
along the 550 um south band. The review of the change found the same from
the lane-local cost alone, so the RTL stays as it was. The rest of run 21
is the reorder box's change and is read for routing only.

The project's clock report on run 21's tree passes at every corner::

    clock_tree: depth_merge at slow: 4982 registers, insertion delay min 651.0, max 687.6, mean 666.1 ps, skew 36.6 ps
    clock_tree: slow: 2883 port registers, arrival 651.0 to 687.6 ps, worst +21.5 ps from the mean at quad_ingress/head_select0\[4\]$_SDFF_PN0_
    clock_tree: depth_merge at typ: 4982 registers, insertion delay min 520.1, max 554.9, mean 531.5 ps, skew 34.8 ps
    clock_tree: depth_merge at fast: 4982 registers, insertion delay min 443.7, max 478.5, mean 455.3 ps, skew 34.8 ps

The slices' clock pins stand 20.0 to 29.0 ps ahead of the register mean at
SS and 7.4 to 17.7 ps at FF. Placement put 7,475 reorder cells (959 um2)
into a box of 67.3 x 56.9 um. Global routing ended with an overflow of 36
(M2 6, M4 14, M6 16), against 13 in run 20, and detailed routing was
started on it, uncapped on 8 threads::

    [INFO DRT-0199]   Number of violations = 31291.    first pass
    [INFO DRT-0199]   Number of violations = 10555.    iteration 1
    [INFO DRT-0199]   Number of violations = 9854.     iteration 2
    [INFO DRT-0199]   Number of violations = 2221.     iteration 3
    [INFO DRT-0199]   Number of violations = 1236.     iteration 4
    [INFO DRT-0199]   Number of violations = 947.      iteration 5
    [INFO DRT-0199]   Number of violations = 805.      iteration 6
    [INFO DRT-0199]   Number of violations = 758.      iteration 7
    [INFO DRT-0199]   Number of violations = 700.      iteration 8
    [INFO DRT-0199]   Number of violations = 662.      iteration 9

Each iteration took about 5 minutes at 20 to 22 GB. The map of iteration 5
(``runs/excerpts/top_run21_drc_map.txt``) shows the reorder box cleared:
its two tiles hold 67 and 63 markers, against 1,848 and 2,172 in run 20.
The largest group now lies at the south edge::

    by 25 um tile (lower-left corner in um):
      x    200  y     0  433
      x     25  y     0  180
      x    300  y   250  67
      x    300  y   225  63

The 433 markers of the first tile stand within x = 204 to 208 um and
y = 0 to 7 um, M2 to M4 spacing and end-of-line rules, with VDD and VSS
among the nets of 85 of them. That tile is filled to 14% only, with 2.8
signal pins per um2 (``writeback_collect`` and ``reload_fanout``), so its
cause is not cell density. The spot lies under two of the south band's M7
strap stubs (VSS at x = 206.128 um, VDD at 207.216 um, from y = 0 to
10 um), whose via stacks drop to the M2 rails through M3 to M6, among the
M5 pins of ``reload_data`` and ``writeback_data`` at a pitch of 0.336 um
(``reload_data[241]`` at 207.216 um sits right under the VDD stub). The
second tile is the same: 174 of its 180 markers stand at x = 33 to 34 um,
under the stubs at 33.328 and 34.416 um. The stubs at 44.1 and 45.2 um
also stand over pins (``reload_data[51]``, ``writeback_data[50]``) and
have only 2 markers, so the overlap is the leading suspect but does not
explain the spots alone; the wires that reach those pins from the lanes
are to be compared next. Keeping the south edge's pins out from under the
stubs is a pin change that needs a review first.

Run 22
------

Run 22 is the committed flow and RTL of e251d42 from synthesis, in a build
of its own (8 threads), with the rebuilt slice's views. Global placement
did not converge: its overflow swung between 0.2 and 0.6 from iteration
1,000 on, and the placer stopped at iteration 4,410::

    [INFO GPL-1012] Total routability artificial inflation: 2563.12 (+77.13%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run 21, whose only netlist difference is the trial data enable, converged
by iteration 2,022 (overflow 0.191), and run 20, on the same RTL with the
views of the fourth pass, converged too. The placer's divergence on this
netlist is not yet understood, so run 22 has no placement and the top has
no routed database on the committed RTL.

Run 23
------

Run 23 starts from run 22's floorplan, in three builds of 8 threads each,
to separate two changes.

The placer's routability mode is off (``GPL_ROUTABILITY_DRIVEN = 0``).
Over 12 to 15 rounds it had lowered its own overflow estimate only from
11,000 to 7,400, since the congestion lies over the slices and in the
channels, and ``place.tcl`` rescales each unit's spread into its box
afterwards. Its late rounds inflated the band cells by 72 to 77%, and run 22
diverged there. Build 23b kept the mode with a target of 1.25 for its
congestion metric, which ended it after 7 rounds. Both converged:

.. list-table::
   :header-rows: 1

   * - figure
     - 23a, routability off
     - 23b, routability to 1.25
   * - global placement
     - 409 iterations, 2.5 min
     - 1,086 iterations, 4.2 min
   * - setup at placement (flow SDC, SS)
     - -256.3 ps
     - -240.2 ps
   * - global route overflow
     - 7 (M6 7)
     - 7 (M4 1, M6 6)
   * - global route wirelength
     - 1,420,786 um
     - 1,459,305 um

Run 21 had an overflow of 36, so routability off is kept.

The second change is in the tree. Every register was reached through a tap,
its clock gate, a gate buffer and a leaf buffer, so a gate's clock pin led
its registers by three stages, 182 ps at SS. The port budgets count from the
registers' mean arrival, so ``writeback_ready`` through ``pop`` missed setup
at the output gates' enables. In build 23a every gate of at most 64
registers took the leaf buffer's place instead, behind a stand-in and a gate
buffer, and drove its registers directly. Build 23c ran the old tree on 23a's
placement. After the tree's repair (``make top-enable-report`` on
``4_cts.odb``, flow SDC)::

    23c  writeback_collect/lane[1].out_gate/gate/ENA   -128.3 ps
    23a  writeback_collect/lane[0].out_gate/gate/ENA    -77.2 ps
    23a  pass_reorder/port[1].out_gate/gate/ENA         +34.5 ps

The review of that change (rows R46 to R50) found that an ICGx5 on 64
registers and their wire is itself about 85 ps slow, so it still leads its
registers by that much.

Run 24
------

Run 24 takes the review's fix. Each lane's output register in
``writeback_collect`` has four gates of 16 bits, and only gates of up to 16
registers take the leaf's place, as ICGx2 (LVT). The flat mapping had put
``writeback_ready`` four gates from ``pop``, so ``pop`` is now selected from
two registered terms in a module of its own (``late_select``), which
synthesis keeps as an AOI21 and an inverter. The group trim samples eight
registers spread over each group, no longer the first eight. The bench
passes on this RTL (15 of 15 items, 2.000 quads a cycle, latency 7).

The tree put 66 of the 102 gates in the leaves' place, and the project's
clock report passes at every corner (skew 42.9, 32.4 and 26.4 ps at SS, TT
and FF). Global routing ended with an overflow of 12 (M4 1, M6 11). In the
functional mode after the tree::

    writeback_collect/lane[5].quarter[2].out_gate/gate/ENA   -22.6 ps
    reload_fanout/lane[1].gate/gate/ENA                      -76.4 ps
    reload_fanout/lane[1].word[53]$_DFF_P_/D                 -73.1 ps
    quad_ingress/fits[0]$_SDFF_PN1_/D                        -69.6 ps

``reload_fanout``'s lane gates (64 registers each, ``accept`` after
``reload_valid``) have the same shape as the writeback gates. The reload
words of lanes 1 and 3 miss because their pins lie a column east of their
slices' lane pins: lane 1's pins stand at x = 63 to 106 um and its
registers at a median of 8 um, lane 3's at 174 to 217 um against 133 um.
Each of these inputs also carries two HB4xp67 hold cells, 300 ps at SS,
since an input needs about 65 ps of hold delay at FF. The long wires of
lanes 1 and 3 cross the south band where run 21's router left its spots
(x = 206 um and 33 um).

Run 25
------

Run 25 is run 24 with four gates of 16 bits on each lane register of
``reload_fanout`` as well (126 gates, 90 of them in the leaves' place). The
reload gates then met within 18 ps, but the tree no longer balanced. The
group trim ended at 94.2 ps of spread (SS and FF together) where run 24's
ended at 53.3 ps, and the project's clock report failed::

    clock_tree FAIL: slow: register skew 85.3 ps over 47.0 ps
    clock_tree: slow: 2879 port registers, arrival 642.9 to 717.8 ps, worst +44.2 ps from the mean at writeback_collect/lane\[7\].entry\[2\].word\[47\]$_DFF_P_

Global routing ended with an overflow of 45 (run 24: 12). The 24 added
gates hang from the same eight south taps as the entry gates, whose groups
keep three stages below the gate, and the trim could not bring both kinds
together at SS and FF (review row R49). The reload split is therefore not
kept, and run 24 went on to detailed routing. Balancing the two kinds of
group under one tap is open.

.. list-table::
   :header-rows: 1

   * - figure (functional mode, after the tree)
     - run 23a
     - run 24
     - run 25
   * - ``writeback_collect`` output gates
     - -77.2 ps
     - -22.6 ps
     - -62.3 ps
   * - ``reload_fanout`` gates
     - not in the worst 12
     - -76.4 ps
     - -18.0 ps
   * - worst endpoint
     - -110.9 ps (flow SDC, scan path)
     - -76.4 ps
     - -91.2 ps (``quad_ingress/fits``)
   * - clock report
     - PASS at SS and TT
     - PASS, skew 42.9 / 32.4 / 26.4 ps
     - FAIL at SS (85.3 ps) and TT (48.5 ps)
   * - global route overflow
     - 7
     - 12
     - 45

Between runs the same endpoint moves by 20 to 40 ps, so the input paths
need margin rather than one more round of the same repair. Every input
carries about 65 ps of hold delay at FF against the port budget's reference,
which costs twice that at SS on paths that have no room for it.

Run 26
------

Run 26 is run 24 with ``reload_fanout``'s lane gates enabled by the
registered ``reload_ready`` in place of ``accept`` (review rows R51 to R53),
built to global route on 4 threads. The reload gates now meet with
+57.2 ps, and the clock report passes with the narrowest spread so far
(skew 30.5, 25.1 and 24.7 ps at SS, TT and FF). The output gates of
``writeback_collect`` read -81.9 ps, against -22.6 ps in run 24 on the same
tree code, and the input paths of ``quad_ingress`` and of the lane-1 reload
words -75 to -81 ps::

    writeback_collect/lane[7].quarter[1].out_gate/gate/ENA   -81.9 ps
    quad_ingress/fits[2]$_SDFF_PN1_/D                        -80.9 ps
    reload_fanout/lane[1].word[47]$_DFF_P_/D                 -77.5 ps
    reload_fanout/lane[0].gate/gate/ENA                      +57.3 ps

Global routing ended with an overflow of 20. Between runs 24 and 26 the
output gates moved by 59 ps with no change near them, so these input paths
are within the repair's own spread of each other and all short of the
margin they need. ``writeback_ready`` enters at x = 336.7 um and ``pop``
must reach lanes 330 um to the west. Run 24's detailed route was kept
running rather than restarted on run 26.


Run 24, detailed route
----------------------

Run 24's global route went to detailed routing uncapped on 8 threads. It
fell faster than run 21's and left the south edge clean::

    [INFO DRT-0199]   Number of violations = 26314.    first pass
    [INFO DRT-0199]   Number of violations = 8425.     iteration 1
    [INFO DRT-0199]   Number of violations = 1951.     iteration 3
    [INFO DRT-0199]   Number of violations = 691.      iteration 5
    [INFO DRT-0199]   Number of violations = 299.      iteration 10
    [INFO DRT-0199]   Number of violations = 158.      iteration 15
    [INFO DRT-0199]   Number of violations = 191.      iteration 17

From iteration 15 the count stopped falling and an iteration took about 8
minutes, so the router would not have reached its 64th iteration within
the session. The map of iteration 15 (``runs/excerpts/top_run24_drc_map.txt``)
puts 115 of the 158 markers in one spot of the reorder box, x = 312 to
318 um and y = 232 to 240 um, shorts and end-of-line rules on M2 to M4
among ``pass_reorder``'s own nets. The 8 x 10 um window around it is
filled to 46% only, but holds 13.7 signal pins per um2 (71 NAND2x1, 40
AO32x1 and 89 repair buffers), against 6.5 just north of it. This is the
pin density that run 20 showed at a share of 0.35, now in a smaller spot.
Run 21's spots at the south edge, where lanes 1 and 3 run west to their
slices, are gone on this placement.

The route was stopped and started again from the same global route with
``make top-route TOP_ROUTE_ITERATIONS=10``. The router repeats exactly at a
fixed thread count, so this gives the state after iteration 10 with a
database for the ECO and the sign-off runs. Spreading the reorder box's
small cells (placement padding on ``pass_reorder``) is the next change.

The capped route ended with 299 markers, 223 of them in the same reorder
spot (``runs/excerpts/top_run24_capped_drc_map.txt``). The top's ECO stage
(``make top-eco``, flavours only, data cells only) then read the routed
database on extracted parasitics for the first time with the designed
tree::

    ECO round0   setup  -266.6 ps (total -101975.2), hold  -91.8 ps (total -24637.1), limit misses 2388
    ECO round0 register spread 91.0 ps, the wider of the slow and fast corners
    ECO flavours setup  -180.9 ps (total -41186.5), hold  -91.8 ps (total -22640.9), limit misses 2342, 2.6 min

The register spread of 91.0 ps, against 42.9 ps on estimated wires after
the tree, shows that the routed clock nets came out slower than the
tree's estimate (M5 at 19 ohm/um) in places. The flavour round took 85 ps
off the worst setup and left hold as it was, since the hold misses lie on
the quad inputs, whose paths have no setup room for slower cells.

Sign-off of run 24 (``so_top24``, every group but the bench, DRC and LVS,
``runs/excerpts/top_run24_signoff.txt``) passed placement, grid, macros,
parasitics, corners, power, exceptions, constrained and sdc, and no longer
fails removal or port skew, whose pending rows are gone. Its misses:

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 24
   * - setup, func, SS
     - -969.9 ps, 5,678 endpoints
     - -180.9 ps, 895 endpoints (``slice0/result_valid`` to a reorder entry gate)
   * - hold, func, FF
     - -92.4 ps, 1,266 endpoints
     - -91.8 ps, 276 endpoints (``reload_fanout`` lane 4 to ``slice4/reload_word``)
   * - removal
     - -163.0 ps
     - met
   * - port skew
     - 198.3 / 145.9 / 113.4 ps
     - met
   * - clock slew, TT
     - 294.8 ps on 117 pins
     - 72.7 ps on 256 pins (reorder gates in the leaf's place)
   * - slew, SS
     - 1.466 ns on 5,492 pins
     - 0.952 ns on 2,330 pins (``pass_reorder`` scan enables)
   * - static IR drop
     - 110.6% VDD, 72.3% VSS
     - 1.368% VDD, 1.268% VSS (limit 0.8%)
   * - routing rule items failing
     - 38 of 41
     - 23 of 26 (299 markers, route capped)

DRC and LVS were not run on run 24, since its capped route leaves 299
router markers.
