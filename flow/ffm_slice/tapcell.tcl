# Rows, taps and end caps

# Rows stop half a micron short of the banks, and rows in the hard keep-outs go.
cut_rows -halo_width_x 0.5 -halo_width_y 0.54

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::info FLW 935 "Rows: $removed removed in hard keep-outs"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.5 \
  -halo_width_y 0.54
