# Instance outlines of a placed database

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then every instance by kind
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[string match "fakeram*" [$master getName]] ? "sram" : "block"}]
  } elseif {[$master getType] == "CORE_WELLTAP" || [$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "wrote $::env(PICTURE_BOXES)"
