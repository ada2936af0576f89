# The stock tree builder puts the slices and the 78 clock gates on one tree
# and the 194 ungated registers on another, and balances them against its own
# wire model. With rows only in the bands its buffers land far from where it
# planned them: on run 10 the gated subtrees spread from 963 to 1,138 ps at
# SS, and the ungated registers of the south band arrived 200 to 330 ps after
# the others through detour wires. Here every ungated leaf is hung from the
# clock input of the nearest gate, the register tree left behind is removed,
# and each gate, leaf and slice gets a chain of buffers that brings its
# registers to the latest group.

set ::balance_cell BUFx2_ASAP7_75t_R
set ::balance_count 0

# ARRIVALS
proc balance_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc balance_mean {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [balance_arrival $pin $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [expr {$total / $count}]
}

# TREE QUERIES
proc is_register {master} {
  return [regexp {^(S?DFF|SDF|DHL|DLL)} $master]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Register clock pins below a gate, through its own buffers. The spread
# within a gate's subtree is a few ps, so a sample of them stands for all.
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] && [llength $sinks] < 8} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_register $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Whether a clock net lies below a gate.
proc below_gate {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
  }
  error "clock net [$net getName] is more than 100 buffers deep"
}

# DELAY CHAINS
proc delay_pin {pin_name count} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  lassign [$iterm getAvgXY] -> x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name balance_$::balance_count
    incr ::balance_count
    insert_buffer -buffer_cell $::balance_cell -net [$net getName] -load_pins [list $pin_name] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  }
}

# Removes clock buffers that drive nothing, walking up from the named nets.
proc remove_dead_buffers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set net_names [lassign $net_names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [[$iterm getNet] getName]
        if {$input ni $net_names} {
          lappend net_names $input
        }
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# GROUPS
# A group is a pin that a chain can delay and the register clock pins that
# it leads to; a slice counts at its clock pin plus its own tree's latency.
set block [ord::get_db_block]
set gates {}
set free_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[is_register $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {![below_gate $net]} {
      if {![dict exists $free_nets [$net getName]] || [llength [dict get $free_nets [$net getName]]] < 8} {
        dict lappend free_nets [$net getName] "[$inst getName]/CLK"
      }
    }
  }
}

# UNGATED LEAVES
# Each leaf buffer of the register tree is driven from the clock input of the
# nearest gate instead.
set gate_points [lmap gate $gates {
  lassign [[$gate findITerm CLK] getAvgXY] -> x y
  list $gate $x $y
}]
set old_nets {}
set moved 0
set groups {}
dict for {net_name sinks} $free_nets {
  set driver [net_driver [$block findNet $net_name]]
  if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
    error "ungated clock net $net_name has no buffer of the tree as its driver"
  }
  set leaf [$driver getInst]
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [$input getAvgXY] -> x y
  set nearest {}
  set best Inf
  foreach point $gate_points {
    lassign $point gate gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $gate
    }
  }
  set donor [[$nearest findITerm CLK] getNet]
  if {[[$input getNet] getName] ni $old_nets} {
    lappend old_nets [[$input getNet] getName]
  }
  $input disconnect
  $input connect $donor
  incr moved
  lappend groups [list "[$leaf getName]/[[$input getMTerm] getName]" $sinks]
}
set removed [remove_dead_buffers $old_nets]
estimate_parasitics -placement
puts "clock balance: $moved ungated leaves moved to gate inputs, $removed register tree buffers removed"

foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {[llength $sinks]} {
    lappend groups [list "[$gate getName]/CLK" $sinks]
  }
}

# CHAINS
# The tree's wires are the same at both corners while a buffer at FF is about
# half as fast as at SS, so a chain is sized for the smaller of its two
# errors. A first pass takes the buffer at 22 and 11 ps; a second corrects
# each chain by what its own buffers gave.
proc group_means {groups} {
  set means {}
  foreach group $groups {
    lappend means [list [balance_mean [lindex $group 1] slow] [balance_mean [lindex $group 1] fast]]
  }
  return $means
}

