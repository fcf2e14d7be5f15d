# Slice clock tree

# The slices' clock pins get an H-tree of their own along the spine: a root
# buffer at the middle of the spine, a repeater halfway out, a buffer at the
# middle of each half and one at each slice column, which drives the pins of
# the slice below and the slice above it. Every pin sees the same buffers and
# the same wire. The top's own registers are then delayed at the root of
# their tree, so that they sit at the slices' internal latency.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a clock buffer at a point and give it an output net
proc clock_buffer {name master location input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Find the slice clock pins, which were taken off the clock net before the
# tree was built, and group them by column
set columns [dict create]
foreach {name net_name} $::detached_clocks {
  set iterm [[$block findInst $name] findITerm $::env(CLOCK_PORT)]
  lassign [pin_centre $iterm] x y
  dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  utl::error FLW 940 "expected slice clock pins in 4 columns, found [llength $column_x]"
}
set spine_y 0
foreach x $column_x {
  if {[llength [dict get $columns $x]] != 2} {
    utl::error FLW 941 "expected 2 slice clock pins at x [expr {$x / double($dbu)}]"
  }
  foreach iterm [dict get $columns $x] {
    set spine_y [expr {$spine_y + [lindex [pin_centre $iterm] 1]}]
  }
}
set spine_y [expr {$spine_y / 8}]
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set root_x [expr {($left_x + $right_x) / 2}]

# Build the tree from the root outwards
set root_net [clock_buffer slice_clock_root $buffer_master [list $root_x $spine_y] $port_net]
foreach side {left right} half_x [list $left_x $right_x] columns_x [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set repeater_x [expr {($root_x + $half_x) / 2}]
  set repeater_net [clock_buffer slice_clock_${side}_repeater $buffer_master [list $repeater_x $spine_y] $root_net]
  set half_net [clock_buffer slice_clock_$side $buffer_master [list $half_x $spine_y] $repeater_net]
  foreach x $columns_x {
    set index [lsearch -exact $column_x $x]
    set column_net [clock_buffer slice_clock_column_$index $buffer_master [list $x $spine_y] $half_net]
    foreach iterm [dict get $columns $x] {
      $iterm connect $column_net
      puts "Slice clock: [[$iterm getInst] getName] on column $index"
    }
  }
}
# Route the tree with the tree builder's rule for root nets (double width and
# spacing). Without it the right half's nets came out longer than the left's
# on F18, which put the right slices' pins 30 ps later.
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule eq "NULL"} {
  utl::error FLW 945 "no rule CTS_NDR_0 from the tree builder for the slice clock tree"
}
foreach net [$block getNets] {
  if {[string match slice_clock_*_clk [$net getName]]} {
    $net setNonDefaultRule $rule
  }
}

puts [format "Slice clock: root at %.2f %.2f, halves at %.2f and %.2f" [expr {$root_x / double($dbu)}] \
  [expr {$spine_y / double($dbu)}] [expr {$left_x / double($dbu)}] [expr {$right_x / double($dbu)}]]

# Read the slice's internal latency, earliest and latest register, from its
# slow timing view
set view [open $::env(SLICE_SLOW_LIB)]
set text [read $view]
close $view
set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach type {min max} {
  if {![regexp [string map [list TYPE $type] $pattern] $text -> internal($type)]} {
    utl::error FLW 942 "no ${type}_clock_tree_path in $::env(SLICE_SLOW_LIB)"
  }
}
# A view of a slice without its tree (ideal clocks) gives no usable latency:
# one written from the placed slice read 0 to 14252.5 ps
set period [get_property [get_clocks $::env(CLOCK_PORT)] period]
if {$internal(max) >= $period} {
  utl::error FLW 946 [format "slice latency %.1f to %.1f ps in %s is not below the %.1f ps period; write the views from a slice with its clock tree" \
    $internal(min) $internal(max) $::env(SLICE_SLOW_LIB) $period]
}

# Measure the slice pins and the top's registers
proc latencies {pins} {
  sta::find_timing
  set earliest ""
  set latest ""
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

set slice_pins {}
set register_pins {}
foreach cell [get_cells -filter "ref_name == rsu_slice"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq $::env(CLOCK_PORT)} {
      lappend slice_pins $pin
    }
  }
}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
proc register_mid {pins} {
  lassign [latencies $pins] earliest latest
  return [expr {($earliest + $latest) / 2}]
}
estimate_parasitics -placement
lassign [latencies $slice_pins] pin_earliest pin_latest
set target [expr {($pin_earliest + $pin_latest + $internal(min) + $internal(max)) / 2}]
set mid [register_mid $register_pins]
puts [format "Slice clock: %d slice pins at %.1f to %.1f ps, internal %.1f to %.1f ps, top registers at %.1f ps, target %.1f ps" \
  [llength $slice_pins] $pin_earliest $pin_latest $internal(min) $internal(max) $mid $target]

# Move every other load of the clock port behind a chain of delay buffers,
# one at a time, until the top's registers are within half a stage of the
# target
set loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "slice_clock_root"} {
    lappend loads $iterm
  }
}
set location [[lindex $loads 0] getInst]
lassign [$location getLocation] delay_x delay_y
set stages 0
set step ""
set input $port_net
while {$stages < 40} {
  if {$step eq "" && $mid >= $target} {
    break
  }
  if {$step ne "" && $target - $mid < $step / 2} {
    break
  }
  set output [clock_buffer clock_delay_$stages $delay_master [list $delay_x $delay_y] $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set input $output
  incr stages
  estimate_parasitics -placement
  set earlier $mid
  set mid [register_mid $register_pins]
  if {$step eq ""} {
    set step [expr {$mid - $earlier}]
  }
}
puts [format "Slice clock: %d delay stages, top registers now at %.1f ps" $stages $mid]

