source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED TREE TRIM
# The tree is balanced on estimated wires, and the router's detours spread
# the routed arrivals far wider (runs 28 and 29: 84 and 88 ps at the
# registers against 30.5 ps after the tree, slices up to 72 ps late). This
# stage reads the routed database with its extracted parasitics and moves
# each branch of the tree towards the registers' mean arrival by the flavour
# of its buffers alone. The kit's L, R and SL cells share one layout apart
# from the implant, so no wire moves and the extraction stays valid.
#
# The tree is walked from the clock port, one depth at a time. A buffer or
# clock gate whose sinks are late on average by more than TRIM_STEP_PS takes
# the next faster flavour (R to L, L to SL), and one whose sinks are early
# the next slower one. Each sink's error is its arrival less the register
# mean, midway between early and late, averaged over the slow and the fast
# corner; a slice's clock pin counts with the slice's own mean latency. The
# swaps of one depth are timed before the next depth is judged, and the
# walk is repeated while it changes anything, up to TRIM_ROUNDS times.
foreach name {TRIM_INPUT TRIM_OUTPUT TRIM_SDC SLICE_LATENCY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tree_trim: $name is not set"
  }
}
set rounds [expr {[env_var_exists_and_non_empty TRIM_ROUNDS] ? $::env(TRIM_ROUNDS) : 3}]
set step_ps [expr {[env_var_exists_and_non_empty TRIM_STEP_PS] ? $::env(TRIM_STEP_PS) : 4.0}]

read_db $::env(TRIM_INPUT)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(SET_RC_TCL)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
define_process_corner -ext_model_index 0 X

# PARASITICS
# Each corner reads the SPEF on its own, as the ECO does.
set spef $::env(TRIM_SPEF)
if {![file exists $spef]} {
  source [file join [file dirname [file normalize [info script]]] .. lib via_resistance.tcl]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]

set latency {}
foreach corner $::env(CORNERS) {
  set channel [open [file join $::env(SLICE_LATENCY_DIR) depth_slice_$corner.latency]]
  dict set latency $corner [expr {[string trim [read $channel]] * 1e-12}]
  close $channel
}

# TREE
# Nodes are the clock's buffers and gates, found from the clock port down
# through the database. A register's or a slice's clock pin is a sink.
set block [ord::get_db_block]
set children [dict create]
set sinks_below [dict create]
set depth_of [dict create]
set sink_pins {}

proc flavour {master suffix} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set other $stem$suffix
  if {$other eq $master || [[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc walk {net parent depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      lappend ::sink_pins [list "$name/[[$iterm getMTerm] getName]" slice]
      dict lappend ::children $parent [list sink "$name/[[$iterm getMTerm] getName]"]
      continue
    }
    set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]
    set master_name [$master getName]
    if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[regexp {^(BUF|HB|ICG)} $master_name] && [llength $outputs] == 1} {
      dict lappend ::children $parent [list node $name]
      dict set ::depth_of $name $depth
      walk [[lindex $outputs 0] getNet] $name [expr {$depth + 1}]
      continue
    }
    if {[$master isSequential]} {
      lappend ::sink_pins [list "$name/[[$iterm getMTerm] getName]" register]
      dict lappend ::children $parent [list sink "$name/[[$iterm getMTerm] getName]"]
      continue
    }
    # Anything else (the scan mode's clock mux, a clock inverter) ends the walk.
    puts "tree_trim: the walk stops at $name ($master_name)"
  }
}

set root_net [[$block findBTerm clk] getNet]
walk $root_net ROOT 0

proc collect {node} {
  if {[dict exists $::sinks_below $node]} {
    return [dict get $::sinks_below $node]
  }
  set found {}
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lassign $child kind name
      if {$kind eq "sink"} {
        lappend found $name
      } else {
        lappend found {*}[collect $name]
      }
    }
  }
  dict set ::sinks_below $node $found
  return $found
}
collect ROOT
set max_depth [tcl::mathfunc::max {*}[dict values $depth_of]]
puts "tree_trim: [dict size $depth_of] buffers and gates in [expr {$max_depth + 1}] depths,\
  [llength [lsearch -all -index 1 $sink_pins register]] registers, [llength [lsearch -all -index 1 $sink_pins slice]] slices"

# ARRIVALS
# {pin error} with the error in ps against the registers' mean, and the
# register spread at each corner.
proc errors {} {
  lassign [::clock_arrival::measure clk] name pins means
  set result [dict create]
  set spread {}
  foreach corner [dict keys $means] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    dict set spread $corner [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  foreach entry $::sink_pins {
    lassign $entry pin_name kind
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      continue
    }
    set sum 0.0
    set count 0
    dict for {corner time} [dict get $arrivals clk] {
      if {$kind eq "slice"} {
        set time [expr {$time + [dict get $::latency $corner]}]
      }
      set sum [expr {$sum + $time - [dict get $means $corner]}]
      incr count
    }
    dict set result $pin_name [expr {1e12 * $sum / $count}]
  }
  return [list $result $spread $means]
}

