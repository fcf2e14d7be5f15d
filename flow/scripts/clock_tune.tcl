# Clock tuning on the routed top

# Sourced by eco_round.tcl in the repair after routing, with the routed
# tree's extracted parasitics read. The tree builder left a few registers
# more than 100 um from their leaf buffer, whose clock pins then saw 200 ps
# of slew, and the routed leaves of the top's registers spread over about
# 100 ps, so that some registers capture too early for paths from the ports
# (runs/seventh_pass.rst). Hang each stray register on the nearest leaf of
# its own gated clock, and delay the leaves whose registers miss setup where
# the paths that they launch have room. Leaves of port registers that arrive
# well before the mean of all registers are delayed as well, since sign-off
# holds port registers to 5% of the period from it (F17: 63.9 ps early).
#
# A netlist change drops the changed nets' extracted parasitics, so every
# decision is taken on the start's timing and the stage delay is read from
# the delay buffers that the tree already has.

set tune_block [ord::get_db_block]
set tune_dbu [$tune_block getDbUnitsPerMicron]
set tune_stray_um [expr {[info exists ::env(CLOCK_STRAY_UM)] ? $::env(CLOCK_STRAY_UM) : 40.0}]
# A register nearer its leaf is a stray too where its clock pin's slew at the
# slow corner passes CLOCK_STRAY_SLEW: on T18's second round a register 28 um
# from a leaf whose other far registers had moved saw 72.4 ps at TT against
# sign-off's 60.
set tune_stray_slew [expr {[info exists ::env(CLOCK_STRAY_SLEW)] ? $::env(CLOCK_STRAY_SLEW) : 1e6}]
set tune_margin [expr {[info exists ::env(CLOCK_TUNE_MARGIN)] ? $::env(CLOCK_TUNE_MARGIN) : 30.0}]
set tune_hold_floor -20.0
set tune_max_stages 4
set tune_delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

array unset ::tune_pins
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    set ::tune_pins($iterm) $pin
  }
}

proc tune_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc tune_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

# The net that a leaf's clock comes from: the first one up the tree that a
# clock gate or the port drives
proc tune_domain {net} {
  while {1} {
    set driver [tune_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [tune_input $driver]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

proc tune_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($::tune_dbu)}]
}

