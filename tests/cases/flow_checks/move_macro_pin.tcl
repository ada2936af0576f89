read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

# The last signal pin of one bank widened by a track across its layer, so
# that its centre leaves the track. The bank and its other pins stay put.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    break
  }
}
set pins [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}}]
set iterm [lindex $pins end]
set mpin [lindex [[$iterm getMTerm] getMPins] 0]
set box [lindex [$mpin getGeometry] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
if {[$layer getDirection] eq "HORIZONTAL"} {
  odb::dbBox_create $mpin $layer [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]
} else {
  odb::dbBox_create $mpin $layer [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
}
puts "moved pin [[$iterm getMTerm] getName] of [$inst getName] ([llength $pins] signal pins)"
write_db $::env(BREAK_OUTPUT)
