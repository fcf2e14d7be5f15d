# Before global routing

# Read the constraints afresh, so that a change to them since the clock tree
# reaches the repair after global routing
set ::clock_tree_built 1
source $::env(FUNC_SDC)
