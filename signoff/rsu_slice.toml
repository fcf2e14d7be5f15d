# rsu_slice: the hardened slice as built by flow/rsu_slice

include = "signoff/rsu_slice.limits.toml"
design = "designs/rsu_slice.json"

# The layout is the routed slice after its repair round (make repair-slice).
# -D variant=base reads the routed slice before it.
[vars]
variant = "final"

[files]
synth = "build/flow/results/asap7/rsu_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rsu_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/rsu_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rsu_slice/rsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsu_slice/rsu_slice_shift.sdc"]

# Every port is registered in the slice and in the spine. The spine takes 60%
# of the cycle for its register, its bus and the fan-out to eight slices; the
# slice keeps the rest for the wire to its edge registers.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Scan shift at 100 MHz, driven from the spine's chain and the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

# Scan flops are swapped in after synthesis and the chain is stitched by
# location after global placement; scan_en is unused in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# The slice is fed only where the top's M7 straps cross its M6 supply pins
# (V6 cuts, every 6.144 um across and 5.4 um up), so that the M6 between two
# straps counts in the slice's share of the drop. flow/scripts/slice_feeds.py
# lists them from the top's grid.
[power]
sources.VDD = [["M6", 4.608, 3.057], ["M6", 4.608, 8.457], ["M6", 4.608, 13.857], ["M6", 4.608, 19.257], ["M6", 4.608, 24.657], ["M6", 4.608, 30.057], ["M6", 4.608, 35.457], ["M6", 4.608, 40.857], ["M6", 4.608, 46.257], ["M6", 4.608, 51.657], ["M6", 4.608, 57.057], ["M6", 4.608, 62.457], ["M6", 4.608, 67.857], ["M6", 4.608, 73.257], ["M6", 4.608, 78.657], ["M6", 4.608, 84.057], ["M6", 4.608, 89.457], ["M6", 4.608, 94.857], ["M6", 4.608, 100.257], ["M6", 4.608, 105.657], ["M6", 4.608, 111.057], ["M6", 4.608, 116.457], ["M6", 4.608, 121.857], ["M6", 4.608, 127.257], ["M6", 4.608, 132.657], ["M6", 10.752, 3.057], ["M6", 10.752, 8.457], ["M6", 10.752, 13.857], ["M6", 10.752, 19.257], ["M6", 10.752, 24.657], ["M6", 10.752, 30.057], ["M6", 10.752, 35.457], ["M6", 10.752, 40.857], ["M6", 10.752, 46.257], ["M6", 10.752, 51.657], ["M6", 10.752, 57.057], ["M6", 10.752, 62.457], ["M6", 10.752, 67.857], ["M6", 10.752, 73.257], ["M6", 10.752, 78.657], ["M6", 10.752, 84.057], ["M6", 10.752, 89.457], ["M6", 10.752, 94.857], ["M6", 10.752, 100.257], ["M6", 10.752, 105.657], ["M6", 10.752, 111.057], ["M6", 10.752, 116.457], ["M6", 10.752, 121.857], ["M6", 10.752, 127.257], ["M6", 10.752, 132.657], ["M6", 16.896, 3.057], ["M6", 16.896, 8.457], ["M6", 16.896, 13.857], ["M6", 16.896, 19.257], ["M6", 16.896, 24.657], ["M6", 16.896, 30.057], ["M6", 16.896, 35.457], ["M6", 16.896, 40.857], ["M6", 16.896, 46.257], ["M6", 16.896, 51.657], ["M6", 16.896, 57.057], ["M6", 16.896, 62.457], ["M6", 16.896, 67.857], ["M6", 16.896, 73.257], ["M6", 16.896, 78.657], ["M6", 16.896, 84.057], ["M6", 16.896, 89.457], ["M6", 16.896, 94.857], ["M6", 16.896, 100.257], ["M6", 16.896, 105.657], ["M6", 16.896, 111.057], ["M6", 16.896, 116.457], ["M6", 16.896, 121.857], ["M6", 16.896, 127.257], ["M6", 16.896, 132.657], ["M6", 23.040, 3.057], ["M6", 23.040, 8.457], ["M6", 23.040, 13.857], ["M6", 23.040, 19.257], ["M6", 23.040, 24.657], ["M6", 23.040, 30.057], ["M6", 23.040, 35.457], ["M6", 23.040, 40.857], ["M6", 23.040, 46.257], ["M6", 23.040, 51.657], ["M6", 23.040, 57.057], ["M6", 23.040, 62.457], ["M6", 23.040, 67.857], ["M6", 23.040, 73.257], ["M6", 23.040, 78.657], ["M6", 23.040, 84.057], ["M6", 23.040, 89.457], ["M6", 23.040, 94.857], ["M6", 23.040, 100.257], ["M6", 23.040, 105.657], ["M6", 23.040, 111.057], ["M6", 23.040, 116.457], ["M6", 23.040, 121.857], ["M6", 23.040, 127.257], ["M6", 23.040, 132.657], ["M6", 29.184, 3.057], ["M6", 29.184, 8.457], ["M6", 29.184, 13.857], ["M6", 29.184, 19.257], ["M6", 29.184, 24.657], ["M6", 29.184, 30.057], ["M6", 29.184, 35.457], ["M6", 29.184, 40.857], ["M6", 29.184, 46.257], ["M6", 29.184, 51.657], ["M6", 29.184, 57.057], ["M6", 29.184, 62.457], ["M6", 29.184, 67.857], ["M6", 29.184, 73.257], ["M6", 29.184, 78.657], ["M6", 29.184, 84.057], ["M6", 29.184, 89.457], ["M6", 29.184, 94.857], ["M6", 29.184, 100.257], ["M6", 29.184, 105.657], ["M6", 29.184, 111.057], ["M6", 29.184, 116.457], ["M6", 29.184, 121.857], ["M6", 29.184, 127.257], ["M6", 29.184, 132.657], ["M6", 35.328, 3.057], ["M6", 35.328, 8.457], ["M6", 35.328, 13.857], ["M6", 35.328, 19.257], ["M6", 35.328, 24.657], ["M6", 35.328, 30.057], ["M6", 35.328, 35.457], ["M6", 35.328, 40.857], ["M6", 35.328, 46.257], ["M6", 35.328, 51.657], ["M6", 35.328, 57.057], ["M6", 35.328, 62.457], ["M6", 35.328, 67.857], ["M6", 35.328, 73.257], ["M6", 35.328, 78.657], ["M6", 35.328, 84.057], ["M6", 35.328, 89.457], ["M6", 35.328, 94.857], ["M6", 35.328, 100.257], ["M6", 35.328, 105.657], ["M6", 35.328, 111.057], ["M6", 35.328, 116.457], ["M6", 35.328, 121.857], ["M6", 35.328, 127.257], ["M6", 35.328, 132.657], ["M6", 41.472, 3.057], ["M6", 41.472, 8.457], ["M6", 41.472, 13.857], ["M6", 41.472, 19.257], ["M6", 41.472, 24.657], ["M6", 41.472, 30.057], ["M6", 41.472, 35.457], ["M6", 41.472, 40.857], ["M6", 41.472, 46.257], ["M6", 41.472, 51.657], ["M6", 41.472, 57.057], ["M6", 41.472, 62.457], ["M6", 41.472, 67.857], ["M6", 41.472, 73.257], ["M6", 41.472, 78.657], ["M6", 41.472, 84.057], ["M6", 41.472, 89.457], ["M6", 41.472, 94.857], ["M6", 41.472, 100.257], ["M6", 41.472, 105.657], ["M6", 41.472, 111.057], ["M6", 41.472, 116.457], ["M6", 41.472, 121.857], ["M6", 41.472, 127.257], ["M6", 41.472, 132.657], ["M6", 47.616, 3.057], ["M6", 47.616, 8.457], ["M6", 47.616, 13.857], ["M6", 47.616, 19.257], ["M6", 47.616, 24.657], ["M6", 47.616, 30.057], ["M6", 47.616, 35.457], ["M6", 47.616, 40.857], ["M6", 47.616, 46.257], ["M6", 47.616, 51.657], ["M6", 47.616, 57.057], ["M6", 47.616, 62.457], ["M6", 47.616, 67.857], ["M6", 47.616, 73.257], ["M6", 47.616, 78.657], ["M6", 47.616, 84.057], ["M6", 47.616, 89.457], ["M6", 47.616, 94.857], ["M6", 47.616, 100.257], ["M6", 47.616, 105.657], ["M6", 47.616, 111.057], ["M6", 47.616, 116.457], ["M6", 47.616, 121.857], ["M6", 47.616, 127.257], ["M6", 47.616, 132.657], ["M6", 53.760, 3.057], ["M6", 53.760, 8.457], ["M6", 53.760, 13.857], ["M6", 53.760, 19.257], ["M6", 53.760, 24.657], ["M6", 53.760, 30.057], ["M6", 53.760, 35.457], ["M6", 53.760, 40.857], ["M6", 53.760, 46.257], ["M6", 53.760, 51.657], ["M6", 53.760, 57.057], ["M6", 53.760, 62.457], ["M6", 53.760, 67.857], ["M6", 53.760, 73.257], ["M6", 53.760, 78.657], ["M6", 53.760, 84.057], ["M6", 53.760, 89.457], ["M6", 53.760, 94.857], ["M6", 53.760, 100.257], ["M6", 53.760, 105.657], ["M6", 53.760, 111.057], ["M6", 53.760, 116.457], ["M6", 53.760, 121.857], ["M6", 53.760, 127.257], ["M6", 53.760, 132.657], ["M6", 59.904, 3.057], ["M6", 59.904, 8.457], ["M6", 59.904, 13.857], ["M6", 59.904, 19.257], ["M6", 59.904, 24.657], ["M6", 59.904, 30.057], ["M6", 59.904, 35.457], ["M6", 59.904, 40.857], ["M6", 59.904, 46.257], ["M6", 59.904, 51.657], ["M6", 59.904, 57.057], ["M6", 59.904, 62.457], ["M6", 59.904, 67.857], ["M6", 59.904, 73.257], ["M6", 59.904, 78.657], ["M6", 59.904, 84.057], ["M6", 59.904, 89.457], ["M6", 59.904, 94.857], ["M6", 59.904, 100.257], ["M6", 59.904, 105.657], ["M6", 59.904, 111.057], ["M6", 59.904, 116.457], ["M6", 59.904, 121.857], ["M6", 59.904, 127.257], ["M6", 59.904, 132.657], ["M6", 66.048, 3.057], ["M6", 66.048, 8.457], ["M6", 66.048, 13.857], ["M6", 66.048, 19.257], ["M6", 66.048, 24.657], ["M6", 66.048, 30.057], ["M6", 66.048, 35.457], ["M6", 66.048, 40.857], ["M6", 66.048, 46.257], ["M6", 66.048, 51.657], ["M6", 66.048, 57.057], ["M6", 66.048, 62.457], ["M6", 66.048, 67.857], ["M6", 66.048, 73.257], ["M6", 66.048, 78.657], ["M6", 66.048, 84.057], ["M6", 66.048, 89.457], ["M6", 66.048, 94.857], ["M6", 66.048, 100.257], ["M6", 66.048, 105.657], ["M6", 66.048, 111.057], ["M6", 66.048, 116.457], ["M6", 66.048, 121.857], ["M6", 66.048, 127.257], ["M6", 66.048, 132.657], ["M6", 72.192, 3.057], ["M6", 72.192, 8.457], ["M6", 72.192, 13.857], ["M6", 72.192, 19.257], ["M6", 72.192, 24.657], ["M6", 72.192, 30.057], ["M6", 72.192, 35.457], ["M6", 72.192, 40.857], ["M6", 72.192, 46.257], ["M6", 72.192, 51.657], ["M6", 72.192, 57.057], ["M6", 72.192, 62.457], ["M6", 72.192, 67.857], ["M6", 72.192, 73.257], ["M6", 72.192, 78.657], ["M6", 72.192, 84.057], ["M6", 72.192, 89.457], ["M6", 72.192, 94.857], ["M6", 72.192, 100.257], ["M6", 72.192, 105.657], ["M6", 72.192, 111.057], ["M6", 72.192, 116.457], ["M6", 72.192, 121.857], ["M6", 72.192, 127.257], ["M6", 72.192, 132.657], ["M6", 78.336, 3.057], ["M6", 78.336, 8.457], ["M6", 78.336, 13.857], ["M6", 78.336, 19.257], ["M6", 78.336, 24.657], ["M6", 78.336, 30.057], ["M6", 78.336, 35.457], ["M6", 78.336, 40.857], ["M6", 78.336, 46.257], ["M6", 78.336, 51.657], ["M6", 78.336, 57.057], ["M6", 78.336, 62.457], ["M6", 78.336, 67.857], ["M6", 78.336, 73.257], ["M6", 78.336, 78.657], ["M6", 78.336, 84.057], ["M6", 78.336, 89.457], ["M6", 78.336, 94.857], ["M6", 78.336, 100.257], ["M6", 78.336, 105.657], ["M6", 78.336, 111.057], ["M6", 78.336, 116.457], ["M6", 78.336, 121.857], ["M6", 78.336, 127.257], ["M6", 78.336, 132.657], ["M6", 84.480, 3.057], ["M6", 84.480, 8.457], ["M6", 84.480, 13.857], ["M6", 84.480, 19.257], ["M6", 84.480, 24.657], ["M6", 84.480, 30.057], ["M6", 84.480, 35.457], ["M6", 84.480, 40.857], ["M6", 84.480, 46.257], ["M6", 84.480, 51.657], ["M6", 84.480, 57.057], ["M6", 84.480, 62.457], ["M6", 84.480, 67.857], ["M6", 84.480, 73.257], ["M6", 84.480, 78.657], ["M6", 84.480, 84.057], ["M6", 84.480, 89.457], ["M6", 84.480, 94.857], ["M6", 84.480, 100.257], ["M6", 84.480, 105.657], ["M6", 84.480, 111.057], ["M6", 84.480, 116.457], ["M6", 84.480, 121.857], ["M6", 84.480, 127.257], ["M6", 84.480, 132.657], ["M6", 90.624, 3.057], ["M6", 90.624, 8.457], ["M6", 90.624, 13.857], ["M6", 90.624, 19.257], ["M6", 90.624, 24.657], ["M6", 90.624, 30.057], ["M6", 90.624, 35.457], ["M6", 90.624, 40.857], ["M6", 90.624, 46.257], ["M6", 90.624, 51.657], ["M6", 90.624, 57.057], ["M6", 90.624, 62.457], ["M6", 90.624, 67.857], ["M6", 90.624, 73.257], ["M6", 90.624, 78.657], ["M6", 90.624, 84.057], ["M6", 90.624, 89.457], ["M6", 90.624, 94.857], ["M6", 90.624, 100.257], ["M6", 90.624, 105.657], ["M6", 90.624, 111.057], ["M6", 90.624, 116.457], ["M6", 90.624, 121.857], ["M6", 90.624, 127.257], ["M6", 90.624, 132.657], ["M6", 96.768, 3.057], ["M6", 96.768, 8.457], ["M6", 96.768, 13.857], ["M6", 96.768, 19.257], ["M6", 96.768, 24.657], ["M6", 96.768, 30.057], ["M6", 96.768, 35.457], ["M6", 96.768, 40.857], ["M6", 96.768, 46.257], ["M6", 96.768, 51.657], ["M6", 96.768, 57.057], ["M6", 96.768, 62.457], ["M6", 96.768, 67.857], ["M6", 96.768, 73.257], ["M6", 96.768, 78.657], ["M6", 96.768, 84.057], ["M6", 96.768, 89.457], ["M6", 96.768, 94.857], ["M6", 96.768, 100.257], ["M6", 96.768, 105.657], ["M6", 96.768, 111.057], ["M6", 96.768, 116.457], ["M6", 96.768, 121.857], ["M6", 96.768, 127.257], ["M6", 96.768, 132.657], ["M6", 102.912, 3.057], ["M6", 102.912, 8.457], ["M6", 102.912, 13.857], ["M6", 102.912, 19.257], ["M6", 102.912, 24.657], ["M6", 102.912, 30.057], ["M6", 102.912, 35.457], ["M6", 102.912, 40.857], ["M6", 102.912, 46.257], ["M6", 102.912, 51.657], ["M6", 102.912, 57.057], ["M6", 102.912, 62.457], ["M6", 102.912, 67.857], ["M6", 102.912, 73.257], ["M6", 102.912, 78.657], ["M6", 102.912, 84.057], ["M6", 102.912, 89.457], ["M6", 102.912, 94.857], ["M6", 102.912, 100.257], ["M6", 102.912, 105.657], ["M6", 102.912, 111.057], ["M6", 102.912, 116.457], ["M6", 102.912, 121.857], ["M6", 102.912, 127.257], ["M6", 102.912, 132.657], ["M6", 109.056, 3.057], ["M6", 109.056, 8.457], ["M6", 109.056, 13.857], ["M6", 109.056, 19.257], ["M6", 109.056, 24.657], ["M6", 109.056, 30.057], ["M6", 109.056, 35.457], ["M6", 109.056, 40.857], ["M6", 109.056, 46.257], ["M6", 109.056, 51.657], ["M6", 109.056, 57.057], ["M6", 109.056, 62.457], ["M6", 109.056, 67.857], ["M6", 109.056, 73.257], ["M6", 109.056, 78.657], ["M6", 109.056, 84.057], ["M6", 109.056, 89.457], ["M6", 109.056, 94.857], ["M6", 109.056, 100.257], ["M6", 109.056, 105.657], ["M6", 109.056, 111.057], ["M6", 109.056, 116.457], ["M6", 109.056, 121.857], ["M6", 109.056, 127.257], ["M6", 109.056, 132.657], ["M6", 115.200, 3.057], ["M6", 115.200, 8.457], ["M6", 115.200, 13.857], ["M6", 115.200, 19.257], ["M6", 115.200, 24.657], ["M6", 115.200, 30.057], ["M6", 115.200, 35.457], ["M6", 115.200, 40.857], ["M6", 115.200, 46.257], ["M6", 115.200, 51.657], ["M6", 115.200, 57.057], ["M6", 115.200, 62.457], ["M6", 115.200, 67.857], ["M6", 115.200, 73.257], ["M6", 115.200, 78.657], ["M6", 115.200, 84.057], ["M6", 115.200, 89.457], ["M6", 115.200, 94.857], ["M6", 115.200, 100.257], ["M6", 115.200, 105.657], ["M6", 115.200, 111.057], ["M6", 115.200, 116.457], ["M6", 115.200, 121.857], ["M6", 115.200, 127.257], ["M6", 115.200, 132.657], ["M6", 121.344, 3.057], ["M6", 121.344, 8.457], ["M6", 121.344, 13.857], ["M6", 121.344, 19.257], ["M6", 121.344, 24.657], ["M6", 121.344, 30.057], ["M6", 121.344, 35.457], ["M6", 121.344, 40.857], ["M6", 121.344, 46.257], ["M6", 121.344, 51.657], ["M6", 121.344, 57.057], ["M6", 121.344, 62.457], ["M6", 121.344, 67.857], ["M6", 121.344, 73.257], ["M6", 121.344, 78.657], ["M6", 121.344, 84.057], ["M6", 121.344, 89.457], ["M6", 121.344, 94.857], ["M6", 121.344, 100.257], ["M6", 121.344, 105.657], ["M6", 121.344, 111.057], ["M6", 121.344, 116.457], ["M6", 121.344, 121.857], ["M6", 121.344, 127.257], ["M6", 121.344, 132.657], ["M6", 127.488, 3.057], ["M6", 127.488, 8.457], ["M6", 127.488, 13.857], ["M6", 127.488, 19.257], ["M6", 127.488, 24.657], ["M6", 127.488, 30.057], ["M6", 127.488, 35.457], ["M6", 127.488, 40.857], ["M6", 127.488, 46.257], ["M6", 127.488, 51.657], ["M6", 127.488, 57.057], ["M6", 127.488, 62.457], ["M6", 127.488, 67.857], ["M6", 127.488, 73.257], ["M6", 127.488, 78.657], ["M6", 127.488, 84.057], ["M6", 127.488, 89.457], ["M6", 127.488, 94.857], ["M6", 127.488, 100.257], ["M6", 127.488, 105.657], ["M6", 127.488, 111.057], ["M6", 127.488, 116.457], ["M6", 127.488, 121.857], ["M6", 127.488, 127.257], ["M6", 127.488, 132.657], ["M6", 133.632, 3.057], ["M6", 133.632, 8.457], ["M6", 133.632, 13.857], ["M6", 133.632, 19.257], ["M6", 133.632, 24.657], ["M6", 133.632, 30.057], ["M6", 133.632, 35.457], ["M6", 133.632, 40.857], ["M6", 133.632, 46.257], ["M6", 133.632, 51.657], ["M6", 133.632, 57.057], ["M6", 133.632, 62.457], ["M6", 133.632, 67.857], ["M6", 133.632, 73.257], ["M6", 133.632, 78.657], ["M6", 133.632, 84.057], ["M6", 133.632, 89.457], ["M6", 133.632, 94.857], ["M6", 133.632, 100.257], ["M6", 133.632, 105.657], ["M6", 133.632, 111.057], ["M6", 133.632, 116.457], ["M6", 133.632, 121.857], ["M6", 133.632, 127.257], ["M6", 133.632, 132.657], ["M6", 139.776, 3.057], ["M6", 139.776, 8.457], ["M6", 139.776, 13.857], ["M6", 139.776, 19.257], ["M6", 139.776, 24.657], ["M6", 139.776, 30.057], ["M6", 139.776, 35.457], ["M6", 139.776, 40.857], ["M6", 139.776, 46.257], ["M6", 139.776, 51.657], ["M6", 139.776, 57.057], ["M6", 139.776, 62.457], ["M6", 139.776, 67.857], ["M6", 139.776, 73.257], ["M6", 139.776, 78.657], ["M6", 139.776, 84.057], ["M6", 139.776, 89.457], ["M6", 139.776, 94.857], ["M6", 139.776, 100.257], ["M6", 139.776, 105.657], ["M6", 139.776, 111.057], ["M6", 139.776, 116.457], ["M6", 139.776, 121.857], ["M6", 139.776, 127.257], ["M6", 139.776, 132.657], ["M6", 145.920, 3.057], ["M6", 145.920, 8.457], ["M6", 145.920, 13.857], ["M6", 145.920, 19.257], ["M6", 145.920, 24.657], ["M6", 145.920, 30.057], ["M6", 145.920, 35.457], ["M6", 145.920, 40.857], ["M6", 145.920, 46.257], ["M6", 145.920, 51.657], ["M6", 145.920, 57.057], ["M6", 145.920, 62.457], ["M6", 145.920, 67.857], ["M6", 145.920, 73.257], ["M6", 145.920, 78.657], ["M6", 145.920, 84.057], ["M6", 145.920, 89.457], ["M6", 145.920, 94.857], ["M6", 145.920, 100.257], ["M6", 145.920, 105.657], ["M6", 145.920, 111.057], ["M6", 145.920, 116.457], ["M6", 145.920, 121.857], ["M6", 145.920, 127.257], ["M6", 145.920, 132.657], ["M6", 152.064, 3.057], ["M6", 152.064, 8.457], ["M6", 152.064, 13.857], ["M6", 152.064, 19.257], ["M6", 152.064, 24.657], ["M6", 152.064, 30.057], ["M6", 152.064, 35.457], ["M6", 152.064, 40.857], ["M6", 152.064, 46.257], ["M6", 152.064, 51.657], ["M6", 152.064, 57.057], ["M6", 152.064, 62.457], ["M6", 152.064, 67.857], ["M6", 152.064, 73.257], ["M6", 152.064, 78.657], ["M6", 152.064, 84.057], ["M6", 152.064, 89.457], ["M6", 152.064, 94.857], ["M6", 152.064, 100.257], ["M6", 152.064, 105.657], ["M6", 152.064, 111.057], ["M6", 152.064, 116.457], ["M6", 152.064, 121.857], ["M6", 152.064, 127.257], ["M6", 152.064, 132.657]]
sources.VSS = [["M6", 7.680, 2.673], ["M6", 7.680, 8.073], ["M6", 7.680, 13.473], ["M6", 7.680, 18.873], ["M6", 7.680, 24.273], ["M6", 7.680, 29.673], ["M6", 7.680, 35.073], ["M6", 7.680, 40.473], ["M6", 7.680, 45.873], ["M6", 7.680, 51.273], ["M6", 7.680, 56.673], ["M6", 7.680, 62.073], ["M6", 7.680, 67.473], ["M6", 7.680, 72.873], ["M6", 7.680, 78.273], ["M6", 7.680, 83.673], ["M6", 7.680, 89.073], ["M6", 7.680, 94.473], ["M6", 7.680, 99.873], ["M6", 7.680, 105.273], ["M6", 7.680, 110.673], ["M6", 7.680, 116.073], ["M6", 7.680, 121.473], ["M6", 7.680, 126.873], ["M6", 7.680, 132.273], ["M6", 13.824, 2.673], ["M6", 13.824, 8.073], ["M6", 13.824, 13.473], ["M6", 13.824, 18.873], ["M6", 13.824, 24.273], ["M6", 13.824, 29.673], ["M6", 13.824, 35.073], ["M6", 13.824, 40.473], ["M6", 13.824, 45.873], ["M6", 13.824, 51.273], ["M6", 13.824, 56.673], ["M6", 13.824, 62.073], ["M6", 13.824, 67.473], ["M6", 13.824, 72.873], ["M6", 13.824, 78.273], ["M6", 13.824, 83.673], ["M6", 13.824, 89.073], ["M6", 13.824, 94.473], ["M6", 13.824, 99.873], ["M6", 13.824, 105.273], ["M6", 13.824, 110.673], ["M6", 13.824, 116.073], ["M6", 13.824, 121.473], ["M6", 13.824, 126.873], ["M6", 13.824, 132.273], ["M6", 19.968, 2.673], ["M6", 19.968, 8.073], ["M6", 19.968, 13.473], ["M6", 19.968, 18.873], ["M6", 19.968, 24.273], ["M6", 19.968, 29.673], ["M6", 19.968, 35.073], ["M6", 19.968, 40.473], ["M6", 19.968, 45.873], ["M6", 19.968, 51.273], ["M6", 19.968, 56.673], ["M6", 19.968, 62.073], ["M6", 19.968, 67.473], ["M6", 19.968, 72.873], ["M6", 19.968, 78.273], ["M6", 19.968, 83.673], ["M6", 19.968, 89.073], ["M6", 19.968, 94.473], ["M6", 19.968, 99.873], ["M6", 19.968, 105.273], ["M6", 19.968, 110.673], ["M6", 19.968, 116.073], ["M6", 19.968, 121.473], ["M6", 19.968, 126.873], ["M6", 19.968, 132.273], ["M6", 26.112, 2.673], ["M6", 26.112, 8.073], ["M6", 26.112, 13.473], ["M6", 26.112, 18.873], ["M6", 26.112, 24.273], ["M6", 26.112, 29.673], ["M6", 26.112, 35.073], ["M6", 26.112, 40.473], ["M6", 26.112, 45.873], ["M6", 26.112, 51.273], ["M6", 26.112, 56.673], ["M6", 26.112, 62.073], ["M6", 26.112, 67.473], ["M6", 26.112, 72.873], ["M6", 26.112, 78.273], ["M6", 26.112, 83.673], ["M6", 26.112, 89.073], ["M6", 26.112, 94.473], ["M6", 26.112, 99.873], ["M6", 26.112, 105.273], ["M6", 26.112, 110.673], ["M6", 26.112, 116.073], ["M6", 26.112, 121.473], ["M6", 26.112, 126.873], ["M6", 26.112, 132.273], ["M6", 32.256, 2.673], ["M6", 32.256, 8.073], ["M6", 32.256, 13.473], ["M6", 32.256, 18.873], ["M6", 32.256, 24.273], ["M6", 32.256, 29.673], ["M6", 32.256, 35.073], ["M6", 32.256, 40.473], ["M6", 32.256, 45.873], ["M6", 32.256, 51.273], ["M6", 32.256, 56.673], ["M6", 32.256, 62.073], ["M6", 32.256, 67.473], ["M6", 32.256, 72.873], ["M6", 32.256, 78.273], ["M6", 32.256, 83.673], ["M6", 32.256, 89.073], ["M6", 32.256, 94.473], ["M6", 32.256, 99.873], ["M6", 32.256, 105.273], ["M6", 32.256, 110.673], ["M6", 32.256, 116.073], ["M6", 32.256, 121.473], ["M6", 32.256, 126.873], ["M6", 32.256, 132.273], ["M6", 38.400, 2.673], ["M6", 38.400, 8.073], ["M6", 38.400, 13.473], ["M6", 38.400, 18.873], ["M6", 38.400, 24.273], ["M6", 38.400, 29.673], ["M6", 38.400, 35.073], ["M6", 38.400, 40.473], ["M6", 38.400, 45.873], ["M6", 38.400, 51.273], ["M6", 38.400, 56.673], ["M6", 38.400, 62.073], ["M6", 38.400, 67.473], ["M6", 38.400, 72.873], ["M6", 38.400, 78.273], ["M6", 38.400, 83.673], ["M6", 38.400, 89.073], ["M6", 38.400, 94.473], ["M6", 38.400, 99.873], ["M6", 38.400, 105.273], ["M6", 38.400, 110.673], ["M6", 38.400, 116.073], ["M6", 38.400, 121.473], ["M6", 38.400, 126.873], ["M6", 38.400, 132.273], ["M6", 44.544, 2.673], ["M6", 44.544, 8.073], ["M6", 44.544, 13.473], ["M6", 44.544, 18.873], ["M6", 44.544, 24.273], ["M6", 44.544, 29.673], ["M6", 44.544, 35.073], ["M6", 44.544, 40.473], ["M6", 44.544, 45.873], ["M6", 44.544, 51.273], ["M6", 44.544, 56.673], ["M6", 44.544, 62.073], ["M6", 44.544, 67.473], ["M6", 44.544, 72.873], ["M6", 44.544, 78.273], ["M6", 44.544, 83.673], ["M6", 44.544, 89.073], ["M6", 44.544, 94.473], ["M6", 44.544, 99.873], ["M6", 44.544, 105.273], ["M6", 44.544, 110.673], ["M6", 44.544, 116.073], ["M6", 44.544, 121.473], ["M6", 44.544, 126.873], ["M6", 44.544, 132.273], ["M6", 50.688, 2.673], ["M6", 50.688, 8.073], ["M6", 50.688, 13.473], ["M6", 50.688, 18.873], ["M6", 50.688, 24.273], ["M6", 50.688, 29.673], ["M6", 50.688, 35.073], ["M6", 50.688, 40.473], ["M6", 50.688, 45.873], ["M6", 50.688, 51.273], ["M6", 50.688, 56.673], ["M6", 50.688, 62.073], ["M6", 50.688, 67.473], ["M6", 50.688, 72.873], ["M6", 50.688, 78.273], ["M6", 50.688, 83.673], ["M6", 50.688, 89.073], ["M6", 50.688, 94.473], ["M6", 50.688, 99.873], ["M6", 50.688, 105.273], ["M6", 50.688, 110.673], ["M6", 50.688, 116.073], ["M6", 50.688, 121.473], ["M6", 50.688, 126.873], ["M6", 50.688, 132.273], ["M6", 56.832, 2.673], ["M6", 56.832, 8.073], ["M6", 56.832, 13.473], ["M6", 56.832, 18.873], ["M6", 56.832, 24.273], ["M6", 56.832, 29.673], ["M6", 56.832, 35.073], ["M6", 56.832, 40.473], ["M6", 56.832, 45.873], ["M6", 56.832, 51.273], ["M6", 56.832, 56.673], ["M6", 56.832, 62.073], ["M6", 56.832, 67.473], ["M6", 56.832, 72.873], ["M6", 56.832, 78.273], ["M6", 56.832, 83.673], ["M6", 56.832, 89.073], ["M6", 56.832, 94.473], ["M6", 56.832, 99.873], ["M6", 56.832, 105.273], ["M6", 56.832, 110.673], ["M6", 56.832, 116.073], ["M6", 56.832, 121.473], ["M6", 56.832, 126.873], ["M6", 56.832, 132.273], ["M6", 62.976, 2.673], ["M6", 62.976, 8.073], ["M6", 62.976, 13.473], ["M6", 62.976, 18.873], ["M6", 62.976, 24.273], ["M6", 62.976, 29.673], ["M6", 62.976, 35.073], ["M6", 62.976, 40.473], ["M6", 62.976, 45.873], ["M6", 62.976, 51.273], ["M6", 62.976, 56.673], ["M6", 62.976, 62.073], ["M6", 62.976, 67.473], ["M6", 62.976, 72.873], ["M6", 62.976, 78.273], ["M6", 62.976, 83.673], ["M6", 62.976, 89.073], ["M6", 62.976, 94.473], ["M6", 62.976, 99.873], ["M6", 62.976, 105.273], ["M6", 62.976, 110.673], ["M6", 62.976, 116.073], ["M6", 62.976, 121.473], ["M6", 62.976, 126.873], ["M6", 62.976, 132.273], ["M6", 69.120, 2.673], ["M6", 69.120, 8.073], ["M6", 69.120, 13.473], ["M6", 69.120, 18.873], ["M6", 69.120, 24.273], ["M6", 69.120, 29.673], ["M6", 69.120, 35.073], ["M6", 69.120, 40.473], ["M6", 69.120, 45.873], ["M6", 69.120, 51.273], ["M6", 69.120, 56.673], ["M6", 69.120, 62.073], ["M6", 69.120, 67.473], ["M6", 69.120, 72.873], ["M6", 69.120, 78.273], ["M6", 69.120, 83.673], ["M6", 69.120, 89.073], ["M6", 69.120, 94.473], ["M6", 69.120, 99.873], ["M6", 69.120, 105.273], ["M6", 69.120, 110.673], ["M6", 69.120, 116.073], ["M6", 69.120, 121.473], ["M6", 69.120, 126.873], ["M6", 69.120, 132.273], ["M6", 75.264, 2.673], ["M6", 75.264, 8.073], ["M6", 75.264, 13.473], ["M6", 75.264, 18.873], ["M6", 75.264, 24.273], ["M6", 75.264, 29.673], ["M6", 75.264, 35.073], ["M6", 75.264, 40.473], ["M6", 75.264, 45.873], ["M6", 75.264, 51.273], ["M6", 75.264, 56.673], ["M6", 75.264, 62.073], ["M6", 75.264, 67.473], ["M6", 75.264, 72.873], ["M6", 75.264, 78.273], ["M6", 75.264, 83.673], ["M6", 75.264, 89.073], ["M6", 75.264, 94.473], ["M6", 75.264, 99.873], ["M6", 75.264, 105.273], ["M6", 75.264, 110.673], ["M6", 75.264, 116.073], ["M6", 75.264, 121.473], ["M6", 75.264, 126.873], ["M6", 75.264, 132.273], ["M6", 81.408, 2.673], ["M6", 81.408, 8.073], ["M6", 81.408, 13.473], ["M6", 81.408, 18.873], ["M6", 81.408, 24.273], ["M6", 81.408, 29.673], ["M6", 81.408, 35.073], ["M6", 81.408, 40.473], ["M6", 81.408, 45.873], ["M6", 81.408, 51.273], ["M6", 81.408, 56.673], ["M6", 81.408, 62.073], ["M6", 81.408, 67.473], ["M6", 81.408, 72.873], ["M6", 81.408, 78.273], ["M6", 81.408, 83.673], ["M6", 81.408, 89.073], ["M6", 81.408, 94.473], ["M6", 81.408, 99.873], ["M6", 81.408, 105.273], ["M6", 81.408, 110.673], ["M6", 81.408, 116.073], ["M6", 81.408, 121.473], ["M6", 81.408, 126.873], ["M6", 81.408, 132.273], ["M6", 87.552, 2.673], ["M6", 87.552, 8.073], ["M6", 87.552, 13.473], ["M6", 87.552, 18.873], ["M6", 87.552, 24.273], ["M6", 87.552, 29.673], ["M6", 87.552, 35.073], ["M6", 87.552, 40.473], ["M6", 87.552, 45.873], ["M6", 87.552, 51.273], ["M6", 87.552, 56.673], ["M6", 87.552, 62.073], ["M6", 87.552, 67.473], ["M6", 87.552, 72.873], ["M6", 87.552, 78.273], ["M6", 87.552, 83.673], ["M6", 87.552, 89.073], ["M6", 87.552, 94.473], ["M6", 87.552, 99.873], ["M6", 87.552, 105.273], ["M6", 87.552, 110.673], ["M6", 87.552, 116.073], ["M6", 87.552, 121.473], ["M6", 87.552, 126.873], ["M6", 87.552, 132.273], ["M6", 93.696, 2.673], ["M6", 93.696, 8.073], ["M6", 93.696, 13.473], ["M6", 93.696, 18.873], ["M6", 93.696, 24.273], ["M6", 93.696, 29.673], ["M6", 93.696, 35.073], ["M6", 93.696, 40.473], ["M6", 93.696, 45.873], ["M6", 93.696, 51.273], ["M6", 93.696, 56.673], ["M6", 93.696, 62.073], ["M6", 93.696, 67.473], ["M6", 93.696, 72.873], ["M6", 93.696, 78.273], ["M6", 93.696, 83.673], ["M6", 93.696, 89.073], ["M6", 93.696, 94.473], ["M6", 93.696, 99.873], ["M6", 93.696, 105.273], ["M6", 93.696, 110.673], ["M6", 93.696, 116.073], ["M6", 93.696, 121.473], ["M6", 93.696, 126.873], ["M6", 93.696, 132.273], ["M6", 99.840, 2.673], ["M6", 99.840, 8.073], ["M6", 99.840, 13.473], ["M6", 99.840, 18.873], ["M6", 99.840, 24.273], ["M6", 99.840, 29.673], ["M6", 99.840, 35.073], ["M6", 99.840, 40.473], ["M6", 99.840, 45.873], ["M6", 99.840, 51.273], ["M6", 99.840, 56.673], ["M6", 99.840, 62.073], ["M6", 99.840, 67.473], ["M6", 99.840, 72.873], ["M6", 99.840, 78.273], ["M6", 99.840, 83.673], ["M6", 99.840, 89.073], ["M6", 99.840, 94.473], ["M6", 99.840, 99.873], ["M6", 99.840, 105.273], ["M6", 99.840, 110.673], ["M6", 99.840, 116.073], ["M6", 99.840, 121.473], ["M6", 99.840, 126.873], ["M6", 99.840, 132.273], ["M6", 105.984, 2.673], ["M6", 105.984, 8.073], ["M6", 105.984, 13.473], ["M6", 105.984, 18.873], ["M6", 105.984, 24.273], ["M6", 105.984, 29.673], ["M6", 105.984, 35.073], ["M6", 105.984, 40.473], ["M6", 105.984, 45.873], ["M6", 105.984, 51.273], ["M6", 105.984, 56.673], ["M6", 105.984, 62.073], ["M6", 105.984, 67.473], ["M6", 105.984, 72.873], ["M6", 105.984, 78.273], ["M6", 105.984, 83.673], ["M6", 105.984, 89.073], ["M6", 105.984, 94.473], ["M6", 105.984, 99.873], ["M6", 105.984, 105.273], ["M6", 105.984, 110.673], ["M6", 105.984, 116.073], ["M6", 105.984, 121.473], ["M6", 105.984, 126.873], ["M6", 105.984, 132.273], ["M6", 112.128, 2.673], ["M6", 112.128, 8.073], ["M6", 112.128, 13.473], ["M6", 112.128, 18.873], ["M6", 112.128, 24.273], ["M6", 112.128, 29.673], ["M6", 112.128, 35.073], ["M6", 112.128, 40.473], ["M6", 112.128, 45.873], ["M6", 112.128, 51.273], ["M6", 112.128, 56.673], ["M6", 112.128, 62.073], ["M6", 112.128, 67.473], ["M6", 112.128, 72.873], ["M6", 112.128, 78.273], ["M6", 112.128, 83.673], ["M6", 112.128, 89.073], ["M6", 112.128, 94.473], ["M6", 112.128, 99.873], ["M6", 112.128, 105.273], ["M6", 112.128, 110.673], ["M6", 112.128, 116.073], ["M6", 112.128, 121.473], ["M6", 112.128, 126.873], ["M6", 112.128, 132.273], ["M6", 118.272, 2.673], ["M6", 118.272, 8.073], ["M6", 118.272, 13.473], ["M6", 118.272, 18.873], ["M6", 118.272, 24.273], ["M6", 118.272, 29.673], ["M6", 118.272, 35.073], ["M6", 118.272, 40.473], ["M6", 118.272, 45.873], ["M6", 118.272, 51.273], ["M6", 118.272, 56.673], ["M6", 118.272, 62.073], ["M6", 118.272, 67.473], ["M6", 118.272, 72.873], ["M6", 118.272, 78.273], ["M6", 118.272, 83.673], ["M6", 118.272, 89.073], ["M6", 118.272, 94.473], ["M6", 118.272, 99.873], ["M6", 118.272, 105.273], ["M6", 118.272, 110.673], ["M6", 118.272, 116.073], ["M6", 118.272, 121.473], ["M6", 118.272, 126.873], ["M6", 118.272, 132.273], ["M6", 124.416, 2.673], ["M6", 124.416, 8.073], ["M6", 124.416, 13.473], ["M6", 124.416, 18.873], ["M6", 124.416, 24.273], ["M6", 124.416, 29.673], ["M6", 124.416, 35.073], ["M6", 124.416, 40.473], ["M6", 124.416, 45.873], ["M6", 124.416, 51.273], ["M6", 124.416, 56.673], ["M6", 124.416, 62.073], ["M6", 124.416, 67.473], ["M6", 124.416, 72.873], ["M6", 124.416, 78.273], ["M6", 124.416, 83.673], ["M6", 124.416, 89.073], ["M6", 124.416, 94.473], ["M6", 124.416, 99.873], ["M6", 124.416, 105.273], ["M6", 124.416, 110.673], ["M6", 124.416, 116.073], ["M6", 124.416, 121.473], ["M6", 124.416, 126.873], ["M6", 124.416, 132.273], ["M6", 130.560, 2.673], ["M6", 130.560, 8.073], ["M6", 130.560, 13.473], ["M6", 130.560, 18.873], ["M6", 130.560, 24.273], ["M6", 130.560, 29.673], ["M6", 130.560, 35.073], ["M6", 130.560, 40.473], ["M6", 130.560, 45.873], ["M6", 130.560, 51.273], ["M6", 130.560, 56.673], ["M6", 130.560, 62.073], ["M6", 130.560, 67.473], ["M6", 130.560, 72.873], ["M6", 130.560, 78.273], ["M6", 130.560, 83.673], ["M6", 130.560, 89.073], ["M6", 130.560, 94.473], ["M6", 130.560, 99.873], ["M6", 130.560, 105.273], ["M6", 130.560, 110.673], ["M6", 130.560, 116.073], ["M6", 130.560, 121.473], ["M6", 130.560, 126.873], ["M6", 130.560, 132.273], ["M6", 136.704, 2.673], ["M6", 136.704, 8.073], ["M6", 136.704, 13.473], ["M6", 136.704, 18.873], ["M6", 136.704, 24.273], ["M6", 136.704, 29.673], ["M6", 136.704, 35.073], ["M6", 136.704, 40.473], ["M6", 136.704, 45.873], ["M6", 136.704, 51.273], ["M6", 136.704, 56.673], ["M6", 136.704, 62.073], ["M6", 136.704, 67.473], ["M6", 136.704, 72.873], ["M6", 136.704, 78.273], ["M6", 136.704, 83.673], ["M6", 136.704, 89.073], ["M6", 136.704, 94.473], ["M6", 136.704, 99.873], ["M6", 136.704, 105.273], ["M6", 136.704, 110.673], ["M6", 136.704, 116.073], ["M6", 136.704, 121.473], ["M6", 136.704, 126.873], ["M6", 136.704, 132.273], ["M6", 142.848, 2.673], ["M6", 142.848, 8.073], ["M6", 142.848, 13.473], ["M6", 142.848, 18.873], ["M6", 142.848, 24.273], ["M6", 142.848, 29.673], ["M6", 142.848, 35.073], ["M6", 142.848, 40.473], ["M6", 142.848, 45.873], ["M6", 142.848, 51.273], ["M6", 142.848, 56.673], ["M6", 142.848, 62.073], ["M6", 142.848, 67.473], ["M6", 142.848, 72.873], ["M6", 142.848, 78.273], ["M6", 142.848, 83.673], ["M6", 142.848, 89.073], ["M6", 142.848, 94.473], ["M6", 142.848, 99.873], ["M6", 142.848, 105.273], ["M6", 142.848, 110.673], ["M6", 142.848, 116.073], ["M6", 142.848, 121.473], ["M6", 142.848, 126.873], ["M6", 142.848, 132.273], ["M6", 148.992, 2.673], ["M6", 148.992, 8.073], ["M6", 148.992, 13.473], ["M6", 148.992, 18.873], ["M6", 148.992, 24.273], ["M6", 148.992, 29.673], ["M6", 148.992, 35.073], ["M6", 148.992, 40.473], ["M6", 148.992, 45.873], ["M6", 148.992, 51.273], ["M6", 148.992, 56.673], ["M6", 148.992, 62.073], ["M6", 148.992, 67.473], ["M6", 148.992, 72.873], ["M6", 148.992, 78.273], ["M6", 148.992, 83.673], ["M6", 148.992, 89.073], ["M6", 148.992, 94.473], ["M6", 148.992, 99.873], ["M6", 148.992, 105.273], ["M6", 148.992, 110.673], ["M6", 148.992, 116.073], ["M6", 148.992, 121.473], ["M6", 148.992, 126.873], ["M6", 148.992, 132.273]]
