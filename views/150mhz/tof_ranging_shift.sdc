# clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 1.2 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The chains shift with test mode and scan enable high, and the tester holds
# both resets inactive meanwhile.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clk delays count from g_lane[0].u_lane.low_b[4]_reg/CLK, the register nearest
# the mean clock arrival at every corner (1.932 ns slow, 1.250 ns typ, 0.863 ns fast)
# cfg_clk delays count from u_cfg_port.held_select[25]_reg/CLK, the register nearest
# the mean clock arrival at every corner (0.602 ns slow, 0.404 ns typ, 0.290 ns fast)

# Every pin has the tester's timing, a quarter of the period at either end.
# Functional pins are timed as well, because a scan flop checks D whatever
# its scan enable, and the flops behind the outputs toggle while shifting.
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 10.0 [get_ports {smp_* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports {smp_* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 10.0 [get_ports {res_valid res_delay* res_amplitude* res_in_range scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports {res_valid res_delay* res_amplitude* res_in_range scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 10.0 [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {reg_ack reg_rdata* scan_out[7]}]

# The register port crossings keep their functional bound, without clock
# latency and without a hold check, since shifting never uses them.
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.request_level_reg] -to [get_pins u_cfg_port.u_request_sync.stage1_reg/D]
set_false_path -hold -from [get_cells u_cfg_port.request_level_reg] -to [get_pins u_cfg_port.u_request_sync.stage1_reg/D]
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.ack_level_reg] -to [get_pins u_cfg_port.u_ack_sync.stage1_reg/D]
set_false_path -hold -from [get_cells u_cfg_port.ack_level_reg] -to [get_pins u_cfg_port.u_ack_sync.stage1_reg/D]
set_max_delay 13.334 -ignore_clock_latency -from [get_cells {u_cfg_port.held_write_reg u_cfg_port.held_addr* u_cfg_port.held_select* u_cfg_port.held_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_port.held_write_reg u_cfg_port.held_addr* u_cfg_port.held_select* u_cfg_port.held_wdata*}] -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.held_rdata*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells u_cfg_port.held_rdata*] -to [get_clocks cfg_clk]
