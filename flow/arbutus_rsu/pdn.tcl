# arbutus_rsu power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the column pitch from the placed slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsu_slice"} {
    lappend columns [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set columns [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

# M7 straps on a pitch that divides the column pitch, so that every slice
# sees its V6 feed points at the same places
set strap_pitch $::env(STRAP_PITCH)
if {abs($column_pitch / $strap_pitch - round($column_pitch / $strap_pitch)) > 1e-6} {
  utl::error FLW 940 "column pitch $column_pitch is no multiple of the strap pitch $strap_pitch"
}
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod([lindex $columns 0] + $strap_pitch / 4.0 - $core_x, $strap_pitch)}]
puts [format "Power: M7 straps every %.3f um, %d to a column" $strap_pitch [expr {round($column_pitch / $strap_pitch)}]]

# Spine grid: rails, M5 and M6 straps, and the M7 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2.0 - 0.544}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants V6 cuts 45 nm apart, where pdngen would put them at 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slices: their M6 supply pins take V6 wherever an M7 strap crosses. The
# halo ends the spine's M5 straps short of the slices' pin edges. Ended 0.15 um
# from the north slices, a strap left no room for the M5 wire to a pin beside
# its track, and detailed routing kept 150 spacing errors and shorts there
# (run T10).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rsu_slice \
  -orient {R0 MX} -halo {0 1 0 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
