source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_TIMING_SCRIPT ECO_TIMING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set threads $::env(NUM_CORES)
read_db $::env(ECO_INPUT)

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(SET_RC_TCL)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
define_process_corner -ext_model_index 0 X

set ::via_resistance [file join [file dirname [file normalize [info script]]] via_resistance.tcl]

# PARASITICS
# Each corner reads the SPEF on its own, because a single read for all
# corners leaves the fast corner's hold a few ps off sign-off's.
proc extract {spef} {
  source $::via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# JUDGE
# Each mode is timed by the flow's own final timing script, in a session of
# its own, on the database and SPEF of the round.
proc judge {odb spef tag} {
  set result [dict create setup_worst 1e9 setup_total 0.0 hold_worst 1e9 hold_total 0.0 limits 0]
  foreach sdc $::env(ECO_TIMING_SDC) {
    set mode [file rootname [file tail $sdc]]
    set log [file join $::env(LOG_DIR) eco_${tag}_$mode.log]
    set ::env(TIMING_ODB) $odb
    set ::env(TIMING_SPEF) $spef
    set ::env(TIMING_SDC) $sdc
    if {[catch {exec [info nameofexecutable] -no_splash -no_init -threads $::threads -exit \
        $::env(ECO_TIMING_SCRIPT) >& $log} message]} {
      error "eco: timing of $mode failed, see $log: $message"
    }
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel

    set summaries 0
    foreach line $lines {
      if {[regexp {^SUMMARY \S+ \S+ (setup|hold) worst slack (\S+) ps, total negative slack (\S+) ps} \
          $line -> check worst total]} {
        dict set result ${check}_worst [expr {min([dict get $result ${check}_worst], $worst)}]
        dict set result ${check}_total [expr {[dict get $result ${check}_total] + $total}]
        incr summaries
      }
    }
    if {!$summaries} {
      error "eco: $log has no SUMMARY line"
    }

    # Slew, capacitance and fanout misses follow the path reports.
    set first [lsearch -regexp $lines {^max (slew|capacitance|fanout)$}]
    set limits 0
    if {$first >= 0} {
      set limits [llength [lsearch -all -regexp [lrange $lines $first end] {\(VIOLATED\)}]]
    }
    dict set result limits [expr {max([dict get $result limits], $limits)}]
  }
  return $result
}

proc figures {tag state} {
  return [format "ECO %-8s setup %7.1f ps (total %8.1f), hold %6.1f ps (total %7.1f), limit misses %d" $tag \
    [dict get $state setup_worst] [dict get $state setup_total] [dict get $state hold_worst] \
    [dict get $state hold_total] [dict get $state limits]]
}

proc clean {state} {
  return [expr {[dict get $state setup_worst] >= 0 && [dict get $state hold_worst] >= 0 \
    && [dict get $state limits] == 0}]
}

# A round is kept when no figure is worse by more than 1 ps or one pin, and
# at least one is better. With ECO_CLIP_SLACK a slack counts only below
# zero, so a round that closes setup is not refused for a hold margin that
# stays positive. The base slice keeps the plain rule, so that it rebuilds
# as signed off.
proc gains {state best} {
  set better 0
  set clip [env_var_equals ECO_CLIP_SLACK 1]
  foreach key {setup_worst setup_total hold_worst hold_total} {
    set now [dict get $state $key]
    set before [dict get $best $key]
    if {$clip} {
      set now [expr {min($now, 0.0)}]
      set before [expr {min($before, 0.0)}]
    }
    set step [expr {$now - $before}]
    if {$step < -1.0} {
      return 0
    }
    if {$step > 1.0} {
      set better 1
    }
  }
  set step [expr {[dict get $state limits] - [dict get $best limits]}]
  if {$step > 0} {
    return 0
  }
  return [expr {$better || $step < 0}]
}

# SKEW TRIM
# The tree builder leaves a few leaf buffers a little early and a few
# subtrees a little late. While the spread of register arrivals at the slow
# or the fast corner is above ECO_SKEW_PS, the leaf buffer of the earliest
# register tries each smaller drive, and the clock path of the latest one
# each larger drive up to its clock gate; a size is kept if it narrows the
# spread. A smaller buffer also unloads the net above it, so one size down
# can make its neighbours earlier and widen the spread.
set ::buffer_steps {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f}
proc register_arrivals {property} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals [list $arrival $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

# The session holds the slow and the fast corner, so the latest arrival of a
# pin is the slow corner's and the earliest the fast corner's. The wider of
# the two spreads counts, with that corner's arrivals.
proc arrival_spread {} {
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [register_arrivals $property]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    if {![llength $result] || $spread > [lindex $result 0]} {
      set result [list $spread $arrivals]
    }
  }
  return $result
}

# The cells that clock a register, from its leaf buffer up to the first
# clock gate, nearest first.
proc clock_drivers {pin} {
  set drivers {}
  while {[llength $drivers] < 6} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver_pin eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver_pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend drivers $cell
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend drivers $cell
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $drivers
}

# Tries the masters in sizes for a cell and keeps the one with the smallest
# spread, if it narrows the spread by more than 0.1 ps.
proc try_sizes {cell sizes spread} {
  set master [get_property $cell ref_name]
  set best_master $master
  set best_spread $spread
  foreach size $sizes {
    set other [regsub {^[A-Za-z0-9]+?_} $master "${size}_"]
    if {$other eq $master || [get_lib_cells -quiet */$other] eq ""} {
      continue
    }
    replace_cell $cell $other
    set trial [lindex [arrival_spread] 0]
    if {$trial < $best_spread - 0.1} {
      set best_master $other
      set best_spread $trial
    }
  }
  replace_cell $cell $best_master
  if {$best_master ne $master} {
    puts [format "ECO skew trim: %s %s to %s, spread %.1f to %.1f ps" [get_full_name $cell] $master \
      $best_master $spread $best_spread]
    return 1
  }
  return 0
}

# The earliest register's leaf buffer tries each smaller drive, and the
# clock path of the latest register each larger one, up to its clock gate.
proc trim_skew {target} {
  set steps 0
  set tried {}
  lassign [arrival_spread] spread arrivals
  while {$spread > $target && [llength $tried] < 12} {
    set changed 0
    set early [lindex [clock_drivers [lindex $arrivals 0 1]] 0]
    if {$early ne "" && [get_full_name $early] ni $tried} {
      lappend tried [get_full_name $early]
      set master [get_property $early ref_name]
      set size [lsearch $::buffer_steps [lindex [split $master _] 0]]
      if {$size >= 0} {
        set changed [try_sizes $early [lrange $::buffer_steps $size+1 end] $spread]
      }
    }
    if {!$changed} {
      foreach cell [clock_drivers [lindex $arrivals end 1]] {
        if {[get_full_name $cell] in $tried} {
          continue
        }
        lappend tried [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
          set sizes {ICGx2 ICGx3 ICGx4 ICGx5}
        } else {
          set size [lsearch $::buffer_steps [lindex [split $master _] 0]]
          set sizes [lreverse [lrange $::buffer_steps 0 [expr {$size - 1}]]]
        }
        if {[try_sizes $cell $sizes $spread]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed && $early ne "" && [get_full_name $early] in $tried} {
      break
    }
    incr steps $changed
    lassign [arrival_spread] spread arrivals
  }
  return $steps
}

# FLAVOURS
# The kit's L, R and SL cells share one layout apart from the implant, so a
# cell can change flavour on a routed database without moving a wire.
proc flavour {master suffix} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set other $stem$suffix
  if {$other eq $master || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

proc try_masters {cell masters spread} {
  set master [get_property $cell ref_name]
  set best_master $master
  set best_spread $spread
  foreach other $masters {
    replace_cell $cell $other
    set trial [lindex [arrival_spread] 0]
    if {$trial < $best_spread - 0.1} {
      set best_master $other
      set best_spread $trial
    }
  }
  replace_cell $cell $best_master
  if {$best_master ne $master} {
    puts [format "ECO flavour trim: %s %s to %s, spread %.1f to %.1f ps" [get_full_name $cell] $master \
      $best_master $spread $best_spread]
    return 1
  }
  return 0
}

# The leaf buffer of the earliest register tries the slower flavours, and
# the clock path of the latest register the faster ones.
proc trim_flavours {target} {
  set steps 0
  set tried {}
  lassign [arrival_spread] spread arrivals
  while {$spread > $target && [llength $tried] < 16} {
    set changed 0
    set early [lindex [clock_drivers [lindex $arrivals 0 1]] 0]
    if {$early ne "" && [get_full_name $early] ni $tried} {
      lappend tried [get_full_name $early]
      set master [get_property $early ref_name]
      set slower [lsearch -all -inline -not [list [flavour $master L] [flavour $master R]] ""]
      if {[string match *_SL $master] || [string match *_L $master]} {
        set changed [try_masters $early $slower $spread]
      }
    }
    if {!$changed} {
      foreach cell [clock_drivers [lindex $arrivals end 1]] {
        if {[get_full_name $cell] in $tried} {
          continue
        }
        lappend tried [get_full_name $cell]
        set master [get_property $cell ref_name]
        set faster [lsearch -all -inline -not [list [flavour $master SL] [flavour $master L]] ""]
        if {[string match *_R $master]} {
          set faster [lsearch -all -inline -not [list [flavour $master L] [flavour $master SL]] ""]
        } elseif {[string match *_L $master]} {
          set faster [lsearch -all -inline -not [list [flavour $master SL]] ""]
        } else {
          set faster {}
        }
        if {[llength $faster] && [try_masters $cell $faster $spread]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed && ($early eq "" || [get_full_name $early] in $tried)} {
      break
    }
    incr steps $changed
    lassign [arrival_spread] spread arrivals
  }
  return $steps
}

# Repair's own size-up crashed here in the global router's callback
# (addDirtyNet from swapMaster), so the cells of the paths under the margin
# take the fastest flavour of their own layout by this loop instead.
# With data_only, the clock buffers on the launch side keep their flavour,
# since at the top they also clock the capture side of other paths. A scope
# (-from and -to) limits the search to those paths.
# With ECO_FLOP_FLAVOURS, the launching and the capturing flop may change
# flavour too.
proc swap_paths {margin {data_only 0} {scope {}}} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set swapped 0
    set ends [find_timing_paths {*}$scope -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set start_cell [file dirname $start]
      set data [expr {!$data_only}]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {!$data} {
          set data [expr {[get_full_name $pin] eq $start}]
          continue
        }
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set launch [expr {[env_var_equals ECO_FLOP_FLAVOURS 1] && [get_full_name $cell] eq $start_cell}]
        if {[string match ICG* $master] || (!$launch && ([string match *DFF* $master] || [string match SDF* $master]))
            || [string match DHL* $master] || [string match DLL* $master]} {
          continue
        }
        set faster [flavour $master SL]
        if {$faster eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        replace_cell $cell $faster
        incr swapped
      }
      if {[env_var_equals ECO_FLOP_FLAVOURS 1]} {
        set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
        set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
        if {[string match SDF* $master] || [string match *DFF* $master]} {
          set faster [flavour $master SL]
          if {$faster ne ""} {
            replace_cell $cell $faster
            incr swapped
          }
        }
      }
    }
    puts "ECO flavour pass $pass: [llength $ends] endpoints under $margin ps[expr {[llength $scope] ? { in scope} : {}}],\
      $swapped cells to SL"
    if {!$swapped} {
      break
    }
  }
}

# SLEW
# The driver of a net over its slew limit takes the SL flavour of its own
# layout. A long net behind an x1 gate is mostly the gate's own transition.
proc fast_slew_drivers {} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    sta::with_output_to_variable report {
      report_check_types -max_slew -violators
    }
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
    set swapped 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [string match SDF* $master] || [string match *DFF* $master]} {
        continue
      }
      set faster [flavour $master SL]
      if {$faster ne ""} {
        replace_cell $cell $faster
        incr swapped
      }
    }
    puts "ECO slew pass $pass: [dict size $drivers] drivers of nets over the limit, $swapped to SL"
    if {!$swapped} {
      break
    }
  }
}

