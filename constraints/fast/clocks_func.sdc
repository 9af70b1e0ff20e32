# Fast grade functional clocks

create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Feedback clock, asynchronous to clk
create_clock -name fb_clk -period 6510 [get_ports fb_clk]
set_clock_uncertainty -setup 250 [get_clocks fb_clk]
set_clock_uncertainty -hold 10 [get_clocks fb_clk]