# The walk aims at the middle of the sinks' range rather than at the mean:
# a slice whose branch is fast already can only come closer by making the
# registers later. The range takes every slice, and the registers from the
# 2nd to the 98th percentile, since a register's own leaf can't be trimmed.
proc centre {found} {
  set registers {}
  set slices {}
  foreach entry $::sink_pins {
    lassign $entry pin_name kind
    if {![dict exists $found $pin_name]} {
      continue
    }
    if {$kind eq "slice"} {
      lappend slices [dict get $found $pin_name]
    } else {
      lappend registers [dict get $found $pin_name]
    }
  }
  set registers [lsort -real $registers]
  set count [llength $registers]
  set low [lindex $registers [expr {int(0.02 * $count)}]]
  set high [lindex $registers [expr {int(0.98 * $count)}]]
  if {[llength $slices]} {
    set low [expr {min($low, [tcl::mathfunc::min {*}$slices])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$slices])}]
  }
  return [expr {($low + $high) / 2.0}]
}

proc report {tag} {
  lassign [errors] found spread means
  set slices {}
  foreach entry $::sink_pins {
    lassign $entry pin_name kind
    if {$kind eq "slice" && [dict exists $found $pin_name]} {
      lappend slices [format "%s %+.1f" [lindex [split $pin_name /] 0] [dict get $found $pin_name]]
    }
  }
  puts [format "tree_trim %s: register spread %s ps, mean %s ps, centre %+.1f ps; slices from the mean: %s" $tag \
    [join [dict values [dict map {corner value} $spread {format %.1f $value}]] " / "] \
    [join [dict values [dict map {corner value} $means {format %.1f [expr {1e12 * $value}]}]] " / "] \
    [centre $found] [join $slices ", "]]
  return $found
}

# CLOCK GATES
# A clock gate's setup time on its enable grows with a slower flavour (ICGx2
# at SS: about 36 ps in SL, 45 in L and 58 in R), and the output gates of
# writeback_collect take their enable from writeback_ready within the cycle.
# So a gate never takes R here, and a gate whose enable misses setup at the
# slow corner takes SL before the walk, whose later rounds then even out its
# registers from the buffers above it.
set gates 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "ENA"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set other [flavour $master SL]
  if {$other ne "" && [string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $other]
    incr gates
  }
}
puts "tree_trim: $gates clock gates whose enable misses setup take SL"

# WALK
set found [report before]
set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set changed 0
  set target [centre $found]
  for {set depth 0} {$depth <= $max_depth} {incr depth} {
    set level_changed 0
    dict for {node node_depth} $depth_of {
      if {$node_depth != $depth} {
        continue
      }
      set sinks [dict get $sinks_below $node]
      # A stage that clocks nearly every sink moves the mean along with it.
      if {[llength $sinks] > 0.9 * [llength $sink_pins]} {
        continue
      }
      set values [lmap pin $sinks {expr {[dict exists $found $pin] ? [dict get $found $pin] : [continue]}}]
      if {![llength $values]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
      set inst [$block findInst $node]
      set master [[$inst getMaster] getName]
      set other ""
      if {$mean > $step_ps} {
        set other [flavour $master [expr {[string match *_R $master] ? "L" : "SL"}]]
      } elseif {$mean < -$step_ps && !([string match ICG* $master] && [string match *_L $master])} {
        set other [flavour $master [expr {[string match *_SL $master] ? "L" : "R"}]]
      }
      if {$other eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $other]
      puts [format "tree_trim round %d depth %d: %s %s to %s, %d sinks %+.1f ps" $round $depth $node $master $other \
        [llength $values] $mean]
      incr level_changed
    }
    if {$level_changed} {
      incr changed $level_changed
      set found [report "round $round depth $depth"]
      set target [centre $found]
    }
  }
  incr swaps $changed
  if {!$changed} {
    break
  }
}
report after
puts "tree_trim: $swaps flavour changes"

# RESULT
# As in the ECO, the swaps go onto the input in a session of its own, since
# a database written from a session that holds the extraction's RC network
# failed sign-off's routing checks.
set script [file rootname $::env(TRIM_OUTPUT)].tcl
set channel [open $script w]
puts $channel "# Written by flow/depth_merge/tree_trim.tcl"
puts $channel "read_db {$::env(TRIM_INPUT)}"
puts $channel "set block \[ord::get_db_block\]"
dict for {node node_depth} $depth_of {
  set inst [$block findInst $node]
  puts $channel "\[\$block findInst {$node}\] swapMaster \[\[ord::get_db\] findMaster [[$inst getMaster] getName]\]"
}
puts $channel "write_db {$::env(TRIM_OUTPUT)}"
close $channel
set log [file join $::env(LOG_DIR) tree_trim_write.log]
if {[catch {exec [info nameofexecutable] -no_splash -no_init -exit $script >& $log} message]} {
  error "tree_trim: writing the database failed, see $log: $message"
}
