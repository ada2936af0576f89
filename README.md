# Depth merge unit

The depth merge and hidden-surface carry-over unit of a tile-based GPU core.
It tests the samples of rasterized quads against the depth of the open 32x32
tile (4x MSAA), writes the depth and visibility tag of every passing sample,
returns a 16-bit pass mask per quad in acceptance order, and restores saved
tiles after an early bin flush. It is built in ASAP7 for 943 ps (1.06 GHz) at
SS as eight identical hardened slices (`depth_slice`) under one top
(`depth_merge`), in two revisions, `base` and `final`.

<img src="doc/images/depth_slice_placed.png" width="240" alt="placed depth_slice">

The picture shows one placed slice: the four depth banks in two facing
columns, the summary store in the south-east corner, and the skid buffer
along the north edge.

**Status: not signed off.** The base revision's RTL, testbench and slice
placement are done. The top is placed on its L outline but misses timing,
and nothing has been routed yet (see "Open" below).

## Targets and results

Figures at SS with scan flops, clock gates, 5% OCV, 10% on the typical-only
memories and 30 ps of setup uncertainty, with ideal clocks and estimated
wires unless a row says otherwise. Figures that pass through the memories
rest on their typical-only view and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice setup at 943 ps, placed | WNS no worse than -47 ps | -1.2 ps | slice final placement, a663896 |
| compare loop reserve, placed | at least 95 ps | +135.9 ps | slice final placement, a663896 |
| top setup at 943 ps, placed | WNS no worse than -47 ps | -286.6 ps, missed | top placement with ideal-clock slice views, flow 9254688, RTL before 82d1f74 (runs/top_place.rst) |
| hold at FF | no negative slack | not run (needs the clock tree) | |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, 42d3450 |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, 42d3450 |
| slice utilization at placement | 52% | 52.35% | slice final placement, a663896 |
| channels between slices | at most 10 um | 4.8 to 5.2 um | top floorplan, 9254688 |
| SLVT share | at most 35% of cells | slice 1.9%; top not measured | slice final placement, a663896 |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609; top not stitched | slice final placement, a663896 |
| static IR drop | 0.5% slice, 1.5% top | not run | |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff run signoff/depth_merge.toml --only mutants`, 42d3450 |
| RTL coverage | 90% of lines and branches | 99.6% lines, 99.5% branches | `signoff run signoff/depth_merge.toml --only coverage`, 42d3450 |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 632.88 x 287.82 um with the notch from
x = 379.73 um, y = 158.22 um.

## Open

- Top timing at placement: -286.6 ps, mostly on the reset-gated outputs,
  which commit 82d1f74 registers; the trunk reads -8.4 ps at worst. The
  scan outputs of slices 6 and 7, the ingress ready and the reorder
  counters remain (runs/top_place.rst).
- A trial global route of the top overflows: the trunk branches to the
  lower slices use the channel between the rows instead of M7 over the
  upper slices (doc/images/depth_merge_congestion.png).
- Top scan chains are stitched from commit 9254688 on, not yet shown in a
  placed run, and some cells of the top's units lie outside their bands;
  the top's floorplan check fails on these.
- The slice's timing views come from the slice before its clock tree, with
  the clock taken as ideal; views from the tree are needed for the top's
  clock balance and hold.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run have
  not been made at either level.
- The final revision is specified in `doc/interface.rst` but not built.

## Using it

Tools the project needs, all on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys, the ASAP7 kit, Verilator, Python 3 with pytest, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command (about 30 minutes from a clean checkout on 8 threads): model tests, bench and mutants, the slice through global placement with the floorplan checks, the slice's views, the top's synthesis and the early sign-off runs of both levels |
| `make slice-place` | the slice from synthesis to placement, with its timing report, checks and picture |
| `make views` | the slice's LEF and Liberty at each corner for the top |
| `make top-place` | the top from synthesis to placement |
| `make model` | the Murphi models of the tile protocol and the slice pipeline (outside CI) |
| `signoff run signoff/depth_slice.toml` | the slice's sign-off |
| `signoff run signoff/depth_merge.toml` | the top's sign-off |

`build/` holds every generated file and is not committed.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, packets, storage map, ordering and reset
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`: the Murphi models and their findings
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and run records
