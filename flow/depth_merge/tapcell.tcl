set block [ord::get_db_block]

# ROWS IN CHANNELS
# The channels between slices carry placement blockages from the floorplan.
# Rows that cross one are split around it, so no tap, filler or repair buffer
# can land there either.
proc split_row {row x0 x1} {
  set block [ord::get_db_block]
  set site [$row getSite]
  set site_width [$site getWidth]
  set box [$row getBBox]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set left [$box xMin]
  set right [$box xMax]
  odb::dbRow_destroy $row

  set left_sites [expr {($x0 - $left) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $left_sites $site_width
  }
  set start [expr {$left + int(ceil(double($x1 - $left) / $site_width)) * $site_width}]
  set right_sites [expr {($right - $start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right_sites $site_width
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    split_row $row [$box xMin] [$box xMax]
  }
}

# TAPS
# The kit's distance; rows stop half a micron short of every slice.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
