kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 cells of one partition

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 15250                       # base outline 131.76 x 114.48 um at 50% utilization, 1% for rounding
