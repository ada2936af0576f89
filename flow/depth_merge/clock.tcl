# BEFORE THE TREE
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5, which has 19. The slices' clock pins are sinks with the insertion delay
# of the slice's own tree, from its timing model, so the tree builder balances
# the top's registers against the slices' registers.
if {![info exists ::top_clock_wires]} {
  set_wire_rc -clock -layer M5
  set ::top_clock_wires 1
  return
}

# AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED SUBTREES
# The tree builder drives each clock gate from a tap as early as its
# subtree is deep, but judges the depth coarsely: the lane gates of the south
# band left their 2,560 registers about 100 ps (FF) ahead of the others, which
# made 4,000 hold misses and clocked the gates' enables too early. Each gate
# whose registers arrive more than 15 ps before the mean gets a chain of
# buffers at its clock pin. A second pass corrects the chains by the delay
# measured on the first.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] && [llength $sinks] < 24} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc sinks_mean {sinks} {
  set total 0.0
  set count 0
  foreach pin $sinks {
    set arrival [slow_arrival $pin]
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

proc delay_gate {gate count} {
  set block [ord::get_db_block]
  lassign [[$gate findITerm CLK] getAvgXY] -> x y
  set base "[string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]_delay"
  for {set index 0} {$index < $count} {incr index} {
    set net [[$gate findITerm CLK] getNet]
    set name ${base}_$::gate_delay_count
    incr ::gate_delay_count
    insert_buffer -buffer_cell $::gate_delay_cell -net [$net getName] \
      -load_pins [list "[$gate getName]/CLK"] -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
}

set ::gate_delay_cell BUFx2_ASAP7_75t_R
set ::gate_delay_count 0
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set mean [mean_clock_arrival clk slow]
set plan {}
foreach gate $gates {
  set sinks [gate_sinks $gate]
  set early [sinks_mean $sinks]
  if {$early eq ""} {
    continue
  }
  set offset [expr {$mean - $early}]
  if {$offset > 15.0} {
    set count [expr {max(1, int(round($offset / 22.0)))}]
    delay_gate $gate $count
    lappend plan [list $gate $sinks $offset $count]
  }
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set added 0
foreach entry $plan {
  lassign $entry gate sinks offset count
  set residual [expr {$mean - [sinks_mean $sinks]}]
  set step [expr {max(10.0, ($offset - $residual) / $count)}]
  set more [expr {int(round($residual / $step))}]
  if {$more > 0} {
    delay_gate $gate $more
    incr added $more
  }
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set worst 0.0
foreach entry $plan {
  lassign $entry gate sinks
  set residual [expr {$mean - [sinks_mean $sinks]}]
  if {abs($residual) > abs($worst)} {
    set worst $residual
  }
}
puts [format "clock: %d of %d gates delayed by %d buffers, register mean %.1f ps, largest remaining offset %.1f ps" \
  [llength $plan] [llength $gates] $::gate_delay_count $mean $worst]

# TIMING REPAIR
# Setup and hold, with the flow's hold margin. Synthesis maps no half adders,
# whose second output stopped hold repair (ODB-1200 on HAxp5's SN). As in the
# slice, the delay cells that the platform bars are let in for hold.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper
detailed_placement
global_connect
