# Feldspar-DPD fast grade layout constraints

# Time the functional clocks with scan_en and test_mode free, so that shift
# paths through the clock gates and the reset bypass are timed and get hold
# repair. Only the sign-off modes hold both by case analysis.
source constraints/fast/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/fast/resets.sdc
source constraints/fast/crossings.sdc

# Time the reset ports through the bypass
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival fb_clk] -max 400 [get_ports fb_rst_n]
set_input_delay {*}[at_mean_arrival fb_clk] -min 0 [get_ports fb_rst_n]

# The test controls and both reset ports reach registers that sign-off
# times only in scan shift, on a 10 ns tester clock, since it holds them
# constant in functional mode. Bound them here to the released grade's core
# period of 1,000 ps, and keep their hold checks.
set_max_delay 1000 -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks fb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fb_rst_n] -to [get_clocks clk]
