source [file join [file dirname [file normalize [info script]]] setup.tcl]

# BEFORE THE TREE
# The flow SDC is read again for its derates. The platform estimates clock
# wires at 51 ohm/um, but the tree is routed on M5, which has 19.
if {![info exists ::slice_clock_wires]} {
  read_sdc $::env(FLOW_SDC)
  set_wire_rc -clock -layer M5
  set ::slice_clock_wires 1
  return
}

# AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
