# rsu_slice floorplan

set here [file dirname [file normalize [info script]]]
source $here/../scripts/scan_twin.tcl

# Measure the netlist as it will be with scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 2} {
  utl::error FLW 910 "expected two SRAMs, found [llength $macros]"
}
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Size the core at the planned utilization and proportion (114 x 99 um). The
# core must also hold the upright SRAMs with their halo and a strip of rows
# above them for the edge registers.
set site 0.054
set row 0.27
set margin 2.16
set halo $::env(MACRO_ROWS_HALO_X)
set utilization $::env(SLICE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area * 99.0 / 114.0), $macro_height + $halo + 4.0)}]
set core_height [expr {ceil($core_height / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]

# Hold the core fixed at RTL freeze, because the top's outline follows from
# it. A later netlist starts at whatever utilization that core gives.
if {[info exists ::env(SLICE_CORE)]} {
  lassign $::env(SLICE_CORE) core_width core_height
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}
puts [format "Floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Round the die to the 0.192 um grid that the top's M5 and M7 tracks share
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.192) * 0.192}]
set die_height [expr {$core_height + 2 * $margin}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_ux $core_uy] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "Floorplan: die %.3f x %.3f um" $die_width $die_height]

# Stand the banks at the side edges with their pins facing the lane
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set name [$inst getName]
  if {[string match *bank_even* $name]} {
    set x $margin
    set orientation MY
  } elseif {[string match *bank_odd* $name]} {
    set x [expr {$core_ux - $width}]
    set orientation R0
  } else {
    utl::error FLW 911 "unexpected macro $name"
  }
  place_macro -macro_name $name -location [list $x $margin] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "Floorplan: $name at $x $margin $orientation"
}

# Order the spine pins: the even fill half over the even bank, the odd half
# over the odd bank, the clock and control pins at the middle of the edge.
set left {}
set middle {}
set right {}
set order {fill_row fill_pre rec_pre rec_data rec_credit ray_pre ray_pre_ctx ray_data_low
  clk_core rst_n cg_enable test_mode scan_en scan_in scan_out ray_data_high tok_credit
  tok_pre tok_data}
foreach group $order {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  if {$base eq "fill_data"} {
    if {$bit < 128} {
      lappend left [list $bit $name]
    } else {
      lappend right [list $bit $name]
    }
    continue
  }
  if {$base eq "ray_data"} {
    set base [expr {$bit < 112 ? "ray_data_low" : "ray_data_high"}]
  }
  if {![info exists members($base)]} {
    utl::error FLW 912 "pin $name has no place in the edge order"
  }
  lappend members($base) [list $bit $name]
}
set pins {}
foreach entry [lsort -integer -index 0 $left] {
  lappend pins [lindex $entry 1]
}
foreach group $order {
  foreach entry [lsort -integer -index 0 $members($group)] {
    lappend pins [lindex $entry 1]
  }
}
foreach entry [lsort -integer -index 0 $right] {
  lappend pins [lindex $entry 1]
}

# Place them on every fourth M5 track, centred on the north edge
set pitch 0.192
set span [expr {([llength $pins] - 1) * $pitch}]
if {$span > $die_width - 2 * $margin} {
  utl::error FLW 913 "[llength $pins] pins need $span um of edge"
}
set x [expr {0.012 + round(($die_width - $span) / 2.0 / 0.048) * 0.048}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.144} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "Floorplan: [llength $pins] pins on the north edge at $pitch um"

# Swap in the scan flops
source $here/../scripts/scan_swap.tcl
