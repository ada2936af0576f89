# PORT HOLD PADS
# A register that captures straight from an input port needs hold delay of
# about a tenth of the clock's insertion delay: the input delay counts from
# the register nearest the mean arrival, taken early, and the capture
# register is taken late, with 5% derates on both and no common-path credit.
# The two registers may also hang from different trunk branches. The
# resizer's hold repair leaves some of these endpoints as they are: in run 32
# it stayed at quad_ingress/skid_data0[0] at -64.4 ps through its last few
# thousand iterations (4_1_cts.log), and sign-off read -58.9 ps at FF on 100
# such endpoints.
#
# Here every endpoint whose worst hold path starts at an input port and
# misses the margin gets one delay cell in front of its own data pin a round,
# placed on the register and legalized by the stage, while its setup slack
# stays above the limit. The timing of each round is the stage's own (global
# routes; a new net has no route yet and counts its pins only).
proc ::pad_port_holds {margin setup_limit rounds cell} {
  set added 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    # Every path end is read first: inserting a cell frees them.
    set candidates {}
    foreach pe $ends {
      set start [get_property $pe startpoint]
      if {![llength [get_ports -quiet [get_full_name $start]]]} {
        continue
      }
      lappend candidates [list [get_full_name [get_property $pe endpoint]] [get_property $pe slack]]
    }
    set padded 0
    set refused 0
    set worst 1e9
    foreach candidate $candidates {
      lassign $candidate name slack
      set pin [get_pins $name]
      set worst [expr {min($worst, $slack)}]
      if {[get_property $pin slack_max] < $setup_limit} {
        incr refused
        continue
      }
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name port_hold_$::port_hold_index -net_name port_hold_net_$::port_hold_index
      incr ::port_hold_index
      incr padded
    }
    if {![llength $candidates]} {
      set worst [expr {$margin}]
    }
    puts [format "port_hold: round %d, %d endpoints padded, %d left for setup, worst port hold slack %.1f ps" \
      $round $padded $refused $worst]
    incr added $padded
    if {!$padded} {
      break
    }
  }
  puts "port_hold: $added delay cells ($cell) added"
  return $added
}
if {![info exists ::port_hold_index]} {
  set ::port_hold_index 0
}
