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

# Get the late and early arrival of each clock at a pin, less the time of the
# clock edge that launched it
proc pin_arrivals {pin edge_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $edge_name $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock source]} {
        continue
      }
      set source_edge [expr {$source eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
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

# Find the pin that drives a load
proc driver_vertex {vertex} {
  set driver ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from]
      break
    }
  }
  $edges finish
  return $driver
}

# Trace a clock driver back to the port: the nearest clock gate and its
# output pin, the clock cells on the way and how many of them are delay
# buffers of each kind. Each driver is traced once and kept, as a leaf buffer
# serves many registers.
set ::delay_kinds {delaybuf gate_delay clock_delay clock_tune}
proc clock_trace {vertex} {
  if {$vertex eq ""} {
    return [list "" "" 0 {0 0 0 0}]
  }
  if {[info exists ::traces($vertex)]} {
    return $::traces($vertex)
  }
  set pin [$vertex pin]
  if {[$pin is_top_level_port]} {
    set trace [list "" "" 0 {0 0 0 0}]
  } else {
    set inputs {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire width} && [$edge from] ni $inputs} {
        lappend inputs [$edge from]
      }
    }
    $edges finish
    if {[llength $inputs] > 1} {
      set clocked {}
      foreach input $inputs {
        if {[dict exists [pin_arrivals [$input pin] rise] clk_core,max]} {
          lappend clocked $input
        }
      }
      set inputs $clocked
    }
    lassign [clock_trace [driver_vertex [lindex $inputs 0]]] gate gate_pin levels delays
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[string match ICG* [[$instance cell] name]]} {
      set gate $name
      set gate_pin $pin
    }
    incr levels
    foreach prefix $::delay_kinds index {0 1 2 3} {
      if {[string match ${prefix}_* [file tail $name]]} {
        lset delays $index [expr {[lindex $delays $index] + 1}]
      }
    }
    set trace [list $gate $gate_pin $levels $delays]
  }
  set ::traces($vertex) $trace
  return $trace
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

# List the clock cells on the worst path to a pin, from the port: the wire
# delay to each cell, the cell's own delay and the arrival at its output
proc clock_chain {pin edge_name side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge_name $side]
  set steps {}
  set edge $edge_name
  set previous ""
  foreach step [$path pins] {
    if {$previous ne "" && [$step is_load] && [$previous is_driver] && [$step instance] eq [$previous instance]} {
      set arcs [[lindex [$previous vertices] 0] in_edge_iterator]
      while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[[$arc from] pin] eq $step && [$arc sense] eq "negative_unate"} {
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
      }
      $arcs finish
    }
    set times [pin_arrivals $step $edge]
    if {![dict exists $times clk_core,$side]} {
      error "no clk_core arrival at [get_full_name $step]"
    }
    set steps [linsert $steps 0 [list $step [dict get $times clk_core,$side]]]
    set previous $step
  }

  set rows {}
  set output_time 0.0
  set input_time 0.0
  foreach step $steps {
    lassign $step pin time
    if {[$pin is_top_level_port]} {
      lappend rows [list [ps $time] - - "[get_full_name $pin] (port)"]
      set output_time $time
    } elseif {[$pin is_driver]} {
      set instance [$pin instance]
      lappend rows [list [ps $time] [ps [expr {$input_time - $output_time}]] [ps [expr {$time - $input_time}]] \
        "[get_full_name $instance] ([[$instance cell] name])"]
      set output_time $time
    } else {
      set input_time $time
    }
  }
  lappend rows [list [ps $input_time] [ps [expr {$input_time - $output_time}]] - [get_full_name $pin]]
  return $rows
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

# Sort the clk_core pins into groups: the top's ungated registers, each clock
# gate's registers, each slice's ungated registers and each SRAM
set group_of {}
set gate_pins {}
foreach record $core {
  lassign $record name place sram - - pin
  lassign [clock_trace [driver_vertex [lindex [$pin vertices] 0]]] gate gate_pin levels delays
  if {$sram} {
    set key [list $place sram [get_full_name [$pin instance]]]
  } elseif {$gate ne "" && [place_of $gate] eq $place} {
    set key [list $place gate $gate]
    dict set gate_pins $key $gate_pin
  } else {
    set key [list $place ungated -]
  }
  dict set group_of $name [list $key $levels $delays]
}

