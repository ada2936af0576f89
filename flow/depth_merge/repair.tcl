# TIMING REPAIR
# The trunk from the input registers to the slices is one cycle across the
# bands, so setup is repaired here, at placement, on the layers it will use.
repair_timing_helper -setup
detailed_placement
global_connect
