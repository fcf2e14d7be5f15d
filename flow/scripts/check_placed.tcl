# Placement gate

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply. Run per mode by CHECK_MODE and
# CHECK_SDC on the database CHECK_DB, with the flow's libraries.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(CHECK_MODE)
set failures {}

# Read the mode's constraints and keep every message they raise
if {[catch {tee -quiet -variable messages [list read_sdc $::env(CHECK_SDC)]} error]} {
  puts $messages
  utl::error FLW 921 "$::env(CHECK_SDC) does not read: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA} $line]} {
    lappend failures "sdc: $line"
  }
}
puts "Check $mode: read [file tail $::env(CHECK_SDC)]"

# Every endpoint is timed in the mode that the flow closes
if {$mode eq "func"} {
  estimate_parasitics -placement
  tee -quiet -variable messages {check_setup -verbose}

  # Asynchronous inputs (ASYNC_INPUTS) are bounded by set_max_delay alone and
  # carry no input delay; check_setup lists them, so leave them out here.
  set asynchronous [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
  set listing ""
  foreach line [split [string trim $messages] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {input ports missing set_input_delay} $line]} {
      set listing $line
      continue
    }
    if {$listing ne "" && [regexp {^\S+$} $line]} {
      if {$line ni $asynchronous} {
        lappend failures "timing: $line has no input delay"
      }
      continue
    }
    set listing ""
    lappend failures "timing: $line"
  }
  puts "Check $mode: check_setup"
}

# Macros lie placed, inside the core, on the grid, apart and upright or mirrored
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}
puts "Check $mode: [expr {[llength $boxes] / 2}] macros"

# Every supply pin sits on a supply net that reaches the block's pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply: [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}
puts "Check $mode: supplies"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "[llength $failures] placement checks failed in $mode"
}
puts "Check $mode: passed"
