name,figure,value
depth_merge-base,bench_pass_latency_cycles,7
depth_merge-base,bench_quads_per_cycle,2
depth_merge-base,bench_reload_cycles,256
depth_merge-base,cell_area_um2,5636.22
depth_merge-base,core_area_um2,182949
depth_merge-base,die_area_um2,183947
depth_merge-base,excepted_endpoints,0
depth_merge-base,exceptions,3
depth_merge-base,hold_slack_ns,-0.007967
depth_merge-base,period_ns,0.943
depth_merge-base,power_mw,429.117
depth_merge-base,setup_slack_ns,-0.127219
depth_merge-base,synth_cells,20130
depth_merge-base,timed_endpoints,41024
depth_merge-base,wire_length_um,1.35608e+06
depth_merge-final,bench_pass_latency_cycles,7
depth_merge-final,bench_quads_per_cycle,2
depth_merge-final,bench_reload_cycles,256
depth_merge-final,cell_area_um2,5636.22
depth_merge-final,core_area_um2,182949
depth_merge-final,die_area_um2,183947
depth_merge-final,excepted_endpoints,0
depth_merge-final,exceptions,3
depth_merge-final,hold_slack_ns,-0.007967
depth_merge-final,period_ns,0.943
depth_merge-final,power_mw,433.935
depth_merge-final,setup_slack_ns,-0.136102
depth_merge-final,synth_cells,20130
depth_merge-final,timed_endpoints,41024
depth_merge-final,wire_length_um,1.35608e+06
depth_slice-base,bench_pass_latency_cycles,7
depth_slice-base,bench_quads_per_cycle,2
depth_slice-base,bench_reload_cycles,256
depth_slice-base,cell_area_um2,4821.39
depth_slice-base,core_area_um2,10805.6
depth_slice-base,die_area_um2,11259.3
depth_slice-base,excepted_endpoints,0
depth_slice-base,exceptions,1
depth_slice-base,hold_slack_ns,0.003252
depth_slice-base,period_ns,0.943
depth_slice-base,power_mw,49.2546
depth_slice-base,setup_slack_ns,0.019877
depth_slice-base,synth_cells,31377
depth_slice-base,timed_endpoints,26648
depth_slice-base,wire_length_um,217309
depth_slice-final,bench_pass_latency_cycles,7
depth_slice-final,bench_quads_per_cycle,2
depth_slice-final,bench_reload_cycles,256
depth_slice-final,cell_area_um2,5124.32
depth_slice-final,core_area_um2,10805.6
depth_slice-final,core_utilisation_pct,62.2175
depth_slice-final,die_area_um2,11259.3
depth_slice-final,excepted_endpoints,0
depth_slice-final,exceptions,1
depth_slice-final,hold_slack_ns,0.002188
depth_slice-final,period_ns,0.943
depth_slice-final,power_mw,49.8556
depth_slice-final,setup_slack_ns,0.008387
depth_slice-final,synth_cells,33383
depth_slice-final,timed_endpoints,26903
depth_slice-final,wire_length_um,238242
