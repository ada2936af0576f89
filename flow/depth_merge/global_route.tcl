# M7 OVER THE SLICES
# Sourced before global routing and again after it.
#
# The global router treats a layer as a "transition layer" when its default
# via is wider than 0.8 of its track pitch (VIA78 on M7: 54 nm on a 64 nm
# pitch), and halves that layer's capacity in every gcell above a block's
# obstruction on the layer below, to leave room for fat vias down into it.
# Over a slice no top wire goes below M7: every top wire there is one
# straight vertical M7 segment between the bands, with its vias in the row
# channel or the bands, where the halving does not apply. Halved, M7 kept 3
# tracks a gcell against about 4.7 such wires over the upper slices, and
# global routing could not converge, while detailed routing has about 13.7
# free M7 tracks per um there against 8.3 wires per um.
#
# The router takes its default vias from the OR_DEFAULT property when any via
# has it, and otherwise the first via on each bottom layer. For the route
# only, the vias that it uses now on M1 to M6 get the property, so that those
# layers keep their default vias, and M7 gets none, so that it is no
# transition layer. The properties are removed again after the route, before
# the database is written. The M7 adjustment is also taken off, since M7
# carries no cells or pins and the router already subtracts the straps.
if {![info exists ::top_route_defaults]} {
  # COLUMN BUFFERS
  # Repair sizes some fixed column buffers up in place, where they overlap
  # their neighbours (DPL-0033 at the flow's placement check). After the
  # tree they are legalized once here, and after the repair on the global
  # routes by the legalization that follows it (below). Run 30's fill step
  # stopped on one such overlap (column0_north_847, sized up to BUFx12f
  # over column0_north_851), since that legalization still held them fixed.
  proc ::legalize_columns {args} {
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" && [string match column* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lappend columns $inst
      }
    }
    ::detailed_placement_stock {*}$args
    foreach inst $columns {
      $inst setPlacementStatus FIRM
    }
    check_placement
  }
  rename ::detailed_placement ::detailed_placement_stock
  ::legalize_columns

  set_global_routing_layer_adjustment M7 0.0

  # Clock nets that clock no register: M5 to M7 at the route. With M6 and
  # M7 only (route_layers.tcl), every vertical run of the tree took M7, and
  # the wall strip's trunk runs overflowed M7 in 72 gcells (run 29 trial,
  # overflow 81 against 11 in run 28). Horizontal runs still take M6, which
  # is what kept the east branch on its estimate in run 28.
  set_routing_layers -clock M5-M8

  # The bands are used to 20 to 30% at most, and the overflow that is left
  # sits at the ingress corner and in the south band, where 25% held back
  # from every gcell left 13,626 after five rounds and 10% left 1,401.
  set_global_routing_layer_adjustment M2-M6 0.10

  set ::top_route_defaults {}
  set levels {}
  foreach via [[ord::get_db_tech] getVias] {
    set bottom [$via getBottomLayer]
    if {$bottom eq "NULL" || $bottom eq ""} {
      continue
    }
    set level [$bottom getRoutingLevel]
    if {$level == 0 || $level in $levels} {
      continue
    }
    lappend levels $level
    set existing [odb::dbStringProperty_find $via OR_DEFAULT]
    if {$existing ne "NULL" && $existing ne ""} {
      error "global_route.tcl: via [$via getName] already has OR_DEFAULT"
    }
    if {$level <= 6} {
      odb::dbStringProperty_create $via OR_DEFAULT ""
      lappend ::top_route_defaults [$via getName]
    }
  }
  if {[llength $::top_route_defaults] != 6} {
    error "global_route.tcl: expected default vias on M1 to M6, found $::top_route_defaults"
  }
  puts "global_route.tcl: default vias for the route: $::top_route_defaults, none on M7"

  # CLOCK NETS
  # The router drops a net's rule where a gcell overflows and then runs all
  # its rounds again, net by net, which at the top did not end. Every rule
  # but the slice clock pin nets' comes off for the global route. The
  # trunk's nets are recorded for the rule's return below.
  set ::top_route_trunk {}
  set dropped 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq ""} {
      continue
    }
    if {[$rule getName] eq "clock_slice_pin"} {
      incr kept
      continue
    }
    if {[$rule getName] eq "clock_trunk"} {
      lappend ::top_route_trunk [$net getName]
    } else {
      incr dropped
    }
    $net setNonDefaultRule NULL
  }
  puts "global_route.tcl: clock_trunk held back from [llength $::top_route_trunk] trunk nets, other rules taken off $dropped nets, clock_slice_pin kept on $kept nets"

  # REPAIR ON THE GLOBAL ROUTES
  # Setup at no margin (config.mk), then hold at the flow's hold margin with
  # the global routes' parasitics, then delay cells at the registers that
  # capture from input ports where that repair leaves them (port_hold.tcl).
  # Up to run 32 this stage repaired setup only, and the hold that the tree
  # stage's repair left at the quad data pins (-64.4 ps in run 32) went to
  # sign-off (-58.9 ps at FF). The resizer's hold passes stop at 300: on
  # the global routes each pass takes about a second and a half, and once
  # the endpoints that it can mend are mended it keeps retrying the ones
  # that it cannot (run 33's first try: 240 passes in six minutes, with the
  # worst endpoint at quad_ingress/skid_data1[0], -26.3 ps, throughout).
  # The delay cells aim at 50 ps of hold slack here, where the resizer aims
  # at 15: run 32's worst port endpoint, quad_ingress/skid_data1[0], read
  # -26.3 ps on these routes (the same repair as run 33's up to this point)
  # and -58.9 ps at sign-off, after the route and the tree trim. A cell goes
  # in only where setup keeps 100 ps. Legalization has the reach that
  # placement has, for repeaters in the notch or over a slice.
  source [file join [file dirname [file normalize [info script]]] port_hold.tcl]
  proc ::repair_timing_helper {args} {
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
      -skip_buffer_removal -verbose
    log_cmd repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -skip_buffer_removal -max_passes 300 -verbose
    ::pad_port_holds 50 100 4 HB4xp67_ASAP7_75t_L
  }
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args {-max_displacement {2000 400}}
    }
    ::legalize_columns {*}$args
  }

  # The flow reroutes the nets that power recovery touched without
  # -allow_congestion, so any overflow left by the main route stops the stage
  # there (GRT-0116) and the route is lost. The incremental calls get it too.
  rename ::global_route ::top_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::top_global_route {*}$args
  }
  return
}

# AFTER THE ROUTE
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# SLICE CLOCK PINS ON M7
# The clock pins of slices 2 and 4 lie on their west edges 129 um below the
# north band, where their last clock buffers stand. The global router's
# clock layers (M6 up, route_layers.tcl) hold only for nets that clock no
# register, and a slice's clock pin counts as a register's, so these nets
# were routed as signals. Twice the router took the run down the column
# channel on M3 (4.2 kohm): slice 4's pin read 221 ps of slew and 73 ps of
# wire at FF, and its hold arcs grew with it (runs 24 and 28). Each slice
# clock net whose pin lies more than 40 um below or above its driver gets
# new guides here: up from the driver's gcell to M7, down the driver's gcell
# column on M7, and back down to the pin's layer at the pin's row.
proc gcell_box {x y size} {
  set gx [expr {($x / $size) * $size}]
  set gy [expr {($y / $size) * $size}]
  return [list $gx $gy [expr {$gx + $size}] [expr {$gy + $size}]]
}

proc add_guide {net layer via x1 y1 x2 y2 term} {
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net $layer $via $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

set rerouted {}
set reach [expr {40 * [$tech getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "depth_slice"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "global_route.tcl: [$net getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set pin_box [$pin getBBox]
  set driver_box [$driver getBBox]
  if {abs([$pin_box yCenter] - [$driver_box yCenter]) <= $reach} {
    continue
  }
  # The gcell size and the driver's gcell from the router's own guide at the
  # driver's pin.
  set size 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide isConnectedToTerm] && [[$guide getLayer] getRoutingLevel] == 1} {
      set size [expr {[$box xMax] - [$box xMin]}]
      set driver_gcell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {!$size} {
    error "global_route.tcl: no gcell found at the driver of [$net getName]"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] % $size || [$box yMin] % $size} {
      error "global_route.tcl: guide of [$net getName] off the gcell grid of $size"
    }
  }
  set pin_layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign $driver_gcell dx1 dy1 dx2 dy2
  lassign [gcell_box [$pin_box xCenter] [$pin_box yCenter] $size] px1 py1 px2 py2
  set layers {}
  foreach level {1 2 3 4 5 6 7} {
    lappend layers [$tech findRoutingLayer $level]
  }
  # Up from the driver's pin to M7.
  add_guide $net [lindex $layers 0] [lindex $layers 1] $dx1 $dy1 $dx2 $dy2 1
  foreach level {2 3 4 5 6} {
    add_guide $net [lindex $layers [expr {$level - 1}]] [lindex $layers $level] $dx1 $dy1 $dx2 $dy2 0
  }
  # Along M7 in the driver's column to the pin's row.
  set m7 [lindex $layers 6]
  add_guide $net $m7 $m7 $dx1 [expr {min($dy1, $py1)}] $dx2 [expr {max($dy2, $py2)}] 0
  # Down to the pin's layer and across to the pin.
  set pin_level [$pin_layer getRoutingLevel]
  for {set level $pin_level} {$level < 7} {incr level} {
    add_guide $net [lindex $layers [expr {$level - 1}]] [lindex $layers $level] $dx1 $py1 $dx2 $py2 0
  }
  add_guide $net $pin_layer $pin_layer [expr {min($dx1, $px1)}] $py1 [expr {max($dx2, $px2)}] $py2 1
  lappend rerouted "[$net getName] ([$inst getName], [format %.1f [expr {abs([$pin_box yCenter] - [$driver_box yCenter]) / 1000.0}]] um)"
}
puts "global_route.tcl: slice clock nets guided on M7: [join $rerouted {, }]"

