`verilator_config

// Trace the unit, not the bench. With the bench's own variables traced, the
// simulator (5.046) stops with an internal error in V3Localize on the top
// netlist.
tracing_off -scope "arbutus_rsu_tb" -levels 1
tracing_off -scope "arbutus_rsu_tb.rules"
tracing_off -scope "arbutus_rsu_tb.main*"
tracing_off -scope "power_dump"