# Name both ends of the distribution, and of the part inside the slices as
# seen from each slice's own pin, with the clock cells before them
lassign [extremes $core] late early
set ends [list latest $late max earliest $early min]
set inside_late {}
set inside_early {}
foreach record $core {
  set place [lindex $record 1]
  if {$place ne "top"} {
    lassign [dict get $entry_times $place] pin_late pin_early
    lappend inside_late [list [expr {[lindex $record 3] - $pin_late}] $record]
    lappend inside_early [list [expr {[lindex $record 4] - $pin_early}] $record]
  }
}
if {[llength $inside_late]} {
  lappend ends slice_latest [lindex [lsort -real -decreasing -index 0 $inside_late] 0 1] max
  lappend ends slice_earliest [lindex [lsort -real -increasing -index 0 $inside_early] 0 1] min
}
set file [open $::env(FLAT_REPORTS)/clock_ends_$::env(FLAT_CORNER).txt w]
foreach {label record side} $ends {
  lassign $record name place - late_time early_time pin edge_name
  lassign [dict get $group_of $name] key levels delays
  puts "result clock_${label}_group [join $key :]"
  puts "result clock_${label}_levels $levels"
  puts "result clock_${label}_delay_buffers [tcl::mathop::+ {*}$delays]"
  puts "result clock_${label}_tune_buffers [lindex $delays 3]"
  set column [expr {$side eq "max" ? 0 : 1}]
  set time [lindex [list $late_time $early_time] $column]
  set line "$label: $name, [ps $time] ps [lindex {late early} $column], group [join $key " "]"
  if {$place ne "top"} {
    set pin_time [lindex [dict get $entry_times $place] $column]
    append line ", [ps [expr {$time - $pin_time}]] ps after the slice pin"
  }
  set kinds [join [lmap prefix $::delay_kinds count $delays {list $prefix $count}] ", "]
  set lines [list $line "$levels clock cells from the port, delay buffers: $kinds" \
    [format "%9s %8s %8s  %s" arrival wire cell "instance (cell)"]]
  foreach row [clock_chain $pin $edge_name $side] {
    lappend lines [format "%9s %8s %8s  %s" {*}$row]
  }
  foreach line $lines {
    puts $file $line
    puts "Clock: $line"
  }
  puts $file ""
}
puts $file "The wire into the first cell includes the driving cell of the clock port."
close $file

# Keep the derated figures for the group table
set derated_core $core
set derated_entries $entry_times
set gate_roots {}
dict for {key gate_pin} $gate_pins {
  dict set gate_roots $key [dict get [pin_arrivals $gate_pin rise] clk_core,max]
}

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

# Gather each group's arrivals: derated late and early, nominal, and in a
# slice the same again from the slice's own clock pin
set nominal_of {}
foreach record $core {
  dict set nominal_of [lindex $record 0] [lindex $record 3]
}
set groups {}
foreach record $derated_core {
  lassign $record name place - late_time early_time
  lassign [dict get $group_of $name] key levels delays
  set nominal [dict get $nominal_of $name]
  set values [list $levels {*}$delays $late_time $early_time $nominal]
  if {$place ne "top"} {
    lassign [dict get $derated_entries $place] pin_late pin_early
    set pin_nominal [lindex [dict get $entry_times $place] 0]
    lappend values [expr {$late_time - $pin_late}] [expr {$early_time - $pin_early}] [expr {$nominal - $pin_nominal}]
  }
  dict lappend groups $key $values
}
set counted 0
dict for {key rows} $groups {
  incr counted [llength $rows]
}
if {$counted != [llength $derated_core]} {
  error "clock groups hold $counted of [llength $derated_core] clk_core pins"
}

# Reduce a group to its count and the least and most of each column: levels
# (1, 2), the four kinds of delay buffer (3 to 10), late, early and nominal
# arrival (11 to 16) and, in a slice, the same from its pin (17 to 22)
proc group_figures {rows} {
  set figures [list [llength $rows]]
  for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
    set values [lmap row $rows {lindex $row $column}]
    lappend figures [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return $figures
}

# Order the groups: the top, then each slice with its pin first, ungated
# registers, clock gates from the latest down, and SRAMs
set order {}
foreach place [concat top [lsort -dictionary [dict keys $derated_entries]]] {
  set gated {}
  foreach key [dict keys $groups] {
    if {[lindex $key 0] eq $place && [lindex $key 1] eq "gate"} {
      lappend gated [list $key [lindex [group_figures [dict get $groups $key]] 12]]
    }
  }
  if {$place ne "top"} {
    lappend order [list $place pin clk_core]
  }
  lappend order [list $place ungated -]
  foreach entry [lsort -real -decreasing -index 1 $gated] {
    lappend order [lindex $entry 0]
  }
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $place && [lindex $key 1] eq "sram"} {
      lappend order $key
    }
  }
}

# Write the group table
set file [open $::env(FLAT_REPORTS)/clock_groups_$::env(FLAT_CORNER).txt w]
puts $file "# clk_core arrival by group at the $::env(FLAT_CORNER) corner, in ps"
puts $file "# L, E: late and early arrival from the clock port, derated; N: nominal, every derate at 1"
puts $file "# pL, pE, pN: the same less the slice clock pin's own late, early and nominal arrival"
puts $file "# levels: clock cells from the port; the delay buffers among them, placed by the tree builder (cts, delaybuf),"
puts $file "# the gate balance (bal, gate_delay), the root chain (root, clock_delay) and the leaf tuning (tune, clock_tune)"
puts $file "# gclk: late arrival at the clock gate's output"
set layout "%-7s %-7s %6s %6s %5s %5s %5s %5s %7s | %7s %7s %7s %7s %7s %7s | %7s %7s %7s %7s %7s %7s  %s"
puts $file [format $layout place kind count levels cts bal root tune gclk \
  L_lo L_hi E_lo E_hi N_lo N_hi pL_lo pL_hi pE_lo pE_hi pN_lo pN_hi name]
