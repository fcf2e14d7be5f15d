# Spine clock distribution

# Sourced by cts_post.tcl in the top, after the tree builder. Nearly 80% of
# the top's clock loads lie in the middle eighth of the spine, so every branch
# point of the builder's tree sat at the middle, and the registers at the
# spine's east end hung on one long branch that its net repair buffered:
# T17's ungated registers came at 382 to 631 ps. Keep the builder's leaves
# and the clock gates, and replace everything above them with a distribution
# of equal depth along the spine: a chain of CLOCK_SPINE_STAGES buffers from
# the middle to each of CLOCK_SPINE_TAPS sections, then one buffer for every
# CLOCK_SPINE_FANOUT nearby leaves or gates of the section.

set ::spine_block [ord::get_db_block]
set spine_dbu [$::spine_block getDbUnitsPerMicron]
set spine_port_net [[$::spine_block findBTerm $::env(CLOCK_PORT)] getNet]
set spine_chain_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
set spine_group_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc spine_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return other
      }
    }
    return dummy
  }
  return other
}

proc spine_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walk the builder's tree from the port: a buffer whose net drives registers
# and nothing above them is a leaf, and its input is kept, as is each gate's
# clock input. Every other buffer and the balancing loads above the leaves
# are taken out.
proc spine_walk {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    switch [spine_kind $inst] {
      buffer {
        set output [spine_output $inst]
        if {$output eq "NULL"} {
          lappend ::spine_removed $inst
        } elseif {[spine_walk_leaf $output]} {
          lappend ::spine_kept $iterm
        } else {
          lappend ::spine_removed $inst
          lappend ::spine_nets $output
          spine_walk $output
        }
      }
      gate -
      register -
      other {
        lappend ::spine_kept $iterm
      }
      dummy {
        lappend ::spine_removed $inst
      }
    }
  }
}

proc spine_walk_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    switch [spine_kind [$iterm getInst]] {
      register {
        incr registers
      }
      dummy {
      }
      default {
        return 0
      }
    }
  }
  return [expr {$registers > 0}]
}

set ::spine_kept {}
set ::spine_removed {}
set ::spine_nets {}
spine_walk $spine_port_net

# Take out the builder's upper tree
foreach iterm $::spine_kept {
  $iterm disconnect
}
foreach inst $::spine_removed {
  odb::dbInst_destroy $inst
}
foreach net $::spine_nets {
  odb::dbNet_destroy $net
}
puts [format "Clock spine: %d leaves and gates kept, %d buffers and balancing loads above them removed" \
  [llength $::spine_kept] [llength $::spine_removed]]

# Find the spine, between the slice rows, whose clock pins face it
set pin_y {}
foreach {name net_name} $::detached_clocks {
  set box [[[$::spine_block findInst $name] findITerm $::env(CLOCK_DETACH_PIN)] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spine_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set core [$::spine_block getCoreArea]
set spine_left [$core xMin]
set spine_width [expr {[$core xMax] - [$core xMin]}]
set middle_x [expr {$spine_left + $spine_width / 2}]
set sections $::env(CLOCK_SPINE_TAPS)

proc spine_buffer {name master location input} {
  set inst [odb::dbInst_create $::spine_block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::spine_block ${name}_clk]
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

proc spine_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc spine_split {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [spine_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [spine_split [lrange $sorted $half end] $fanout]]
}

# Share the kept inputs among the sections by their place along the spine
set section_items {}
foreach iterm $::spine_kept {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set section [expr {min($sections - 1, max(0, int(($x - $spine_left) * $sections / $spine_width)))}]
  dict lappend section_items $section [list $iterm $x $y]
}

# Drive the spine from one root buffer at its middle, so that the port's net
# keeps two loads, this root and the slices' tree. With the chains on the
# port's net the slice pins came 126 ps later.
set rule [$::spine_block findNonDefaultRule CTS_NDR_0]
set root_net [spine_buffer clock_spine_root $spine_chain_master [list $middle_x $spine_y] $spine_port_net]
if {$rule ne "NULL"} {
  $root_net setNonDefaultRule $rule
}

# Give each section with loads its chain from the middle, its chain buffers
# spread out towards the section so that no two sit on one place, then one
# buffer for each group of nearby gates and one for each group of nearby
# leaves, so that the gate balance delays the leaves group by group
set stages $::env(CLOCK_SPINE_STAGES)
set counts {}
set groups_added 0
foreach section [lsort -integer [dict keys $section_items]] {
  set tap_x [expr {$spine_left + ($section * 2 + 1) * $spine_width / (2 * $sections)}]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$middle_x + ($tap_x - $middle_x) * $stage / $stages}]
    set net [spine_buffer clock_spine_${section}_$stage $spine_chain_master [list $x $spine_y] $net]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
  }
  set gates {}
  set leaves {}
  foreach item [dict get $section_items $section] {
    if {[spine_kind [[lindex $item 0] getInst]] eq "gate"} {
      lappend gates $item
    } else {
      lappend leaves $item
    }
  }
  set groups {}
  foreach kind [list $gates $leaves] {
    if {[llength $kind] > 0} {
      lappend groups {*}[spine_split $kind $::env(CLOCK_SPINE_FANOUT)]
    }
  }
  set index 0
  foreach group $groups {
    set output [spine_buffer clock_spine_${section}_group_$index $spine_group_master [spine_centre $group] $net]
    foreach item $group {
      [lindex $item 0] connect $output
    }
    incr index
    incr groups_added
  }
  lappend counts "$section:[llength [dict get $section_items $section]]/[llength $groups]"
}
puts [format "Clock spine: spine at y %.2f um, %d group buffers, loads and groups by section %s" \
  [expr {$spine_y / double($spine_dbu)}] $groups_added [join $counts " "]]
