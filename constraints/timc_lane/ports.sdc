set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
# A north lane's outputs drive a TopMetal1 wire across the south lane below it before the top can
# place a buffer, 0.23 pF at u_lane2/scan_out[0] after the top's tree. One budget serves all four
# placements, so every output carries that load.
set_load 0.250 [all_outputs]

set outside [at_mean_arrival clk]

# sample, switch and error inputs from the top's registers, and the lane's number, which the
# top ties off
set data_in [get_ports {smp_data[*] smp_valid qdr_q[*] qdr_p[*] prf_apply err_sign_i err_sign_q err_update lane_index[*]}]
set_input_delay {*}$outside -max $input_max $data_in
set_input_delay {*}$outside -min $input_min $data_in

# The lane's number is tied off at the top and never changes, and it selects the NCO's start
# phase through a 32-bit adder (5.8 ns at the slow corner). Its paths keep their budget and
# their hold check, and take two cycles for setup. The top ties each lane's lane_index to the
# lane's constant number (rtl/timc.sv, u_lane0 to u_lane3), so no path from it ever carries a
# transition in any cycle, and two cycles is as safe as any.
set_multicycle_path -setup 2 -from [get_ports {lane_index[*]}]
set_multicycle_path -hold 1 -from [get_ports {lane_index[*]}]

# control request in, answer out
set control_in [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$outside -max $input_max $control_in
set_input_delay {*}$outside -min $input_min $control_in
set control_out [get_ports {ctl_rdata[*] ctl_ack ctl_init_done}]
set_output_delay {*}$outside -max $output_max $control_out
set_output_delay {*}$outside -min $output_min $control_out

# corrected sample out to the top's receive register
set sample_out [get_ports {cor_i[*] cor_q[*] cor_valid}]
set_output_delay {*}$outside -max $output_max $sample_out
set_output_delay {*}$outside -min $output_min $sample_out

# reset from the top's synchronizer registers, and the scan enable, each reach every flop
set broadcast [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $broadcast_max $broadcast
set_input_delay {*}$outside -min $input_min $broadcast

# scan
set test_in [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_max $test_in
set_input_delay {*}$outside -min $input_min $test_in
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
