# After the clock tree

set ::flow_scripts [file dirname [file normalize [info script]]]

# Drive each SRAM clock pin from a buffer of its own at the pin, fed from the
# net that drives the leaf buffer nearest to the pin. A leaf net drives
# register clock pins, so the SRAM is clocked level with its registers. The
# pin takes 25 fF, and on a shared net with the wire to the slice's side it
# came 80 ps late with a 212 ps slew (run S8).
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# Time the ports against the built tree, and trim its ungated branch before
# the SRAMs are hung on it
set ::clock_tree_built 1
source $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SPINE_TAPS)]} {
  source [file join $::flow_scripts clock_spine.tcl]
} else {
  source [file join $::flow_scripts clock_trim.tcl]
}

set block [ord::get_db_block]
foreach {name net_name} $::detached_clocks {
  if {![string match fakeram* [[[$block findInst $name] getMaster] getName]]} {
    continue
  }
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [$block findNet $net_name]
  set best_distance ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set best [$input getNet]
        }
      }
    }
  }
  set buffer_name "[string map {/ _} $name]_clock"
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${buffer_name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $pin connect $output
  puts "Clock: $name on its own buffer from [$best getName]"
}

# Balance the clock gates against each other, then build the level's own
# clock structure
if {[info exists ::env(CLOCK_GATE_BALANCE)] && $::env(CLOCK_GATE_BALANCE)} {
  source [file join $::flow_scripts clock_gate_balance.tcl]
}
if {[info exists ::env(CLOCK_STRUCTURE_TCL)]} {
  source $::env(CLOCK_STRUCTURE_TCL)
}

# Repair both corners. The constraints can add limits, so the nets are
# repaired first.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Join the clock and repair buffers to the supplies
global_connect
