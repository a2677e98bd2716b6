kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 cells of the top's own

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 3.0

[timing]
max_delay_ns = 1.0                 # Gray-coded time base and reset inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tbase_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "qd_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ntf_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_decisions_per_port_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 96900                       # base outline 619.06 x 154.98 um, 1% for rounding
