# BEFORE THE TREE
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5, which has 19. The slices' clock pins are sinks with the insertion delay
# of the slice's own tree, from its timing model, so the tree builder balances
# the top's registers against the slices' registers.
if {![info exists ::top_clock_wires]} {
  set_wire_rc -clock -layer M5
  set ::top_clock_wires 1

  # The tree builder puts some buffers over the slices, more than the
  # legalizer's default 27 um from a row, so the flow's legalization after
  # the tree gets the reach that placement has.
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args {-max_displacement {2000 400}}
    }
    ::detailed_placement_stock {*}$args
  }
  return
}

# AFTER THE TREE
source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] balance.tcl]

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold, with the flow's hold margin. Synthesis maps no half adders,
# whose second output stopped hold repair (ODB-1200 on HAxp5's SN). As in the
# slice, the delay cells that the platform bars are let in for hold.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
global_connect
