source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# The port budgets count from the registers' mean arrival, which needs the
# tree's own wire setting and propagated clocks before the SDC is read again.
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "register mean %.1f ps at SS" [mean_clock_arrival clk slow]]

# GATE ENABLES
foreach unit {writeback_collect reload_fanout pass_reorder quad_ingress} {
  set pins [get_pins -hierarchical $unit/*gate*/gate/ENA]
  puts "$unit: [llength $pins] gate enables"
  report_checks -path_delay max -corner slow -to $pins -format end -group_path_count 3
}

# WORST ENDPOINTS
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
