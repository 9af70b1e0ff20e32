# Port budgets in scan shift

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set feedback_edge [at_mean_arrival fb_clk]

# Tester ports on clk
set core_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Tester ports on fb_clk
set feedback_in [get_ports {fb_data[*] fb_valid fb_rst_n scan_in[15]}]
set_input_delay {*}$feedback_edge -max 3000 $feedback_in
set_input_delay {*}$feedback_edge -min 0 $feedback_in
set_output_delay {*}$feedback_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$feedback_edge -min 0 [get_ports {scan_out[15]}]
