source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(TIMING_ODB)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# ONE-CYCLE LOOP BY GROUP
# The plan keeps 95 ps of the loop's slack at the slow corner for the final
# revision's terms, so each group is given against that reserve.
set starts [dict create \
  "bank read" {*bank*macro/rclk} \
  "forward register" {*lane*forward_depth*/CLK}]
set ends [dict create \
  "write mask" {*bank*macro/wmask_in*} \
  "forward register" {*lane*forward_depth*/D}]
dict for {start start_pattern} $starts {
  dict for {end end_pattern} $ends {
    set paths [find_timing_paths -from [get_pins -hierarchical $start_pattern] \
      -to [get_pins -hierarchical $end_pattern] -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
      puts "LOOP $start to $end: no path"
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "LOOP %s to %s: worst slack %.1f ps at the slow corner, %.1f ps against the 95 ps reserve" \
      $start $end $slack [expr {$slack - 95.0}]]
  }
}
report_checks -from [get_pins -hierarchical {*bank*macro/rclk}] -to [get_pins -hierarchical {*bank*macro/wmask_in*}] \
  -path_delay max -corner slow -fields {slew cap fanout} -digits 1
