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

**Status: not signed off.** Neither level of the base revision has SIGNOFF
PASS, and the final revision is not built. The figures below name the run
and the commit they come from. The slice's last sign-off run (fourth pass
with one ECO round, RTL 6d8de7b) misses only setup, by 5.2 ps on 13
endpoints. The top's last
sign-off run is still run 11 (RTL 3835372, FAIL). Since then the design has
changed in four ways; at the top they are shown at the clock tree or global
route and not yet in a signed-off database:

- The scan ports are gated by `test_mode` at the top, so the functional mode
  holds them constant. The limits budget them in the scan mode only.
- The slice's skid buffer decodes its port select per bit group and opens
  its entry clock gates from a registered free-entry enable, at the cause of
  the slice's last setup and slew misses.
- Both levels restitch their scan chains by clock leaf after the tree, and
  the top has a designed clock tree (`flow/depth_merge/trunk.tcl`) in place
  of the stock tree and its balance chains.
- The top grid is sized for the top's 0.8% share of the static drop.

<img src="doc/images/depth_merge_routed.png" width="640" alt="routed depth_merge, run 11">

The routed top of run 11: the eight slices, the north band and wall strip
with `quad_ingress` and `pass_reorder` at the strip's north end, the notch
band and the south band.

## Targets and results

