# Clock insertion and skew through the hierarchy

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc place_of {name} {
  if {[regexp {^g_slice\[(\d+)\]\.u_slice/} $name -> index]} {
    return slice$index
  }
  return top
}

# Find the edge that clocks a register from its clock-to-output arc
proc active_edge {vertex} {
  set edge_name rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# Get the late and early arrival of each clock at a pin, less the edge's time
proc pin_arrivals {pin edge_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $edge_name $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s(\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge_name]}]
      set key $clock,$side
      if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

# Collect the clock pins of every flop and SRAM. The session holds the flat
# design with the functional constraints and propagated clocks. Clock gates
# are not sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  lappend sinks [list $pin [get_full_name $pin] [active_edge $vertex] [string match fakeram* $cell]]
}
puts "Clock: [llength $sinks] register and SRAM clock pins"

# Find where clk_core enters each slice: the leaf pins inside the slice on
# the net of its clk_core pin
set entries {}
foreach slice [get_cells -filter "ref_name == rsu_slice"] {
  set name [get_full_name $slice]
  set net [get_nets -quiet $name/clk_core]
  if {$net eq ""} {
    puts "Clock: no clk_core net in $name"
    continue
  }
  foreach pin [sta::net_load_pins $net] {
    if {[$pin is_leaf] && [string first $name/ [get_full_name $pin]] == 0} {
      dict lappend entries [place_of $name/] $pin
    }
  }
}
puts "result clock_slice_entries [dict size $entries]"

# Find the first loads on the port's net. The port's driving cell shows as
# the delay to them, so the earliest stands for the driver and its wire.
set port_net [[[sta::get_port_pin [get_ports clk_core]] term] net]
set ::port_loads {}
foreach pin [sta::net_load_pins $port_net] {
  if {[$pin is_leaf]} {
    lappend ::port_loads $pin
  }
}

