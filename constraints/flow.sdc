# Feldspar-DPD layout constraints

# Time the functional clocks with scan_en and test_mode free, so that shift
# paths through the clock gates and the reset bypass are timed and get hold
# repair. Only the sign-off modes hold both by case analysis.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# Time the reset ports through the bypass
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival fb_clk] -max 400 [get_ports fb_rst_n]
set_input_delay {*}[at_mean_arrival fb_clk] -min 0 [get_ports fb_rst_n]

# The test controls and rst_n are budgeted on clk but also reach fb_clk
# registers (chain 15, the feedback clock gates and the reset bypass), and
# fb_rst_n reaches clk registers through the bypass. Sign-off holds these
# constant (func) or times them on one 10 ns tester clock (shift), so bound
# them here to one core period and keep their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks fb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fb_rst_n] -to [get_clocks clk]
