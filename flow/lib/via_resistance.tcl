# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction
# counts every via as a short and reads long routes about 14 ps faster than
# sign-off does. The platform's own via values (kilohms a cut) go onto the
# cut layers before extract_parasitics.
set via_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_lines [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $via_rc]]
close $via_rc
if {[llength $via_lines] == 0} {
  error "via_resistance: no via values in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kilohms} $via_lines {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
puts "via_resistance: [expr {[llength $via_lines] / 3}] cut layers"
