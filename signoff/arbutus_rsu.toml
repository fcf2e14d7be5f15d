# arbutus_rsu: the top level as built by flow/arbutus_rsu

include = "signoff/arbutus_rsu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/arbutus_rsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/arbutus_rsu/base/6_final.odb"
gds = "build/flow/results/asap7/arbutus_rsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/arbutus_rsu/arbutus_rsu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arbutus_rsu/arbutus_rsu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rsu_slice"
lef = "build/flow/views/rsu_slice.lef"
gds = "build/flow/results/asap7/rsu_slice/base/6_final.gds"
lib = { slow = "build/flow/views/rsu_slice_slow.lib", fast = "build/flow/views/rsu_slice_fast.lib", typical = "build/flow/views/rsu_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through each domain's reset synchronizer"

# In shift the synchronized resets are held by the chains like any other flop
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan shift holds both resets released; the chains never cross a clock"

# Scan flops are swapped in after synthesis and the chains are stitched by
# location after global placement; scan_en is unused in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
