# SETUP REPAIR AT PLACEMENT
# The flow repairs setup only after the clock tree, but placement is judged at
# the slow corner with derates and uncertainty. The failing paths are sized,
# swapped in threshold and buffered here on placement parasitics, then
# legalized again. Hold waits for the tree.
estimate_parasitics -placement

# FANOUT
# The skid buffer's entry select reached 79 loads through one buffer, whose
# far pins then saw 0.34 ns of slew after routing and cost its path 150 ps
# in one gate. A fanout limit here splits such nets into local trees before
# setup repair.
set_max_fanout 24 [current_design]
repair_design -verbose
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