# Measure every sink, the port and the slice entries. Sinks with no clock
# are counted, as a stopped clock would hide them from every figure.
proc measure {label} {
  upvar #0 sinks sinks entries entries
  worst_slack -max
  set core {}
  set cfg {}
  set unclocked 0
  foreach sink $sinks {
    lassign $sink pin name edge_name sram
    set times [pin_arrivals $pin $edge_name]
    if {[dict exists $times clk_core,max]} {
      lappend core [list $name [place_of $name] $sram [dict get $times clk_core,max] [dict get $times clk_core,min] $pin $edge_name]
    } elseif {[dict exists $times clk_cfg,max]} {
      lappend cfg [list $name [place_of $name] $sram [dict get $times clk_cfg,max] [dict get $times clk_cfg,min] $pin $edge_name]
    } else {
      incr unclocked
    }
  }
  set entry_times {}
  dict for {place pins} [dict merge $entries [list port $::port_loads]] {
    set late {}
    set early {}
    foreach pin $pins {
      set times [pin_arrivals $pin rise]
      if {[dict exists $times clk_core,max]} {
        lappend late [dict get $times clk_core,max]
        lappend early [dict get $times clk_core,min]
      }
    }
    if {![llength $late]} {
      error "clk_core reaches none of the first pins of $place"
    }
    dict set entry_times $place [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
  }
  set port [dict get $entry_times port]
  return [list $core $cfg $unclocked {*}$port [dict remove $entry_times port]]
}

# Pick the latest and the earliest sink of a set
proc extremes {records} {
  set late [lindex [lsort -real -decreasing -index 3 $records] 0]
  set early [lindex [lsort -real -increasing -index 4 $records] 0]
  return [list $late $early]
}

# Remove the pessimism of the shared tree. The late path to one sink and the
# early path to the other share the tree down to a common pin, whose own late
# and early difference is taken off, as the timer does for a path between them.
proc common_pessimism {late_record early_record} {
  lassign $late_record - - - - - late_pin late_edge
  lassign $early_record - - - - - early_pin early_edge
  set late_path [sta::vertex_worst_arrival_path_rf [lindex [$late_pin vertices] 0] $late_edge max]
  set early_path [sta::vertex_worst_arrival_path_rf [lindex [$early_pin vertices] 0] $early_edge min]
  set late_pins [lreverse [$late_path pins]]
  set early_pins [lreverse [$early_path pins]]
  set common ""
  foreach one $late_pins other $early_pins {
    if {$one eq "" || $one ne $other} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return [list 0.0 none]
  }
  set times [pin_arrivals $common rise]
  return [list [expr {[dict get $times clk_core,max] - [dict get $times clk_core,min]}] [get_full_name $common]]
}

# Measure with the constraints' derates
lassign [measure derated] core cfg unclocked port_late port_early entry_times
puts "result clock_sinks_core [llength $core]"
puts "result clock_sinks_cfg [llength $cfg]"
puts "result clock_sinks_unclocked $unclocked"
puts "result clock_port_driver [ps $port_late]"

# Report the insertion and the skew over every clk_core sink
lassign [extremes $core] late early
lassign $late late_name - - late_time
lassign $early early_name - - - early_time
lassign [common_pessimism $late $early] credit common
puts "result clock_insertion_max [ps $late_time]"
puts "result clock_insertion_min [ps $early_time]"
puts "result clock_skew [ps [expr {$late_time - $early_time - $credit}]]"
puts "result clock_skew_credit [ps $credit]"
puts "Clock: latest [ps $late_time] ps at $late_name"
puts "Clock: earliest [ps $early_time] ps at $early_name"
puts "Clock: common to both at $common, [ps $credit] ps of pessimism removed"

# Report the SRAMs and the top's own flops apart
foreach {label selection} [list sram [lsearch -all -inline -index 2 $core 1] top [lsearch -all -inline -index 1 $core top]] {
  if {![llength $selection]} {
    continue
  }
  lassign [extremes $selection] late early
  puts "result clock_${label}_count [llength $selection]"
  puts "result clock_${label}_max [ps [lindex $late 3]]"
  puts "result clock_${label}_min [ps [lindex $early 4]]"
}

# Report the slices: entry and sinks
dict for {place times} $entry_times {
  lassign $times entry_late entry_early
  set inside [lsearch -all -inline -index 1 $core $place]
  lassign [extremes $inside] late early
  puts "result clock_${place}_entry [ps $entry_late]"
  puts "result clock_${place}_max [ps [lindex $late 3]]"
  puts "result clock_${place}_min [ps [lindex $early 4]]"
  puts "result clock_${place}_part [ps [expr {[lindex $late 3] - $entry_late}]]"
}

# Report clk_cfg apart; it has no budget
if {[llength $cfg]} {
  lassign [extremes $cfg] late early
  puts "result clock_cfg_max [ps [lindex $late 3]]"
  puts "result clock_cfg_min [ps [lindex $early 4]]"
  puts "result clock_cfg_spread [ps [expr {[lindex $late 3] - [lindex $early 4]}]]"
}

# Write every sink's arrival
set file [open $::env(FLAT_REPORTS)/clock_$::env(FLAT_CORNER).txt w]
puts $file "# clock pin, place, late ps, early ps (derated)"
foreach record [lsort -index 0 [concat $core $cfg]] {
  lassign $record name place - late_time early_time
  puts $file "$name $place [ps $late_time] [ps $early_time]"
}
close $file

# Measure again with every derate at 1, for the split of the budget
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
lassign [measure nominal] core - - port_late - entry_times
lassign [extremes $core] late early
puts "result clock_nominal_max [ps [lindex $late 3]]"
puts "result clock_nominal_min [ps [lindex $early 4]]"
puts "result clock_nominal_skew [ps [expr {[lindex $late 3] - [lindex $early 4]}]]"
puts "result clock_nominal_port [ps $port_late]"
set entry_late {}
dict for {place times} $entry_times {
  set entry [lindex $times 0]
  lappend entry_late $entry
  set inside [lsearch -all -inline -index 1 $core $place]
  lassign [extremes $inside] late early
  puts "result clock_nominal_${place}_top [ps [expr {$entry - $port_late}]]"
  puts "result clock_nominal_${place}_part [ps [expr {[lindex $late 3] - $entry}]]"
  puts "result clock_nominal_${place}_skew [ps [expr {[lindex $late 3] - [lindex $early 4]}]]"
}
if {[llength $entry_late]} {
  puts "result clock_nominal_entry_skew [ps [expr {[tcl::mathfunc::max {*}$entry_late] - [tcl::mathfunc::min {*}$entry_late]}]]"
}

# Find the nominal skew between registers that talk, on the worst hold path
# into each register or SRAM input from another register. Clock gate enables
# are left out, as the gates sit near the root by design.
set arrival_of {}
foreach record $core {
  dict set arrival_of [get_full_name [[lindex $record 5] instance]] [lindex $record 3]
}
set worst_skew 0.0
set worst_pair none
set pairs 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1] {
  set capture [get_full_name [[$path_end pin] instance]]
  set launch [get_full_name [[[[$path_end path] start_path] pin] instance]]
  if {![dict exists $arrival_of $capture] || ![dict exists $arrival_of $launch]} {
    continue
  }
  incr pairs
  set skew [expr {[dict get $arrival_of $launch] - [dict get $arrival_of $capture]}]
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair "$launch to $capture"
  }
}
puts "result clock_pairs $pairs"
puts "result clock_nominal_skew_pairs [ps [expr {abs($worst_skew)}]]"
puts "Clock: largest nominal skew between talking registers [ps $worst_skew] ps, $worst_pair"
