# arbutus_rsu keep-outs

# Block placement over each slice and its halo. The tap cell step then cuts
# the rows there, which leaves rows in the channels between the slices for
# the repeaters of the port nets.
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

# Close M6 over each slice, on the area of the slice's own M5 obstruction.
# The slices' abstract stops its obstruction at M5, because the global router
# also takes the layer above a block's highest obstruction, and with M6 in it
# M7 was closed over every slice (run T7 and runs/ninth_pass.rst).
set m6 [[ord::get_db_tech] findLayer M6]
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rsu_slice"} {
    continue
  }
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 943 "[$inst getName] is placed $orient, not R0 or MX"
  }
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getName] ne "M5"} {
      continue
    }
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    if {$orient eq "MX"} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block $m6 [expr {[$origin xMin] + [$shape xMin]}] [expr {[$origin yMin] + $y0}] \
      [expr {[$origin xMin] + [$shape xMax]}] [expr {[$origin yMin] + $y1}]
    incr closed
  }
}
if {$closed != $blocked} {
  utl::error FLW 944 "closed M6 over $closed of $blocked slices"
}
puts "Floorplan: M6 closed over $closed slices"
