# SETUP REPAIR AT PLACEMENT
# The flow repairs setup only after the clock tree, but placement is judged at
# the slow corner with derates and uncertainty. The failing paths are sized,
# swapped in threshold and buffered here on placement parasitics, then
# legalized again. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