proc tune_slack {pins kind} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc tune_register_pins {sinks direction} {
  set pins {}
  foreach iterm $sinks {
    foreach pin [get_pins -of_objects [$::tune_pins($iterm) instance]] {
      if {$direction eq "out" && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      } elseif {$direction eq "in" && [get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      } elseif {$direction eq "scan" && [get_property $pin lib_pin_name] in {D SI}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Insert one buffer in front of a leaf driver's clock input, at the driver
proc tune_delay {driver name} {
  set input [tune_input $driver]
  lassign [$driver getLocation] x y
  set buffer [odb::dbInst_create $::tune_block $::tune_delay_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::tune_block ${name}_clk]
  $output setSigType CLOCK
  set net [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
}

# Find the leaves: clock nets that drive register clock pins. An earlier
# round leaves every clock net dont_touch, which the edits here would refuse,
# and the round sets it again after the tuning.
set leaves {}
foreach net [$tune_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[info exists ::tune_pins($iterm)]} {
      lappend sinks $iterm
    }
  }
  set driver [tune_driver $net]
  if {[llength $sinks] > 0 && $driver ne "NULL"} {
    dict set leaves [$net getName] [list $net $driver $sinks]
  }
}

# Read one stage's delay from the tree's own delay buffers
sta::find_timing
set stage_total 0.0
set step_middle_total 0.0
set stage_count 0
foreach inst [$tune_block getInsts] {
  if {[$inst getMaster] ne $tune_delay_master} {
    continue
  }
  set input [tune_input $inst]
  if {$input eq "NULL"} {
    continue
  }
  set arrivals {}
  set middles {}
  foreach name {A Y} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 948 "no timing pin [$inst getName]/$name"
    }
    set vertex [lindex [$pin vertices] 0]
    lappend arrivals [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    set middle [::clock_arrival::at_vertex $vertex rise]
    lappend middles [sta::time_sta_ui [dict get $middle $::env(CLOCK_PORT) [lindex $::env(CORNERS) 0]]]
  }
  set stage_total [expr {$stage_total + [lindex $arrivals 1] - [lindex $arrivals 0]}]
  set step_middle_total [expr {$step_middle_total + [lindex $middles 1] - [lindex $middles 0]}]
  incr stage_count
}
if {$stage_count == 0} {
  utl::error FLW 947 "no $::env(CLOCK_DELAY_BUFFER) on the clock network to measure a stage"
}
set step [expr {$stage_total / $stage_count}]

# Read each register's clock arrival at the slow corner, listed first, midway
# between early and late as sign-off reads it, and the window around their
# mean that port registers are kept in
set tune_corner [lindex $::env(CORNERS) 0]
lassign [::clock_arrival::measure $::env(CLOCK_PORT)] clock_name latencies means
set mean [sta::time_sta_ui [dict get $means $tune_corner]]
array unset ::tune_arrival
dict for {pin corners} $latencies {
  set ::tune_arrival([get_full_name [$pin instance]]) [sta::time_sta_ui [dict get $corners $tune_corner]]
}
set period [sta::time_sta_ui [[sta::find_clock $::env(CLOCK_PORT)] period]]
set window [expr {[info exists ::env(CLOCK_PORT_WINDOW)] ? $::env(CLOCK_PORT_WINDOW) : 0.045 * $period}]
set step_middle [expr {$step_middle_total / $stage_count}]

# Find the port registers: the ends of paths from the inputs and the starts
# of paths to the outputs
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set port_start [get_property $path startpoint]
  if {![$port_start is_top_level_port]} {
    dict set port_registers [get_full_name [$port_start instance]] 1
  }
}
puts [format "Clock tune: %d port registers, mean arrival %.1f ps, window %.1f ps, stage %.1f ps (%.1f ps late)" \
  [dict size $port_registers] $mean $window $step_middle $step]

# Read the slices' clock pins and the earliest and latest registers behind
# them, from the slice's slow timing view. A leaf of the top is delayed no
# later than the hierarchy's latest register, in a slice or in the top, since
# the skew limit holds over every register of both levels (F18: two tuning
# buffers made the latest one, 600.1 ps against 595). The slices alone gave
# too tight a bound on T14, whose own registers reach 560 ps, and held back
# the list's compare leaves at -53.3 ps.
set view [open $::env(SLICE_SLOW_LIB)]
set view_text [read $view]
close $view
set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach type {min max} {
  if {![regexp [string map [list TYPE $type] $pattern] $view_text -> tune_internal($type)]} {
    utl::error FLW 949 "no ${type}_clock_tree_path in $::env(SLICE_SLOW_LIB)"
  }
}
set slice_pins {}
foreach cell [get_cells -filter "ref_name == rsu_slice"] {
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] ne $::env(CLOCK_PORT)} {
      continue
    }
    set middle [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set slice_pins $iterm [sta::time_sta_ui [dict get $middle $::env(CLOCK_PORT) $tune_corner]]
  }
}
if {[dict size $slice_pins] != 8} {
  utl::error FLW 950 "found [dict size $slice_pins] slice clock pins, expected 8"
}
set pin_latest [tcl::mathfunc::max {*}[dict values $slice_pins]]
set top_latest [tcl::mathfunc::max {*}[lmap {register arrival} [array get ::tune_arrival] {set arrival}]]
set hierarchy_latest [expr {max($pin_latest + $tune_internal(max), $top_latest)}]
puts [format "Clock tune: %d slice pins at %.1f to %.1f ps, slice registers %.1f to %.1f ps after the pin, top registers up to %.1f ps, latest %.1f ps" \
  [dict size $slice_pins] [tcl::mathfunc::min {*}[dict values $slice_pins]] $pin_latest $tune_internal(min) \
  $tune_internal(max) $top_latest $hierarchy_latest]

# Advance the registers whose launched paths miss setup: hang the register's
# clock pin on a clock net further up its own branch of the tree, no higher
# than the clock gate or the port that the branch starts from. T18-r1's worst
# paths ran from the core reset synchronizer, on a leaf behind the five delay
# buffers that balance the ungated registers against the gated ones, to the
# token entries at the spine's east end: the synchronizer was clocked 61 ps
# after them. The register is clocked no earlier than the top's earliest
# register, so that the spread of the clock over the registers does not grow,
# and by no more than the paths into it and the hold of the paths from it
# leave room for. The new net lies within CLOCK_STRAY_UM of the register.
set tune_advance_margin [expr {[info exists ::env(CLOCK_ADVANCE_MARGIN)] ? $::env(CLOCK_ADVANCE_MARGIN) : 40.0}]
set tune_advance_hold 10.0
set tune_earliest [tcl::mathfunc::min {*}[lmap {register arrival} [array get ::tune_arrival] {set arrival}]]

