# Before global routing

# Read the constraints afresh, so that a change to them since the clock tree
# reaches the repair after global routing
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Aim the repairs after global routing further inside the limits where the
# design sets its own margins for this stage
foreach name {SETUP_SLACK_MARGIN SLEW_MARGIN} {
  if {[info exists ::env(GRT_$name)]} {
    set ::env($name) $::env(GRT_$name)
  }
}
