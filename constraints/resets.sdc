# Reset inputs

# rst_n is asynchronous to both clocks and enters each domain through the
# first stage of a reset_sync. Bound the wire to one core period and drop
# hold, which has no meaning without a phase.
set core_reset_first [get_pins {u_rst_core.rst_meta*/D u_rst_fb.rst_meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# fb_rst_n likewise enters both domains through a reset_sync
set feedback_reset_first [get_pins {u_fb_rst_core.rst_meta*/D u_fb_rst_fb.rst_meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fb_rst_n] -to $feedback_reset_first
set_false_path -hold -from [get_ports fb_rst_n] -to $feedback_reset_first
