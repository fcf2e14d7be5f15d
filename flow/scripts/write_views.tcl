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

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Views: $::env(DESIGN_NAME)_$corner.lib from [file tail $::env(VIEW_DB)]"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: $::env(DESIGN_NAME).lef"
}
