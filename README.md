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
with every miss in `signoff/pending`. The top (run 11) has a routed
database from a detailed route capped at three passes, with 153,035 router
violations left. The flow's final report stopped before writing the DEF
(ODB-1111), so the top has no GDS and no sign-off run yet. RTL freeze has
not been declared (see "Open" below).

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
| top setup at 943 ps, placed | WNS no worse than -47 ps | -222.5 ps, all on slice 6 and 7 scan ports in the functional mode | top run 11, RTL 3835372, flow 1925ffb (runs/top_route.rst) |
| top setup after the tree | no negative slack at sign-off | -391.8 ps (scan ports of slices 6 and 7); after global route, func SDC on estimated wires: -354.8 ps, ingress `fits` -289.6 ps; hold -80.6 ps after 6,709 hold buffers | top run 11 |
| top clock tree | balanced with the slice's insertion delay | register skew 163.7 ps SS, 98.4 ps FF; slices -60.5 to +114.5 ps from the register mean at SS (run 10: skew 273.2 ps, slices -415 ps) | `checks/clock_tree.py` on top run 11 `4_cts` |
| top global route | no overflow | 6,564, about 6,400 of it at the north end of the wall strip; missed (run 10: 13,128) | top run 11 |
| top detailed route | no violations | 153,035 after three passes (capped); missed | top run 11 |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, c271e5d |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, c271e5d |
| slice utilization at placement | 52% | 52.35% | slice final placement, a663896 |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 2.9% routed; top 13.6% at global route (run 11) | `checks/vt_share.py` on the slice's second-pass `6_final` and top run 11 `5_1_grt` |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609, top 8 x 622/623; all 72 shift in simulation | `make scan-shift` on the placed databases, 2e37f7f |
| static IR drop | 0.5% slice, 1.5% top | slice 1.01%, missed; top not run | slice sign-off run `signoff_slice3`, RTL 3835372 |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run signoff/depth_merge.toml --only design,bench,mutants`, RTL 3835372 |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |
| slice coverage and mutants, judged at the slice | 90%; 26 of 30, 14 of 20 | 99.4% lines, 99.3% branches; 28 of 30, 18 of 20 | slice sign-off run `signoff_slice3`, RTL 3835372 |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 636.12 x 289.17 um with the notch from
x = 381.672 um, y = 159.03 um, 150,833 um2 (run 11).

## Open

- Top routing: run 11's global route left 6,564 overflow, about 6,400 of
  it at the north end of the wall strip, where the quad inputs meet the
  trunk's turn west and south. Spreading the quad pins (run 12) made it
  worse. Detailed routing, capped at three passes, left 153,035
  violations spread over the lower layers. The band at the strip's north
  end needs room for both the inputs and the trunk.
- Top finish: the flow's final report stopped on ODB-1111 when deleting
  routing obstructions, before it wrote the DEF, so the GDS merge found no
  DEF. No top GDS, top sign-off run, top IR drop, flat timing on the final
  netlists, or scan and four-state simulations on the final top exist yet.
- Top timing: every input needs about 65 ps of hold delay at FF on a
  680 ps tree (5% derates on both clock paths, no common-path credit for
  the mean-arrival reference), so hold repair put 6,709 cells in, many on
  input paths with logic; the ingress `fits` and `head_select` registers
  then miss setup by up to 290 ps. A shorter top tree is the fix. The scan
  ports of slices 6 and 7 miss their half-period budget in the functional
  mode; the plan budgets them in the scan mode only, and this stands open
  against the limit.
- Top clock tree: after the balance step, skew 163.7 ps at SS and 98.4 ps
  at FF against 47 ps. Buffer chains and the tree's long wires scale
  differently between corners.
- Slice misses, each in `signoff/pending`: setup -39.9 ps on the skid
  buffer's port select from `cmd_take[0]`, slew up to 0.38 ns on the same
  net, IR 1.01% against 0.5%, and the project's own clock report (register
  skew 70.8 ps against 47 ps). A fanout limit at placement made the path
  worse (third pass, -187.0 ps) and was taken out.
- RTL freeze is not declared; the outlines in `doc/plan.rst` are the ones
  the current runs use.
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
| `make top-place`, `make top-global-route`, `make top-route`, `make top-final` | the top to placement, global route, detailed route, and GDS |
| `make top-clock-report`, `make top-vt-share`, `make top-power-sources` | the top's clock report, SLVT share, and sign-off's feed point table |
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
