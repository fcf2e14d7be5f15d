# Scan chain stitching

# Remove a net that drives nothing any more, with the tie cells and buffers
# that only served it.
proc prune_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      return
    }
    set upstream {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach other $upstream {
      prune_net $other
    }
  }
  odb::dbNet_destroy $net
}

# Place a buffer at a port: an output port is driven from it, and an input
# port drives only the buffer
proc port_buffer {block bterm} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name [string map {[ _ ] _} [$bterm getName]]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The port keeps its own net, which the netlist writes under the port's
  # name, and the cells behind it move to a new net on the buffer's far side
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    set old [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $old
  }
  set net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm Y] connect $old
    [$inst findITerm A] connect $net
  }
  global_connect
  return $inst
}

# Buffer a scan input port unless a buffer already takes it alone. Port
# buffers are not kept from the repairs, which must be free to buffer the
# port's long wire: a kept load stops them (RSZ-3006, RSZ-3009).
proc scan_input_buffer {block bterm} {
  set loads {}
  if {[$bterm getNet] ne "NULL"} {
    set loads [[$bterm getNet] getITerms]
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return
  }
  port_buffer $block $bterm
}

# Connect a chain through the flops in order, from a net to a port or pin
proc link_chain {block start flops end} {
  set net $start
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  # Drive a scan_out port through a buffer of its own, so that the port is
  # never driven by a flop alone. Keep the one the flow put there, if any.
  if {[string match *dbBTerm $end]} {
    set port_buffer ""
    if {[$end getNet] ne "NULL"} {
      foreach iterm [[$end getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
          set port_buffer [$iterm getInst]
        }
      }
    }
    if {$port_buffer eq ""} {
      set port_buffer [port_buffer $block $end]
    }
    set end [$port_buffer findITerm A]
  }
  set old [$end getNet]
  $end disconnect
  $end connect $net
  if {$old ne "NULL" && $old ne $net} {
    prune_net $old
  }

  return [llength $flops]
}

# Order flops as a U: down the west half in bands, then up the east half,
# so that a chain starts and ends at the middle of its edge.
proc order_flops {flops split_x band} {
  set west {}
  set east {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $split_x} {
      lappend west [list $row $x $flop]
    } else {
      lappend east [list $row $x $flop]
    }
  }
  set ordered {}
  foreach side {west east} direction {-decreasing -increasing} {
    set rows [lsort -integer -unique $direction [lmap entry [set $side] {lindex $entry 0}]]
    set turn 0
    foreach row $rows {
      set members [lsearch -all -inline -index 0 -integer [set $side] $row]
      set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer -index 1 $sense $members] {
        lappend ordered [lindex $entry 2]
      }
      incr turn
    }
  }
  return $ordered
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Collect the scan flops and the hardened slices
set scan_flops {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master getName] eq "rsu_slice"} {
    lappend slices $inst
  }
}

# A slice has one chain through all its flops
if {[llength $slices] == 0} {
  set start [[$block findBTerm scan_in] getNet]
  set count [link_chain $block $start [order_flops $scan_flops $middle $band] [$block findBTerm scan_out]]
  scan_input_buffer $block [$block findBTerm scan_in]
  puts "Scan: chain 0 holds $count flops"
  return
}

# The port behind a clock or scan pin, through buffers, inverters and gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[[$input getMTerm] getName] in {A CLK}} {
            set iterm $input
          }
        }
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}

# At the top, chain 8 holds the clk_cfg flops and chain k slice k and then
# the clk_core flops of one eighth of the spine: the spine's half next to the
# slice's row, cut by x into four parts of equal count. Chains never mix clocks.
# The slice's scan_in keeps its port, as in the RTL, so that the slices'
# inputs compare equal in functional mode.
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach slice $slices {
  regexp {([0-9]+)} [$slice getName] -> index
  set slice_inst($index) $slice
}
set config_flops {}
set halves {south {} north {}}
foreach flop $scan_flops {
  set port [clock_port [$flop findITerm CLK]]
  if {$port eq "clk_cfg"} {
    lappend config_flops $flop
  } elseif {$port eq "clk_core"} {
    lassign [$flop getLocation] x y
    dict lappend halves [expr {$y > $centre_y ? "north" : "south"}] [list $x $flop]
  } else {
    utl::error FLW 950 "[$flop getName] has no clock port behind it"
  }
}
foreach half {south north} first {0 4} {
  set members [lsort -integer -index 0 [dict get $halves $half]]
  set count [llength $members]
  for {set part 0} {$part < 4} {incr part} {
    set from [expr {$part * $count / 4}]
    set to [expr {($part + 1) * $count / 4 - 1}]
    set group([expr {$first + $part}]) [lmap entry [lrange $members $from $to] {lindex $entry 1}]
  }
}
foreach k [lsort -integer [array names slice_inst]] {
  set slice $slice_inst($k)
  set tail [$slice findITerm scan_out]
  set start [$tail getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create $block "slice_${k}_scan_out"]
    $tail connect $start
  }
  set count [link_chain $block $start [order_flops $group($k) $middle $band] [$block findBTerm "scan_out\[$k\]"]]
  if {[clock_port [$slice findITerm scan_in]] ne "scan_in\[$k\]"} {
    utl::error FLW 951 "[$slice getName]/scan_in is not on scan_in\[$k\]"
  }
  scan_input_buffer $block [$block findBTerm "scan_in\[$k\]"]
  puts "Scan: chain $k holds [$slice getName] and then $count spine flops"
}
set start [[$block findBTerm "scan_in\[8\]"] getNet]
set count [link_chain $block $start [order_flops $config_flops $middle $band] [$block findBTerm "scan_out\[8\]"]]
scan_input_buffer $block [$block findBTerm "scan_in\[8\]"]
puts "Scan: chain 8 holds $count clk_cfg flops"
