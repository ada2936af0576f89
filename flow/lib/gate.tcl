source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set sdc $::env(GATE_SDC)
set failures {}

# NAMES THAT MATCH NOTHING
# Every object query that the SDC makes is watched while it is read, and an
# empty answer without -quiet counts as a failure.
set ::gate_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::gate_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::gate_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::gate_unmatched "QUERY $args"
    }
    return $found
  }]
}
# Inputs that receive a delay or a clock are recorded for the check below.
set ::gate_delayed {}
foreach command {set_input_delay create_clock} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    foreach port [lindex $args end] {
      dict set ::gate_delayed [get_full_name $port] 1
    }
    uplevel 1 [list ::gate_COMMAND {*}$args]
  }]
}
read_sdc $sdc
foreach query $queries {
  rename ::$query {}
  rename ::gate_$query ::$query
}
foreach command {set_input_delay create_clock} {
  rename ::$command {}
  rename ::gate_$command ::$command
}
foreach query $::gate_unmatched {
  lappend failures "$sdc matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend failures "$sdc: check_setup reports unconstrained or unclocked logic (listed above)"
}

# INPUTS WITHOUT A DELAY
# An input may go without a delay only where the mode's case analysis holds
# every gate that it reaches through buffers constant, as the test_mode gates
# hold the scan inputs in the functional mode.
proc gate_held_constant {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap output [$inst getITerms] {
      expr {[$output isOutputSignal] ? $output : [continue]}
    }]
    if {[$master isBlock] || [llength $outputs] != 1} {
      return 0
    }
    set output [lindex $outputs 0]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      if {[$output getNet] eq "NULL" || ![gate_held_constant [$output getNet]]} {
        return 0
      }
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    if {$value ni {0 1}} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [dict exists $::gate_delayed $name]} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
    continue
  }
  if {[$bterm getNet] eq "NULL" || ![gate_held_constant [$bterm getNet]]} {
    lappend failures "$sdc: check_setup: input $name has no delay and is not held constant"
  }
}

# MACROS
# A macro's signal pins must stand on the tracks of their layer, across it.
proc macro_pins_on_tracks {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set grid [$tracks getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set grid [$tracks getGridX]
    }
    if {[lsearch -exact -integer -sorted $grid $centre] < 0} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {![macro_pins_on_tracks $block $inst]} {
    lappend failures "macro $name has pins off their layer's routing tracks"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient], across its pin layer"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend failures "supply [$net getName] has no block pin"
  }
  # Cells are not yet legal on the rows, so only the grid's own shapes are
  # traced here, and each cell's supply pins are held to their nets above.
  if {[catch {psm::check_connectivity_cmd $net 1 "" 0} connected] || !$connected} {
    lappend failures "supply [$net getName] has grid shapes that do not connect"
  }
}

# VERDICT
foreach failure $failures {
  puts "GATE FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "GATE PASS: $sdc, [llength $macros] macros, supplies connected"
