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

## Status

**Not signed off.** The slices of both revisions have SIGNOFF PASS, and
neither top has. Every figure below comes from one build made from
synthesis on one machine with the flow of commit 493112a and the own checks
of commit 64a850d (top run 37), unless its row names another run.

| level | revision | sign-off run | verdict | open items |
|---|---|---|---|---|
| `depth_slice` | base | `signoff_slice` | SIGNOFF PASS, 28 checks | |
| `depth_slice` | final | `signoff_slice_final` | SIGNOFF PASS, 29 checks | |
| `depth_merge` | base | `signoff_top` | SIGNOFF FAIL, 24 checks pass, DRC among them: slack and IR failed, since the hold, removal and IR misses were listed in `signoff/pending` only after the run began | setup, hold and removal; slew; IR; LVS; routing |
| `depth_merge` | final | `signoff_top_final` | SIGNOFF FAIL, 24 checks pass, DRC among them: IR failed (its row came after the run began), and frozen stopped, because the final top's database equals the base's (a `tool:` row; `make geometry` stands in and passes) | the base top's, inherited |

The project's own checks on the same build:

| check | base | final |
|---|---|---|
| scan shift through every chain (`make scan-shift`) | PASS: slice 8 chains, 4,925 flops; top 72 chains, 44,380 flops, longest 623 | PASS: slice 8 chains, 4,976 flops; top 72 chains, 44,788 flops, longest 665 |
| four-state reset simulation (`make xprop`) | PASS, synthesized and layout netlists of both levels | PASS, synthesized and layout netlists of both levels |
| flat timing across the hierarchy (`make flat-timing`) | FAIL: setup -190.5 ps at SS (13,147 endpoints), hold -5.1 ps at FF (35 endpoints) | FAIL: setup -184.6 ps at SS (13,105 endpoints), hold -4.8 ps at FF inside the final slice (14 endpoints) |
| SLVT share of every level (`make vt-share`) | PASS: slice 11.4%, top 25.8% | PASS: slice 14.4%, top 25.8% |
| trunk routed at its rule (`make top-clock-rule`) | FAIL: the 99 trunk nets are routed at the default rule (listed miss) | |
| scan arcs in every hand-off view (`make handoff`) | PASS: 3 slice and 3 top views (17 and 146 scan ports); the functional model alone fails | PASS: 3 slice and 3 top views |
| geometry against the base (`make geometry`) | | PASS: slice 1,021 pins, top 2,052 pins and 8 slices |
| M1 to M3 spacing at every edge length over each whole layout (`make metal-spacing`, run 38) | slice PASS; top FAIL: 7 M3 gaps under 18 nm, narrowest 6 nm, each a signal wire's tip against a supply side (listed miss); tip and corner gaps from 18 nm up to the design rule manual's values counted, not judged | slice PASS; top FAIL, the base's 7 gaps |

No clean-checkout `make signoff` has been run. The runs above are its
steps, run one by one in that build.

<img src="doc/images/depth_merge_routed.png" width="640" alt="routed depth_merge, run 37">

The routed top of run 37 (`make top-routed-picture`): the eight slices, the
north band and wall strip with `quad_ingress` and `pass_reorder` at the
strip's north end, the notch band and the south band.

## Targets and results

Figures at SS with scan flops, clock gates, 5% OCV, 10% on the typical-only
memories and 30 ps of setup uncertainty. Figures that pass through the
memories rest on their typical-only view and are estimates.

### Base revision