# HOLD FLAVOURS
# Cells on paths that miss hold take the next slower flavour of their own
# layout (SL to L, L to R), where the setup slack through them is wide enough for the step. A routed
# top cannot take hold buffers without a detailed route of its own. Each
# query after a swap would time the whole design again, so the slacks are
# read for all candidates first, the swaps made together, and those that
# then miss the setup margin undone together. With ECO_FLOP_FLAVOURS the
# launching flop may take a slower flavour as well.
proc slow_hold_paths {hold_margin setup_margin} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
    set count [llength $ends]

    # The path ends are read out before any slack query, which rebuilds
    # the search and leaves them dangling. Their points begin at the clock
    # root, and only the cells after the startpoint are data.
    set stages {}
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set start_cell [file dirname $start]
      set data 0
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        if {!$data} {
          set data [expr {[get_full_name $pin] eq $start}]
          continue
        }
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend stages [list $pin $step [expr {[file dirname [get_full_name $pin]] eq $start_cell}]]
        }
      }
    }
    unset ends

    set candidates [dict create]
    foreach stage $stages {
      lassign $stage pin step launch
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set flop [expr {[string match *DFF* $master] || [string match SDF* $master]}]
      if {[dict exists $candidates $name] || [string match ICG* $master]
          || ($flop && !($launch && [env_var_equals ECO_FLOP_FLAVOURS 1]))
          || [string match DHL* $master] || [string match DLL* $master]} {
        continue
      }
      set slower [expr {[string match *_SL $master] ? [flavour $master L] : [flavour $master R]}]
      if {$slower eq "" || [string match *_R $master]} {
        continue
      }

      # A step costs about its fast delay again at the slow corner and
      # half as much once more for the slower flavour.
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup ne "INF" && $setup - 3.0 * $step >= $setup_margin} {
        dict set candidates $name [list $cell $master $slower $pin]
      }
    }
    dict for {name candidate} $candidates {
      replace_cell [lindex $candidate 0] [lindex $candidate 2]
    }
    set undo {}
    dict for {name candidate} $candidates {
      set setup [get_property [lindex $candidate 3] slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup < $setup_margin} {
        lappend undo $candidate
      }
    }
    foreach candidate $undo {
      replace_cell [lindex $candidate 0] [lindex $candidate 1]
    }
    set swapped [expr {[dict size $candidates] - [llength $undo]}]
    puts "ECO hold pass $pass: $count endpoints under $hold_margin ps, $swapped cells to a slower flavour,\
      [llength $undo] undone for setup"
    if {!$swapped} {
      break
    }
  }
}

