# Feldspar-DPD fast grade: the specification's limits for the block feldspar_dpd_fast,
# the same function closed for four probes at 153.6 Msps (core 1.2288 GHz).
# Units are ns, fF, um and percent, as signoff reads them.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells as placed; this is a ceiling at twice that
cells = 100000

# Slow corner is SS, 0.63 V, 100 C; typical and fast for power and hold
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro is taken at 3 mW for power and IR drop
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 3.0, fakeram7_64x28 = 3.0 }

# Clocks: core 1.2288 GHz and feedback 153.6 MHz in functional mode, both 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fb_clk"]
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.010, 0.250]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.250]

# Transmit in: the fabric is adjacent, and its delay does not scale with the clock
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Transmit out, to the DAC interface
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Feedback in: the observation receiver sits across the die
[[timing.port]]
name = ["fb_data*", "fb_valid"]
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Resets, clocks and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, from the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Forward-path throughput (four probes at 153.6 Msps), latency and one probe's update,
# from the workload run of the testbench
[[goal]]
figure = "bench_throughput_msps"
min = 614.4

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_update_cycles"
max = 60000

# Outline: a 1.3:1 die no larger than the original's
[[goal]]
figure = "die_area_um2"
max = 21300
