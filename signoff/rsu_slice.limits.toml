# rsu_slice: the hardened slice partition, one master placed eight times.
# Figures are the specification's. Port budgets of the partition follow the
# top's timing and stand in the project's own configuration.

kind = "block"
kit = "asap7"

# Planned size is about 26,000 cells with the two SRAMs; the bar is twice that.
cells = 52000

[limits]
# The 3% static drop is shared: 2% inside the slice, 1% in the top.
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each SRAM is taken at 4 mW for power and static drop.
macro_mw.fakeram_256x128 = 4.0

# Clocks: the first entry that matches binds.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.98

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]