Figures at SS with scan flops, clock gates, 5% OCV, 10% on the typical-only
memories and 30 ps of setup uncertainty. Placement, tree and global-route
figures use estimated wires. Figures that pass through the memories rest on
their typical-only view and are estimates. The final revision has no figures
yet; its targets are those of the base, in the same outlines.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice setup, routed (sign-off, func, SS) | no negative slack | -5.2 ps, 13 endpoints, after one ECO round; -0.7 ps, 3 endpoints, before it; missed (second pass: -39.9 ps, 41 endpoints) | slice sign-off runs `signoff_slice5` and `signoff_slice4`, fourth pass, RTL 6d8de7b, flow 309254c (runs/slice_route.rst) |
| slice hold, routed (sign-off, FF) | no negative slack | met | `signoff_slice4` |
| slice slew, routed | 0.32 ns | met (second pass: 0.380 ns at FF on the skid select) | `signoff_slice4` |
| slice hold cells | | 1,016 (second pass: 4,685) | fourth pass |
| slice register skew | 47 ps (project's clock report) | 47.6 ps SS, 48.9 ps FF, missed (second pass: 70.8 ps); port registers within +22.7 ps | `make slice-clock-report`, fourth pass |
| compare loop reserve | at least 95 ps at placement | +161.1 ps placed (trial of the split select), +115.3 ps routed (fourth pass) | RTL 6d8de7b |
| slice static IR drop | 1.2% | 0.77%, met | `signoff_slice4` |
| top clock tree | port registers within 47.15 ps of the mean at SS, TT and FF; clock slew 60 ps at TT | designed tree: skew 41.1 / 39.0 / 40.2 ps, port registers within -18.7 / +22.2 / +24.8 ps, PASS; slew 39.3 ps at the top's registers, 145.5 ps at the pins of slices 2 and 4 (missed). Run 11 (stock tree): port skew 198.3 / 145.9 / 113.4 ps Run 19 (flow as committed, new placement): skew 52.5 / 49.6 / 49.5 ps and up to +34.3 ps at the `pass_reorder` port registers against 30 ps, missed | `make top-clock-report` on the trial `build/depth_merge/clk2`, flow 16a1689, and on run 19, flow 170b48b; run 11 sign-off |
| top timing after the tree | no negative slack at sign-off | func setup -27.0 ps, hold -3.5 ps at FF, 4,192 hold cells (run 15, stock tree: 6,599) | trial `clk2`, flow 16a1689 |
| top global route | no overflow | 8 in run 19, the flow as committed; 2 with the designed tree (trial on run 15's placement, and run 18 on the old grid); 1,380 and 1,164 in runs 16 and 17, placed with the scan-port false paths, which the flow now reads only after the tree | `clk2`; runs 16 to 18 (runs/top_route.rst) |
| top detailed route | no violations | run 15: 29,803 after the first pass and 16,910 after the second, 8,592 of them in one 25 um tile of the reorder box (x 300 to 325, y 250 to 275 um); stopped | run 15, flow 7c6820b |
| top setup, routed (sign-off, func) | no negative slack | -969.9 ps SS, -345.6 ps FF; missed | top sign-off run `signoff_top`, run 11, RTL 3835372 |
| top hold, routed (sign-off) | no negative slack | -154.3 ps SS, -92.4 ps FF; missed | `signoff_top`, run 11 |
| top static IR drop | 0.8% | estimate on the new grid: 0.95% VDD, 0.94% VSS at the slice pins, 0.74% and 0.73% on the band rails (old grid: 4.25% and 5.26%); sign-off last read 110.6% on run 11's grid | `analyze_power_grid` on the floorplan, flow aaca8ac; `signoff_top` |
| flat timing, both levels | no negative slack | func SS setup -982.4 ps, hold -156.2 ps; inside the slices -44.9 ps setup, -14.3 ps hold | `make flat-timing`, run 11 |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, RTL 6d8de7b |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, RTL 6d8de7b |
| slice utilization at placement | 52% at RTL freeze | 52.35% at freeze (RTL 3835372); 53.25% after the skid change, within the 53.36% (58 x 0.92) that leaves the final revision under 58% | `checks/floorplan.py`, RTL 3835372 and 6d8de7b |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 2.9% routed; top 13.6% routed (run 11) | `checks/vt_share.py` |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609, top 8 x 622/623, each top port through one `test_mode` gate | `checks/floorplan.py` on run 15 and the routed slice |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (RTL before the skid change) | doc/verification.rst |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 636.12 x 289.17 um with the notch from
x = 381.672 um, y = 159.03 um, 150,833 um2.

## Open

- **Top routing.** Run 15's detailed route was mapped by iteration: after
  the second pass, 16,910 violations, mostly end-of-line keep-outs, shorts
  and spacing on M2 to M4, and half of them in one tile of the
  `pass_reorder` box at the east end of the north band, where the trunk
  from the wall strip turns west. The box density and the trunk's path
  through it are the next change. Runs 16 and 17 overflowed global route in
  the south band because the scan-port false paths were read at placement;
  run 18, placed without them, left 2. Run 19, the flow as it now stands
  with the new grid, left 8, with setup -353.1 ps on the flow SDC at global
  route (run 14: -771.6 ps); its tree missed the project's clock limits by
  a few picoseconds at the `pass_reorder` taps (skew 52.5 ps, port registers
  up to +34.3 ps against 30 ps).
- **Top clock tree.** The pins of slices 2 and 4 stand 128 um from the
  nearest row, so their stubs give 145.5 ps of slew at TT against 60 ps.
  A buffer site in the row channel above each pin would fix it, but the plan
  keeps top logic out of the channels, so it needs a plan change and a
  review. The clock report (`checks/clock_tree.py`) reads the late arrival
  for both its early and late figure, about 7% above the midway arrival
  that sign-off takes.
- **Top supply.** The new grid reads 0.95% at the slice pins in the
  estimate, since the tool draws each slice's current at the centres of its
  supply pin rectangles. The slice's abstract could present its straps in
  pieces. Sign-off's ir and drc have not run on the new grid.
- **Slice.** The fourth pass missed setup by 0.7 ps on 3 endpoints. Its
  ECO round, judged by the flow's own extraction (+8.8 ps), left sign-off at
  -5.2 ps on 13 endpoints; every other sign-off check passes. The ECO stage
  is to judge with sign-off's parasitics. Register skew is 48.2 and 48.5 ps
  against the project's 47 ps.
- **Verification.** Of the five mutant survivors, bank 1's inverted write
  clock is proved equivalent (`make mutant-proofs`); the other four stay
  listed in `doc/verification.rst` because their proofs ended without a
  verdict. The mutant score has not been run on the new skid RTL. The top
  chains' `test_mode` gates are added by the stitcher, not the RTL (review
  row R22).
- **Other.** The slice's ECO stage (`flow/lib/eco.tcl`, between detailed
  route and finish) routes every wire again, about 40 minutes a round. The
  top has no ECO stage yet, and the final revision
  and the hand-off views are not built.

## RTL freeze

RTL freeze of the base revision is declared at RTL 3835372. Both levels
have been routed to a GDS on it and have had a whole sign-off run with every
miss listed. A later RTL change needs a reason from a report. Two have
been made since: the `test_mode` gates on the scan ports (the top's RTL,
after the limits moved the scan budget to the scan mode) and the skid
buffer's port select and entry enables (the slice, after its sign-off run
missed setup and slew there). Both are in the review table, rows R21 to R29.
The outlines are fixed, and the limits hold them as goals:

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
| `make mutant-proofs` | the formal proofs for the mutants that survive the bench |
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
