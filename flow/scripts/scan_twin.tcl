# Scan twins of plain flops

# The SDFH of the same drive and Vt as a DFFHQN, or nothing for other cells and
# for flops that match SCAN_EXCLUDE (synchronizer stages).
proc scan_twin {inst} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    return ""
  }
  if {[info exists ::env(SCAN_EXCLUDE)]} {
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        return ""
      }
    }
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 901 "no scan twin for [$inst getName]"
  }
  return $master
}
