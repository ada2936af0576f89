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

**Status: not signed off.** Both levels are routed to a GDS on RTL
3835372 and have had a whole sign-off run. The slice (second pass) is OPEN
with every miss in `signoff/pending`. The top (run 11) is FAIL: routing in
the ingress and reorder boxes at the wall strip's north end left 385 shorts,
and the first rail outside each slice had no vias to M7 (IR 110.6%). Every
top miss is listed in `signoff/pending` as well; the fixes for both causes
are in the flow and have not yet been through a routed run. RTL freeze of
the base revision is declared (see "RTL freeze").

<img src="doc/images/depth_merge_routed.png" width="640" alt="routed depth_merge, run 11">

The routed top of run 11: the eight slices, the north band and wall strip
with `quad_ingress` and `pass_reorder` at the strip's north end, the notch
band and the south band.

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
| top global route | no overflow | 6,564, about 6,400 of it at the north end of the wall strip; missed (run 10: 13,128). Run 13, with the ingress and reorder boxes at 30% and 35%: 1,040 | top runs 11 and 13 (runs/top_route.rst) |
| top detailed route | no violations | 153,035 after three passes (capped); missed. Run 13: 57,512 after the first pass (run 11: 154,478) | top runs 11 and 13 |
| top setup, routed (sign-off, func) | no negative slack | -969.9 ps SS, -345.6 ps FF; missed | top sign-off run `signoff_top`, run 11, RTL 3835372 |
| top hold, routed (sign-off) | no negative slack | -154.3 ps SS, -92.4 ps FF; missed | top sign-off run `signoff_top`, run 11 |
| flat timing, both levels | no negative slack | func SS setup -982.4 ps, hold -156.2 ps; func FF setup -381.2 ps, hold -115.0 ps; inside the slices -44.9 ps setup (SS), -14.3 ps hold (FF) | `make flat-timing` on `signoff_slice3` and `signoff_top`, run 11 (runs/excerpts/top_run11_flat.txt) |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, c271e5d |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, c271e5d |
| slice utilization at placement | 52% | 52.35% | slice final placement, a663896 |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 2.9% routed; top 13.6% routed (run 11) | `checks/vt_share.py` on the slice's second-pass `6_final` and top run 11 `6_final` |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609, top 8 x 622/623; all 72 shift in simulation, 43,948 flops, on the placed databases and on the final ones | `make scan-shift` at 2e37f7f; `make scan-shift-top` on the routed slice and top run 11 |
| static IR drop | 0.5% slice, 1.5% top | slice 1.01%, missed; top 110.6% VDD, 72.3% VSS on the first rail outside each slice, which had no vias to M7 (fixed in the flow since); the slices' supply pins 2.3 to 4.3%; missed | slice sign-off run `signoff_slice3`; top sign-off run `signoff_top`, run 11 |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run signoff/depth_merge.toml --only design,bench,mutants`, RTL 3835372 |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |
| slice coverage and mutants, judged at the slice | 90%; 26 of 30, 14 of 20 | 99.4% lines, 99.3% branches; 28 of 30, 18 of 20 | slice sign-off run `signoff_slice3`, RTL 3835372 |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 636.12 x 289.17 um with the notch from
x = 381.672 um, y = 159.03 um, 150,833 um2 (run 11).

## Open

- Top routing: run 11's router violations (153,035 after three capped
  passes) stood almost all in the ingress and reorder boxes at the wall
  strip's north end, which were filled to half before the tree's hold and
  balance buffers went in. Sign-off found 385 shorts (VDD to VSS among
  them) and failing routing and drc rules there. Run 13, with the boxes at
  30% and 35%, cut the global-route overflow from 6,564 to 1,040 and the
  first detailed pass from 154,478 to 57,512 violations (39,670 after
  the third, capped pass). Run 14, the flow as committed (the boxes and the grid halo
  below), reaches global route with an overflow of 5, and its first detailed
  pass ended at 42,221 violations; it has not finished yet.
- Top supply: the first rail outside each slice got no vias to M7, since
  it lay on the edge of the slices' grid halo, and sign-off read 110.6% drop
  on VDD and 72.3% on VSS there. The halo is now one row; run 14's
  floorplan shows the vias, but no routed run has it yet. Away from those rails the
  slices' supply pins read 2.3 to 4.3% against the top's 1.5%, so the
  M7 to M9 grid needs more metal as well.
- Top timing (sign-off run 11): setup -969.9 ps at SS in the routing-damaged
  boxes. Every input needs about 65 ps of hold delay at FF on a 680 ps tree
  (5% derates on both clock paths, no common-path credit for the
  mean-arrival reference), so hold repair put about 6,600 cells in, many on
  input paths with logic; a shorter top tree is the fix. The scan ports of
  slices 6 and 7 miss their half-period budget in the functional mode; the
  plan budgets them in the scan mode only, and this stands open against the
  limit. Hold -154.3 ps at SS and removal -163.0 ps at the reset
  synchronizer follow from the port skew below.
- Top clock tree: port skew 198.3 ps at SS and 113.4 ps at FF against
  47.15 ps. Buffer chains and the tree's long wires scale differently
  between corners.
- Top electrical: slews up to 1.47 ns and 68 hold buffers over their load,
  in the same boxes; no ECO round has run.
- Slice misses, each in `signoff/pending`: setup -39.9 ps on the skid
  buffer's port select from `cmd_take[0]`, slew up to 0.38 ns on the same
  net, IR 1.01% against 0.5%, and the project's own clock report (register
  skew 70.8 ps against 47 ps). A fanout limit at placement made the path
  worse (third pass, -187.0 ps) and was taken out.
- Five mutant survivors are argued equivalent in `doc/verification.rst`,
  not proved.
- The final revision is specified in `doc/interface.rst` but not built.

## RTL freeze

RTL freeze of the base revision is declared at RTL 3835372. Both levels
have been routed to a GDS on it and have had a whole sign-off run with every
miss listed. The misses lie in the layout, the clock tree and the supply
grid, and none has called for an RTL change. A later RTL change needs a
reason from a report. The outlines are fixed:

| level | die (um) | area (um2) | notes |
|---|---|---|---|
| `depth_slice` | 106.11 x 106.11 | 11,259 | placed at 52.35% of the core outside the macros |
| `depth_merge` | 636.12 x 289.17, less the notch of 254.448 x 130.14 from x = 381.672, y = 159.03 | 150,833 | a 2.2:1 L; slice rows at y = 10.80 and 123.12 um |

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
