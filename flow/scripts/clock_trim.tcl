# Free-running branch trim

# The tree builder balances the few ungated registers against the clock
# gates' subtrees with a chain of delay buffers, and its estimate of those
# subtrees runs about 50 ps long. Remove buffers from the chain until the
# ungated registers sit at the mean latency of the gated port registers,
# because the valid flops at the ports are ungated and set the port skew.

proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [$path arrival]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Collect the register clock pins below a net, through buffers only
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set output [buffer_output $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[register_sinks $output]
      }
    } elseif {[is_register $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Find the first registers behind the data inputs and the last registers
# before the outputs. Only D pins count, so that the scan enable, which
# reaches every flop, does not make every register a port register.
proc port_registers {} {
  set found [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $found
}

proc mean_arrival {pins} {
  sta::find_timing
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Find the chain: buffers of one load each, from the port towards the
# ungated registers
set chain {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![is_clock_buffer $inst]} {
    continue
  }
  set candidate {}
  while {[is_clock_buffer $inst]} {
    lappend candidate $inst
    set loads {}
    foreach load [[buffer_output $inst] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
  }
  if {[llength $candidate] > [llength $chain]} {
    set chain $candidate
  }
}
if {[llength $chain] < 2} {
  puts "Clock trim: no delay chain on $::env(CLOCK_PORT)"
  return
}

# Compare the ungated registers with the gated port registers
set free [register_sinks [buffer_output [lindex $chain end]]]
set at_ports [port_registers]
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[lsearch -exact $free $iterm] >= 0} {
    lappend free_pins $pin
  } elseif {[dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]} {
    lappend gated_pins $pin
  }
}
estimate_parasitics -placement
set gated_mean [mean_arrival $gated_pins]
set free_mean [mean_arrival $free_pins]
puts [format "Clock trim: %d ungated registers at %.1f ps behind a chain of %d, %d gated port registers at %.1f ps" \
  [llength $free_pins] [sta::time_sta_ui $free_mean] [llength $chain] \
  [llength $gated_pins] [sta::time_sta_ui $gated_mean]]

# Bypass the first buffers of the chain, one at a time, until the ungated
# registers are within half a stage of the gated ones
set removed 0
set step ""
while {$removed < [llength $chain] - 1} {
  if {$step ne "" && $free_mean - $gated_mean < $step / 2} {
    break
  }
  if {$step eq "" && $free_mean <= $gated_mean} {
    break
  }
  set inst [lindex $chain $removed]
  set input [[$inst findITerm A] getNet]
  set output [buffer_output $inst]
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
  set earlier $free_mean
  set free_mean [mean_arrival $free_pins]
  if {$step eq ""} {
    set step [expr {$earlier - $free_mean}]
  }
}
puts [format "Clock trim: %d buffers removed, ungated registers now at %.1f ps" \
  $removed [sta::time_sta_ui $free_mean]]
