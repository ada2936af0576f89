source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(TIMING_ODB)

# ASAP7 has one set of extraction rules, so both corners read one SPEF. It
# is read ahead of the SDC, which picks the register nearest the mean arrival
# as it is read, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# The SDC sees a built tree, so port budgets count from the mean arrival.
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

# ONE-CYCLE LOOP
set starts [get_pins -hierarchical $::slice_loop_starts]
set ends [get_pins -hierarchical $::slice_loop_ends]
set loop [find_timing_paths -from $starts -to $ends -path_delay max -corner slow -group_path_count 1]
if {[llength $loop]} {
  puts [format "SUMMARY %s slow loop worst slack %.1f ps" $mode [sta::time_sta_ui [[lindex $loop 0] slack]]]
}

# WORST PATHS
foreach corner {slow fast} side {max min} {
  report_checks -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -corner $corner -group_path_count 2 -fields {slew cap fanout} -digits 1
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators
