# Cells out of blockages

# Move every cell that lies inside a placement blockage to its nearest edge
# within the core, so that legalizing has only a short way to go. At the top
# these are cells and repair buffers that serve the pins beyond the slices,
# which global placement and repair leave over the slices.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} {
      continue
    }
    set below [expr {[$area yMin] > [$core yMin] ? $y - [$area yMin] : 1e12}]
    set above [expr {[$area yMax] < [$core yMax] ? [$area yMax] - $y : 1e12}]
    if {$below < $above} {
      $inst setLocation [$box xMin] [expr {[$area yMin] - [$box getDY]}]
    } else {
      $inst setLocation [$box xMin] [$area yMax]
    }
    incr moved
  }
}
if {$moved} {
  puts "Placement: $moved cells moved out of blockages"
}
