# Port budgets in functional mode

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set feedback_edge [at_mean_arrival fb_clk]

# Transmit in
set transmit_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 400 $transmit_in
set_input_delay {*}$core_edge -min 0 $transmit_in
set_output_delay {*}$core_edge -max 550 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Transmit out
set transmit_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 550 $transmit_out
set_output_delay {*}$core_edge -min 0 $transmit_out

# Feedback in
set feedback_in [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$feedback_edge -max 3700 $feedback_in
set_input_delay {*}$feedback_edge -min 0 $feedback_in

# Test controls and chains 0 to 14 on clk
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 400 $test_in
set_input_delay {*}$core_edge -min 0 $test_in
set_output_delay {*}$core_edge -max 550 $test_out
set_output_delay {*}$core_edge -min 0 $test_out

# Chain 15 on fb_clk
set_input_delay {*}$feedback_edge -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$feedback_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$feedback_edge -max 550 [get_ports {scan_out[15]}]
set_output_delay {*}$feedback_edge -min 0 [get_ports {scan_out[15]}]
