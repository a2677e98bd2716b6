include = "signoff/rtr_part.limits.toml"
design = "designs/rtr_part.json"

[files]
synth = "build/rtr_part/1_synth.v"
def = "build/rtr_part/6_final.def"
gds = "build/rtr_part/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_part.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and chained by location after global placement, so the RTL only ties the scan outputs."

# POWER
[power]
mode = "func"

# TARGETS
[[goal]]
figure = "utilisation_pct"
min = 48.0
max = 52.0

[[goal]]
figure = "placed_cells"
max = 20000
