source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)

# The slices are timed by their views, and the top's own nets by the SPEF,
# read ahead of the SDC as sign-off reads it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(TIMING_SDC)]]

# SUMMARY
foreach corner {slow fast} {
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts [format "SUMMARY %s %s %s worst slack %.1f ps, total negative slack %.1f ps" $mode $corner $check \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}

# WORST PATHS
foreach corner {slow fast} side {max min} {
  report_checks -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -corner $corner -group_path_count 2 -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -corner fast -to [get_pins -hierarchical reset_sync/*/RESETN] -format end

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators
