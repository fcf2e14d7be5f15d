# arbutus_rsu keep-outs

# Block placement over each slice and its halo. The tap cell step then cuts
# the rows there, which leaves rows in the channels between the slices for
# the repeaters of the port nets. The global router gives no track over a
# slice on any layer (run T7), so the north and south port nets reach the
# spine through the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsu_slice"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_y, [$core yMin])}] [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  incr blocked
}
puts "Floorplan: placement blocked over $blocked slices and their halos"