proc chain_length {need_slow need_fast step_slow step_fast} {
  set best 0
  set best_error Inf
  for {set count 0} {$count <= 40} {incr count} {
    set error [expr {max(abs($need_slow - $count * $step_slow), abs($need_fast - $count * $step_fast))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc corner_targets {means} {
  return [list [tcl::mathfunc::max {*}[lmap mean $means {lindex $mean 0}]] \
    [tcl::mathfunc::max {*}[lmap mean $means {lindex $mean 1}]]]
}

set means [group_means $groups]
lassign [corner_targets $means] target_slow target_fast
set plan {}
foreach group $groups mean $means {
  lassign $mean slow fast
  set count [chain_length [expr {$target_slow - $slow}] [expr {$target_fast - $fast}] 22.0 11.0]
  if {$count > 0} {
    delay_pin [lindex $group 0] $count
  }
  lappend plan [list {*}$group $mean $count]
}
estimate_parasitics -placement

set means [group_means $groups]
lassign [corner_targets $means] target_slow target_fast
foreach entry $plan mean $means {
  lassign $entry pin sinks first count
  if {!$count} {
    set step_slow 22.0
    set step_fast 11.0
  } else {
    set step_slow [expr {max(5.0, ([lindex $mean 0] - [lindex $first 0]) / $count)}]
    set step_fast [expr {max(3.0, ([lindex $mean 1] - [lindex $first 1]) / $count)}]
  }
  set more [chain_length [expr {$target_slow - [lindex $mean 0]}] [expr {$target_fast - [lindex $mean 1]}] \
    $step_slow $step_fast]
  if {$more > 0} {
    delay_pin $pin $more
  }
}
estimate_parasitics -placement

# SLICES
# A slice's clock pin is placed so that its worst hold slack at FF is the
# same on paths into it and out of it, as far as setup at SS out of it
# allows, since the top's tree and the slice's scale differently between the
# corners.
proc slice_slacks {slice} {
  set clock_pin [get_pins $slice/clk]
  set inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
  set data_pins [all_registers -data_pins]
  set clock_pins [all_registers -clock_pins]
  set slacks {}
  foreach {name side corner from to} [list \
      hold_out min fast $clock_pin $data_pins hold_in min fast $clock_pins $inputs \
      setup_out max slow $clock_pin $data_pins] {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -from $from -to $to]
    dict set slacks $name [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : Inf}]
  }
  return $slacks
}

set slices [lsort [lmap cell [get_cells -filter "ref_name == depth_slice" *] {get_full_name $cell}]]

# A buffer's delay is known only once a chain exists, so a first pass puts in
# about two thirds of the estimate and a second the rest.
proc slice_count {slacks step_fast step_slow} {
  set shift [expr {([dict get $slacks hold_in] - [dict get $slacks hold_out]) / 2.0}]
  set count [expr {min(round($shift / $step_fast), floor(([dict get $slacks setup_out] - 20.0) / $step_slow))}]
  return [expr {max(0, int($count))}]
}

set slice_steps {}
foreach slice $slices {
  set slacks [slice_slacks $slice]
  set before [list [balance_arrival $slice/clk slow] [balance_arrival $slice/clk fast]]
  set count [expr {[slice_count $slacks 12.0 25.0] * 2 / 3}]
  delay_pin $slice/clk $count
  lappend slice_steps [list $slice $slacks $count $before]
}
estimate_parasitics -placement
set index 0
foreach entry $slice_steps {
  lassign $entry slice slacks count before
  if {$count > 0} {
    set step_slow [expr {([balance_arrival $slice/clk slow] - [lindex $before 0]) / $count}]
    set step_fast [expr {([balance_arrival $slice/clk fast] - [lindex $before 1]) / $count}]
    set more [slice_count [slice_slacks $slice] $step_fast $step_slow]
    delay_pin $slice/clk $more
    lset slice_steps $index 2 [expr {$count + $more}]
  }
  incr index
}
estimate_parasitics -placement
foreach entry $slice_steps {
  lassign $entry slice slacks count before
  set after [slice_slacks $slice]
  puts [format "clock balance: %s %d buffers, clock pin %+.1f ps at FF, hold out %.1f to %.1f ps, in %.1f to %.1f ps, setup out %.1f to %.1f ps" \
    $slice $count [expr {[balance_arrival $slice/clk fast] - [lindex $before 1]}] \
    [dict get $slacks hold_out] [dict get $after hold_out] [dict get $slacks hold_in] [dict get $after hold_in] \
    [dict get $slacks setup_out] [dict get $after setup_out]]
}

set means [lmap entry $plan {balance_mean [lindex $entry 1] slow}]
set fast_means [lmap entry $plan {balance_mean [lindex $entry 1] fast}]
puts [format "clock balance: %d groups, %d buffers, group means %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  [llength $plan] $::balance_count [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [tcl::mathfunc::min {*}$fast_means] [tcl::mathfunc::max {*}$fast_means]]