# HOLD CLOCKS
# With ECO_HOLD_CLOCKS, where hold still misses, the capture register's clock drivers try a faster
# flavour and the launch register's a slower one, nearest first, and with
# ECO_FLOP_FLAVOURS the launch register itself last. A swap is
# kept if the worst hold slack gains and the worst setup slack loses no more
# than 1 ps, as for a round. The session's own SDC reads -434 ps on paths
# that the modes' SDCs do not time, so the round's judge has the last word.
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[file tail [get_full_name $other]] eq "CLK"} {
      return $other
    }
  }
  return ""
}

proc hold_clocks {} {
  set tried {}
  for {set step 0} {$step < 24} {incr step} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0.0]
    if {![llength $ends]} {
      break
    }
    set end [lindex $ends 0]
    set capture [register_clock_pin [get_property $end endpoint]]
    set launch [register_clock_pin [get_property $end startpoint]]
    unset ends
    set candidates {}
    if {$capture ne ""} {
      foreach cell [clock_drivers $capture] {
        lappend candidates [list $cell SL L]
      }
    }
    if {$launch ne ""} {
      foreach cell [clock_drivers $launch] {
        lappend candidates [list $cell R L]
      }
      if {[env_var_equals ECO_FLOP_FLAVOURS 1]} {
        lappend candidates [list [get_cells -of_objects $launch] R L]
      }
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set changed 0
    foreach candidate $candidates {
      lassign $candidate cell first second
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      foreach suffix [list $first $second] {
        set other [flavour $master $suffix]
        if {$other eq "" || [string match *_$suffix $master]} {
          continue
        }
        replace_cell $cell $other
        set trial_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set trial_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$trial_hold > $hold + 0.1 && $trial_setup >= min($setup, 0.0) - 1.0} {
          puts [format "ECO hold clock: %s %s to %s, hold %.1f to %.1f ps" $name $master $other $hold $trial_hold]
          set changed 1
          break
        }
        replace_cell $cell $master
      }
      if {$changed} {
        break
      }
    }
    if {!$changed} {
      break
    }
  }
}

