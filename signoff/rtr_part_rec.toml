include = "signoff/rtr_part_rec.limits.toml"
design = "designs/rtr_part_eco2.json"

# Release 1.3: the RTL with the ECO 1 and ECO 2 patches laid out again by the recovery flow, which times as
# sign-off does. The synthesized netlist is that of the patched RTL, against which the final netlist is
# proved. ROUTED names the database that the run reads: the final one, or the routed one whose extraction the
# flow's last repair is timed on. SYNTH names the netlist that equiv compares with.
[vars]
ROUTED = "6_final"
SYNTH = "build/rtr_part_rec/layout/1_synth.v"

[files]
synth = "${SYNTH}"
def = "build/rtr_part_rec/${ROUTED}.def"
gds = "build/rtr_part_rec/6_final.gds"

# FROZEN DESIGN
[frozen]
start = "flow/released/rtr_part.def"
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
# Release 1.3 places fewer cells in release 1.0's outline (48.5% there); nothing is padded.
[[goal]]
figure = "utilisation_pct"
max = 48.5

# Release 1.0 read 103.6 mW on the workload run, 96.8 of it in the SRAMs, whose clocks ran every cycle.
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

# FAULTS
# Review row E2: the replica write clocks gated by the ring's updates alone leave the replicas uncleared, which
# the reset run of the locked testbench on the patched RTL must show.
[[fault]]
patch = "tests/faults/eco1_replica_gate.patch"
command = "make eco1-bench BUILD=build_fault ECO1_BENCH_TESTS=reset THREADS=2"
says = "reset: FAIL"

# The threshold compared with the register as it stands, as before ECO 2, and the hop weights scored a cycle
# late: each ECO 2 test on the patched RTL must fail.
[[fault]]
patch = "tests/faults/eco2_threshold_late.patch"
command = "make eco2-bench BUILD=build_fault ECO2_BENCH_TESTS=flowlet_write THREADS=2"
says = "flowlet_write: fail"

[[fault]]
patch = "tests/faults/eco2_score_late.patch"
command = "make eco2-bench BUILD=build_fault ECO2_BENCH_TESTS=score_write THREADS=2"
says = "score_write: fail"

# RECOVERY GOALS
# Release 1.3 takes back what the pessimistic reading cost: power on the workload run at most release 1.1's
# figure of this level and revision (55.0 mW in sign-off 06), and at most 17,000 placed cells (18,422 in
# release 1.1). SLVT share and hold cells are counted by make recovery-goals.
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "placed_cells"
max = 17000
