# Timing repair round on a routed database

# Write the result as the fill stage of the round's own flow variant, so that
# the flow's final report and GDS stages follow it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_change_pct [expr {[info exists ::env(ECO_MAX_CHANGE_PCT)] ? $::env(ECO_MAX_CHANGE_PCT) : 3.0}]
set max_move_um [expr {[info exists ::env(ECO_MAX_MOVE_UM)] ? $::env(ECO_MAX_MOVE_UM) : 5.0}]
set report [open $::env(REPORTS_DIR)/eco_round.rpt w]

proc say {channel text} {
  puts $text
  puts $channel $text
  flush $channel
}

# Read the start's parasitics, one file for each corner, and then the
# constraints, whose port budgets count from the built tree's mean arrival
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 931 "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_start.sdc

# Leave flops and clock gates at their sizes. The platform's scan flops and
# clock gates are barred already.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/DFF* */DHL* */DLL* */ICG*}]

proc timing_summary {} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 2]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
  set hold [sta::format_time [sta::worst_slack_cmd min] 2]
  return "setup $setup ps (TNS $tns), hold $hold ps"
}
say $report "start: [file tail $::env(ECO_START_DB)], [timing_summary]"

# Record the start's cells, fill and taps aside
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"}]
}
set start_count 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  incr start_count
}

# Record the pins of each clock net, so that a net that the round leaves
# as it is can keep its wires (ECO_KEEP_CLOCK_WIRES)
proc clock_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set clock_start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_start_pins [$net getName] [clock_net_pins $net]
  }
}

# Take out the fill
remove_fillers

# Give the long buffer chains of failing paths express trunks, in the
# repair after routing only
if {[info exists ::env(ECO_EXPRESS)] && $::env(ECO_EXPRESS)} {
  source [file join [file dirname [info script]] express_chains.tcl]
  say $report "express: $::express_summary"
}

# Tune the clock leaves on the extracted tree, in the repair after routing
# only. An ECO round keeps the clock network as placed.
if {[info exists ::env(ECO_CLOCK_TUNE)] && $::env(ECO_CLOCK_TUNE)} {
  source [file join [file dirname [info script]] clock_tune.tcl]
  say $report "clock tune: $::tune_summary"
}

# Split the clock leaves that reach too far, in the slice's repair after
# routing only
if {[info exists ::env(ECO_CLOCK_SPLIT)] && $::env(ECO_CLOCK_SPLIT)} {
  source [file join [file dirname [info script]] clock_split.tcl]
  say $report "clock split: $::split_summary"
}

# Split the port nets whose far end misses the slew limit, at their routed
# wires
if {[info exists ::env(ECO_PORT_REPEATERS)] && $::env(ECO_PORT_REPEATERS)} {
  source [file join [file dirname [info script]] port_repeaters.tcl]
  say $report "port repeaters: $::repeater_summary"
}

# Route the netlist globally again, then open that route for changes. The
# global route that a routed database keeps can be stale after an earlier
# round: on the top's first 940 ps round it reached 1 of the 8 pins of a net
# that the round had rebuffered, and the next round's repair stopped on it
# (RSZ-0074). The global router leaves a net with wires alone, and every net
# is routed again from its guides at the end of the round, so the wires go
# first.
#
# With ECO_KEEP_CLOCK_WIRES, a clock net whose pins and cells are those of the
# start keeps its wires, so that the tree is timed on sign-off's extraction
# through the round and comes out of it as it went in. With every net routed
# again, T18's second round estimated hold at +10.0 ps and sign-off found
# -14.6 ps at FF, with misses on paths that the round had not changed.
set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)}]
set destroyed 0
set clock_kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {$keep_clock && [$net getSigType] eq "CLOCK" && [dict exists $clock_start_pins $name] \
      && [dict get $clock_start_pins $name] eq [clock_net_pins $net]} {
    dict set clock_kept $name 1
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
if {$keep_clock} {
  say $report "clock wires: [dict size $clock_kept] clock nets keep their wires"
}
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30"}]
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
say $report "global route: wires of $destroyed nets removed, every net routed globally again"

# Time every net that the repair changes on its global route, and every other
# net on sign-off's extraction. Without an estimate the resizer timed each net
# that it changed with no wire at all (EST-0027): on T14's first repair round
# the hold repair put five buffers on the reset synchronizer's output in that
# view, and the round's -18.5 ps of setup came out at -198.5 ps on that path.
# The few clock and port nets that the tuning and the repeaters changed above
# keep their start extraction.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
say $report "parasitics: changed nets from the global route, the others from sign-off's extraction, [timing_summary]"
global_route -start_incremental

# Keep the clock network as it is. A dont_touch cell would stop buffering on
# its data pins (RSZ-3006), so the clock cells are checked after the repair
# instead.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
say $report "kept: [dict size $clock_cells] cells on clock nets"

# Lock the clock cells through the repair. The hold repair legalizes the
# placement between its passes, and on T18's second round it moved a dummy
# load of the tree (clkload110), which stopped the round below.
set clock_locked {}
dict for {name place} $clock_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_locked $inst
  }
}

