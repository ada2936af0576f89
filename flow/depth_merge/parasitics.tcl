source $::env(PLATFORM_DIR)/setRC.tcl

# The top's own nets are long and run on M4 to M7, in the bands and over the
# slices, so their estimate before routing takes those layers rather than the
# platform's average, which is twice as resistive.
set_wire_rc -signal -layers {M4 M5 M6 M7}
