# BEFORE THE TREE
# The flow SDC is read again for the arrival procedures that it sources,
# which the tree's balance uses. The platform estimates clock wires at
# 51 ohm/um, but the tree is routed on M5, which has 19.
if {![info exists ::top_clock_wires]} {
  read_sdc $::env(TOP_SDC)
  set_wire_rc -clock -layer M5
  set ::top_clock_wires 1

  # Some tree buffers sit in crowded rows of the bands, so the flow's
  # legalization after the tree gets the reach that placement has.
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args {-max_displacement {2000 400}}
    }
    ::detailed_placement_stock {*}$args
  }

  # The flow calls the stock tree builder right after this hook. The top's
  # tree is built by trunk.tcl instead, at the top level of the session.
  set ::top_trunk_script [file join [file dirname [file normalize [info script]]] trunk.tcl]
  rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
  proc ::clock_tree_synthesis {args} {
    uplevel #0 [list source $::top_trunk_script]
  }
  return
}

# AFTER THE TREE
# The chains from placement follow locations across the gated groups, which
# put about 3,300 hold buffers on shift paths. They are cut again by clock
# leaf now that the tree exists, on the same ports and test_mode gates.
source [file join [file dirname [file normalize [info script]]] .. lib scan_order.tcl]
scan_order_chains 8 {scan_in[%d]} {scan_out[%d]}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc [file join [file dirname $::env(TOP_SDC)] flow_tree.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock: register mean %.1f ps at SS, %.1f ps at FF after legalization" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# TIMING REPAIR
# Setup and hold, with the flow's hold margin. Synthesis maps no half adders,
# whose second output stopped hold repair (ODB-1200 on HAxp5's SN). As in the
# slice, the delay cells that the platform bars are let in for hold.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# LONG WIRES
# The estimate takes M4 to M7, but global routing puts band nets on M2 and
# M3 as well. On run 20 a column buffer drove 215 um to the reorder box
# unbuffered (337 ps of wire, 1.0 ns slew after global routing). Nets
# longer than 100 um get repeaters here, whatever their estimate.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
global_connect