set inside {}
foreach key $order {
  lassign $key place kind name
  if {$kind eq "pin"} {
    lassign [dict get $derated_entries $place] pin_late pin_early
    set pin_nominal [lindex [dict get $entry_times $place] 0]
    set figures [list 1 {*}[lrepeat 10 -] $pin_late $pin_late $pin_early $pin_early $pin_nominal $pin_nominal {*}[lrepeat 6 0]]
  } elseif {![dict exists $groups $key]} {
    continue
  } else {
    set figures [group_figures [dict get $groups $key]]
  }
  set count [lindex $figures 0]
  set structure {}
  foreach {low high} [lrange $figures 1 10] {
    lappend structure [expr {$low eq $high ? $low : "$low-$high"}]
  }
  set gate_output -
  if {[dict exists $gate_roots $key]} {
    set gate_output [ps [dict get $gate_roots $key]]
  }
  set times [lmap value [lrange $figures 11 end] {ps $value}]
  if {$place eq "top"} {
    lappend times {*}[lrepeat 6 -]
  }
  puts $file [format $layout $place $kind $count {*}$structure $gate_output {*}$times $name]
  if {$place ne "top" && $kind ne "pin"} {
    set local [regsub {^g_slice\[\d+\]\.u_slice/} $name ""]
    dict lappend inside [list $kind $local] [lrange $figures 17 end]
  }
}

# Span each slice group over every slice, from each slice's own pin
puts $file ""
puts $file "# each slice group over every slice, from the slice clock pin"
puts $file [format "%-7s %6s | %7s %7s %7s %7s %7s %7s  %s" kind slices pL_lo pL_hi pE_lo pE_hi pN_lo pN_hi name]
foreach {key rows} $inside {
  lassign $key kind name
  set spans {}
  foreach column {0 1 2 3 4 5} operation {min max min max min max} {
    lappend spans [ps [tcl::mathfunc::$operation {*}[lmap row $rows {lindex $row $column}]]]
  }
  puts $file [format "%-7s %6s | %7s %7s %7s %7s %7s %7s  %s" $kind [llength $rows] {*}$spans $name]
}
close $file

# Report the groups: the top's ungated registers and gates, and the groups
# inside the slices from their pins
puts "result clock_groups [dict size $groups]"
set top_gates {}
dict for {key rows} $groups {
  lassign $key place kind name
  set figures [group_figures $rows]
  if {$place eq "top" && $kind eq "ungated"} {
    puts "result clock_top_ungated_count [lindex $figures 0]"
    puts "result clock_top_ungated_max [ps [lindex $figures 12]]"
    puts "result clock_top_ungated_min [ps [lindex $figures 13]]"
  } elseif {$place eq "top" && $kind eq "gate"} {
    lappend top_gates [list $name {*}[lrange $figures 11 14]]
  }
}
if {[llength $top_gates]} {
  set latest [lindex [lsort -real -decreasing -index 2 $top_gates] 0]
  set earliest [lindex [lsort -real -increasing -index 3 $top_gates] 0]
  puts "result clock_top_gate_count [llength $top_gates]"
  puts "result clock_top_gated_max [ps [lindex $latest 2]]"
  puts "result clock_top_gated_min [ps [lindex $earliest 3]]"
  puts "result clock_top_gate_latest [lindex $latest 0]"
  puts "result clock_top_gate_earliest [lindex $earliest 0]"
}
dict for {place times} $derated_entries {
  puts "result clock_${place}_entry_early [ps [lindex $times 1]]"
}
set tuned {}
foreach record $derated_core {
  if {[lindex $record 1] eq "top" && [lindex [dict get $group_of [lindex $record 0]] 2 3] > 0} {
    lappend tuned $record
  }
}
puts "result clock_top_tuned_count [llength $tuned]"
if {[llength $tuned]} {
  lassign [extremes $tuned] late early
  puts "result clock_top_tuned_max [ps [lindex $late 3]]"
  puts "result clock_top_tuned_min [ps [lindex $early 4]]"
}
foreach kind {ungated gate sram} {
  set rows {}
  set names {}
  foreach {key group_rows} $inside {
    if {[lindex $key 0] eq $kind} {
      lappend rows {*}$group_rows
      foreach row $group_rows {
        lappend names [list [lindex $key 1] {*}$row]
      }
    }
  }
  if {![llength $rows]} {
    continue
  }
  set label [expr {$kind eq "gate" ? "gated" : $kind}]
  puts "result clock_inside_${label}_max [ps [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]]"
  puts "result clock_inside_${label}_min [ps [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]]"
  puts "result clock_nominal_inside_${label}_max [ps [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 5}]]]"
  puts "result clock_nominal_inside_${label}_min [ps [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]]"
  if {$kind eq "gate"} {
    puts "result clock_inside_gate_latest [lindex [lsort -real -decreasing -index 2 $names] 0 0]"
    puts "result clock_inside_gate_earliest [lindex [lsort -real -increasing -index 3 $names] 0 0]"
  }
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
