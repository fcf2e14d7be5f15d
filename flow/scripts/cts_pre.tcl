# Before the clock tree

# Take the SRAM clock pins off the net, so that the tree builder does not put
# them on a macro tree of their own, clocked apart from their registers.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
  puts "Clock: [$inst getName] detached for the tree"
}
