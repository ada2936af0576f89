source [file join [file dirname [file normalize [info script]]] setup.tcl]

# SCAN FLOPS
scan_swap_flops scan_en

# MEMORIES
lassign [core_box] core_left core_bottom core_right core_top
set banks [instances_of $::slice_bank_master]
set store [instances_of $::slice_store_master]
if {[llength $banks] != 4 || [llength $store] != 1} {
  error "floorplan: expected 4 banks and 1 summary store, found [llength $banks] and [llength $store]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set store_width [microns [[$store getMaster] getWidth]]

# The summary store sits in the south-east corner, its pins facing west
# toward the summary register.
set store_left [expr {$core_right - $store_width}]
place_macro -macro_name [$store getName] -location [list $store_left $core_bottom] -orientation R0

# The banks stand in two columns whose pin edges face each other across the
# compare lanes, and the west column is mirrored so that its pins face east.
# Banks 0 and 1 serve lanes 0 to 3 from the west, banks 2 and 3 lanes 4 to 7
# from the east. The channel of 26 um takes the eight lanes (about 410 um2)
# at 40% between the two hold buffer keep-outs. Above the columns, a band of
# 30 um takes the skid buffer (about 1,600 um2 across the width at 50%) under
# the command pins. A column's banks stand one row apart, because place_macro
# moves each onto the M4 tracks and 28 um is no multiple of their pitch.
set lane_channel 26.0
set north_band 30.0
set upper_offset [expr {$bank_height + 0.27}]
set column_bottom [snap_down [expr {$core_top - $north_band - $upper_offset - $bank_height}] 0.27]
set column_top [expr {$column_bottom + $upper_offset + $bank_height}]
set east_column [expr {$core_left + $bank_width + $lane_channel}]
foreach bank $banks \
    x [list $core_left $core_left $east_column $east_column] \
    y [list $column_bottom [expr {$column_bottom + $upper_offset}] $column_bottom [expr {$column_bottom + $upper_offset}]] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# HOLD BUFFER ROOM
# Macro inputs need hold buffers at every corner. Beside each pin edge, outside
# the rows' halo, a soft blockage leaves room for five buffers an input at the
# placement density.
set halo $::env(MACRO_ROWS_HALO_X)
set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
foreach macro [concat $banks $store] {
  set box [$macro getBBox]
  set height [microns [$box getDY]]
  set depth [expr {5 * [input_pin_count $macro] * $buffer_area / ($height * $::env(PLACE_DENSITY))}]
  if {[$macro getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $halo}]
    soft_blockage $edge [microns [$box yMin]] [expr {$edge + $depth}] [microns [$box yMax]]
  } else {
    set edge [expr {[microns [$box xMin]] - $halo}]
    soft_blockage [expr {$edge - $depth}] [microns [$box yMin]] $edge [microns [$box yMax]]
  }
  puts [format "floorplan: %s %s at (%.3f, %.3f), hold buffer room %.2f um" [$macro getName] \
    [$macro getOrient] [microns [$box xMin]] [microns [$box yMin]] $depth]
}

# PINS
# The command and result pins span the north edge. The two ports' bits
# alternate, so each skid buffer bit finds both of its inputs together, and
# cmd_take, which selects between them in every entry, stands in the middle.
# The results and credits take the east end, toward the top's reorder buffers.
lassign [die_box] die_left die_bottom die_right die_top
set data_pins {}
foreach first [ports_named cmd_data0*] second [ports_named cmd_data1*] {
  lappend data_pins $first $second
}
set middle [expr {[llength $data_pins] / 2}]
set command_pins [concat [lrange $data_pins 0 [expr {$middle - 1}]] \
  [ports_named cmd_take*] [ports_named cmd_index0*] [ports_named cmd_index1*] \
  [lrange $data_pins $middle end]]
set result_pins [concat [ports_named cmd_credit*] [ports_named result_valid] [ports_named result_port] \
  [ports_named result_index*] [ports_named result_mask*]]
place_edge_pins [concat $command_pins $result_pins] north M5 [expr {$die_left + 1}] [expr {$die_right - 1}]

# The lane pins go west of the summary store, in bit order, reload first.
set lane_pins [concat [ports_named reload_valid] [ports_named reload_word*] [ports_named reload_credit] \
  [ports_named writeback_credit] [ports_named writeback_valid] [ports_named writeback_word*]]
place_edge_pins $lane_pins south M5 [expr {$die_left + 1}] [expr {$store_left - 2}]

# Clock, reset and scan pins use the west edge above the bank column, each
# chain's pair in the order of the bands that the chains follow.
set west_pins {}
for {set chain 0} {$chain < $::slice_chains} {incr chain} {
  if {$chain == $::slice_chains / 2} {
    lappend west_pins rst_n clk scan_en
  }
  lappend west_pins [format $::slice_scan_in $chain] [format $::slice_scan_out $chain]
}
place_edge_pins $west_pins west M4 [expr {$column_top + 2}] [expr {$die_top - 2}]
