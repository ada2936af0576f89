source $::env(SCRIPTS_DIR)/util.tcl

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The abstract blocks the die's bounding box on each layer. The top's die is
  # an L whose notch holds the rasterizer, so its blockages are redrawn as the
  # die's polygon, which leaves the notch free.
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [expr {[$point getX] / $units}] [expr {[$point getY] / $units}]
  }
  if {[lrange $corners 0 1] == [lrange $corners end-1 end]} {
    set corners [lrange $corners 0 end-2]
  }
  if {[llength $corners] > 8} {
    set die [$block getDieArea]
    set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $units}}]
    set file [open $::env(VIEW_LEF)]
    set lines [split [read $file] "\n"]
    close $file
    set redrawn 0
    set file [open $::env(VIEW_LEF) w]
    foreach line $lines {
      if {[regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]
          && [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value)}}] == $box} {
        set line "${indent}POLYGON [join $corners] ;"
        incr redrawn
      }
      puts $file $line
    }
    close $file
    if {!$redrawn} {
      error "no blockage of the whole die found in $::env(VIEW_LEF)"
    }
  }
  exit
}

# TIMING MODEL
# One corner's libraries only, so the arcs are that corner's.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# write_timing_model counts a port's driving cell into every arc of the
# model: the clock port's into the clock-to-output and setup arcs, and a data
# input's into its setup and hold arcs, where it would leave the top's hold
# checks optimistic. The top drives every pin from its own cells, so the SDC
# is read without set_driving_cell.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}

# Mode inputs named in VIEW_FREE keep no case analysis, so the model carries
# their arcs (test_mode in the top's scan model).
set ::view_free [expr {[info exists ::env(VIEW_FREE)] ? $::env(VIEW_FREE) : {}}]
rename set_case_analysis view_set_case_analysis
proc set_case_analysis {value objects} {
  set held [lmap port $objects {expr {[get_full_name $port] in $::view_free ? [continue] : $port}}]
  if {[llength $held]} {
    view_set_case_analysis $value $held
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
rename set_case_analysis {}
rename view_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]

# A trial view of the placed slice has no extraction yet.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
# INPUT TRANSITION
# The model's check arcs are scalars, taken at one transition on each input.
# A slice input that needs hold delay starts with an HB4xp67, whose delay
# grows steeply with its input's transition: 132 ps at none, and 336 ps in
# flat timing of top run 32, where the top drove slice 0's command pins at
# up to 290 ps, which a view without a limit let pass. So each data input
# gets a limit, its setup and recovery arcs are taken at that limit and its
# hold and removal arcs at no transition, which bounds every transition up
# to the limit, and the top must keep to it.
set view_transition 80
set name [[ord::get_db_block] getName]_$corner
write_timing_model -library_name $name $::env(VIEW_LIB).hold
set_input_transition $view_transition [all_inputs -no_clocks]
write_timing_model -library_name $name $::env(VIEW_LIB).setup

proc view_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Pin groups by name, and their timing groups by type.
proc view_pins {text} {
  set pins [dict create]
  foreach {block pin} [regexp -all -inline {\n    pin\("([^"]+?)"\) \{.*?\n    \}} $text] {
    dict set pins $pin $block
  }
  return $pins
}

proc view_arcs {block} {
  set arcs [dict create]
  foreach group [regexp -all -inline {\n      timing\(\) \{.*?\n      \}} $block] {
    if {![regexp {timing_type : (\w+);} $group -> type]} {
      error "views.tcl: a timing group without its type"
    }
    dict set arcs $type $group
  }
  return $arcs
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set hold_text [view_text $::env(VIEW_LIB).hold]
set setup_pins [view_pins [view_text $::env(VIEW_LIB).setup]]
set merged $hold_text
set taken 0
set limited 0
dict for {pin block} [view_pins $hold_text] {
  if {![regexp {direction : input;} $block] || $pin in $clock_ports} {
    continue
  }
  if {![dict exists $setup_pins $pin]} {
    error "views.tcl: pin $pin is missing from the view at $view_transition ps"
  }
  set late [view_arcs [dict get $setup_pins $pin]]
  set new $block
  dict for {type group} [view_arcs $block] {
    if {[regexp {^(setup|recovery)_} $type]} {
      if {![dict exists $late $type]} {
        error "views.tcl: pin $pin has no $type arc at $view_transition ps"
      }
      set new [string map [list $group [dict get $late $type]] $new]
      incr taken
    }
  }
  set new [string map [list "direction : input;" "direction : input;\n      max_transition : $view_transition;"] $new]
  incr limited
  set merged [string map [list $block $new] $merged]
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file $merged
close $file
file delete $::env(VIEW_LIB).hold $::env(VIEW_LIB).setup
puts "views: $limited input pins limited to $view_transition ps, $taken setup and recovery arcs taken at that transition"

# REGISTER LATENCY
# The top balances each slice's clock pin against this mean arrival at the
# slice's registers, which the model's clock tree paths bound but don't give.
set latency [open [file rootname $::env(VIEW_LIB)].latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency
