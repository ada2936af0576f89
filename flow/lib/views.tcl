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
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# A trial view of the placed slice has no extraction yet.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name [[ord::get_db_block] getName]_$corner $::env(VIEW_LIB)

# REGISTER LATENCY
# The top balances each slice's clock pin against this mean arrival at the
# slice's registers, which the model's clock tree paths bound but don't give.
set latency [open [file rootname $::env(VIEW_LIB)].latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency
