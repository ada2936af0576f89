source [file join [file dirname [file normalize [info script]]] rail_feeds.tcl]

# SIGNAL LAYERS
# The global router also blocks the last layer of its range wherever the
# layer below it is a block's obstruction, since one free layer cannot uncross
# wires. M7 is the top's only layer over the slices, so with M7 as the last
# layer every slice would be a wall. The range therefore ends at M8, and an
# obstruction over the whole die keeps signals off M8, where the mesh runs.
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Nets of the clock tree that clock no register directly take M6 and M7 only.
# On M4 and M5 the router took the north band's trunk nets around other
# wires, a third longer than their estimate, and the routed tree spread
# 84 ps against 30.5 ps estimated (runs 24 and 28); the east branch, which
# the router had put on M6, kept its estimate within 5 ps a stage.
set_routing_layers -signal M2-M8 -clock M6-M8
set_global_routing_layer_adjustment M2-M8 0.25
