# Before the clock tree

# Take the clock pins of the SRAMs (in a slice) and of the slices (in the
# top) off the net, so that the tree builder does not put them on a macro
# tree of its own. They are hung on the built tree after it.
set ::detached_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(CLOCK_DETACH_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm $::env(CLOCK_DETACH_PIN)]
  lappend ::detached_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
  puts "Clock: [$inst getName] detached for the tree"
}

# Copy the clock gates out to their registers
if {[info exists ::env(CLOCK_GATE_FANOUT)]} {
  source [file join [file dirname [info script]] clock_gate_clone.tcl]
}
