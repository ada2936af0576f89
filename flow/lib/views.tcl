source $::env(SCRIPTS_DIR)/util.tcl

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# TIMING MODEL
# One corner's libraries only, so the arcs are that corner's.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)

# The clock port's driving cell would be counted into every arc of the model,
# and the top drives the pin from its own tree, so the pin is driven ideally here.
set_drive 0 [get_ports clk]

source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name depth_slice_$corner $::env(VIEW_LIB)
