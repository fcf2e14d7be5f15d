# Before global routing

# Read the constraints afresh, so that a change to them since the clock tree
# reaches the repair after global routing
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Take the margins of the repairs after global routing from the design's
# own settings for this stage, where it has them
foreach name {SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN} {
  if {[info exists ::env(GRT_$name)]} {
    set ::env($name) $::env(GRT_$name)
  }
}

# Repair setup only. On T15b the hold repair after global routing stayed at
# -16.8 ps on one scan input (u_dispatch/g_bus[7].data[11]/SI) from its 20th
# pass to its 250th, each pass adding a buffer and legalizing the whole
# design again, for more than an hour, and repair_timing's -max_iterations
# did not bound it. Hold is repaired at the tree stage on the placement
# estimate and after routing (make repair-top) on extracted wires.
if {[info exists ::env(GRT_REPAIR_HOLD)] && !$::env(GRT_REPAIR_HOLD) && [info procs ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_flow -setup {*}$args
  }
}
