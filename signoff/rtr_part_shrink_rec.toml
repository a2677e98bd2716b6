include = "signoff/rtr_part_shrink_rec.limits.toml"
design = "designs/rtr_part_eco2.json"

# Release 1.3's shrunk revision: the RTL with the ECO 1 and ECO 2 patches laid out again by the recovery flow,
# on the base recovery partition's netlist, pins, macros and scan order. The synthesized netlist is that of
# the patched RTL; the equivalence tool proves the shrunk partition equal to the base one. ROUTED names the
# database that the run reads: the final one, or the routed one whose extraction the flow's last repair is
# timed on. SYNTH names the netlist that equiv compares with.
[vars]
ROUTED = "6_final"
SYNTH = "build/rtr_part_rec/layout/1_synth.v"

[files]
synth = "${SYNTH}"
def = "build/rtr_part_shrink_rec/${ROUTED}.def"
gds = "build/rtr_part_shrink_rec/6_final.gds"

# FROZEN DESIGN
[frozen]
start = "flow/released/rtr_part_shrink.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Release 1.3 keeps the ports, pins, pin order and outline of releases 1.1 and 1.2, which chip integration holds, and its macros' places. The start holds these alone, written from release 1.1's final layout of this revision by flow/common/pin_outline_def.py, so placement compares the macros."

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

# Release 1.3 places fewer cells in release 1.0's shrunk outline (54.6% there); nothing is padded.
[[goal]]
figure = "utilisation_pct"
max = 54.6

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
files = ["build/eco2/rtl/tile/*.sv", "model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv", "eco/sram_clock_check.sv", "eco/clock_gate_check.sv"]
inc = ["build/eco2/tb", "tests/cases"]
plusargs = ["+test=workload", "+test=reset", "+test=backpressure"]

# ECO 2's runs, FLOWLET and SCORE writes against descriptors in flight on every partition. The bench holds
# twelve runs at most, so they stand here beside the testbench's own.
[[extra_bench]]
top = "rtr_tile_tb"
files = ["build/eco2/rtl/tile/*.sv", "model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv"]
inc = ["build/eco2/tb", "tests/cases"]
plusargs = ["+test=flowlet_write", "+test=score_write"]

# RECOVERY GOALS
# Release 1.3 takes back what the pessimistic reading cost: power on the workload run at most release 1.1's
# figure of this level and revision (55.3 mW in sign-off 06), and at most 17,000 placed cells. SLVT share
# and hold cells are counted by make recovery-goals.
[[goal]]
figure = "power_mw"
max = 55.3

[[goal]]
figure = "placed_cells"
max = 17000
