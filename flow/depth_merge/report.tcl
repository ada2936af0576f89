source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SUMMARY
foreach corner {slow fast} side {max min} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts [format "SUMMARY %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# TRUNK
# From the input registers to each slice's command pins, one cycle across the
# bands. The wire is the sum of the straight hops from pin to pin along the
# path, and the reach the straight distance from the register to the slice.
proc path_wire {pins} {
  set wire 0.0
  set previous {}
  foreach pin $pins {
    set here [pin_location $pin]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $wire
}

proc pin_location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set object [sta::sta_to_db_port [$pin port]]
  }
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

set slices [lsort [lmap cell [get_cells -filter "ref_name == depth_slice" *] {get_full_name $cell}]]
foreach slice $slices {
  set ends [get_pins $slice/cmd_*]
  set paths [find_timing_paths -to $ends -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    error "no trunk path into $slice"
  }
  set path_end [lindex $paths 0]
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  set pins [lrange $pins [expr {max($start, 0)}] end]
  lassign [pin_location [lindex $pins 0]] x0 y0
  lassign [pin_location [lindex $pins end]] x1 y1
  puts [format "TRUNK %s slack %.1f ps, wire %.0f um, reach %.0f um, %s to %s" $slice \
    [sta::time_sta_ui [$path_end slack]] [path_wire $pins] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
report_checks -to [get_pins [lmap slice $slices {string cat $slice /cmd_*}]] -path_delay max -corner slow \
  -fields {slew cap fanout} -digits 1
