# arbutus_rsu keep-outs

# Keep the spine's cells off each row of slices, its channels and its halo,
# across the whole core, so that the spine holds every cell of the top: remove
# the rows there and block placement. This follows macro placement, whose
# check would count the blockages as full.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsu_slice"} {
    set box [$inst getBBox]
    dict set bands [$box yMin] [$box yMax]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {bottom top} $bands {
    if {[$box yMax] > $bottom - $halo_y && [$box yMin] < $top + $halo_y} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
dict for {bottom top} $bands {
  odb::dbBlockage_create $block [$core xMin] [expr {max($bottom - $halo_y, [$core yMin])}] \
    [$core xMax] [expr {min($top + $halo_y, [$core yMax])}]
}
puts "Floorplan: $removed rows removed and placement blocked over [dict size $bands] rows of slices"
