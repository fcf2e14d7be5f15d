# Scan flop swap

source [file join [file dirname [file normalize [info script]]] scan_twin.tcl]

# Replace every DFFHQN by its SDFH twin under the same name and tie its scan
# enable to scan_en. SDFH has QN only, like DFFHQN, so the function is kept.
# The masters' pins differ, so each flop is created anew.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
      puts "Scan: [$inst getName] stays a [[$inst getMaster] getName]"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: swapped $swapped flops, $plain stay plain"
