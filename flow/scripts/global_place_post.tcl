# After global placement

set here [file dirname [file normalize [info script]]]
source $here/scan_stitch.tcl
source $here/leave_blockages.tcl
source $here/connect_supplies.tcl