# SNAPSHOT
proc placements {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# DETAILED ROUTE
proc route {report} {
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$arguments

  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
      repair_antennas
      detailed_route {*}$arguments
    }
  }

  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# START
set start [clock seconds]
set spef [file join $::env(RESULTS_DIR) eco_round0.spef]
extract $spef

# The routed tree is built, so port budgets count from the mean arrival. The
# SDC picks the register nearest the mean as it is read, so it comes after
# the parasitics: read before them, it took a register 14 ps early, and the
# input paths that the round repaired missed by 5 ps at sign-off.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set best [judge $::env(ECO_INPUT) $spef round0]
set best_odb $::env(ECO_INPUT)
set best_round 0
set done 0
puts [figures round0 $best]

set trims 0
set skew_target [expr {[env_var_exists_and_non_empty ECO_SKEW_PS] ? $::env(ECO_SKEW_PS) : 1e9}]
set spread [lindex [arrival_spread] 0]
puts [format "ECO round0 register spread %.1f ps, the wider of the slow and fast corners" $spread]

# FLAVOUR ROUND
# Every full reroute moved the skid's input paths by 7 to 10 ps either way,
# so a round first changes only cell flavours and drives of the same
# footprint, which leaves every wire where it is and the extraction valid.
if {![clean $best] || $spread > $skew_target} {
  set round_start [clock seconds]
  set before_cells [placements]
  set flavours [trim_flavours $skew_target]
  set margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
  swap_paths $margin [env_var_equals ECO_DATA_PATHS 1]

  # A reserve of slack on named paths, such as a one-cycle loop that a
  # later revision must extend
  if {[env_var_exists_and_non_empty ECO_RESERVE_PS]} {
    swap_paths $::env(ECO_RESERVE_PS) 1 [list -from [get_pins -hierarchical $::env(ECO_RESERVE_FROM)] \
      -to [get_pins -hierarchical $::env(ECO_RESERVE_TO)]]
  }
  if {[env_var_equals ECO_SLEW_DRIVERS 1]} {
    fast_slew_drivers
  }

  # Hold comes last, so that its swaps see the faster cells
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    slow_hold_paths $::env(ECO_HOLD_MARGIN) $margin
  }

  # Clock edges for hold, then the setup paths that they left under zero
  if {[env_var_equals ECO_HOLD_CLOCKS 1]} {
    hold_clocks
    swap_paths 0.0 [env_var_equals ECO_DATA_PATHS 1]
  }

  # A change of width would need legalization and routing, so it is undone.
  set swapped 0
  set undone 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      error "eco: the flavour round added $name"
    }
    set old [[ord::get_db] findMaster [lindex [dict get $before_cells $name] 0]]
    if {[$old getName] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      $inst swapMaster $old
      incr undone
    } else {
      incr swapped
    }
  }
  # This session's database holds the first extraction's RC network, and
  # a database written from it failed sign-off's routing and GDS checks
  # (3,191 spacing markers, 6 wires missing), so the swaps are applied to
  # the input in a session of their own. No wire moved, so the first
  # extraction still holds.
  set odb [file join $::env(RESULTS_DIR) eco_flavours.odb]
  set script [file join $::env(RESULTS_DIR) eco_flavours.tcl]
  set channel [open $script w]
  puts $channel "read_db {$::env(ECO_INPUT)}"
  puts $channel "set block \[ord::get_db_block\]"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $before_cells [$inst getName]] 0]} {
      puts $channel "\[\$block findInst {[$inst getName]}\] swapMaster \[\[ord::get_db\] findMaster $master\]"
    }
  }
  puts $channel "write_db {$odb}"
  close $channel
  set log [file join $::env(LOG_DIR) eco_flavours_write.log]
  if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit $script >& $log} message]} {
    error "eco: writing the flavour round failed, see $log: $message"
  }
  set spef [file join $::env(RESULTS_DIR) eco_round0.spef]
  set state [judge $odb $spef flavours]
  set spread [lindex [arrival_spread] 0]
  puts [format "ECO flavours: %d cells changed flavour or drive, %d width changes undone, register spread %.1f ps" \
    $swapped $undone $spread]
  puts "[figures flavours $state], [format %.1f [expr {([clock seconds] - $round_start) / 60.0}]] min"
  if {[gains $state $best] || ([clean $state] && ![clean $best])} {
    set best $state
    set best_odb $odb
    set best_round flavours
  } else {
    puts "ECO flavour round is not kept"
    foreach inst [[ord::get_db_block] getInsts] {
      set master [lindex [dict get $before_cells [$inst getName]] 0]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    set spread [lindex [arrival_spread] 0]
  }
}

