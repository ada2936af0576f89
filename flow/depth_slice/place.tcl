source [file join [file dirname [file normalize [info script]]] setup.tcl]

# FIRST PLACEMENT
# Chains follow locations, but every pin is fixed, so the flow skipped its own
# placement without pins. A quick one without timing gives the flops places.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
scan_stitch_chains $::slice_chains $::slice_scan_in $::slice_scan_out
