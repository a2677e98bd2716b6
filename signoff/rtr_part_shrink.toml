include = "signoff/rtr_part_shrink.limits.toml"
design = "designs/rtr_part.json"

# The shrunk revision is laid out from the base's synthesized netlist.
[files]
synth = "build/rtr_part/1_synth.v"
def = "build/rtr_part_shrink/6_final.def"
gds = "build/rtr_part_shrink/6_final.gds"

# FROZEN DESIGN
# The base's final layout holds the frozen netlist with its scan flops and the pin order that the
# neighbour signs. The shrunk layout rebuilds placement, tree and repair, so only the logic, the ports and
# the order of the pins along each edge are held; the north pins move down with the edge.
[frozen]
start = "build/rtr_part/6_final.def"
keep = ["ports", "logic", "pin_order"]
reason = "The shrink changes the outline alone: the RTL and netlist are frozen, and the south pins and the north pins' order are the base's."

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The tile's master table, met only in the testbench's tile around the partition.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_part.shift.sdc"]

# PORT BUDGETS
# The plan's budgets across the partition boundary. qd_depth has no input register inside, so its outside
# share is short; scan_en is held in functional mode and gets the whole shift period.
[[timing.port]]
name = "qd_depth*"
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and chained by location after global placement, so the RTL only ties the scan outputs."

# POWER
# The supplies are fed at the block's own M5 straps, where the plan places the level's supply pins.
[power]
mode = "func"

# TARGETS
# The shrunk outline is 131.76 x 102.60 um, the base's less the 11.88 um strip, with 1% for rounding.
[[goal]]
figure = "die_area_um2"
max = 13650

[[goal]]
figure = "utilisation_pct"
min = 54.0
max = 58.0

# FAULTS
[[fault]]
name = "routing_layer"
patch = "tests/faults/routing_layer.patch"
command = "make floorplan-check LEVEL=rtr_part REVISION=shrunk DEF=build/rtr_part_shrink/3_place.def"
says = "FAIL  routing/setting"
needs = ["build/rtr_part_shrink/3_place.def"]
