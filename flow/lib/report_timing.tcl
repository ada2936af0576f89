source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
source [file join $::env(REPORT_BLOCK_DIR) setup.tcl]

# SUMMARY
foreach corner {slow fast} side {max min} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts [format "SUMMARY %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# ONE-CYCLE LOOP
set starts [get_pins -hierarchical $::slice_loop_starts]
set ends [get_pins -hierarchical $::slice_loop_ends]
set loop [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1]
if {![llength $loop]} {
  error "no path from the loop's starts to its ends"
}
puts [format "SUMMARY slow loop worst slack %.1f ps" [sta::time_sta_ui [[lindex $loop 0] slack]]]
report_checks -from $starts -to $ends -path_delay max -corner slow -group_path_count 10 -format end
report_checks -from $starts -to $ends -path_delay max -corner slow -fields {slew cap fanout} -digits 1
