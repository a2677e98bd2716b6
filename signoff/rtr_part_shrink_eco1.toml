include = "signoff/rtr_part_shrink_eco1.limits.toml"
design = "designs/rtr_part_eco1.json"

# The layout is the shrunk revision of release 1.0 with the base ECO's SRAM clock gates, under the same names.
# Like the shrunk release, it is judged against the base's synthesized netlist, here that of the patched RTL.
[files]
synth = "build/rtr_part_eco1/1_synth.v"
def = "build/rtr_part_shrink_eco1/6_final.def"
gds = "build/rtr_part_shrink_eco1/6_final.gds"

# FROZEN DESIGN
[frozen]
start = "build/rtr_part_shrink/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "clkbuf_sram_u_flowlet_pipe.u_table.g_bank[*].u_ram.u_macro",
    "clkbuf_sram_u_path_select.g_replica[*].u_ram.u_macro",
]
reason = "ECO 1 gates each register file's read and write clocks by their enables. The two gates take the place of the SRAM's own clock buffer, which is removed; every other cell of release 1.0 keeps its place."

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

# The shrunk release 1.0 read 103.9 mW on the workload run, 96.8 of it in the SRAMs, whose clocks ran every cycle.
[[goal]]
figure = "power_mw"
max = 70.0

# OWN BENCHES
# The locked testbench with checkers bound to every SRAM clock pin and every register clock gate: each rising
# edge comes with one of clk, a gate's output is never high while its clock is low, and in functional mode a
# gated SRAM pin has an edge in exactly the cycles in which its port's enable is high.
[[extra_bench]]
top = "rtr_tile_tb"
files = ["build/eco1/rtl/tile/*.sv", "model/rtr_model_pkg.sv", "tb/rtr_tile_tb.sv", "eco/sram_clock_check.sv", "eco/clock_gate_check.sv"]
inc = ["tb", "tests/cases"]
plusargs = ["+test=workload", "+test=reset", "+test=backpressure"]
