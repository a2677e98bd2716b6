# The clock case with a minimum delay between its two port registers that their path cannot reach,
# so that hold misses between registers alone.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q*]
set_min_delay 1000 -from [get_cells in_reg] -to [get_cells out_reg]
