# arbutus_rsu floorplan

set here [file dirname [file normalize [info script]]]

# Find the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsu_slice"} {
    regexp {g_slice\\?\[([0-9]+)} [$inst getName] -> index
    set slice($index) $inst
  }
}
if {[lsort -integer [array names slice]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 930 "expected slices 0 to 7, found [lsort [array names slice]]"
}
set master [$slice(0) getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Columns sit on a whole number of M7 strap pitches, which are whole 0.192 um
# steps, so that every column meets the top's M5 and M7 tracks and its supply
# straps alike.
set grid 0.192
set strap_pitch $::env(STRAP_PITCH)
set pitch [expr {ceil(($slice_width + $::env(SLICE_CHANNEL)) / $strap_pitch) * $strap_pitch}]
if {$pitch - $slice_width > 12.0} {
  utl::error FLW 931 "channel of [expr {$pitch - $slice_width}] um exceeds 12 um"
}

set margin_x $strap_pitch
set margin_y 2.16
set die_width [expr {2 * $margin_x + 3 * $pitch + $slice_width}]

# Make the die about 2:1, with the spine taking what the two rows leave
set spine [expr {max($::env(SPINE_MIN_HEIGHT), $die_width / 2.0 - 2 * $slice_height - 2 * $margin_y)}]
set spine [expr {ceil($spine / 0.27) * 0.27}]
set die_height [expr {2 * $margin_y + 2 * $slice_height + $spine}]
set core_ux [expr {floor(($die_width - 1.08) / 0.054) * 0.054}]
set core_uy [expr {1.08 + floor(($die_height - 2.16) / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 $core_ux $core_uy] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "Floorplan: die %.3f x %.3f um (%.2f:1), column pitch %.3f um, spine %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $pitch $spine]

# Slices 0 to 3 below the spine, 4 to 7 above it mirrored, pins to the spine
set spine_bottom [expr {$margin_y + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
foreach index [lsort -integer [array names slice]] {
  set x [expr {$margin_x + ($index % 4) * $pitch}]
  if {$index < 4} {
    set y $margin_y
    set orientation R0
  } else {
    set y $spine_top
    set orientation MX
  }
  set name [$slice($index) getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $slice($index) setPlacementStatus FIRM
  set box [$slice($index) getBBox]
  puts [format "Floorplan: %s at %.3f %.3f %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# Place a group of pins in order along one edge, centred on a point; the
# edge lies at the given height (north, south) or abscissa (west)
proc place_edge {pins layer edge edge_at centre step} {
  set offset [expr {$centre - ([llength $pins] - 1) * $step / 2.0}]
  set offset [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
  set size [expr {$layer eq "M5" ? {0.024 0.144} : {0.144 0.024}}]
  foreach pin $pins {
    switch $edge {
      north - south { set location [list $offset $edge_at] }
      west { set location [list $edge_at $offset] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

# List a bus's bits in ascending order
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Job and result links on the north edge, in three groups of 108. The side
# groups stand over the middle of the two middle north slices, so that their
# nets cross the slices on M7 to the spine, and the middle group stands over
# the middle channel. The global router takes the channels first wherever a
# pin is near one, and the channels' M3 gave these nets up to 301 ps of slew
# (F18). The handshake pins stand in the middle group, nearest the intake and
# the clock gates that they enable (run T9); moving the tag and result pins
# there as well left the intake's clock-gate enable 221.5 ps short after the
# clock tree (run T11). Each group stays within the middle half of the edge.
set job [bits job_data 256]
set north [concat [lrange $job 0 107] \
  job_valid job_ready res_valid res_ready [lrange $job 108 211] \
  [lrange $job 212 255] [bits res_data 64]]
set group_size 108
set north_step 0.144
set centres [list [expr {$margin_x + $pitch + $slice_width / 2.0}] \
  [expr {$margin_x + 2 * $pitch - ($pitch - $slice_width) / 2.0}] \
  [expr {$margin_x + 2 * $pitch + $slice_width / 2.0}]]
foreach group {0 1 2} {
  set pins [lrange $north [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set half [expr {([llength $pins] - 1) * $north_step / 2.0}]
  set centre [lindex $centres $group]
  set centre [expr {min(max($centre, $die_width / 4.0 + $half + 0.1), 3.0 * $die_width / 4.0 - $half - 0.1)}]
  place_edge $pins M5 north $die_height $centre $north_step
}

# Fill link on the west edge at the spine's height
set west [concat fill_valid [bits fill_addr 11] [bits fill_data 256] fill_ready]
place_edge $west M4 west 0 [expr {($spine_bottom + $spine_top) / 2}] 0.144

# Register port, test, clocks and resets on the south edge near the centre
set south [concat cfg_req cfg_write [bits cfg_addr 8] [bits cfg_wdata 32] cfg_ack [bits cfg_rdata 32] \
  clk_cfg rst_cfg_n clk_core rst_core_n test_mode scan_en [bits scan_in 9] [bits scan_out 9]]
place_edge $south M5 south 0 [expr {$die_width / 2}] $grid

set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
    incr placed
  }
}
if {$placed != [llength [concat $north $west $south]]} {
  utl::error FLW 932 "$placed pins placed, [llength [concat $north $west $south]] listed"
}
puts "Floorplan: [llength $north] pins north, [llength $west] west, [llength $south] south"

# Swap in the scan flops
source $here/../scripts/scan_swap.tcl
