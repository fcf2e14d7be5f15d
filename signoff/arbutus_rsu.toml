# arbutus_rsu: the top level as built by flow/arbutus_rsu

include = "signoff/arbutus_rsu.limits.toml"
design = "design.json"

# The layout is the routed top after its repair rounds (make repair-top).
# -D variant=base reads the routed top before it, and -D views=FOLDER reads
# the slice's views from another folder.
[vars]
variant = "final"
views = "build/flow/views"

[files]
synth = "build/flow/results/asap7/arbutus_rsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/arbutus_rsu/$variant/6_final.odb"
gds = "build/flow/results/asap7/arbutus_rsu/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/arbutus_rsu/arbutus_rsu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arbutus_rsu/arbutus_rsu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The top is laid out with the slice's routing abstract, whose obstruction
# ends at M5 (flow/scripts/write_views.tcl); the top closes M6 over each
# slice with obstructions of its own (flow/arbutus_rsu/keepouts.tcl), and
# the merged GDS carries the slice's own M6.
[[macro]]
name = "rsu_slice"
lef = "$views/rsu_slice_route.lef"
gds = "build/flow/results/asap7/rsu_slice/final/6_final.gds"
lib = { slow = "$views/rsu_slice_slow.lib", fast = "$views/rsu_slice_fast.lib", typical = "$views/rsu_slice_typical.lib" }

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

# Only CONTROL (bits 2:0) and ERROR (write 1 to clear, bits 1:0) take
# writes. Bits not listed in the register map ignore writes.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map has no writable bit above bit 2; bits not listed ignore writes"

# Register port crossings. CONTROL is quasi-static, and each read or ERROR
# clear is a four-phase handshake whose request and acknowledge pass through
# two-flop synchronizers. The selected register, the clear mask and the held
# read value stay in their registers for the whole handshake, and the far
# side loads them only after its synchronized request or acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control", "u_regs.request", "u_status.acknowledge"]
reason = "two-flop synchronizers (rsu_sync) for CONTROL and the read and clear handshake"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.rst_sync_n"]
reason = "the synchronized core reset reaches the register port only through its own synchronizer, for STATUS and the in-reset answer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_select"]
to = ["u_status.hold"]
reason = "read select, held for the whole handshake and used after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_clear"]
to = ["u_status.error"]
reason = "ERROR clear mask, held for the whole handshake and used after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold"]
to = ["u_regs.cfg_rdata"]
reason = "read value, held for the whole handshake and loaded into cfg_rdata after the synchronized acknowledge"


# Scan flops are swapped in after synthesis and the chains are stitched by
# location after global placement; scan_en is unused in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
