# Partition views

# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output. The constraints come without a driving cell,
# which write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
source $::env(LAYER_PARASITICS_FILE)

# Time the block as placed, with its tree once it has one
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Drive the clock pin with the transition that the top's tree gives it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set_input_transition $::env(VIEW_CLOCK_TRANSITION) $clock_ports

# Write a model at each input transition. write_timing_model gives a check
# at an input as one number, taken at the transition that the session sets,
# and the top's nets reach the slices' inputs with 15 to 270 ps (F18 at SS),
# which moved a path through the slice's input buffers by 27 ps at 82 ps.
set name $::env(DESIGN_NAME)_$corner
set work $::env(VIEW_DIR)/$name
file mkdir $work
set slews $::env(VIEW_INPUT_TRANSITIONS)
set data_inputs [all_inputs -no_clocks]
set models {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set model $work/transition_$slew.lib
  write_timing_model -library_name $name $model
  lappend models $model
}

# Measure what the on-chip variation adds to each check at an input, which
# write_timing_model leaves out: the check computed with the constraints'
# derates, less the check computed without them. The input's own arrival is
# taken out, since the port budgets count from a register of the slice whose
# arrival moves with the derates too.
proc view_checks {ports} {
  set checks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side sign} {setup max 1 hold min -1} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set path_end [lindex $ends 0]
        set start [[[$path_end path] start_path] arrival]
        dict set checks $name $check $edge [expr {[$path_end slack] + $sign * $start}]
      }
    }
  }
  return $checks
}
set_input_transition [lindex $slews 0] $data_inputs
set derated [view_checks $data_inputs]
unset_timing_derate
set nominal [view_checks $data_inputs]
set added {}
dict for {port checks} $nominal {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      dict set added $port $check $edge \
        [sta::time_sta_ui [expr {$value - [dict get $derated $port $check $edge]}]]
    }
  }
}

# Read a model's lines and the same lines with every number masked
proc view_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set masked {}
  foreach line $lines {
    lappend masked [regsub -all {[-+]?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} $line #]
  }
  return [list $lines $masked]
}

# Join the models into one, each check a table over the input transition
# with the variation added
lassign [view_lines [lindex $models 0]] lines masked
set others {}
foreach model [lrange $models 1 end] {
  lassign [view_lines $model] other_lines other_masked
  if {$other_masked ne $masked} {
    utl::error FLW 960 "the models of $name differ in more than their figures: [file tail $model]"
  }
  lappend others $other_lines
}
set template "view_input_transition"
set index [join [lmap slew $slews {format %.5f $slew}] ", "]
set output {}
set pin ""
set check ""
set edge ""
set tables 0
set template_written 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {!$template_written && [regexp {^\s*lu_table_template\(} $line]} {
    lappend output "  lu_table_template($template) \{" \
      "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set line "$indent${edge}_constraint($template) \{"
  } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set extra 0.0
    if {[dict exists $added $pin $check $edge]} {
      set extra [dict get $added $pin $check $edge]
    }
    set values [list [format %.5f [expr {$value + $extra}]]]
    foreach other $others {
      regexp {values\("([^"]+)"\)} [lindex $other $number] -> other_value
      lappend values [format %.5f [expr {$other_value + $extra}]]
    }
    set line "${indent}values(\"[join $values {, }]\");"
    set edge ""
    incr tables
  }
  lappend output $line
}
if {!$template_written || $tables == 0} {
  utl::error FLW 961 "no check tables written for $name"
}
file mkdir $::env(VIEW_DIR)
set handle [open $::env(VIEW_DIR)/$name.lib w]
puts $handle [join $output "\n"]
close $handle
set largest 0.0
dict for {port checks} $added {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      set largest [expr {max($largest, $value)}]
    }
  }
}
puts [format "Views: %s.lib from %s, %d checks over %d input transitions, variation adds up to %.1f ps" \
  $name [file tail $::env(VIEW_DB)] $tables [llength $slews] $largest]
# End with exit, since openroad -exit fails a script on a top-level return
if {$corner ne "slow"} {
  exit
}
set abstract $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "Views: $::env(DESIGN_NAME).lef"

# The routing copy serves only the top's own flow
if {!$::env(VIEW_ROUTE_COPY)} {
  exit
}

# Give the top a copy of the abstract whose obstruction ends at M5. The
# global router also takes most of the layer above a block's highest
# obstruction, all of it when that is the top's last layer, so M6 in the
# obstruction closed M7 over every slice. The top closes M6 over the slices
# with obstructions of its own (flow/arbutus_rsu/keepouts.tcl).
set handle [open $abstract]
set lines [split [read $handle] "\n"]
close $handle
set copy {}
set inside 0
set dropping 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set dropping 0
  } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set dropping [expr {$layer eq "M6"}]
    incr dropped $dropping
  }
  if {!$dropping} {
    lappend copy $line
  }
}
if {$dropped != 1} {
  utl::error FLW 962 "expected one M6 obstruction in [file tail $abstract], found $dropped"
}
set handle [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_route.lef w]
puts -nonewline $handle [join $copy "\n"]
close $handle
puts "Views: $::env(DESIGN_NAME)_route.lef, the obstruction up to M5"
