# Flat timing of arbutus_rsu

# Read the corner's libraries
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}

# Link the top over the slice netlist
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design arbutus_rsu
set slices [get_cells -filter "ref_name == rsu_slice"]
puts "Flat: [llength $slices] slices, [sta::network_leaf_instance_count] leaf instances"
puts "result slices [llength $slices]"

# Constrain the mode before the parasitics are read, because a load set after
# them is timed wrongly until they are read again. Both levels have their
# tree, so the ports count from the built tree.
#
# The top's sign-off run writes its constraints out with every port budget
# counted from a register of the top near the mean arrival, at each corner.
# Read in this session, the top's SDC would count them from the mean of
# every register of the hierarchy, slices included, before any parasitics are
# read, which moved job_data[50]'s hold by 11.7 ps on F18. The written
# constraints are in ns.
set ::clock_tree_built 1
if {$::env(FLAT_SDC_EFFECTIVE)} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $::env(FLAT_SDC)
  set_cmd_units -time ps -capacitance fF -resistance kohm
} else {
  read_sdc $::env(FLAT_SDC)
}
puts "Flat: constraints from $::env(FLAT_SDC)"
set_propagated_clock [all_clocks]

# Derate the SRAMs 10% each way as the slice's constraints do, since they have
# one view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Read the parasitics, the slices by instance
puts "Flat: begin parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
puts "Flat: end parasitics"

# Name the reports
set reports $::env(FLAT_REPORTS)
set stem $::env(FLAT_MODE)_$::env(FLAT_CORNER)
file mkdir $reports

# Count the drivers left without parasitics. A driver whose net reaches no
# load (the tree's dummy loads) has nothing to extract and is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $reports/${stem}_annotation.rpt w]
puts $file $annotation
close $file
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (\w+)} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set net NULL
  if {$pin ne "NULL"} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  }
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [sta::net_load_pins $net]]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "result annotation_missing [llength $loaded]"
puts "result annotation_partial $partial"
puts "result annotation_unloaded $unloaded"
foreach name [lrange $loaded 0 19] {
  puts "Flat: no parasitics on $name"
}

if {$::env(FLAT_TIMING)} {
  # Check the constraints
  sta::redirect_string_begin
  check_setup -verbose
  set setup_report [sta::redirect_string_end]
  set file [open $reports/${stem}_check_setup.rpt w]
  puts $file $setup_report
  close $file
  set unconstrained 0
  if {[string match -nocase *unconstrained* $setup_report]
      && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_report -> unconstrained]} {
    set unconstrained unread
  }
  puts "result unconstrained $unconstrained"
  foreach line [lrange [split [string trim $setup_report] "\n"] 0 9] {
    puts "Flat: $line"
  }

  # Report slack and the worst paths
  puts "result setup_wns [format %.2f [worst_slack -max]]"
  puts "result setup_tns [format %.2f [total_negative_slack -max]]"
  puts "result hold_wns [format %.2f [worst_slack -min]]"
  puts "result hold_tns [format %.2f [total_negative_slack -min]]"
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} \
      -digits 2 > $reports/${stem}_${check}_worst.rpt
    report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end \
      -digits 2 > $reports/${stem}_${check}_ends.rpt
  }

  # Sort the worst paths by level, so that the slices' own paths can be
  # compared with their standalone runs
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set start_pin [[[$path_end path] start_path] pin]
      set places {}
      foreach pin [list $start_pin $end_pin] {
        if {[regexp {^g_slice\[(\d+)\]\.u_slice/} [get_full_name $pin] -> index]} {
          lappend places slice$index
        } else {
          lappend places top
        }
      }
      lassign $places from to
      if {$from eq $to && $from ne "top"} {
        set kind slice
      } elseif {$from eq "top" && $to eq "top"} {
        set kind top
      } else {
        set kind crossing
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
      }
    }
    dict for {kind found} $worst {
      lassign $found slack from to
      puts "result ${check}_wns_$kind [format %.2f $slack]"
      puts "Flat: worst $check $kind [format %.2f $slack] ps from $from to $to"
    }
  }
}

if {$::env(FLAT_CLOCK)} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}
puts "Flat: done"
