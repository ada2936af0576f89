source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
source $::env(OUTLINE_TCL)

# SCAN FLOPS
# The reset synchronizer keeps its asynchronous flops out of the chains.
scan_swap_flops scan_en {reset_sync/*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# The grid has five columns and two rows; the notch takes the two upper
# positions in columns 3 and 4.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "depth_slice"} continue
  if {![regexp {slice(\d)$} [$inst getName] -> index]} {
    utl::error FLW 1 "[$inst getName] is a slice with no index in its name"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 2 "found [dict size $slices] slices, expected 8"
}

dict for {index inst} $slices {
  lassign [dict get $slice_origin $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# No top cell may sit between two slices; tapcell.tcl also takes the rows away.
proc slice_box {index} {
  global slice_origin slice_width slice_height
  lassign [dict get $slice_origin $index] x y
  return [list $x $y [expr {$x + $slice_width}] [expr {$y + $slice_height}]]
}

set channel_boxes {}
foreach {left right} {0 2 2 4 4 6 6 7 1 3 3 5} {
  lassign [slice_box $left] x0 y0 x1 y1
  lassign [slice_box $right] u0 v0 u1 v1
  lappend channel_boxes [list $x1 $y0 $u0 $y1]
}
lassign [slice_box 0] x0 y0 x1 y1
lassign [slice_box 5] u0 v0 u1 v1
lappend channel_boxes [list $x0 $y1 $u1 $v0]
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# PIN HELPERS
# Pins go on routing tracks: M4 (horizontal) on the west edges, M5 (vertical)
# on the north and south edges. A location is the pin's centre, so it stands
# half a pin length inside the edge.
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_column {names x top pitch} {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] \
      -pin_size {0.3 0.024}
    set y [expr {$y - $pitch}]
  }
}

proc place_row {names left y pitch} {
  set x $left
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $y] \
      -pin_size {0.024 0.3}
    set x [expr {$x + $pitch}]
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# QUAD PORTS
# On the notch's west wall, the top of the wall strip, beside quad_ingress.
set quad_pins [concat quad0_valid quad0_ready [bits quad0_data 0 416] \
  quad1_valid quad1_ready [bits quad1_data 0 416]]
set wall_x [expr {$notch_x - 0.15}]
set wall_top [expr {$outline_height - 2.0}]
place_column $quad_pins $wall_x $wall_top 0.096

# CLOCK, RESET AND TEST
# South of the quad pins, next to the inner corner of the L, where the clock
# tree starts.
place_column {scan_en test_mode rst_n clk} $wall_x [expr {$notch_y + 6.0}] 1.008

# PASS MASKS
# North edge of the west arm, at the east end of the north band, so that
# pass_reorder sits there rather than in the wall strip.
set pass_pins [concat pass0_valid pass0_ready [bits pass0_mask 0 15] \
  pass1_valid pass1_ready [bits pass1_mask 0 15]]
set wall_west [expr {[lindex $column_x 2] + $slice_width}]
set pass_left [expr {$wall_west - 3.0 - 0.192 * [llength $pass_pins]}]
place_row $pass_pins $pass_left [expr {$outline_height - 0.15}] 0.192

# TILE MEMORY LANES
# South edge in bit order. Lane s lies under slice s's column: a column with
# two slices gives the west half to the lower slice and the east half to the
# upper one.
set column_lanes {0 {0 1} 1 {2 3} 2 {4 5} 3 6 4 7}
dict for {column lanes} $column_lanes {
  set span [expr {$slice_width / [llength $lanes]}]
  set left [lindex $column_x $column]
  foreach lane $lanes {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      lappend names "reload_data\[$bit\]" "writeback_data\[$bit\]"
    }
    set pitch [expr {floor(0.9 * $span / [llength $names] / 0.048) * 0.048}]
    set start [expr {$left + ($span - $pitch * [llength $names]) / 2}]
    place_row $names $start 0.15 $pitch
    set left [expr {$left + $span}]
  }
}

# The stream controls sit below the channel between columns 2 and 3, central
# to the credit counters of all eight lanes.
set controls_left [expr {[lindex $column_x 2] + $slice_width + 0.5}]
place_row {reload_valid reload_ready writeback_valid} $controls_left 0.15 0.96

# writeback_ready enables the output gates of all eight lanes within the
# cycle, so it sits in the middle of the lanes' span, in the gap between
# lanes 4 and 5. At the channel with the other controls it lay 332 um from
# lane 0's gates and 219 um from lane 7's (top run 29).
set lanes_middle [expr {([lindex $column_x 0] + [lindex $column_x 4] + $slice_width) / 2.0}]
place_row {writeback_ready} $lanes_middle 0.15 0.96

# SCAN
# West edge, each slice's chains level with its row; the top's own chains at
# the north end, near most of the top's registers.
proc scan_pins {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc slice_chains {indices} {
  set chains {}
  foreach index $indices {
    for {set k 0} {$k < 8} {incr k} {
      lappend chains [expr {8 + 8 * $index + $k}]
    }
  }
  return $chains
}

place_column [scan_pins [slice_chains {0 2 4 6 7}]] 0.15 [expr {$lower_row_y + $slice_height - 2.0}] 0.96
place_column [scan_pins [slice_chains {1 3 5}]] 0.15 [expr {$upper_row_y + $slice_height - 2.0}] 0.96
place_column [scan_pins {0 1 2 3 4 5 6 7}] 0.15 [expr {$outline_height - 2.0}] 0.96

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 3 "port [$port getName] has no place"
  }
}

