# After the clock tree

set ::flow_scripts [file dirname [file normalize [info script]]]

# Hang each SRAM clock pin on the net that drives the leaf buffer nearest to
# the pin. A leaf net drives register clock pins. One buffer above the leaves
# the SRAM is clocked a little ahead of its registers, which eases the hold of
# its inputs (about 50 ps) and gives its read the time back.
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
source [file join $::flow_scripts clock_trim.tcl]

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
  $pin connect $best
  puts "Clock: $name on [$best getName]"
}

# Build the level's own clock structure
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
