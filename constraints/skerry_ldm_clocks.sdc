# core clock
create_clock -name clk -period $core_period [get_ports clk]

# control clock: the chip's copy of clk divided by two, edge aligned at the port, so every path between the two
# clocks is timed synchronously and none needs a synchronizer
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by $lite_divide [get_ports lite_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
