# M8 AND M9
# The platform gives the mesh layers no resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH OBSTRUCTIONS
# The die is a rectangle less the notch, and the database keeps the notch
# as system-reserved obstructions on every layer. The final report deletes
# every routing obstruction before it writes the DEF, and the database
# refuses to delete those (ODB-1111), so the finish stopped with no DEF.
# Deletion here skips them: the DEF keeps the die's polygon, and only the
# flow's own obstructions (the M8 one over the die) go.
if {[info commands ::depth_merge_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::depth_merge_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::depth_merge_obstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] .. lib via_resistance.tcl]
