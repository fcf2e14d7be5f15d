# Express trunks along long buffer chains

# Sourced by eco_round.tcl ahead of the clock tuning, with the start's
# extracted parasitics read. T18-r1's worst paths ran from the core reset
# synchronizer through a chain of seven placement buffers, each loaded with
# 20 to 95 registers, which took 0.85 ns over about 270 um to the token
# entries of slice 6 (runs/sixteenth_pass.rst). The repair resizes and
# rebuffers one net at a time, so it kept the chain, and the full detailed
# route of each round moved those paths by 40 ps either way.
#
# For each path that misses setup and runs through ECO_EXPRESS_CHAIN or more
# buffers in a row, each driving the next, put a trunk buffer at every second
# buffer of the chain, fed by the trunk buffer before it (the first by the
# chain's own input net), and hang that chain buffer and the one after it on
# the trunk buffer. A load of the chain then waits behind at most two loaded
# buffers and unloaded trunk stages for the rest. Each net whose pins change
# is renamed, so that sign-off's extraction, read again after the global
# route, does not give it the wires of the start.

set express_block [ord::get_db_block]
set express_master [[ord::get_db] findMaster $::env(EXPRESS_BUFFER)]
if {$express_master eq "NULL"} {
  utl::error FLW 952 "no master $::env(EXPRESS_BUFFER) for the express trunks"
}
set express_min [expr {[info exists ::env(ECO_EXPRESS_CHAIN)] ? $::env(ECO_EXPRESS_CHAIN) : 5}]
set express_most [expr {[info exists ::env(ECO_EXPRESS_MOST)] ? $::env(ECO_EXPRESS_MOST) : 8}]

proc express_rename {net} {
  set name [$net getName]
  if {![string match *_express $name]} {
    $net rename "${name}_express"
  }
}

# The runs of buffers on a path, each a list of instances in path order
proc express_runs {path} {
  set runs {}
  set run {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      if {[llength $run] > 0 && ($input eq "NULL" || [$input getNet] ne [[[lindex $run end] findITerm Y] getNet])} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Collect the chains of the failing paths, longest first, no buffer in two
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  foreach run [express_runs $path] {
    if {[llength $run] >= $express_min} {
      lappend candidates $run
    }
  }
}
set candidates [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $candidates]
set chains {}
set used {}
foreach run $candidates {
  if {[llength $chains] >= $express_most} {
    break
  }
  set free 1
  foreach inst $run {
    if {[dict exists $used $inst]} {
      set free 0
    }
  }
  if {$free} {
    lappend chains $run
    foreach inst $run {
      dict set used $inst 1
    }
  }
}

# Build the trunks
set express_added {}
set express_index 0
foreach chain $chains {
  set feed [[[lindex $chain 0] findITerm A] getNet]
  set names [lmap inst $chain {$inst getName}]
  set trunk {}
  for {set k 1} {$k < [llength $chain]} {incr k 2} {
    set target [lindex $chain $k]
    while {[$express_block findInst "express_$express_index"] ne "NULL"} {
      incr express_index
    }
    set name "express_$express_index"
    set buffer [odb::dbInst_create $express_block $express_master $name]
    lassign [$target getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $express_block "${name}_net"]
    express_rename $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach inst [lrange $chain $k [expr {$k + 1}]] {
      set input [$inst findITerm A]
      express_rename [$input getNet]
      $input disconnect
      $input connect $output
    }
    lappend express_added $buffer
    lappend trunk $name
    set feed $output
  }
  puts "Express: chain of [llength $chain] buffers [join $names { }], trunk [join $trunk { }]"
}

# Legalize the trunk buffers only
if {[llength $express_added] > 0} {
  set express_locked {}
  foreach inst [$express_block getInsts] {
    if {[lsearch -exact $express_added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend express_locked $inst
  }
  detailed_placement -max_displacement 10
  foreach inst $express_locked {
    $inst setPlacementStatus PLACED
  }
}
set ::express_summary [format "%d chains given %d trunk buffers" [llength $chains] [llength $express_added]]
puts "Express: $::express_summary"
