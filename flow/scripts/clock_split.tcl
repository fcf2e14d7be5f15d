# Wide clock leaves

# Sourced by eco_round.tcl in the slice's repair after routing. A clock gate
# copy serves a group of registers by count, and placement can leave such a
# group far apart: on S15 one leaf buffer of u_banks/u_hold_gate's fifth copy
# drove 14 registers over 66 um, and its farthest clock pins saw 64.4 ps of
# slew at TT. Split every leaf that reaches farther than CLOCK_LEAF_REACH_UM
# across its longer side, and drive each part from a buffer of the leaf's
# master at the part's centre, fed from the net that fed the leaf.

set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_reach [expr {$::env(CLOCK_LEAF_REACH_UM) * $split_dbu}]

proc split_centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc split_reach {sinks x y} {
  set reach 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $reach
}

proc split_halves {sinks} {
  set places [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# The tree builder's balancing loads are inverters whose output drives
# nothing, and they go to the part nearest to them
proc split_dummy {inst} {
  if {![string match INV* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Find the wide leaves: buffer-driven clock nets with registers and
# balancing loads alone, one of them beyond the reach
set split_work {}
foreach net [$split_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set registers 0
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
      incr registers
    } elseif {[split_dummy [$iterm getInst]]} {
      lappend dummies $iterm
    } else {
      set other 1
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $registers < 2 || $other} {
    continue
  }
  if {[split_reach $sinks {*}[$driver getLocation]] > $split_reach} {
    lappend split_work [list $net $driver $sinks $dummies]
  }
}

# Replace each wide leaf's buffer by one buffer for each part
set split_count 0
set split_added 0
foreach leaf $split_work {
  lassign $leaf net driver sinks dummies
  set master [$driver getMaster]
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  set parts [list $sinks]
  set done {}
  while {[llength $parts] > 0} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    if {[llength $part] > 1 && [split_reach $part {*}[split_centre $part]] > $split_reach} {
      lappend parts {*}[split_halves $part]
    } else {
      lappend done $part
    }
  }
  puts [format "Clock split: %s, %d registers within %.1f um of the buffer, now %d parts" [$net getName] \
    [llength $sinks] [expr {[split_reach $sinks {*}[$driver getLocation]] / double($split_dbu)}] [llength $done]]
  foreach iterm [concat $sinks $dummies] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set outputs {}
  foreach part $done {
    set name "clock_split_$split_added"
    set buffer [odb::dbInst_create $split_block $master $name]
    lassign [split_centre $part] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $split_block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm $input_pin] connect $input_net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach iterm $part {
      $iterm connect $output
    }
    lappend outputs [list $output $x $y]
    incr split_added
  }

  # Hang each balancing load on the nearest part
  foreach iterm $dummies {
    lassign [[$iterm getInst] getLocation] dummy_x dummy_y
    set nearest [lindex [lsort -integer -index 1 [lmap output $outputs {
      list [lindex $output 0] [expr {abs([lindex $output 1] - $dummy_x) + abs([lindex $output 2] - $dummy_y)}]
    }]] 0 0]
    $iterm connect $nearest
  }
  incr split_count
}
set ::split_summary "$split_count leaves beyond $::env(CLOCK_LEAF_REACH_UM) um split over $split_added buffers"
puts "Clock split: $::split_summary"

# Legalize the new buffers only
set split_locked {}
foreach inst [$split_block getInsts] {
  if {[string match clock_split_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend split_locked $inst
}
detailed_placement -max_displacement 10
foreach inst $split_locked {
  $inst setPlacementStatus PLACED
}