| target | specification | measured | run, commit |
|---|---|---|---|
| slice setup, routed (sign-off, func, SS) | no negative slack | +19.9 ps after the ECO's flavour round, met | `signoff_slice`, RTL a0e8aae, flow 470ec2a (runs/slice_route.rst) |
| slice hold, routed (sign-off, FF) | no negative slack | +3.3 ps, met | `signoff_slice` |
| slice slew, routed | 0.32 ns | met | `signoff_slice` |
| slice register skew | 47 ps (project's clock report) | 42.4 ps SS, 41.6 ps FF, met | `make slice-clock-report`, flow 470ec2a |
| compare loop reserve | at least 95 ps at placement | +161.1 ps placed (trial of the split select), +115.3 ps routed | RTL 6d8de7b (runs/slice_route.rst) |
| slice static IR drop | 1.2% | met | `signoff_slice` |
| top clock tree | port registers within 47.15 ps of the mean; clock slew 60 ps at TT | met: port skew and clock slew pass (clocks group, 10 of 10); the routed tree trim brought the register spread from 130.1 / 90.3 ps to 42.9 / 45.2 ps at SS / FF | `signoff_top`, run 37 |
| top global route | no overflow | 2 after the main route, run 37 (run 35: 14 after the stage's repairs); missed | run 37 (runs/top_route.rst) |
| top detailed route | no violations | 96 markers after 15 iterations (capped; run 35: 116); missed | run 37 |
| top setup, routed (sign-off, func) | no negative slack | -127.2 ps at SS on 208 endpoints, `quad_ingress/fits[1]` to `slice1/cmd_take[1]`; missed (run 35: -92.4 ps) | `signoff_top`, run 37 |
| top hold, routed (sign-off) | no negative slack | -8.0 ps at FF on 61 endpoints, `reload_data[60]` to `reload_fanout`'s lane 0 registers, and removal -5.6 ps at `rst_n` to the reset synchronizer's second stage; missed (run 35: met) | `signoff_top`, run 37 |
| top static IR drop | 0.8% | 1.014% VDD and 0.989% VSS, at slices 7 and 6; missed (run 35: 0.719%) | `signoff_top`, run 37 |
| top LVS | no shorts | 2 shorts, VDD to `column2_north_727_net` and two more nets, VSS to three nets; missed (run 35: 5) | `signoff_top`, run 37 |
| top slew, routed (sign-off) | 0.32 ns; 80 ps at the slices' data inputs | 1,860 pins over at SS, worst 0.388 ns at `slice4/cmd_data1[345]` against the views' 80 ps; missed | `signoff_top`, run 37 |
| top DRC | clean | every judged rule item passes on the 372 of 1,856 windows that the deck draws by default (the 18 rules that stock blocks break too are not judged); another draw (`--only drc --seed 1`, `so_drc_seed1`, run 38) fails `rule/M4.AUX.3` twice at (5.08, 101.28) um, an M4 bend on `clock_slice0_0_net`, one of the capped route's rect-only markers; missed | `signoff_top`, run 37; `so_drc_seed1`, run 38 |
| top M1 to M3 spacing, whole layout | no gap under the rule (18 nm at the least) | 7 M3 gaps under 18 nm (6 nm at (439.437, 118.530) um, six of 14 nm, one at (508.725, 6.504) um), the 7 M3 spacing markers that the capped route leaves; the deck of sign-off's drc marks none of them; missed | `make metal-spacing`, run 38 (a rebuild of run 37, runs/top_route.rst) |
| trunk rule | twice the width and spacing, root to taps (plan, Top clock tree) | the 99 trunk nets are routed at the default rule: with the rule, detailed routing went from 41,001 to 16,418 violations in three passes and was stopped; missed | run 37 (runs/top_route.rst, "Trunk rule in detailed routing"), `make top-clock-rule` |
| flat timing, both levels | no negative slack | func SS setup -190.5 ps on 13,147 endpoints, top to slice 0's skid buffer, where the slices' command pins see up to 0.39 ns; hold met at SS, -5.1 ps at FF top to slice 7's reload buffer (35 endpoints) and -1.8 ps inside the slices (bank write data); the top's own paths -2.9 ps at SS (`writeback_ready`); scan SS passes; missed | `make flat-timing` on `signoff_top` and `signoff_slice` |
| scan shift, every chain | every chain shifts | 8 slice chains (4,925 flops, longest 616) and 72 top chains (44,380 flops, longest 623) shift, met | `make scan-shift` on the finished databases, run 37 |
| four-state reset | no unknown control output after reset | every control output known from the judged edge, synthesized and layout netlists of both levels, met | `make xprop` on the finished databases, run 37 |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, RTL a0e8aae |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, RTL a0e8aae |
| tile reload merge | 256 cycles | 256, timed at the reload port with the beats waiting; the last word merges 260 edges after the `TILE_OPEN` is accepted, since the first merges on the fifth | bench `+test=latency` (`bench_reload_cycles` in `signoff_slice`), RTL a0e8aae |
| slice utilization at placement | 52% at RTL freeze | 52.35% at freeze (RTL 3835372); 53.25% after the skid change | `checks/floorplan.py`, RTL 3835372 and 6d8de7b |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 11.4% and top 25.8% of the finished databases, after the ECOs' flavour rounds; met | `make vt-share` on the finished databases, run 37 |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 chains, 4,925 flops, longest 616; top 8 chains of 622 or 623 flops, each port through one `test_mode` gate | `make scan-shift`, run 37 |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20; both survivors proved equivalent (doc/verification.rst) | `build/t32_mut`, RTL a0e8aae |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |

### Final revision, in the base outlines and pins

| target | specification | measured | run, commit |
|---|---|---|---|
| bench on the patched RTL | every run passes | 12 of 12 runs, bounds, reversed compare and R15 cases among them | `signoff_slice_final` |
| slice setup, routed | no negative slack | +8.4 ps SS, met | `signoff_slice_final`, flow 470ec2a (runs/final_slice.rst) |
| slice hold, routed | no negative slack | +2.2 ps FF, met | `signoff_slice_final` |
| slice slew, routed | 0.32 ns; clock 60 ps at TT | met, electrical PASS | `signoff_slice_final` |
| loop reserve | 95 ps | +96.1 ps bank to write mask, +138.2 ps bank to forward register, met | `final_loop.txt`, flow 470ec2a |
| clock insertion delay against the base | within 10 ps | +1.9 / +1.9 / +2.0 ps at SS / TT / FF, met | `clock_insertion.txt`, flow 470ec2a |
| register skew | 47 ps (project's clock report) | 46.7 ps SS, 44.2 ps FF, met | `checks/clock_tree.py` on the fifth ECO run |
| utilization | near 56%, under 58% at placement | 62.22% of the routed database (base 58.70%) | `utilization.txt`, flow 470ec2a |
| geometry against the base | no difference | slice `geometry PASS` (1,021 pins), top `geometry PASS` (2,052 pins, 8 slices) | `make geometry`, run 37 |
| slice sign-off, final | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff_slice_final`, flow 470ec2a |
| top sign-off, final | SIGNOFF PASS | not signed off: setup -136.1 ps on 158 endpoints, hold -8.0 ps and removal -5.6 ps at FF, slew 1,865 pins, IR 1.026%, 2 LVS shorts, 11 of 14 routing items; DRC passes on the drawn windows; frozen stops on a database equal to its start | `signoff_top_final`, run 37 |
| flat timing, final | no negative slack | func SS setup -184.6 ps on 13,105 endpoints (the base top's cause); hold met at SS, -4.8 ps at FF inside the final slice from `issue_stage/held` to the new `configuration/upper_bound` registers (14 endpoints); scan SS passes; missed | `make flat-timing` on `signoff_top_final` and `signoff_slice_final` |
| scan shift, every chain | every chain shifts | 8 slice chains (4,976 flops, longest 665) and 72 top chains (44,788 flops, longest 665) shift, met | `make scan-shift` on the final databases, run 37 |
| four-state reset | no unknown control output after reset | the same on the final netlists, met | `make xprop` on the final databases, run 37 |
| SLVT share | at most 35% of cells | slice 14.4%, top 25.8%, met | `make vt-share`, run 37 |

## Open

- **Top timing (run 37).** Setup misses by 127.2 ps at SS on 208 endpoints,
  on the broadcast from `quad_ingress` to the slices' command pins (run 35:
  92.4 ps). The column buffers drive the lower slices' pins across the upper
  slices on nets that the resizer may not touch, and those pins see up to
  0.39 ns of transition, which also gives the 1,860 slew misses. Hold misses
  by 8.0 ps at FF on 61 endpoints from `reload_data` into `reload_fanout`,
  and removal by 5.6 ps at the reset synchronizer's second stage. Run 35 met
  both with the same flow, so the difference lies in this run's placement
  and route, which we have not traced.
- **Top supply (run 37).** The static drop reads 1.014% on VDD and 0.989% on
  VSS, at slices 7 and 6, against 0.8% (run 35: 0.719% with the same grid
  and feeds). The cause has not been read.
- **Top routing (run 37).** The global route ends with an overflow of 2.
  Detailed routing, capped at 15 iterations, leaves 96 markers (run 35:
  116). LVS reads 2 shorts (run 35: 5), and 11 of 14 routing rule items
  fail, with 46 shorts on M2 to M6, most on M3 along the rows above the
  upper slices and at slice 7's west edge.
- **Metal spacing (run 38).** Sign-off's drc runs the flow's KLayout deck,
  which drops every M1 to M3 spacing marker that touches an edge of another
  length class: on drawn layouts it marks no gap of 15 or 17 nm at a tip, or
  between two sides whose ends line up. That is a fault of the deck, listed
  as a `tool:` row (`metal_spacing`), and `make metal-spacing`
  (`checks/metal_spacing.py`) stands in over each whole layout. Both slices
  pass. Both tops fail: 7 M3 gaps under 18 nm (narrowest 6 nm), each a
  signal wire's tip against a VSS or VDD side, which are the route's 7 M3
  spacing markers left after 15 iterations. Sign-off's drc with
  `--seed 1`, whose windows cover (508.725, 6.504) um, marks no M3 spacing
  anywhere; it does fail `rule/M4.AUX.3` twice at (5.08, 101.28) um, an M4
  bend that the route left on a slice clock pin net and the default windows
  miss (listed under routing). The check counts, without
  judging, the gaps from 18 nm up to the design rule manual's tip and corner
  values (25 nm tip to side, 27 and 31 nm tip to tip, 20 nm corner): the
  flow's technology LEF gives an 18 nm end-of-line spacing, so every block
  has them (base top: M1 40,958 tip to side, 30,727 and 10,342 tip to tip,
  30,292 corner; M3 13,700 tip to side). CI builds no routed layout, so it
  runs the check on drawn layouts only.
- **Trunk rule.** The plan asks for the trunk nets at twice the width and
  spacing. Kept through detailed routing, the rule stopped the router from
  converging (41,001, 17,853 and 16,418 violations in three passes, against
  26,789, 8,298 and 7,414 without it), so the trunk is routed at the default
  rule and `make top-clock-rule` fails. It is listed in `signoff/pending`
  under `clock_rule`.
- **Flat timing.** Flat timing misses setup by 190.5 ps at SS on 13,147
  endpoints, top to slice 0's skid buffer, the same cause as the top's slew:
  the slices' first input cell is an `HB4xp67`, which takes 132 ps at no
  transition and far longer at the 0.3 to 0.4 ns that the lower slices'
  command pins see. Hold misses by 5.1 ps at FF from `reload_fanout` into
  slice 7 (35 endpoints), and by 1.8 ps inside the slices (bank write data),
  which the slice's own sign-off does not see. The final revision's flat run
  misses setup by 184.6 ps and hold by 4.8 ps inside the final slice, at its
  new `configuration/upper_bound` registers (14 endpoints).
- **Final revision.** The final top is the base's routed top with the final
  slice's views and a flavour ECO (setup -136.1 ps, hold -8.4 ps after the
  ECO), so it inherits every miss of the base top. The ECO's flavour round
  did not improve setup and was not kept, so the final top's database is the
  base's byte for byte, and only its GDS differs, by the final slice's.
  Sign-off's frozen check then stops ("frozen.start is the final layout
  itself"), which is listed as a `tool:` row, and `make geometry` stands in.
  Tried again on run 38 with signoff 1.6d (`--only frozen`), it stops the
  same way.
  Its sign-off (`signoff_top_final`) reads setup -136.1 ps on 158 endpoints,
  and the same hold, removal, slew, IR, LVS and routing misses.
- **Reload from the open.** The bench times the merge at one word per slice
  per cycle (256 cycles, the plan's reading of the requirement). Counted
  from the edge that accepts the `TILE_OPEN`, the last word merges 260 edges
  later, since the open takes four edges to reach the slices. That figure
  comes from a simulation with added probes, not from a bench run.
- **Own checks.** `make clock-rule-cases` takes the rule off one trunk net,
  which on run 37's top, where no trunk net has it, shows nothing new. The
  check's pass was seen on the slice's own tree nets (`CTS_NDR_0`, 8 nets),
  and its failure on run 37's top. The scan chain tracer's test_mode gate
  step has no bad-input case of its own.
- **Release.** No clean-checkout `make signoff` has run, no top is signed
  off, and `v1.0` is not tagged.
- **Verification.** Some mutant survivors are argued, not proved: the reject
  finish term in three draws, survivor 23 (its proof ended without a
  verdict) and the synchronizer's clear, each listed in
  `doc/verification.rst`. The top chains' `test_mode` gates are added by the
  stitcher, not the RTL (R22). The bench at 4 and 6 lanes a slice
  (`make lanes-checks`) leaves out the `latency` run, whose expected
  latencies are those of eight lanes.

## RTL freeze

RTL freeze of the base revision is declared at RTL 3835372. A later RTL
change needs a reason from a report. The changes since are in the review
table: the `test_mode` gates on the scan ports and the skid buffer's port
select and entry enables (rows R21 to R29), and the top's timing changes up
to a copy of `writeback_collect`'s `pop` select in each lane (rows R44 to
R54, RTL a0e8aae). The outlines are fixed, and the limits hold them as
goals:

| level | die (um) | area (um2) | notes |
|---|---|---|---|
| `depth_slice` | 106.11 x 106.11 | 11,259 | placed at 52.35% of the core outside the macros |
| `depth_merge` | 636.12 x 289.17, less the notch of 254.448 x 130.14 from x = 381.672, y = 159.03 | 150,833 | a 2.2:1 L; slice rows at y = 10.80 and 123.12 um |

## Using it

Tools the project needs, all on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys, the ASAP7 kit, Verilator, Icarus Verilog, Python 3 with pytest, and
rumur for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command (about 25 minutes from a clean checkout on 8 threads): model tests, bench, mutants and coverage, the bench at 4 and 6 lanes a slice with its fault case, the metal spacing check on drawn layouts, the slice through global placement with the floorplan checks, trial views of the placed slice with their scan arcs, the top's synthesis and the early sign-off runs of both levels |
| `make signoff` | both levels of both revisions to GDS, each one's sign-off run (only SIGNOFF PASS counts), the trunk rule check, the geometry compare between the revisions, the metal spacing check on all four layouts with its slice case, and on each revision the scan shift, four-state reset and flat timing checks, then the SLVT share of every level |
| `make slice-place` | the slice from synthesis to placement, with its timing report, checks and picture |
| `make slice-final`, `make slice-views` | the slice to GDS, and its views for the top (LEF, Liberty per corner for both modes, netlist, SPEF, GDS) |
| `make final-sources`, `make slice-final-eco`, `make top-final-eco` | the final revision's patched sources, its slice as an ECO on the base's routed slice, and its top as the base's routed top with the final slice's views and a flavour ECO |
| `make metal-spacing`, `make metal-spacing-cases`, `make metal-spacing-layout-case` | every M1 to M3 gap of the four finished layouts, classed by its edges' lengths (fails under 18 nm; tip and corner gaps up to the design rule manual's values counted), which sign-off's deck leaves out; the check on drawn layouts (CI); and on the finished slice with one 15 nm tip-to-side gap added |
| `make geometry`, `make geometry-cases` | the compare of pins, outlines and slice placements between the revisions, and its bad-input case |
| `make handoff`, `make handoff-cases` | the hand-off views of both revisions and levels (GDS, LEF, Liberty per corner for both modes, netlist, SPEF, SDC by mode) with the scan arc check, and that check failing on a functional model alone |
| `make top-place`, `make top-global-route`, `make top-route`, `make top-trim`, `make top-eco`, `make top-final` | the top to placement, global route, detailed route, the routed tree trim, the flavour ECO, and GDS |
| `make top-clock-report`, `make top-clock-rule`, `make top-vt-share`, `make top-power-sources` | the top's clock report, the trunk's routed rule, SLVT share, and sign-off's feed point table |
| `make scan-shift`, `make xprop`, `make flat-timing`, `make vt-share` | the project's own checks |
| `make lanes-checks`, `make lanes-cases` | the top's bench with every slice built at 4 and at 6 lanes (the requirements accept 4 to 8; every run but `latency`, whose expected latencies are eight lanes'), and a fault in the bank rotation that only those builds have, which all 11 runs at 4 lanes catch |
| `make check-cases`, `make clock-rule-cases`, `make scan-shift-cases`, `make xprop-cases`, `make flat-timing-cases`, `make bench-cases` | each own check failing on its bad input |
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
