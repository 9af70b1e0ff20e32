# Fast grade clock domain crossings, bound to one core period of 813.8 ps

set fifo u_fb_capture.u_fifo

# The write pointer is Gray coded and reaches clk through sync_bits. One
# core period keeps two successive values apart at the first stage, and
# hold has no meaning between unrelated clocks.
set write_pointer_first [get_pins $fifo.u_wr_sync.sync_meta*/D]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks fb_clk] -to $write_pointer_first
set_false_path -hold -from [get_clocks fb_clk] -to $write_pointer_first

# The read pointer goes back to fb_clk the same way
set read_pointer_first [get_pins $fifo.u_rd_sync.sync_meta*/D]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_first
set_false_path -hold -from [get_clocks clk] -to $read_pointer_first

# An entry is read in the core domain only after the synchronized write
# pointer has passed it, two core edges after the pointer moved. One core
# period on the word's wires leaves it settled before the read register
# can select it.
set fifo_words [get_cells $fifo.g_entry*.word*]
set fifo_read [get_pins $fifo.rd_data*/D]
set_max_delay 813.8 -ignore_clock_latency -from $fifo_words -to $fifo_read
set_false_path -hold -from $fifo_words -to $fifo_read

# The feedback side's released reset is reported back to the core through
# sync_bits
set feedback_live_first [get_pins u_fb_live_sync.sync_meta*/D]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks fb_clk] -to $feedback_live_first
set_false_path -hold -from [get_clocks fb_clk] -to $feedback_live_first
