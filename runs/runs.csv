level,run,rtl commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
depth_slice,flat synthesis,b1c4c2a,placement,-445.6,-152857.4,-12.1,not run,not run,11664,flow before a663896; skid head min/max tree and ripple compare
depth_slice,rtl fixes without setup repair,27e96c7,placement,-74.9,-82772.8,-7.7,not run,not run,11259,flow before a663896; issue stage and skid inputs
depth_slice,final placement,8ed14c6,placement,-1.2,-1.2,-12.1,not run,not run,11259,flow a663896; loop +135.9 ps; utilization 52.35%
depth_merge,slice views with the clock tree path,b1c4c2a,placement,-896.5,-1545228.0,-564.5,not run,not run,149347,flow before 9254688
depth_merge,slice views with an ideal clock,b1c4c2a,placement,-286.6,-3315.9,-7.3,274803 (trial),not run,149347,flow before 9254688; reset-gated outputs
depth_merge,column buffers,c271e5d,placement,-356.9,-22229.8,-7.2,325132 (trial; 98465 with the range to M8),not run,145774,flow 41ad239; a north scan output sent through the north band; scan_en timed at 943 ps in the flow SDC
depth_merge,scan pins off the column buffers,c271e5d,placement,-120.0,-314.6,-4.4,not run,not run,145774,flow ea1e4cd; every miss a slice 6 or 7 scan port
depth_merge,routing range to M8,c271e5d,placement,-71.9,-359.4,-15.5,not run,not run,145774,flow 7c2859f; every miss a slice 7 scan port in the functional mode; functional paths +8.1 ps at worst; floorplan check passes
depth_merge,slice views from the slice's tree,c271e5d,clock tree,-445.0,-8214.8,6965 endpoints,not run,not run,145774,flow 4ee24ff; placed rows off the M4 tracks; hold repair stopped (ODB-1200 on HAxp5 SN); global routing stopped in pin access (DRT-0073)
depth_merge,rows on the M4 grid,c271e5d,placement,-133.5,-848.7,-10.6,not run,not run,146819,flow 6de8fa7; every miss a slice 6 or 7 scan port; functional paths +8.3 ps at worst; floorplan check passes
depth_merge,rows on the M4 grid,c271e5d,clock tree,-397.6,-8888.8,not repaired,not run,not run,146819,flow 6de8fa7; insertion 893 to 1192 ps at SS and register skew 298 ps (checks/clock_tree.py); slice clock pins 323 to 411 ps ahead of the register mean for their own trees
depth_slice,clock tree with plain hold buffers,8ed14c6,clock tree,-51.0,-7031.6,-39.3,not run,not run,11259,flow SDC; hold repair stopped at 6894 buffers (RSZ-0060); skid clock gate enables from cmd_take
depth_slice,clock tree with delay cells,8ed14c6,clock tree,-51.5,-6248.8,8.0,not run,not run,11259,flow SDC; 496 hold buffers; insertion 324.3 ps mean and skew 59.0 ps at SS (checks/clock_tree.py)
depth_slice,global route,8ed14c6,global route,-64.3,-31153.4,8.0,0,not run,11259,flow SDC with scan_en free; 303 hold buffers; M2 50.4% and M3 53.0% used
depth_slice,detailed route and finish,8ed14c6,final,-48.1,-20752.3,1.2,0,0,11259,func SDC on extracted parasitics; hold at FF; loop +2.2 ps; sign-off setup -54.5 ps and IR 0.77%
depth_slice,one-hot write pointer,3835372,placement,3.8,0.0,-11.4,not run,not run,11259,flow e4eb8ce; loop +159.7 ps; floorplan check 51.77%
depth_slice,one-hot write pointer,3835372,global route,-19.4,not recorded,not recorded,0,not run,11259,flow SDC; 4532 hold buffers after the tree and 153 at global route
depth_slice,one-hot write pointer,3835372,final,-38.1,-556.8,1.6,0,0,11259,"func SDC on extracted parasitics; loop +72.7 ps; sign-off run signoff_slice3 OPEN: setup -39.9 ps (41 endpoints), slew 0.38 ns at FF, IR 1.01%"
depth_merge,run 10 synthesis without adder map,3835372,placement,-249.5,-1702.9,-19.7,not run,not run,146819,flow 5afe9a1; slice views from the first routed slice; every setup miss a slice 6 or 7 scan port; floorplan check FAIL: 61 south band cells in the west margin
depth_merge,run 10 synthesis without adder map,3835372,clock tree,-547.4,-51984.4,-121.0,not run,not run,146819,flow 5afe9a1; 24 gates delayed by 49 buffers; 6691 hold buffers; register skew 273.2 ps (checks/clock_tree.py); slice clock pins 320 to 418 ps before the register mean
depth_merge,run 10 synthesis without adder map,3835372,global route,-834.0,not recorded,not recorded,13128,not run,146819,flow 8a9ceb0; 10100 of the overflow in the south-west corner; 30 rounds earlier left 7635 and stopped in the flow's incremental reroute (GRT-0116)
depth_merge,run 10 synthesis without adder map,3835372,detailed route,not run,not run,not run,13128,206858 after pass 0 (stopped),146819,flow 8a9ceb0; violations over the whole die; stopped because it could not converge in the session
depth_slice,third pass with placement fanout limit 24,3835372,final,-187.0,-14262.0,3.0,0,0,11259,flow 3e8e4bb; a fanout buffer on the skid select became an HB3xp67 driving 24 loads (200.8 ps); rejected and reverted (49d7535); the second pass stands
depth_merge,run 11 south band 10.8 um and clock balance,3835372,placement,-222.5,-1587.3,-17.8,not run,not run,150833,flow 1925ffb; second-pass slice views; every setup miss a slice 6 or 7 scan port; floorplan check PASS
depth_merge,run 11 south band 10.8 um and clock balance,3835372,clock tree,-391.8,-7874.8,-80.6,not run,not run,150833,flow 1925ffb; 795 balance buffers and 6709 hold buffers; register skew 163.7 ps SS and 98.4 ps FF (checks/clock_tree.py); slices -60.5 to +114.5 ps from the register mean at SS
depth_merge,run 11 south band 10.8 um and clock balance,3835372,global route,-730.2,not recorded,not recorded,6564,not run,150833,flow 1925ffb; about 6400 of the overflow at the north end of the wall strip (x 350 to 381 um; y 250 to 289 um); south-west corner clear
depth_merge,run 12 quad pins on every third track,3835372,global route,-855.9,not recorded,not recorded,9631,not run,150833,floorplan change not kept; the same spot overflowed more
depth_merge,run 11 south band 10.8 um and clock balance,3835372,detailed route,not recorded,not recorded,not recorded,6564,153035,150833,flow 071bc8a; capped at iteration 2; router violations almost all in the ingress and reorder boxes (x 300 to 381 um; y 225 to 289 um)
depth_merge,run 11 south band 10.8 um and clock balance,3835372,sign-off,-969.9,-732900,-154.3,6564,385 shorts; 22 drc rules,150833,flow a5456af; build/signoff_top FAIL; hold -92.4 ps at FF; IR 110.6% VDD and 72.3% VSS on the rails at the slices' grid halo edge; flat timing func SS -982.4 ps; scan shift and four-state simulation PASS; SLVT 13.6%
depth_merge,run 13 ingress box 30% and reorder box 35%,3835372,clock tree,-392.2,-7865.9,-72.6,not run,not run,150833,flow 8658d6c; 698 balance buffers and 6542 hold buffers
depth_merge,run 13 ingress box 30% and reorder box 35%,3835372,global route,-871.1,not recorded,not recorded,1040,not run,150833,flow 8658d6c; rest at x 350 to 400 um and y 275 to 289 um and the south edge near x 325 um; first detailed pass 57512 violations (run 11: 154478)
depth_merge,run 14 run 13 with the grid halo at one row,3835372,clock tree,-334.8,-6505.6,-71.8,not run,not run,150833,flow 4522a8f; 709 balance buffers and 6984 hold buffers
depth_merge,run 14 run 13 with the grid halo at one row,3835372,global route,-771.6,not recorded,not recorded,5,not run,150833,flow 4522a8f; the first run of the flow as committed; detailed route started uncapped
depth_slice,second pass rebuilt on a new machine,3835372,sign-off,-39.9,-620.9,1.6,0,0,11259,"flow c834fad^; signoff_slice_base: every figure of signoff_slice3 again; IR 1.01% passes the new 1.2% share"
depth_slice,tree with gate clusters and chains by clock leaf,3835372,global route,-27.3,-442.9,not recorded,0,not run,11259,"flow c834fad (trial build/depth_slice/clk); 1,032 hold buffers (was 4,411); register skew 37.8 ps SS on estimated wires"
depth_slice,skid select split per bit group,trial,global route,-46.0,-402.9,not recorded,0,not run,11259,"RTL trial of 6d8de7b without the registered enables; the miss moved to the entry clock-gate enables (was -19.4 ps); not kept alone"
depth_slice,fourth pass: split select and registered entry enables,6d8de7b,global route,-17.5,not recorded,not recorded,0,not run,11259,"flow aaca8ac; worst a bank write-data path; 1,016 hold cells"
depth_merge,run 15 scan ports gated,7c6820b,clock tree,not recorded,not recorded,not recorded,not run,not run,150833,"flow 7c6820b; stock tree, 551 balance buffers and 7,015 hold buffers"
depth_merge,run 15 scan ports gated,7c6820b,global route,not recorded,not recorded,not recorded,1,not run,150833,flow 7c6820b; overflow 1 on M6
depth_merge,run 15 scan ports gated,7c6820b,detailed route,not run,not run,not run,1,16910 after iteration 1 (stopped),150833,"flow 7c6820b; 29,803 after the first pass; half the rest in the pass_reorder box (runs/excerpts/top_run15_drc_map.txt)"
depth_merge,designed tree trial on run 15's placement,7c6820b,clock tree,-27.0,-116.6,-3.5,not run,not run,150833,"flow 16a1689 (build/depth_merge/clk2), func SDC; clock report PASS at SS, TT and FF; 4,192 hold cells"
depth_merge,designed tree trial on run 15's placement,7c6820b,global route,not recorded,not recorded,not recorded,2,not run,150833,flow 16a1689
depth_merge,run 16 designed tree and new grid,6d8de7b,global route,-564.8,-239781.6,not recorded,1380,not run,150833,"flow aaca8ac, flow SDC; overflow in the south band and over slices 2 and 4; cause not yet isolated"
depth_merge,run 17 old grid with the false paths at placement,6d8de7b,global route,not recorded,not recorded,not recorded,1164,not run,150833,flow aaca8ac with the grid of 16a1689; overflow in the south band as in run 16
depth_merge,run 18 old grid without the false paths at placement,6d8de7b,global route,-405.5,not recorded,not recorded,2,not run,150833,"flow 170b48b with the grid of 16a1689 (false paths after the tree only); flow SDC figure"
depth_merge,run 19 designed tree and new grid,6d8de7b,clock tree,not recorded,not recorded,not recorded,not run,not run,150833,"flow 170b48b; register skew 52.5 ps SS; 11 pass_reorder port registers at +31.5 to +34.3 ps (checks/clock_tree.py, limit 30 ps); 3,891 hold cells"
depth_merge,run 19 designed tree and new grid,6d8de7b,global route,-353.1,-110501.6,not recorded,8,not run,150833,flow 170b48b; flow SDC
depth_slice,fourth pass ECO with via resistance,6d8de7b,sign-off,-5.2,-22.6,6.5,0,0,11259,"flow 23ae6ef^ (build/slice_eco2.log); judge read +8.7 ps after one round; sign-off run signoff_slice6 OPEN: setup -5.2 ps on 13 endpoints, 28 checks pass; clock report SS 45.5 ps PASS, FF 47.3 ps over 47"
depth_slice,ECO with the SDC read after the parasitics,6d8de7b,detailed route,-1.4,-1.4,7.3,0,0,11259,"build/slice_eco3.log; round 1 (17 cells) read -1.4 ps; round 2 crashed in repair_timing (rsz stitchTrees from UnbufferMove)"
depth_slice,ECO with 10 ps margin and no buffer removal,6d8de7b,detailed route,-0.5,-0.9,5.3,0,0,11259,"build/slice_eco4.log; round 1 (25 cells, 50 resized) read -0.5 ps after the reroute, where repair had reached +10 ps on estimates; not kept"
depth_merge,run 20 boxes filled and long wires buffered,6d8de7b,clock tree,-121.3,-1136.3,-45.9,not run,not run,150833,"flow 23ae6ef; clock report PASS at SS, TT and FF (skew 37.6 / 39.9 / 39.7 ps); 5,944 repeaters on nets over 100 um"
depth_merge,run 20 boxes filled and long wires buffered,6d8de7b,global route,-230.7,-58727.1,not recorded,13,not run,150833,"flow 23ae6ef, flow SDC (worst test_mode into slice2, held constant in the mode SDCs; next -35.7 ps)"
depth_merge,run 20 boxes filled and long wires buffered,6d8de7b,detailed route,not run,not run,not run,13,"33,937 after the first pass, 15,550 / 15,917 / 7,436 after iterations 1 to 3 (killed)",150833,"8 threads; killed by the kernel's out-of-memory killer in iteration 4 (24.5 GB) while two slice ECO runs held 25 GB"
depth_slice,ECO with 20 ps margin,6d8de7b,detailed route,-6.4,-36.4,5.7,0,0,11259,"build/slice_eco5.log; round 1 (40 cells, 542 resized) read -6.4 ps on the skid's cmd_take paths after the reroute; not kept; the stage keeps the fourth pass"
depth_slice,final revision first ECO,final patch,final,-257.8,-53070,1.9,0,0,11259,"make slice-final-eco, 4 threads; 7,130 gates copied, 51 flops; loop to write mask +6.9 ps; sign-off --only timing,clocks,placement,goals FAIL slack, electrical (335 slew pins), parasitics (61 nets); runs/final_slice.rst"
depth_slice,fourth pass with the ECO's flavour round,6d8de7b,sign-off,19.9,0,3.3,0,0,11259,"flow 4040d66; 2,633 cells to SL, no wire moved; signoff_slice9 SIGNOFF PASS (29 passed) after the stale pending row and the record were updated; clock report 44.5 ps SS, 47.4 ps FF (limit 47)"
depth_slice,fourth pass with the ECO's flavour round rebuilt on a new machine,6d8de7b,sign-off,19.9,0,3.3,0,0,11259,"flow 590fe57; signoff_slice10 SIGNOFF PASS (29 passed), every figure of signoff_slice9 again; 8 threads"
depth_merge,run 21 reorder box at a share of 0.25,trial (6d8de7b with a data enable on writeback_collect's output register),clock tree,-97.9,-32121.7,-55.6,not run,not run,150833,"flow 590fe57 with place.tcl at 0.25; repair after the tree, flow SDC; worst writeback_ready to out_word (R44); clock report PASS at SS, TT and FF (skew 36.6 / 34.8 / 34.8 ps)"
depth_merge,run 21 reorder box at a share of 0.25,trial (6d8de7b with a data enable on writeback_collect's output register),global route,not recorded,not recorded,not recorded,36,not run,150833,"overflow M2 6, M4 14, M6 16"
depth_slice,final revision second ECO run,final patch,final,-57.0,-1745,-6.8,0,0,11259,"make slice-final-eco, 4 threads, flavour round only; -152.7 ps before it; loop to write mask -3.6 ps; 131 slew pins (worst 439 ps), 0 nets without parasitics; frozen PASS; runs/final_slice.rst"
depth_merge,run 22 committed flow and RTL,6d8de7b,placement,not run,not run,not run,not run,not run,150833,"flow e251d42, 8 threads; global placement diverged (GPL-0305) at iteration 4,410 after swinging between overflow 0.2 and 0.6; no database"
depth_slice,final revision third ECO run,final patch,final,-4.8,-55.5,-10.5,0,0,11259,"flow 8ccb6ce (grouped fanout buffers), 4 threads, flavour round 1,091 cells; loop to write mask +81.8 ps (reserve 95); 47 slew pins (worst 358 ps); so_final_3 FAIL slack and electrical, frozen PASS; runs/final_slice.rst"
depth_merge,run 23a routability off,6d8de7b,global route,not recorded,not recorded,not recorded,7,not run,150833,"flow e530cc7 with GPL_ROUTABILITY_DRIVEN = 0 and gates of up to 64 registers in the leaves' place; placement converged in 409 iterations; after the tree writeback_collect output gates -77.2 ps (make top-enable-report); clock report PASS"
depth_merge,run 23b routability to 1.25,6d8de7b,global route,not recorded,not recorded,not recorded,7,not run,150833,"routability mode with -routability_target_rc_metric 1.25 (7 rounds); old tree; after the tree -120.2 ps at writeback_collect output gates; wirelength 1,459,305 um against 1,420,786"
depth_merge,run 23c old tree on 23a placement,6d8de7b,clock tree,-128.3,not recorded,-32.2,not run,not run,150833,"isolates the tree change: writeback_collect output gates -128.3 ps against -77.2 ps in 23a"
depth_merge,run 24 output gates of 16 registers,039cf98,global route,-76.4,-6668.1,-4.2,12,not run,150833,"four output gates a lane in writeback_collect, late_select for pop, gates of up to 16 registers in the leaves' place; func after the tree: reload_fanout gates -76.4 ps, writeback output gates -22.6 ps; clock report PASS (42.9 / 32.4 / 26.4 ps); detailed route started"
depth_merge,run 25 reload gates of 16 registers,trial (run 24 with reload_fanout split),global route,-91.2,not recorded,not recorded,45,not run,150833,"reload gates -18.0 ps but clock report FAIL at SS (skew 85.3 ps) and TT (48.5 ps), trim spread 94.2 ps; not kept"
depth_merge,run 26 reload gates on reload_ready,e2abb25,global route,-81.9,not recorded,not recorded,20,not run,150833,"4 threads; reload gates +57.2 ps; writeback output gates -81.9 ps; clock report PASS (30.5 / 25.1 / 24.7 ps); not routed"
depth_slice,final revision fourth ECO run,final patch,final,+5.6,0,+1.3,0,0,11259,"flow of this commit: base clock wires kept (567 of 576 nets), touched nets at 40% slew margin, loop margin 40 ps, flavour steps; so_final_full: 28 checks pass, clocks FAIL (3 pins at 83.4 ps TT on clknet_leaf_24_clk_regs, 15 to 33 loads), record ERROR; loop +105.1 ps; insertion +2.0 ps"
depth_slice,final revision fifth ECO run,final patch,final,+8.4,0,+2.2,0,0,11259,"leaf copies for new flops that would pass the fullest leaf (3 copies, 568 of 576 clock nets keep the base's wires); so_final_full2 SIGNOFF PASS, 30 checks; clock slew 43.1 ps at TT; loop +96.1 ps; insertion +1.9 ps; register skew 53.8 ps SS and 49.9 ps FF against 47 ps (checks/clock_tree.py); runs/final_slice.rst"
depth_merge,run 28 detailed route capped at 15 iterations,1c739af,sign-off,-352.7,-87808.3,-70.0,11,156,150833,"8 threads; ECO flavours -410.6 to -352.7 ps; so_top28 FAIL: slack, goals (bench not in the run); open routing (19 of 22 items), IR 1.402% / 1.222%, LVS 16 shorts, clock slew 68.1 ps TT on 128 pins, slew 0.884 ns on 2,495 pins; DRC not run"
depth_merge,final top on run 28,1c739af with the fifth-run final slice,sign-off,-342.4,-74816.7,-67.9,11,156,150833,"make top-final-eco (flavours only); so_top28_final: frozen and placement PASS, slack FAIL; make geometry PASS at both levels"
depth_merge,run 29 with the routed tree trim,a7d775c,sign-off,-117.6,-5549,-7.8,15,1187,150833,"tree_trim.tcl of 9ded78f run on run 29's routed database, then the flavour ECO; so_top29t: removal -5.8 ps, clock slew 64.1 ps on 21 pins at TT, IR 0.895% VDD; routing, LVS and DRC as so_top29"
depth_merge,run 31 (run 30 with the column buffers' legalization fixed),d935318,sign-off,-114.4,-3204,-4.9,28,488,150833,"8 threads; route capped at 15 iterations; trim and ECO -134.8 to -116.7 ps; so_top31: removal -2.4 ps, clock slew 66.6 ps on 16 pins, IR 1.358% / 1.204% in the reorder box, 22 LVS shorts, 22 of 25 routing items fail"
depth_merge,run 32 (lane copies of pop's select; wall-strip twins),82152f4,sign-off,-72.5,-3587,-58.9,46,711,150833,"4 threads to global route, 7 for the route capped at 12 iterations; trim and ECO -147.7 to -72.5 ps; so_top32: output gate enables -47.6 ps; hold at the quad data pins' skid registers; clock slew 72.9 ps on 112 pins; IR 1.287% / 1.320%; 22 LVS shorts; 27 of 30 routing items fail"
depth_merge,run 33 (hold repair on the global routes; port delay cells),eb06229,sign-off,-84.3,-4562,-1.1,46,973,150833,"run 32 placement and tree; 4 threads to global route (847 HB4xp67 at port registers, 41 hold buffers), 13 threads for the route capped at 13 iterations; trim and ECO -171.3 to -84.3 ps, hold -1.8 ps; so_top33: hold met at SS and TT, -1.1 ps FF on 4 endpoints; clock slew 73.2 ps on 112 pins; IR 1.270% / 1.312%; 32 LVS shorts; 28 of 31 routing items fail; 656 router markers at the south-west corner"
depth_merge,final top on run 32,82152f4 with the fifth-run final slice (rebuilt by make),sign-off,-66.6,-2512,-58.9,46,711,150833,"make top-final-eco (105 cells changed); so_top32_final stopped in its ir group for memory: placement, grid, frozen, macros, parasitics, corners and power PASS, slack and electrical and lvs as the base; make geometry PASS; make handoff built from it"
depth_merge,run 33 first route,eb06229,detailed route,not run,not run,not run,46,"11,257 after 3 iterations",150833,"16 iterations on 10 threads; ended by the kernel for memory after 47 min while the final top sign-off and hand-off ran beside it"
depth_merge,run 34 first try (lanes by name with the credit counters),dba7109 (run 35: 2752b1f),global route,-168.9,not recorded,not recorded,not recorded,not run,150833,"stopped in the stage's setup repair: reload_valid to lane 0's credit counter, 330 um away (+119.9 ps at run 33's placement)"
depth_merge,run 34 second try (shared cells scaled over the band),26c8515 (run 35: eed9698),global route,-475.2,not recorded,not recorded,not recorded,not run,150833,"stopped in the stage's setup repair: the write pointer's logic, spread over the band's length; runs 34 and 35 stopped together"
depth_merge,run 34 (lanes under their pins; reorder box raised; ICGx3),58b2b0a,global route,-101.0,-230.2,-3.9,11,not run,150833,"5 threads, 39 min stage; func figures from the stage's database; flow SDC -75.9 ps at writeback_valid; 855 hold buffers, 559 port delay cells; 3,244 slice inputs over 80 ps; not routed"
depth_merge,run 35 (run 34 with the views' 80 ps input limit and BUFx8 column buffers),993d596,global route,-26.7,-180.5,-3.7,14,not run,150833,"5 threads, 45 min stage; func figures from the stage's database; flow SDC -137.5 ps at slice2/scan_in[2] (scan ports timed at the period in the flow only); 791 hold buffers, 883 port delay cells; 379 slice inputs over 80 ps; routed"
depth_merge,run 36 (run 35 without the lane split),8baed2c,global route,-217.2 (flow SDC),not recorded,not recorded,30,not run,150833,"stopped in the stage's hold repair once run 35 was chosen"
depth_merge,run 35 routed (capped at 15 iterations),993d596,sign-off,-92.4,-5256,3.4,14,116,150833,"13 threads, 1 h 11 min route; trim and ECO -133.9 to -92.4 ps, hold +3.1 ps; so_top35: hold met (+3.4 ps FF), clock slew 51.8 ps met, IR 0.719% met, port skew 18.6 ps; setup -92.4 ps on 232 endpoints; slew 1,911 pins (1,613 slice inputs over 80 ps); 5 LVS shorts; 12 of 15 routing items fail"
depth_slice,rebuilt with views for both modes,a0e8aae,final,+19.9,0,+3.3,0,0,11259,"flow 470ec2a, 8 threads, 64 min to GDS; figures of signoff_slice10 repeated; signoff_slice SIGNOFF PASS (28 checks, with --record for bench_reload_cycles); SLVT 11.4% of the finished database; runs/slice_route.rst"
depth_slice,final revision rebuilt with views for both modes,final patch,final,+8.4,0,+2.2,0,0,11259,"flow 470ec2a, 4 threads, 99 min ECO; signoff_slice_final SIGNOFF PASS (29 checks, with --record); SLVT 14.4%; scan shift 8 chains, 4,976 flops, longest 665, PASS; xprop PASS; runs/final_slice.rst"
depth_merge,run 37 with clock_trunk in detailed routing,a0e8aae,detailed route (stopped),-186.0 (flow SDC),-4016 (flow SDC),+14.0 (flow SDC),2,16418,150833,"flow bcd809d; 8 threads to global route (47 min stage, main route overflow 2, 352 hold buffers, 820 port delay cells); detailed route 11 threads: 41,001, 17,853, 16,418 violations in three passes (run 35: 26,622, 9,030); stopped after 80 min; runs/top_route.rst, Run 37"
depth_merge,run 37 routed (capped at 15 iterations; trunk at the default rule),a0e8aae,sign-off,-127.2,-4845,-8.0,2,96,150833,"flow 493112a; detailed route 13 threads, 64 min; trim and ECO -153.6 to -127.2 ps, hold -15.7 to -8.4 ps; signoff_top: setup -127.2 ps (208 endpoints), hold -8.0 ps and removal -5.6 ps at FF, IR 1.014%, slew 1,860 pins, 2 LVS shorts, 11 of 14 routing items fail; clocks met; flat -190.5 ps SS, -5.1 ps FF; runs/top_route.rst, Run 37"
depth_merge,run 38: run 37 rebuilt from a clean checkout (d2c3670) on a new machine,a0e8aae,final,-127.2 (ECO),-4896 (ECO),-8.4 (ECO),2,96,150833,"flow 493112a; detailed route 11 threads, 71 min; every stage repeated run 37 (GRT total 1 / 0 / 2, DRT 26,789 / 8,298 / 7,414 ... 96); sign-off not rerun; make metal-spacing: 7 M3 gaps under 18 nm (narrowest 6 nm) in both tops, the route's 7 M3 spacing markers, which the deck of drc does not mark; both slices pass; runs/top_route.rst, Run 38"