# ROUNDS
for {set round 1} {$round <= $rounds && (![clean $best] || ($round == 1 && $spread > $skew_target))} {incr round} {
  set round_start [clock seconds]
  set done $round
  remove_fillers
  global_route -start_incremental
  set before_cells [placements]
  if {$round == 1 && $spread > $skew_target} {
    set trims [trim_skew $skew_target]
  }

  # REPAIR
  # Nets that repair creates or changes are estimated from placement, and the
  # others keep their extracted parasitics.
  est::set_parasitics_src placement
  set margins {}
  append_env_var margins SLEW_MARGIN -slew_margin 1
  append_env_var margins CAP_MARGIN -cap_margin 1
  repair_design {*}$margins

  set margins {}
  append_env_var margins ECO_SETUP_MARGIN -setup_margin 1
  append_env_var margins TNS_END_PERCENT -repair_tns 1

  # Buffer removal crashed repair in a second round (rsz stitchTrees, from
  # UnbufferMove), and a routed database has no buffers worth removing.
  repair_timing -setup -skip_buffer_removal {*}$margins

  set margins {}
  append_env_var margins HOLD_SLACK_MARGIN -hold_margin 1
  repair_timing -hold {*}$margins

  # LEGALIZATION
  # Only new and resized cells may move, so the others are locked around the
  # legalization and get their own status back after it.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # CHANGES
  set added 0
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_cells $name]} {
      incr added
    } elseif {[dict get $before_cells $name] ne $place} {
      incr changed
    }
  }
  set removed [expr {[dict size $before_cells] + $added - [llength [[ord::get_db_block] getInsts]]}]
  puts "ECO round$round: $added cells added, $changed resized or moved, $removed removed"

  # ROUTE
  # Every signal wire goes, and the guides stay. In a session read from the
  # database the router routes every net again from its guide, and with only
  # the changed nets cleared its first pass ended with 1.09 million markers
  # and unreached pins on nets that repair had not touched.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set markers [route [file join $::env(REPORTS_DIR) eco_round${round}_drc.rpt]]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # JUDGE
  set odb [file join $::env(RESULTS_DIR) eco_round$round.odb]
  write_db $odb
  set spef [file join $::env(RESULTS_DIR) eco_round$round.spef]
  extract $spef
  set state [judge $odb $spef round$round]
  set minutes [expr {([clock seconds] - $round_start) / 60.0}]
  puts "[figures round$round $state], router markers $markers, [format %.1f $minutes] min"
  if {$markers || (![gains $state $best] && !($round == 1 && $trims && [clean $state]))} {
    puts "ECO round$round is not kept"
    break
  }
  set best $state
  set best_odb $odb
  set best_round $round
}

# RESULT
# A copy keeps its source's date, and a kept first state would leave the
# output older than its prerequisites, so make would run the stage again.
file copy -force $best_odb $::env(ECO_OUTPUT)
file mtime $::env(ECO_OUTPUT) [clock seconds]
puts [figures final $best]
puts [format "ECO kept round %s of %d, %.1f min in all" $best_round $done \
  [expr {([clock seconds] - $start) / 60.0}]]
