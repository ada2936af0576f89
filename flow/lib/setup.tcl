# ORFS sources hooks inside a procedure, so everything shared here is global.
if {[info exists ::flow_lib]} {
  return
}
set ::flow_lib [file dirname [file normalize [info script]]]
source [file join $::flow_lib scan.tcl]

# UNITS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# QUERIES
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Ports of a bus in bit order, or a single port.
proc ports_named {pattern} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend found [$port getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc input_pin_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# PINS
# Places ports in the order given, evenly from 'from' to 'to' (um) along one side of the die.
proc place_edge_pins {ports side layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set pitch [microns [$tech_layer getPitch]]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && $step < 2 * $pitch} {
    error "[llength $ports] pins do not fit between $from and $to um on $side at two $layer tracks each"
  }

  # Snapping each pin onto a track is expected here.
  suppress_message PPL 70
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    switch $side {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    if {$side in {north south}} {
      set size [list $width [expr {4 * $width}]]
    } else {
      set size [list [expr {4 * $width}] $width]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# KEEP-OUTS
# A soft blockage keeps global placement out and lets repair place buffers there.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  return $blockage
}
