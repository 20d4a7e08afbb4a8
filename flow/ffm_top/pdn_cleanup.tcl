# Free the slices' open M6 bands again for top routing

foreach obstruction $::slice_blockages {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 924 "Removed [llength $::slice_blockages] grid blockages over the slices"
