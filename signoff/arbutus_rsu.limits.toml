# arbutus_rsu: the top level, with eight hardened rsu_slice partitions.
# Figures are the specification's.

kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 16,000 cells; the bar is twice that.
cells = 32000

[limits]
# The 3% static drop is shared: 1% in the top, 2% inside each slice.
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks: the first entry that matches binds.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.98

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode, as a share of the clk_core period.
[[timing.port]]
name = ["job_valid", "job_data", "job_ready"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["res_valid", "res_data", "res_ready"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["fill_valid", "fill_addr", "fill_data", "fill_ready"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports in functional mode, where only the chain's last flops drive them.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift at 100 MHz: tester timing on every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode. fill_ready runs across the core to L1.
[[timing.port]]
name = ["fill_ready"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run: at least 90% of the lanes' peak,
# 8000 * MULS / 12 tests per thousand cycles.
[[goal]]
figure = "lane_utilization"
value = "bench_tests_per_kcycle * 12 / (8000 * bench_multipliers)"
min = 0.9

# Outline fixed at RTL freeze: 647.424 x 323.730 um (2.00:1), from the slices
# at 52% utilization and 3.84 um channels.
[[goal]]
figure = "die_area_um2"
min = 209500
max = 209600
