read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

# One bank moved onto another and off the manufacturing grid.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks $inst
  }
}
lassign $banks first second
$second setPlacementStatus PLACED
$second setLocation [expr {[lindex [$first getLocation] 0] + 1}] [expr {[lindex [$first getLocation] 1] + 1001}]

# One flop's supply pin taken off its net.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(BREAK_OUTPUT)
