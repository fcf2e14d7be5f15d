# Repeaters on long port nets

# Sourced by eco_round.tcl in the repair after routing, with the routed
# wires and their extracted parasitics read. The north and south port nets
# reach the spine through the channels between the slices, mostly on M3, and
# the far end of 15 of them saw up to 471 ps of slew against 320 (F17). The
# repair's own buffering places its buffers on the straight line to the pin,
# which crosses a slice, and gives up. Split each port net whose far end
# misses PORT_REPEATER_SLEW at the middle of its longest straight wire, where
# that lies outside the slices on a row, or else at the nearest row point
# within PORT_REPEATER_REACH across the wire. Since the north nets cross the
# slices on M7, their longest run can lie over a slice, where the top has no
# rows and closes M6: on T14's third round two repeaters there left the
# global route with overflow on M6 (GRT-0116). A net whose runs beside rows
# are all short keeps its wire whole, since a repeater at the die's edge or
# in the spine would not split it; an output among them gets a stronger
# driver (PORT_DRIVER).

set repeater_block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster $::env(PORT_REPEATER)]
if {$repeater_master eq "NULL"} {
  utl::error FLW 949 "no master $::env(PORT_REPEATER) for the port repeaters"
}
set repeater_slew $::env(PORT_REPEATER_SLEW)
set repeater_reach_um 8.0
if {[info exists ::env(PORT_REPEATER_REACH)]} {
  set repeater_reach_um $::env(PORT_REPEATER_REACH)
}
set repeater_reach [expr {int($repeater_reach_um * [$repeater_block getDbUnitsPerMicron])}]

# The slices' boxes and the rows
set repeater_blocked {}
foreach inst [$repeater_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend repeater_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set repeater_rows {}
foreach row [$repeater_block getRows] {
  set box [$row getBBox]
  lappend repeater_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc repeater_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc repeater_outside {x y} {
  expr {![repeater_inside $x $y $::repeater_blocked] && [repeater_inside $x $y $::repeater_rows]}
}

# The nearest point on a row outside the slices, across the run, within
# PORT_REPEATER_REACH: the centre's port nets run on M3 along a slice's edge,
# just inside its box, beside the rows of the 3.8 um channel between slices
# 5 and 6 (T18-r1: cfg_rdata[28] 140 um on M3, 440.8 ps at the port).
proc repeater_snap {x y vertical} {
  set best ""
  set best_distance [expr {$::repeater_reach + 1}]
  foreach row $::repeater_rows {
    lassign $row x0 y0 x1 y1
    if {$vertical} {
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set near_x [expr {min(max($x, $x0), $x1)}]
      set near_y $y
    } else {
      if {$x < $x0 || $x > $x1} {
        continue
      }
      set near_x $x
      set near_y [expr {min(max($y, $y0), $y1)}]
    }
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < $best_distance && [repeater_outside $near_x $near_y]} {
      set best [list $near_x $near_y]
      set best_distance $distance
    }
  }
  return $best
}

# The longest straight run of a routed wire whose middle lies outside the
# slices and on a row, as {length x y} of its middle
proc repeater_longest_run {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best {0 0 0}
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set middle_x [expr {($x0 + $x1) / 2}]
        set middle_y [expr {($y0 + $y1) / 2}]
        if {$length > [lindex $best 0]} {
          if {[repeater_outside $middle_x $middle_y]} {
            set best [list $length $middle_x $middle_y]
          } else {
            set near [repeater_snap $middle_x $middle_y [expr {$x0 == $x1}]]
            if {$near ne ""} {
              set best [list $length {*}$near]
            }
          }
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set last [lrange [$decoder getPoint] 0 1]
    }
  }
  return $best
}

# The worst slew at the far end of a port net: the port of an output, the
# cell pins of an input
proc repeater_far_slew {bterm net} {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set pins [list [sta::get_port_pin [get_ports [$bterm getName]]]]
  } else {
    set pins {}
    foreach iterm [$net getITerms] {
      set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      lappend pins [sta::find_pin $name]
    }
  }
  set worst 0.0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set slew [sta::time_sta_ui [$vertex slew $rf max]]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Choose the nets on the start's parasitics. An output whose wire runs over
# the slices all the way, where the top has no rows, gets a stronger driver
# instead: on T18-r1 the job link's ready output saw 465.8 ps at the port,
# driven by a BUFx2 at the spine across 142 um.
set repeater_driver [[ord::get_db] findMaster $::env(PORT_DRIVER)]
if {$repeater_driver eq "NULL"} {
  utl::error FLW 953 "no master $::env(PORT_DRIVER) for the port drivers"
}
set repeater_resized 0
sta::find_timing
set repeater_nets {}
foreach bterm [$repeater_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [llength [$net getITerms]] == 0} {
    continue
  }
  set slew [repeater_far_slew $bterm $net]
  if {$slew <= $repeater_slew} {
    continue
  }
  lassign [repeater_longest_run [$net getWire]] length x y
  set length_um [expr {$length / double([$repeater_block getDbUnitsPerMicron])}]
  if {$length_um < 20} {
    set driver ""
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $::repeater_driver} {
      puts [format "Port repeater: %s, %.1f ps at the far end, longest run beside a row outside the slices %.1f um, driver %s resized from %s to %s" \
        [$bterm getName] $slew $length_um [$driver getName] [[$driver getMaster] getName] [$::repeater_driver getName]]
      $driver swapMaster $::repeater_driver
      incr ::repeater_resized
      continue
    }
    puts [format "Port repeater: %s, %.1f ps at the far end, longest run beside a row outside the slices %.1f um, left to the repair" \
      [$bterm getName] $slew $length_um]
    continue
  }
  lappend repeater_nets [list $bterm $net $x $y]
  puts [format "Port repeater: %s, %.1f ps at the far end, longest run beside a row outside the slices %.1f um" \
    [$bterm getName] $slew $length_um]
}

# Put each repeater between the port and the cells, so that the port keeps
# its net. An output's repeater drives the port, an input's the cells.
set repeater_count 0
foreach entry $repeater_nets {
  lassign $entry bterm net x y
  set name "port_repeater_[$bterm getId]"
  set repeater [odb::dbInst_create $repeater_block $repeater_master $name]
  $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] $y
  $repeater setPlacementStatus PLACED
  set inner [odb::dbNet_create $repeater_block ${name}_net]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$repeater findITerm A] connect $inner
    [$repeater findITerm Y] connect $net
  } else {
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $inner
  }
  incr repeater_count
}
set ::repeater_summary "$repeater_count port nets split by $::env(PORT_REPEATER), $repeater_resized output drivers resized to $::env(PORT_DRIVER)"
puts "Port repeater: $::repeater_summary"
