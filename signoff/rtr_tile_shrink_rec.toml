include = "signoff/rtr_tile_shrink_rec.limits.toml"
design = "designs/rtr_tile_eco2.json"

# Release 1.3's shrunk revision: the base recovery tile's netlist, pins and macros on the shrunk outline, on
# release 1.3's shrunk partition. As for the release, it is judged against the base's synthesized netlist.
# ROUTED names the database that the run reads: the final one, or the routed one whose extraction the flow's
# last repair is timed on. SYNTH names the netlist that equiv compares with.
[vars]
ROUTED = "6_final"
SYNTH = "build/rtr_tile_rec/layout/1_synth.v"

[files]
synth = "${SYNTH}"
def = "build/rtr_tile_shrink_rec/${ROUTED}.def"
gds = "build/rtr_tile_shrink_rec/6_final.gds"

# FROZEN DESIGN
[frozen]
start = "flow/released/rtr_tile_shrink.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Release 1.3 keeps the ports, pins, pin order and outline of releases 1.1 and 1.2, which chip integration holds, and the places of its partitions and master table macros. The start holds these alone, written from release 1.1's final layout of this revision by flow/common/pin_outline_def.py, so placement compares the macros."

# PARTITION
# Release 1.3's partition of the same revision, judged by its own run.
[[macro]]
name = "rtr_part"
lef = "build/rtr_part_shrink_rec/views/rtr_part.lef"
gds = "build/rtr_part_shrink_rec/6_final.gds"
lib = { slow = "build/rtr_part_shrink_rec/views/rtr_part_ss.lib", typical = "build/rtr_part_shrink_rec/views/rtr_part_tt.lib", fast = "build/rtr_part_shrink_rec/views/rtr_part_ff.lib" }
report = "build/rtr_part_shrink_rec/so/report.json"

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_tile.shift.sdc"]

# PORT BUDGETS
# The specification gives budgets in functional mode only. Scan crosses the whole tile to the partitions, so its
# pins get short ones, and in shift every other port keeps its functional budget.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.20]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "dec*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and chained by location after global placement, so the RTL only ties the scan outputs."

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
stage = "layout"
reason = "The RTL joins each partition's scan inputs to the tile's scan_in pins, and stitching puts a segment of the tile's own flops in front of each. With scan_en low a partition ignores its scan inputs, which its own equivalence check proves, so they are held here."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "tbase_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the pins. Each enters a two-flop synchronizer of its own domain, and the logic behind it is reset synchronously."

# Shift mode holds scan_en high, so every flop takes its scan input and no function crosses a
# clock. Sign-off does not search that mode, and an entry for it would match nothing.

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.gray*"]
modes = ["func"]
reason = "Gray-coded time-base count. One bit changes at each tbase_clk edge, every bit has its own two-flop synchronizer into clk, and a maximum delay of one core period keeps the bits of one count within a cycle of each other."

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.u_tbase_reset_sync.*"]
modes = ["func"]
reason = "The synchronized time-base reset enters clk through a synchronizer of its own, so that the clk side holds time_now while it is asserted."

# POWER
# The supplies are fed at the block's own M7 pins, where the plan places the level's supply pins.
[power]
mode = "func"

# TARGETS
# Release 1.0 read 432.1 mW on the workload run, 426.2 of it in the macros, whose SRAM clocks ran every cycle.
[[goal]]
figure = "power_mw"
max = 300.0

# The shrunk outline is 619.06 x 143.10 um, the base's less the 11.88 um strip, with 1% for rounding.
[[goal]]
figure = "die_area_um2"
max = 89480

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch on tbase_clk that ends the time-base segment of scan chain 15 before its clk flops; it lies on the scan path alone"

# OWN BENCHES
# The locked testbench with checkers bound to every SRAM clock pin and every register clock gate: each rising
# edge comes with one of clk, a gate's output is never high while its clock is low, and in functional mode a
# gated SRAM pin has an edge in exactly the cycles in which its port's enable is high.
[[extra_bench]]
top = "rtr_tile_tb"
files = ["model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv", "eco/sram_clock_check.sv", "eco/clock_gate_check.sv"]
inc = ["build/eco2/tb", "tests/cases"]
plusargs = ["+test=workload", "+test=reset", "+test=backpressure"]

# ECO 2's runs, FLOWLET and SCORE writes against descriptors in flight on every partition. The bench holds
# twelve runs at most, so they stand here beside the testbench's own.
[[extra_bench]]
top = "rtr_tile_tb"
files = ["model/rtr_model_pkg.sv", "build/eco2/tb/rtr_tile_tb.sv"]
inc = ["build/eco2/tb", "tests/cases"]
plusargs = ["+test=flowlet_write", "+test=score_write"]

# RECOVERY GOALS
# Release 1.3 takes back what the pessimistic reading cost: power on the workload run at most release 1.1's
# figure of this level and revision (234.9 mW in sign-off 06). Hold cells are counted by make
# recovery-goals.
[[goal]]
figure = "power_mw"
max = 234.9
