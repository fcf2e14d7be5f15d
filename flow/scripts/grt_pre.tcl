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
