source [file join [file dirname [info script]] derates.tcl]
source [file join [file dirname [info script]] .. lib via_resistance.tcl]