# TRUNK RULE
# Detailed routing with clock_trunk on the trunk did not converge: run 37
# went from 36,656 to 16,418 violations in three passes, where run 35
# without it reached 479 in six. The rule goes back on only with
# TOP_TRUNK_RULE=1, and the trunk is otherwise routed at the default rule.
set restore [expr {[info exists ::env(TOP_TRUNK_RULE)] && $::env(TOP_TRUNK_RULE)}]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL" || $trunk_rule eq ""} {
  error "global_route.tcl: no clock_trunk rule in the database"
}
foreach name $::top_route_trunk {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "global_route.tcl: trunk net $name is gone after the route"
  }
  if {$restore} {
    $net setNonDefaultRule $trunk_rule
  }
}
puts "global_route.tcl: clock_trunk [expr {$restore ? {back on} : {left off}}] [llength $::top_route_trunk] trunk nets for detailed routing"

# CLOCK AFTER GLOBAL ROUTING
# The tree is balanced on estimated wires. The routed tree of runs 24 and 28
# spread 84 ps where the estimate spread 30.5 ps, since the router took the
# north band's trunk nets on M4 and M5 with detours of a third of their
# length. The parasitics of the global routes are written here, for the
# project's clock report on them (make top-grt-clock-report).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
foreach name $::top_route_defaults {
  set property [odb::dbStringProperty_find [$tech findVia $name] OR_DEFAULT]
  odb::dbProperty_destroy $property
}
puts "global_route.tcl: OR_DEFAULT removed from $::top_route_defaults"
