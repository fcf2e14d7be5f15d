# Clock gate balance

# The tree builder balances the subtree below each clock gate, but not the
# gates against each other: across the spine the gates' registers spread
# over about 100 ps. Delay the clock input of each early gate with buffers
# until its registers are within half a stage of the latest gate's. Each
# subtree of ungated registers counts as one more gate, entered at the first
# buffer below which no gate lies. The ungated tree can share its first
# buffers with gates: on T15 it left the port's net through a buffer that
# also fed gates, was not balanced, and its port registers came 113 ps before
# the ports' reference at the tree stage (u_intake/dispatch_ctx, -115.7 ps).

proc gate_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gate_registers [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks $iterm
    } elseif {[string match ICG* $master]} {
      set ::gate_found 1
    }
  }
  return $sinks
}

proc group_mean {iterms} {
  sta::find_timing
  set total 0.0
  foreach iterm $iterms {
    set vertex [lindex [$::clock_pins($iterm) vertices] 0]
    set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Insert a delay buffer in front of a pin, at a given place
proc delay_pin {iterm name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}

set block [ord::get_db_block]
array unset ::clock_pins
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
  set ::clock_pins([sta::sta_to_db_pin $pin]) $pin
}
estimate_parasitics -placement

# Measure each gate's registers, and the ungated tree's
proc clocked {iterms} {
  set registers {}
  foreach iterm $iterms {
    if {[info exists ::clock_pins($iterm)]} {
      lappend registers $iterm
    }
  }
  return $registers
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers [clocked [gate_registers $output]]
  if {[llength $registers] > 0} {
    lappend gates [list [$inst findITerm CLK] [group_mean $registers] $registers]
  }
}
# Find the ungated subtrees: descend through buffers that also feed gates
proc ungated_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set ::gate_found 0
    set found [clocked [gate_registers $output]]
    if {$::gate_found} {
      lappend groups {*}[ungated_groups $output]
    } elseif {[llength $found] > 0} {
      lappend groups [list $iterm $found]
    }
  }
  return $groups
}

foreach group [ungated_groups [[$block findBTerm $::env(CLOCK_PORT)] getNet]] {
  lassign $group iterm found
  lappend gates [list $iterm [group_mean $found] $found]
  puts "Gate balance: [llength $found] ungated registers below [[$iterm getInst] getName]"
}
set means [lmap gate $gates {lindex $gate 1}]
set latest [tcl::mathfunc::max {*}$means]
puts [format "Gate balance: %d gates, register means %.1f to %.1f ps" [llength $gates] \
  [sta::time_sta_ui [tcl::mathfunc::min {*}$means]] [sta::time_sta_ui $latest]]

# Measure one stage on the earliest gate, then delay every early gate by as
# many stages as it lacks
set gates [lsort -real -index 1 $gates]
lassign [lindex $gates 0] pin mean registers
delay_pin $pin "gate_delay_[$pin getId]_0" [[$pin getInst] getLocation]
estimate_parasitics -placement
set step [expr {[group_mean $registers] - $mean}]
set added 1
foreach gate $gates {
  lassign $gate pin mean registers
  set stages [expr {int(floor(($latest - $mean) / $step + 0.5))}]
  set first [expr {$pin eq [lindex $gates 0 0] ? 1 : 0}]
  for {set index $first} {$index < $stages} {incr index} {
    delay_pin $pin "gate_delay_[$pin getId]_$index" [[$pin getInst] getLocation]
    incr added
  }
}
estimate_parasitics -placement
set means [lmap gate $gates {group_mean [lindex $gate 2]}]
puts [format "Gate balance: %d delay buffers at %.1f ps a stage, register means now %.1f to %.1f ps" \
  $added [sta::time_sta_ui $step] [sta::time_sta_ui [tcl::mathfunc::min {*}$means]] \
  [sta::time_sta_ui [tcl::mathfunc::max {*}$means]]]
