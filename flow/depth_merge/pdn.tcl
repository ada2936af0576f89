# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the bands, M7 straps over the whole L (the only top layer above the
# slices), and an M8/M9 mesh under the chip grid's bumps. A VDD and VSS pair
# of M7 straps every 10.8 um takes about 12% of M7, leaving some 1,300 tracks
# over each slice for the trunk.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20 -offset 5 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice brings VDD and VSS straps on M6; the top's M7 straps land on them.
# The grid's halo is one row, half of the rows' halo (MACRO_ROWS_HALO_X/Y):
# with both at 0.54 um, the first rail outside each slice lay on the halo's
# edge, got no vias to M7, and fed its row only from the rail's far end, so
# sign-off read 110% drop on VDD above the upper slices and 72% on VSS below
# the lower ones (run 11).
# The default V6 arrays stand 34 nm apart where the deck wants 45.
define_pdn_grid -name slices -macro -cells depth_slice -voltage_domains CORE \
  -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