# Repair on the routed wires, with the changed nets estimated from the global
# route, aiming a little above zero
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $hold_margin
# The hold repair's buffers can miss the slew limit themselves: T18's first
# round put hold buffers on job link inputs whose nets then saw up to
# 420.0 ps at sign-off. Repair the slews again, then the hold that this
# takes away.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $hold_margin
say $report "after repair (changed nets estimated): [timing_summary]"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept [expr {[info exists start($name)] && [lindex $start($name) 0] eq [[$inst getMaster] getName]}]
  if {!$kept && ![dict exists $clock_cells $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell may find no free site within the limit. On T14's first repair
# round the hold repair put hold25404 on a north port net at the die's edge
# above slice 6 (379.2, 323.1 um), where the slices' keep-out leaves no row
# for 55 um and more, since the port nets now cross the slices on M7. The
# limit binds the cells that the round started with, so those are locked
# and the new cells alone are placed again within ECO_NEW_CELL_UM.
if {[catch {detailed_placement -max_displacement [expr {int($max_move_um)}]} failure]} {
  set new_cell_um [expr {[info exists ::env(ECO_NEW_CELL_UM)] ? $::env(ECO_NEW_CELL_UM) : 150}]
  foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  say $report "legalization within $max_move_um um failed ($failure); new cells placed again within $new_cell_um um, every other cell locked"
  if {[catch {detailed_placement -max_displacement $new_cell_um} failure]} {
    catch {check_placement -verbose}
    utl::error FLW 939 "legalization of the new cells within $new_cell_um um failed: $failure"
  }
}
foreach inst [concat $locked $clock_locked] {
  $inst setPlacementStatus PLACED
}

# Count the round's changes and the nets that they touch
set added 0
set resized 0
set moved 0
set removed 0
set largest_move 0.0
set touched {}
set seen {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  lassign [$inst getLocation] x y
  set changed 1
  if {![info exists start($name)]} {
    incr added
  } else {
    lassign $start($name) master start_x start_y
    set move [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
    set largest_move [expr {max($largest_move, $move)}]
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$move > 0} {
      incr moved
    } else {
      set changed 0
    }
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [array names start] {
  if {![dict exists $seen $name]} {
    incr removed
  }
}
dict for {name place} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} {
    utl::error FLW 936 "the repair changed $name on the clock network"
  }
}
dict for {name kept} $clock_kept {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict get $clock_start_pins $name] ne [clock_net_pins $net]} {
    utl::error FLW 954 "the repair changed the pins of $name, whose wires were kept"
  }
}
set changes [expr {$added + $removed + $resized + $moved}]
set change_pct [expr {100.0 * $changes / $start_count}]
say $report [format "changes: %d added, %d removed, %d resized, %d moved, %d of %d instances (%.2f%%), largest move %.2f um" \
  $added $removed $resized $moved $changes $start_count $change_pct $largest_move]
if {$change_pct > $max_change_pct} {
  utl::error FLW 932 [format "the round changes %.2f%% of the instances, over %g%%" $change_pct $max_change_pct]
}
if {$largest_move > $max_move_um} {
  utl::error FLW 933 [format "a start cell moved %.2f um, over %g um" $largest_move $max_move_um]
}

# Route every net again from its guides. With the untouched nets' wires kept
# and their guides cleared, the router stopped in every round tried (E1 on
# S10, eco940 on S11) on a pin of an untouched net that found no access point
# among the kept wires (DRT-1231), 14 to 38 um from any change, and rerouting
# that net alone led only to the next such pin.
global_route -end_incremental
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && ![dict exists $clock_kept [$net getName]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 938 "[llength $unguided] nets have no global route, first [lindex $unguided 0]"
}
if {$keep_clock} {
  say $report "routing: [dict size $touched] nets changed, every net routed again from its guides but [dict size $clock_kept] clock nets"
} else {
  say $report "routing: [dict size $touched] nets changed, every net routed again from its guides"
}
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source [file join [file dirname [info script]] eco_route.tcl]
