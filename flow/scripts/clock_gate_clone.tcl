# Clock gate clones

# A clock gate near the root puts a whole tree of its own below it, in
# series with the tree above it: in the slice (S11) the lane's gates each
# drove about 750 registers through five levels of buffers, and the latest
# registers sat about 330 ps after the slice's clock pin. Split each gate's
# registers into groups of nearby registers and give each group a copy of the
# gate at its centre, with the same clock, enable and test inputs. The tree
# builder then balances the copies as sinks of one tree.

set block [ord::get_db_block]
set fanout $::env(CLOCK_GATE_FANOUT)

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a group across its longer side until every part fits the fanout
proc split_group {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_group [lrange $sorted $half end] $fanout]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Collect the gate's registers with their places
  set items {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    lappend items [list [$iterm getId] $x $y $iterm]
  }
  set groups [split_group $items $fanout]
  if {[llength $groups] < 2} {
    continue
  }

  # Keep the first group on the gate itself, moved to its centre
  set master [$gate getMaster]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]

  # Give every other group a copy of the gate
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name "[$gate getName]_clone_$number"
    set clone [odb::dbInst_create $block $master $name]
    lassign [group_centre $group] x y
    $clone setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $clone setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "${name}_gclk"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clones
  }
  puts [format "Clock gate: %s, %d registers in %d groups" [$gate getName] [llength $items] [llength $groups]]
}
puts "Clock gate: $clones copies of [llength $gates] gates, at most $fanout registers each"
