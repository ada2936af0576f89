read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

# One command pin moved east by one track of its layer, into the free track
# next to it, so that only its shape changes and the pin order stays.
set pin [lindex [[$block findBTerm {cmd_take[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set step [$layer getPitch]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2

write_db $::env(BREAK_OUTPUT)