proc tune_net_arrival {net} {
  set driver [tune_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      set output [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    utl::error FLW 951 "no timing pin at the driver [$driver getName] of [$net getName]"
  }
  set middle [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  if {![dict exists $middle $::env(CLOCK_PORT) $::tune_corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $middle $::env(CLOCK_PORT) $::tune_corner]]
}

set advances {}
foreach iterm [array names ::tune_pins] {
  set register [get_full_name [$::tune_pins($iterm) instance]]
  if {![info exists ::tune_arrival($register)]} {
    continue
  }
  set launch [tune_slack [tune_register_pins [list $iterm] out] slack_max]
  if {$launch >= 0} {
    continue
  }
  set capture [tune_slack [tune_register_pins [list $iterm] in] slack_max]
  set hold [tune_slack [tune_register_pins [list $iterm] out] slack_min]
  set wanted [expr {$tune_advance_margin - $launch}]
  set allowed [expr {min($capture - $tune_margin, $hold - $tune_advance_hold)}]
  set now $::tune_arrival($register)
  lassign [$iterm getInst] inst
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  set best ""
  set best_arrival $now
  while {1} {
    set driver [tune_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [tune_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set arrival [tune_net_arrival $net]
    if {$arrival eq "" || $arrival < $tune_earliest || $now - $arrival > $allowed} {
      break
    }
    set up [tune_driver $net]
    if {$up ne "NULL" && [tune_distance $up $x $y] <= $tune_stray_um} {
      set best $net
      set best_arrival $arrival
      if {$now - $arrival >= $wanted} {
        break
      }
    }
  }
  puts [format "Clock tune: %s launches at %.1f ps with setup %.1f ps out, %.1f ps in, hold %.1f ps out; %s" \
    $register $now $launch $capture $hold \
    [expr {$best eq "" ? "no net up its branch within reach" : [format "advanced to %s at %.1f ps" [$best getName] $best_arrival]}]]
  if {$best ne ""} {
    dict set advances $iterm $best
  }
}
set tune_renamed {}
dict for {iterm net} $advances {
  lappend tune_renamed [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}
dict for {name leaf} $leaves {
  lassign $leaf net driver sinks
  dict set leaves $name [list $net $driver [lmap iterm $sinks {
    if {[dict exists $advances $iterm]} continue
    set iterm
  }]]
}
sta::find_timing

# Decide the stages of each leaf on the start's timing
set delays {}
dict for {name leaf} $leaves {
  lassign $leaf net driver sinks
  set inputs [tune_register_pins $sinks in]
  set outputs [tune_register_pins $sinks out]
  if {[llength $inputs] == 0 || [tune_input $driver] eq "NULL"} {
    continue
  }
  set capture [tune_slack $inputs slack_max]
  set wanted [expr {$capture < 0 ? int(ceil(-$capture / $step)) : 0}]
  set room $tune_max_stages
  set early ""
  foreach iterm $sinks {
    set register [get_full_name [$::tune_pins($iterm) instance]]
    if {![dict exists $port_registers $register] || ![info exists ::tune_arrival($register)]} {
      continue
    }
    set offset [expr {$::tune_arrival($register) - $mean}]
    set early [expr {$early eq "" ? $offset : min($early, $offset)}]
    set room [expr {min($room, int(floor(($window - $offset) / $step_middle)))}]
  }
  foreach iterm $sinks {
    set register [get_full_name [$::tune_pins($iterm) instance]]
    if {[info exists ::tune_arrival($register)]} {
      set room [expr {min($room, int(floor(($hierarchy_latest - $::tune_arrival($register)) / $step_middle)))}]
    }
  }
  if {$early ne "" && $early < -$window} {
    set wanted [expr {max($wanted, int(ceil((-$window - $early) / $step_middle)))}]
  }
  if {$wanted == 0} {
    continue
  }
  set launch [tune_slack $outputs slack_max]
  set hold [tune_slack [tune_register_pins $sinks scan] slack_min]
  set stages [expr {min($wanted, $room, int(floor(($launch - $tune_margin) / $step)), \
    int(floor(($hold - $tune_hold_floor) / $step)))}]
  if {$stages > 0} {
    dict set delays $name $stages
  }
  puts [format "Clock tune: %s by %d of %d stages, setup %.1f ps into its registers, %.1f ps out, hold %.1f ps, earliest port register %s" \
    $name [expr {max($stages, 0)}] $wanted $capture $launch $hold [expr {$early eq "" ? "none" : [format %.1f $early]}]]
}

# Move stray registers to the nearest leaf of the same gated clock
set domains {}
dict for {name leaf} $leaves {
  lassign $leaf net driver sinks
  if {[string match BUF* [[$driver getMaster] getName]]} {
    dict lappend domains [tune_domain $net] $name
  }
}
set strays 0
dict for {name leaf} $leaves {
  lassign $leaf net driver sinks
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set distance [tune_distance $driver $x $y]
    set slew [get_property $::tune_pins($iterm) slew_max]
    if {$distance <= $tune_stray_um && (![string is double -strict $slew] || $slew <= $tune_stray_slew)} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other [dict get $domains [tune_domain $net]] {
      set other_distance [tune_distance [lindex [dict get $leaves $other] 1] $x $y]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best ne "" && $best_distance < $distance / 2} {
      puts [format "Clock tune: %s at %.1f um from its leaf, %.1f ps of slew" [[$iterm getInst] getName] $distance $slew]
      lappend tune_renamed [$net getName] [[lindex [dict get $leaves $best] 0] getName]
      $iterm disconnect
      $iterm connect [lindex [dict get $leaves $best] 0]
      incr strays
      puts [format "Clock tune: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        $name $distance $best $best_distance]
    }
  }
}

# Remove leaf buffers left without a load
foreach net [$tune_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [tune_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    puts "Clock tune: [$driver getName] removed, no load left"
    dict unset delays [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Delay each slice's clock pin that arrives a whole stage or more before the
# latest one, with its own buffers at the column buffer that drives it, by
# whole stages that leave it no later than the latest. The pins' tree is
# drawn symmetric, but its routes are not (F18: 45.7 ps between the slice
# pins at SS). Rounding half a stage up instead put the pins of T14's slices
# 3 and 7, 11.6 ps early, 27.4 ps after the earliest once routed.
set pins_delayed 0
dict for {iterm arrival} $slice_pins {
  set stages [expr {int(floor(($pin_latest - $arrival) / $step_middle))}]
  if {$stages == 0} {
    continue
  }
  set net [$iterm getNet]
  set driver [tune_driver $net]
  lassign [$driver getLocation] x y
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clock_tune_pin_[[$iterm getInst] getId]_$stage"
    set buffer [odb::dbInst_create $::tune_block $::tune_delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::tune_block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $iterm disconnect
  $iterm connect $input
  incr pins_delayed $stages
  puts [format "Clock tune: %s pin at %.1f ps delayed by %d stages" [[$iterm getInst] getName] $arrival $stages]
}

# Delay the chosen leaves
set added 0
dict for {name stages} $delays {
  set driver [lindex [dict get $leaves $name] 1]
  set index 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    while {[$tune_block findInst "clock_tune_[$driver getId]_$index"] ne "NULL"} {
      incr index
    }
    tune_delay $driver "clock_tune_[$driver getId]_$index"
    incr added
  }
}
# Rename the nets whose pins changed, so that sign-off's extraction, read
# again after the global route, does not give them the wires of the start.
# T18's first round estimated hold at +5.0 ps, and sign-off found -13.0 ps
# at a register that the tuning had moved to another leaf, whose start wire
# did not reach it.
foreach name [lsort -unique $tune_renamed] {
  set net [$tune_block findNet $name]
  if {$net ne "NULL" && ![string match *_tuned $name]} {
    $net rename "${name}_tuned"
  }
}

set ::tune_summary [format "%d registers advanced, %d strays moved, %d of %d leaves delayed with %d buffers of about %.1f ps, %d buffers at slice pins" \
  [dict size $advances] $strays [dict size $delays] [dict size $leaves] $added $step $pins_delayed]
puts "Clock tune: $::tune_summary"

# Legalize the new buffers only
set tune_locked {}
foreach inst [$tune_block getInsts] {
  if {[string match clock_tune_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend tune_locked $inst
}
detailed_placement -max_displacement 5
foreach inst $tune_locked {
  $inst setPlacementStatus PLACED
}
