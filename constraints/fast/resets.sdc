# Fast grade reset inputs

# rst_n is asynchronous to both clocks and enters each domain through the
# first stage of a reset_sync. Bound the wire and drop hold, which has no
# meaning without a phase. The bound stays at the released grade's 1,000 ps,
# since the wire to each first stage carries about 200 ps of delay buffers
# at SS for hold in scan shift, which would not fit in one fast core period
# after the 400 ps input budget. The synchronizers' two stages set when each
# domain sees the release, so the bound does not move it.
set core_reset_first [get_pins {u_rst_core.rst_meta*/D u_rst_fb.rst_meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# fb_rst_n likewise enters both domains through a reset_sync
set feedback_reset_first [get_pins {u_fb_rst_core.rst_meta*/D u_fb_rst_fb.rst_meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fb_rst_n] -to $feedback_reset_first
set_false_path -hold -from [get_ports fb_rst_n] -to $feedback_reset_first
