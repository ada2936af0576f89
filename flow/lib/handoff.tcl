source $::env(SCRIPTS_DIR)/util.tcl

# One corner's libraries link every cell, so that only physical cells leave
# the netlist.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# NETLIST AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
  file delete $::env(HANDOFF_SPEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
  file delete [[ord::get_db_block] getName].totCap

  # write_spef only warns when nothing was extracted, as on an unrouted
  # database.
  if {![file exists $::env(HANDOFF_SPEF)]} {
    error "no parasitics extracted from $::env(HANDOFF_ODB)"
  }
  exit
}

# CONSTRAINTS
# The mode's SDC as sign-off reads it, written out whole. Its port budgets
# then count from the register that it picks at this layout's mean clock
# arrival, and the file needs none of the project's Tcl.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_CONSTRAINTS)
