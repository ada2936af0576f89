# Depth merge unit

The depth merge and hidden-surface carry-over unit of a tile-based GPU core.
It tests the samples of rasterized quads against the depth of the open 32x32
tile (4x MSAA), writes the depth and visibility tag of every passing sample,
returns a 16-bit pass mask per quad in acceptance order, and restores saved
tiles after an early bin flush. It is built in ASAP7 for 943 ps (1.06 GHz) at
SS as eight identical hardened slices (`depth_slice`) under one top
(`depth_merge`), in two revisions, `base` and `final`.

<img src="doc/images/depth_slice_routed.png" width="240" alt="routed depth_slice">

The picture shows one routed slice: the four depth banks in two facing
columns, the summary store in the south-east corner, and the skid buffer
along the north edge.

**Status: not signed off.** The slice is routed (second pass, RTL
3835372), has a GDS and hand-off views, and its whole sign-off run is OPEN
with every miss in `signoff/pending`. The top (run 10) is placed, has its
clock tree and a global route with 13,128 overflow. Its detailed routing
was stopped after the first pass with 206,858 violations, so it has no GDS
and no sign-off run yet (see "Open" below). RTL freeze has not been declared.

## Targets and results

Figures at SS with scan flops, clock gates, 5% OCV, 10% on the typical-only
memories and 30 ps of setup uncertainty. Placement figures use ideal clocks
and estimated wires. Figures that pass through the memories rest on their
typical-only view and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice setup at 943 ps, placed | WNS no worse than -47 ps | -1.2 ps | slice final placement, RTL 8ed14c6, flow a663896 |
| slice setup, routed (sign-off, func, SS) | no negative slack | -39.9 ps, 41 endpoints, missed (was -54.5 ps, 1,971 endpoints, at RTL 8ed14c6) | slice sign-off run `signoff_slice3`, RTL 3835372 (runs/slice_route.rst) |
| slice hold, routed (sign-off, FF) | no negative slack | +1.6 ps | slice sign-off run `signoff_slice3`, RTL 3835372 |
| compare loop reserve | at least 95 ps at placement | +159.7 ps placed, +72.7 ps routed | slice second pass, RTL 3835372 |
| top setup at 943 ps, placed | WNS no worse than -47 ps | -249.5 ps, all on slice 6 and 7 scan ports in the functional mode | top placement run 10, RTL 3835372, flow 5afe9a1 (runs/top_route.rst) |
| top setup after the tree | no negative slack at sign-off | -547.4 ps (scan ports of slices 6 and 7, and ingress inputs behind hold buffers); hold -121.0 ps at FF | top run 10, estimated wires |
| top clock tree | balanced with the slice's insertion delay | insertion 947 to 1,220 ps, register skew 273.2 ps; slice clock pins 320 to 418 ps before the register mean | `checks/clock_tree.py` on top run 10 |
| top global route | no overflow | 13,128, of it 10,100 in the south-west corner; missed | top run 10, flow 8a9ceb0 |
| top detailed route | no violations | 206,858 after the first pass, stopped | top run 10 |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, c271e5d |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, c271e5d |
| slice utilization at placement | 52% | 52.35% | slice final placement, a663896 |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 1.9% placed; top not measured | slice final placement, a663896 |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609, top 8 x 622/623; all 72 shift in simulation | `make scan-shift` on the placed databases, 2e37f7f |
| static IR drop | 0.5% slice, 1.5% top | slice 1.01%, missed; top not run | slice sign-off run `signoff_slice3`, RTL 3835372 |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run signoff/depth_merge.toml --only design,bench,mutants`, RTL 3835372 |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |
| slice coverage and mutants, judged at the slice | 90%; 26 of 30, 14 of 20 | 99.4% lines, 99.3% branches; 28 of 30, 18 of 20 | slice sign-off run `signoff_slice3`, RTL 3835372 |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 627.48 x 285.39 um with the notch from
x = 376.49 um, y = 156.87 um (runs 9 and 10).

## Open

- Top routing: run 10's global route left 13,128 overflow, 10,100 of it in
  the south-west corner, where 61 cells of the south band's output logic
  spilled into the west margin beside slice 0 (the floorplan check fails on
  them), together with 298 hold delay cells. The lane registers there need
  to reach the register mean so that hold repair adds few cells to the
  8.64 um band. Detailed routing on this route ended its first pass with
  206,858 violations over the whole die and was stopped. No top GDS, top
  sign-off, top IR drop or flat timing on the final netlists exists yet.
- Top timing after the tree: -547.4 ps at SS. Hold repair (6,691 buffers)
  put delay cells on input paths with no setup margin, and the scan ports
  of slices 6 and 7 miss their half-period budget in the functional mode.
  The plan's port table gives the scan ports a scan-mode budget only, while
  the sign-off limits time them in both modes; this stands open against the
  limit.
- The top's global route treats M7 over the slices with its full track
  count (`flow/depth_merge/global_route.tcl`); the router's own model
  halves it there.
- Slice misses, each in `signoff/pending`: setup -39.9 ps on the skid
  buffer's port select from `cmd_take[0]` (an RTL or repair change), slew
  up to 0.38 ns on the same net, IR 1.01% against 0.5%, and the project's
  own clock report (register skew 70.8 ps against 47 ps).
- Five mutant survivors are argued equivalent in `doc/verification.rst`,
  not proved.
- The final revision is specified in `doc/interface.rst` but not built.

## Using it

Tools the project needs, all on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys, the ASAP7 kit, Verilator, Python 3 with pytest, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command (about 30 minutes from a clean checkout on 8 threads): model tests, bench, mutants and coverage, the slice through global placement with the floorplan checks, trial views of the placed slice, the top's synthesis and the early sign-off runs of both levels |
| `make signoff` | both levels to GDS, each level's sign-off run (only SIGNOFF PASS counts), and the scan shift, four-state reset and flat timing checks on the final databases |
| `make slice-place` | the slice from synthesis to placement, with its timing report, checks and picture |
| `make slice-final`, `make slice-views` | the slice to GDS, and its hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS) |
| `make top-place`, `make top-route`, `make top-final` | the top to placement, through routing, and to GDS |
| `make scan-shift`, `make xprop`, `make flat-timing` | the project's own checks |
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
