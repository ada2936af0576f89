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

**Status: not signed off.** Both slices have SIGNOFF PASS: the base in
run `signoff_slice10` (rebuilt from synthesis on a new machine, commit
e251d42) and the final revision in run `so_final_full2` (fifth ECO run,
flow ce6c54b). Neither top has. The figures below name the run and the
commit they come from.

- **Slice (base).** SIGNOFF PASS in run `signoff_slice10` (RTL 6d8de7b,
  flow 590fe57, 29 checks pass, 5 not applicable), with every figure of
  `signoff_slice9` again. The ECO
  stage's flavour round swaps 2,633 cells to SL without moving a wire:
  setup +19.9 ps, hold +3.3 ps. The project's clock report reads register
  skew 42.4 ps at SS and 41.6 ps at FF against 47 ps, met. Before the
  report was fixed it read the late arrival twice, since OpenROAD's Python
  `getPinArrival` returns the late arrival for `Min` too, and gave 44.5
  and 47.4 ps. Since run 35 the slice's Liberty views limit each data
  input to 80 ps of transition and take their setup arcs there
  (doc/integration.rst, "Hand-off views"); the slice's database and its
  sign-off are unchanged.
- **Top (base).** The flow of main is run 35's (merge 74be1d9, records
  in `runs/top_route.rst`, "Runs 34 to 36" and "Run 35, route and
  sign-off"). Against run 33 it places the tile streams lane by lane under
  their pins, starts the reorder box 9 um above the upper slices with rail
  twins below it, makes the clock gates in the leaves' place `ICGx3`,
  takes the slice views' setup arcs at an 80 ps input transition with that
  limit on every slice data input, and makes the column buffers `BUFx8`.
  Its sign-off run `so_top35` (every group but the bench, DRC and the
  function groups) reads:
  - hold met: +3.4 ps at FF (run 33: -1.1 ps on 4 endpoints)
  - clock slew 51.8 ps at TT, met (run 33: 73.2 ps on 112 pins)
  - IR 0.719% on the worse rail, met on both (run 33: 1.270% and 1.312%)
  - setup -92.4 ps at SS on 232 endpoints, on `quad_ingress` to slice 0's
    command pins (run 33: -84.3 ps, with views that did not see the
    slices' input transitions)
  - slew over the limit on 1,911 pins, 1,613 of them slice inputs over the
    views' new 80 ps, mostly the lower slices' command pins behind the
    column buffers
  - 5 LVS shorts and 116 router markers, from a route capped at 15
    iterations (run 33: 32 and 973 after 13)
  - DRC (`so_top35_drc`): every judged rule item passes on the 372
    windows that the deck draws (run 33: 8 of 11 failed)

  Port skew (18.6 ps) and removal pass. Run 28 (commit 1c739af) read
  -352.7 ps and -70.0 ps.
- **Top runs 29 and 30.** Run 29 (commit a7d775c) has the following
  changes:
  - short twins of the grid's M7 straps, with rail stacks, along the
    slices' edges (`rail_feeds.tcl`)
  - the rail stacks' V6 arrays at the deck's cut spacing
  - the tree's nets on M5 to M7
  - the last clock nets of slices 2 and 4 guided on M7
  - slew, capacitance and setup repaired again on the global routes

  At global route, setup read -114.3 ps on 76 endpoints, against -151.9 ps
  on 1,005 before that repair. Its detailed route converged slowly: 1,187
  markers after 12 iterations, 877 of them in the reorder box, partly
  around the twins' stacks. Sign-off run `so_top29` reads:
  - setup -122.2 ps SS on 210 endpoints (run 28: -352.7 ps on 1,279)
  - hold -39.6 ps FF (run 28: -70.0 ps)
  - IR 0.929% on VDD, with VSS met (run 28: 1.402% and 1.222%)
  - slew misses on 336 pins (run 28: 2,495)
  - 36 LVS shorts (run 28: 16), from the congested reorder box
  - output setup now met; removal misses by 13.3 ps

  Run 30 (commit b4ab074) leaves the box without twins. After 5
  iterations it still has 1,026 markers there (run 29: 1,748), most at the
  grid's own strap pair where run 28's last markers lay. After 10
  iterations it has 755 markers in all (run 29: 1,650). The fill step then
  stopped on one cell overlap (`DPL-0033`): the repair on the global
  routes had sized a fixed column buffer up in place. Commit d935318 fixes
  that legalization, and run 31 routes run 30's tree again with it.
- **Routed tree trim.** A new stage (`tree_trim.tcl`, `make top-trim`)
  changes the flavour of the tree's buffers and gates on the routed
  parasitics, towards the middle of the sinks' range, without moving a
  wire. On run 29's routed database the project's clock report went from
  80.1 to 37.4 ps of register skew at SS, with the slices from up to
  +89.8 ps to within -26.9 ps of the mean. Sign-off of that database after
  the flavour ECO (`so_top29t`) reads:
  - setup -117.6 ps SS on 214 endpoints (`so_top29`: -122.2 ps)
  - hold -7.8 ps FF on 9 endpoints (`so_top29`: -39.6 ps on 141)
  - removal -5.8 ps (-13.3 ps)
  - clock slew 64.1 ps on 21 pins at TT (71.5 ps on 128)
  - IR 0.895% on VDD (0.929%)

  The setup left is `writeback_ready` to the output gates' enables. Run 32
  gives each lane its own copy of `pop`'s select and puts
  `writeback_ready`'s pin in the middle of the lanes (review row R54): that
  path reads -58.2 ps at global route against -114.3 ps in run 31, and
  -47.6 ps routed. Run 32's sign-off (`so_top32`) reads setup -72.5 ps on
  another path and a new hold miss of 58.9 ps at the quad data pins (see
  Open).
- **Final revision.** The RTL, bench, model and cases are patches in
  `eco/final`. The slice's fifth ECO run (`make slice-final-eco`) keeps
  the base's clock wires, gives the patch's flops copies of their leaf
  buffers, routes clean, and signs off (`so_final_full2`, SIGNOFF PASS,
  30 checks). The final top (`make top-final-eco`) is the base's routed
  top with the final slice's views. It keeps every pin, the outline and
  the slice places (`make geometry` passes at both levels, sign-off's
  frozen check passes) and inherits the base top's misses.

<img src="doc/images/depth_merge_routed.png" width="640" alt="routed depth_merge, run 35">

The routed top of run 35 (detailed route capped at 15 iterations,
`make top-routed-picture`): the
eight slices, the north band and wall strip with `quad_ingress` and
`pass_reorder` at the strip's north end, the notch band and the south band.

## Targets and results

Figures at SS with scan flops, clock gates, 5% OCV, 10% on the typical-only
memories and 30 ps of setup uncertainty. Placement, tree and global-route
figures use estimated wires. Figures that pass through the memories rest on
their typical-only view and are estimates. The final revision's figures
follow the base table.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice setup, routed (sign-off, func, SS) | no negative slack | +19.9 ps after the ECO's flavour round (fourth pass: -0.7 ps, 3 endpoints; reroute rounds read -5.2, -0.5 and -6.4 ps and are not kept); met | `signoff_slice8`, RTL 6d8de7b, flow 4040d66 (runs/slice_route.rst) |
| slice hold, routed (sign-off, FF) | no negative slack | +3.3 ps, met | `signoff_slice8` |
| slice slew, routed | 0.32 ns | met (second pass: 0.380 ns at FF on the skid select) | `signoff_slice8` |
| slice hold cells | | 1,016 (second pass: 4,685) | fourth pass |
| slice register skew | 47 ps (project's clock report) | 42.4 ps SS, 41.6 ps FF, met; port registers within +24.8 ps (the report before its fix read late arrivals only: 44.5 / 47.4 ps) | `make slice-clock-report` on the signed-off slice, checks/clock_tree.py of this commit |
| compare loop reserve | at least 95 ps at placement | +161.1 ps placed (trial of the split select), +115.3 ps routed (fourth pass) | RTL 6d8de7b |
| slice static IR drop | 1.2% | met | `signoff_slice8` |
| top clock tree | port registers within 47.15 ps of the mean at SS, TT and FF; clock slew 60 ps at TT | run 28 after the tree: skew 30.5 / 25.1 / 24.7 ps, PASS at every corner. Routed, after the routed tree trim: sign-off port skew met in runs 31 to 35 (18.6 ps in run 35); the project's report on run 29 trimmed 37.4 ps SS / 30.6 ps FF, PASS (80.1 ps and 17 failures untrimmed); clock slew 51.8 ps at TT in run 35 with `ICGx3` gates in the leaves' place, met (run 33: 73.2 ps on 112 pins) | `so_top35`, run 35; `so_top33`; runs/top_route.rst, "Routed tree trim" |
| top timing after the tree | no negative slack at sign-off | run 24, func: -76.4 ps at `reload_fanout`'s gates (+57.2 ps in run 26 with the reload enable of e2abb25), `writeback_collect`'s output gates -22.6 ps (run 20: -121.3 ps), input paths -60 to -73 ps | `make top-enable-report`, runs 24 and 26 |
| top global route | no overflow | 14 in run 35 (11 in run 34 without the views' limit, 30 in run 36 without the lane split), 46 in run 32, 28 in runs 30 and 31, 15 in run 29; missed | runs/top_route.rst, "Runs 34 to 36" |
| top detailed route | no violations | run 35: 116 after 15 iterations (capped), none at the south band's west end, 47 in the rows above slices 3 and 5, 26 in the notch band, still falling by about 10% an iteration; run 33: 973 after 13, 656 at that west end; run 31: 488 after 15; missed | run 35 (runs/top_route.rst, "Run 35, route and sign-off") |
| top setup, routed (sign-off, func) | no negative slack | -92.4 ps SS, 232 endpoints, `quad_ingress` to slice 0's command pins, with the views' setup arcs taken at 80 ps (16 to 26 ps longer than before); missed (run 33: -84.3 ps, run 32: -72.5 ps, both with views that did not see the slices' input transitions) | `so_top35`, run 35 |
| top hold, routed (sign-off) | no negative slack | +3.4 ps FF, +11.1 ps TT, +14.4 ps SS; removal met; met (run 33: -1.1 ps FF on 4 endpoints; run 32: -58.9 ps on 100) | `so_top35`, run 35 |
| top static IR drop | 0.8% | 0.719% on the worse rail, met on both, with the reorder box 9 um above the slices and rail twins below it (run 33: 1.270% VDD, 1.312% VSS) | `so_top35`, run 35 |
| top LVS | no shorts | 5 shorts in run 35, among them VDD and VSS to signal nets; missed (run 33: 32; runs 31 and 32: 22) | `so_top35`, run 35 |
| top slew, routed (sign-off) | 0.32 ns; 80 ps at the slices' data inputs since run 35 | 1,911 pins over at SS: 1,613 slice inputs, worst 367.8 ps at `slice4/cmd_data1[167]`, about 250 on each command bus of slices 0, 2 and 4 behind the column buffers, and 298 other pins, worst 0.426 ns; missed (run 33 without the slices' limit: 432 pins, 0.575 ns) | `so_top35`, run 35 |
| top DRC | clean | run 35: every judged rule item passes on the 372 of 1,856 windows that the deck draws (the 18 rules that stock blocks break too are not judged); run 33: 8 of 11 rule items failed, where its capped route left its markers; run 31: M4.S.2 alone, 8; met on the drawn windows | `so_top35_drc` (runs/top_route.rst, "Run 35, route and sign-off") |
| flat timing, both levels | no negative slack | run 35 with the base slice: func SS setup -185.3 ps on 4,709 endpoints, top into slice 0's skid through the slice's input hold cell (328.2 ps, 132 ps at no transition), where the top misses the views' 80 ps input limit; hold met at SS, -6.4 ps FF top to slice (119 endpoints); the top's own paths met; inside the slices setup met and hold -1.8 ps FF (bank write data; run 32: -1.4 ps); scan SS passes; missed (run 32: -192.0 ps, hold -69.3 ps SS and -32.1 ps FF at the quad pins) | `make flat-timing` on `so_top35` and `signoff_slice10` (runs/top_route.rst, "Flat timing of run 35") |
| quads accepted per cycle | at least 2.0 | 2.000 | bench `+test=workload`, RTL 6d8de7b |
| accept to pass mask, uncontended | at most 10 cycles | 7 | bench `+test=latency`, RTL 6d8de7b |
| tile reload merge | 256 cycles | 256 (timed at the reload port with the beats waiting) | bench `+test=latency`, RTL a0e8aae |
| slice utilization at placement | 52% at RTL freeze | 52.35% at freeze (RTL 3835372); 53.25% after the skid change, within the 53.36% (58 x 0.92) that leaves the final revision under 58% | `checks/floorplan.py`, RTL 3835372 and 6d8de7b |
| channels between slices | at most 10 um | 4.9 to 6.2 um | top placement run 9, 6de8fa7 |
| SLVT share | at most 35% of cells | slice 2.9% routed; top 13.6% routed (run 11) | `checks/vt_share.py` |
| scan chains | 8 per slice and 8 at the top, at most 700 flops | slice 8 x 608/609, top 8 x 622/623, each top port through one `test_mode` gate | `checks/floorplan.py` on run 15 and the routed slice |
| mutants caught (top bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 on the RTL of review row R54; both survivors proved equivalent (doc/verification.rst) | `build/t32_mut`, run 32's RTL |
| RTL coverage (top bench) | 90% of lines and branches | 100% and 100% | `make coverage`, 2e37f7f |

Final revision, in the base outlines and pins:

| target | specification | measured | run, commit |
|---|---|---|---|
| bench on the patched RTL | every run passes | 12 of 12 runs, bounds, reversed compare and R15 cases among them | `signoff run signoff/depth_slice_final.toml --only design,bench`, 1ec2e2b |
| mutants on the patched RTL | the bars of the limits | met; every mutant in the new logic killed, 4 survivors in base logic | `build/so_final_mut`, 1ec2e2b |
| slice setup, routed | no negative slack | +8.4 ps SS, met (fourth ECO run +5.6 ps, third -4.8 ps, first -257.8 ps) | `so_final_full2`, fifth ECO run, flow ce6c54b (runs/final_slice.rst) |
| slice hold, routed | no negative slack | +2.2 ps FF, met; the ECO keeps the base's clock wires on 568 of 576 clock nets (third run -10.5 ps) | `so_final_full2` |
| slice slew, routed | 0.32 ns; clock 60 ps at TT | met, electrical PASS; clock slew 43.1 ps at TT, met, since new flops that would pass the fullest leaf get a copy of their leaf (fourth run 83.4 ps on 3 pins) | `so_final_full2` |
| loop reserve | 95 ps | +96.1 ps bank to write mask, +138.2 ps bank to forward register; met by 1.1 ps (fourth run +105.1 ps) | `final_loop.txt`, fifth ECO run |
| clock insertion delay against the base | within 10 ps | +1.9 / +1.9 / +2.0 ps at SS / TT / FF, met | `clock_insertion.txt`, fifth ECO run |
| register skew | 47 ps (project's clock report) | 46.7 ps SS, 44.2 ps FF, met by 0.3 ps at SS (the report before its fix read late arrivals only: 53.8 / 49.9 ps) | `checks/clock_tree.py` of this commit on the fifth ECO run |
| utilization | near 56%, under 58% at placement | 62.22% of the routed database (fifth ECO run; base 58.70%) | `so_final_full2` |
| geometry against the base | no difference | slice: `geometry PASS` (1,021 pins) and sign-off's frozen check passes on the fifth ECO run; top: `geometry PASS` on a trial of `make top-final-eco` on run 24 (2,052 pins, 8 slices); the compare fails on a pin moved by one track | `make geometry`, `so_final_full2`, `make geometry-cases` |
| slice sign-off, final | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS, IR, timing, clocks, electrical, mutants, frozen among them) | `so_final_full2`, fifth ECO run, flow ce6c54b |

Slice at first synthesis: 31,031 cells (29,002 logic cells without
buffers), 4,868 flops, 55 clock gates, at `LANES = 8`. Slice die
106.11 x 106.11 um. Top outline 636.12 x 289.17 um with the notch from
x = 381.672 um, y = 159.03 um, 150,833 um2.

## Open

- **Top routing.** No top route has converged within a session. Run 35
  left 116 markers after 15 iterations (capped; run 33: 973 after 13),
  still falling by about 10% an iteration: 47 in the rows above slices 3
  and 5 and 26 in the notch band, 101 of them shorts. The south band's
  west end, which held 656 of run 33's markers, holds none since the tile
  streams are placed lane by lane. LVS reads 5 shorts (run 33: 32). An
  uncapped route of run 35's global routes has not run to its end: a first
  start was stopped for memory beside the sign-off runs, and a second was
  still running when these records were written. DRC of run 35
  (`so_top35_drc`) passes every judged rule item on the 372 windows that
  the deck draws (run 33: 8 of 11 failed).
- **Top timing.** Run 35 misses setup by 92.4 ps at SS, on the broadcast
  from `quad_ingress` to slice 0's command pins. The column buffers
  (`BUFx8`) drive those pins across slice 1 on nets that the resizer may
  not touch, and the pins see up to 200 ps and more of transition after
  60 ps and more of wire delay. The launch registers' clock arrives 54 ps
  after the mean. Hold is met at every corner.
- **Slew at the slices' inputs.** Since run 35 the slice views bound every
  data input's transition to 80 ps (`flow/lib/views.tcl`,
  doc/integration.rst). Run 33 had 4,711 of the 7,376 slice data inputs
  above 80 ps, up to 440 ps. Run 35 has 1,613, about 250 on each command
  bus of slices 0, 2 and 4, and 298 other pins over 0.32 ns.
- **Flat timing.** Flat timing of run 35 misses setup by 185.3 ps at SS
  into slice 0's skid buffer (4,709 endpoints) and hold by 6.4 ps at FF
  from the top into the slices (119 endpoints), and hold inside the slices
  by 1.8 ps at FF (bank write data, as -1.4 ps in run 32); hold at SS and
  the top's own paths are met. The setup gap to sign-off
  (-92.4 ps) is the slice inputs above the views' 80 ps: the slice's
  first cell there is an `HB4xp67`, which takes 132 ps at no transition
  and took 336 ps in flat timing of run 32, where that pin saw about
  300 ps. In run 32 the gap was larger, 119.5 ps, with
  views that had no limit.
- **Top clock.** Met in run 35: clock slew 51.8 ps at TT with the clock
  gates in the leaves' place as `ICGx3`, port skew 18.6 ps.
- **Top supply.** Met in run 35: 0.719% on the worse rail. The reorder box
  starts 9 um above the upper slices, so the rows along their edges,
  which carry the column buffers and repeaters, have rail twins again.
- **Final revision.** The final top inherits every miss of the base top:
  on run 35 (`so_top35_final`) setup -87.6 ps, hold met, frozen check
  PASS, and the base's slew, LVS and routing misses. It was built by
  `flow/final.mk`'s recipe run by hand in run 35's work folder (see
  runs/top_route.rst, "Final top on run 35"). `make geometry` passes on
  run 35 at both levels (1,021 and 2,052 pins, 8 slices). `make handoff`
  built the views of both revisions and both levels from run 35's routed
  tops, with the 80 ps input limit; they are not from signed-off tops. The
  top model's clock tree arcs end at the slices' clock pins, so the chip
  balances to the `.latency` figure (653.3 ps at SS; doc/integration.rst,
  "Clocking").
- **Verification.** The bench's new parts kill three real survivors. Of
  the survivors left in the six draws, some are proved equivalent, among
  them now survivors 90 and 99 of the seed draws (`bank1_read_always`,
  `hazard_issue_pair0` to `3`). The proof of survivor 23 ended without a
  verdict and is not counted. Five are argued only (the reject finish
  term in three draws, survivor 23 and the synchronizer's clear), each
  listed in `doc/verification.rst`. The
  mutant draws ran on the RTL before the top's gate changes. The top
  chains' `test_mode` gates are added by the stitcher, not the RTL (R22).
  The reload lane check of R53 passes and runs in CI.

## RTL freeze

RTL freeze of the base revision is declared at RTL 3835372. Both levels
have been routed to a GDS on it and have had a whole sign-off run with every
miss listed. A later RTL change needs a reason from a report. Two have
been made since: the `test_mode` gates on the scan ports (the top's RTL,
after the limits moved the scan budget to the scan mode) and the skid
buffer's port select and entry enables (the slice, after its sign-off run
missed setup and slew there). Both are in the review table, rows R21 to R29.
Later top changes for timing are rows R44 to R54, the last being a copy of
`writeback_collect`'s `pop` select in each lane (top run 32).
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
| `make signoff` | both levels of both revisions to GDS, each one's sign-off run (only SIGNOFF PASS counts), the geometry compare between the revisions, and the scan shift, four-state reset and flat timing checks on the final databases |
| `make slice-place` | the slice from synthesis to placement, with its timing report, checks and picture |
| `make slice-final`, `make slice-views` | the slice to GDS, and its views for the top (LEF, Liberty per corner, netlist, SPEF, GDS) |
| `make final-sources`, `make slice-final-eco`, `make top-final-eco` | the final revision's patched sources, its slice as an ECO on the base's routed slice, and its top as the base's routed top with the final slice's views and a flavour ECO |
| `make geometry`, `make geometry-cases` | the compare of pins, outlines and slice placements between the revisions, and its bad-input case |
| `make handoff` | the hand-off views of both revisions and levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode, and the top's own abstract and timing models) |
| `make top-place`, `make top-global-route`, `make top-route`, `make top-trim`, `make top-eco`, `make top-final` | the top to placement, global route, detailed route, the routed tree trim, the flavour ECO, and GDS |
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
