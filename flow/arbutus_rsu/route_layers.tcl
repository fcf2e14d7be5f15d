# arbutus_rsu global routing layers

source [file dirname [file normalize [info script]]]/../scripts/grt_pre.tcl

# Take M2 to M6 out of the channels and margins around the rows of slices,
# from 4 um inside the slices' spine edge to 3 um short of the die's edge.
# Without this the north and south port nets ran down the 6 um channels on
# M2 and M3 (9.5 kohm, 987 ps of slew on res_data[20] in T4), where M7 over
# the slices has a third of the resistance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_band [expr {4.0 * $dbu}]
set edge_band [expr {3.0 * $dbu}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsu_slice"} {
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
}
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {bottom top} $rows {
  if {$bottom > $centre_y} {
    set lower [expr {$bottom + $pin_band}]
    set upper [expr {[$die yMax] - $edge_band}]
  } else {
    set lower [expr {[$die yMin] + $edge_band}]
    set upper [expr {$top - $pin_band}]
  }
  set region [list [expr {[$die xMin] / double($dbu)}] [expr {$lower / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$upper / double($dbu)}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  puts [format "Routing: M2 to M6 closed over %.2f %.2f %.2f %.2f" {*}$region]
}
