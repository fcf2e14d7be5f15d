# Detailed route of a repair round

# Resume from the round's placed database when run alone (ECO_RESUME=1), so
# that a round stopped in detailed routing does not repeat its repair. The
# constraints are those that the round evaluated on its start database, since
# their port delays count from the clock arrival that it measured.
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  read_sdc $::env(RESULTS_DIR)/5_4_eco_start.sdc
  set report [open $::env(REPORTS_DIR)/eco_round.rpt a]
  puts $report "resumed from 5_4_eco_placed.odb"
  flush $report
}

# Route, then fill and connect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco_open.odb
  utl::error FLW 937 "the round left nets without wires (database in 5_4_eco_open.odb)"
}
filler_placement $::env(FILL_CELLS)
global_connect
puts $report "end: routed, timing in the final report"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
