# Standard-cell power of one level from a VCD

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(POWER_LIBS) {
  read_liberty $file
}

# Read the database, or the netlist over the LEF views
set design $::env(POWER_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach file $::env(POWER_LEFS) {
    read_lef $file
  }
  read_verilog $design
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# Load the parasitics the stage has
switch $::env(POWER_PARASITICS) {
  spef {
    read_spef $::env(POWER_SPEF)
  }
  placement {
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
    if {$unplaced > 0} {
      error "power: $unplaced instances are not placed, so no parasitics can be estimated"
    }
    source $::env(POWER_RC)
    estimate_parasitics -placement
  }
}
puts "power: parasitics $::env(POWER_PARASITICS)"

# Annotate the window's activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Sum the standard cells, the macros apart
set macros $::env(POWER_MACROS)
set scene [sta::cmd_scene]
set cells 0
set macro_count 0
set macro_total 0.0
set sums {0.0 0.0 0.0 0.0}
foreach cell [get_lib_cells */*] {
  set library([get_name $cell]) 1
}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![info exists library($master)]} {
    continue
  }
  set power [sta::instance_power $inst $scene]
  if {$master in $macros} {
    incr macro_count
    set macro_total [expr {$macro_total + [lindex $power 3]}]
    continue
  }
  incr cells
  set sums [lmap sum $sums value [lrange $power 0 3] {expr {$sum + $value}}]
}
puts "power: standard cells $cells internal [lindex $sums 0] switching [lindex $sums 1] leakage [lindex $sums 2] total [lindex $sums 3]"
puts "power: macros $macro_count total $macro_total"
report_power
