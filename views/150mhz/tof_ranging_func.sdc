# clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode is off in operation, so the clock gates follow their enables and
# the reset synchronizers drive the flops.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clk delays count from g_lane[0].u_lane.low_b[4]_reg/CLK, the register nearest
# the mean clock arrival at every corner (1.932 ns slow, 1.250 ns typ, 0.863 ns fast)
# cfg_clk delays count from u_cfg_port.held_select[25]_reg/CLK, the register nearest
# the mean clock arrival at every corner (0.602 ns slow, 0.404 ns typ, 0.290 ns fast)

# The port budgets are the converter's and the DMA's own delays, so they
# stay in nanoseconds at the faster clock.

# sample bus from the converter
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 2.90 [get_ports smp_*]
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports smp_*]

# result stream to the DMA
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 3.65 [get_ports {res_valid res_delay* res_amplitude* res_in_range}]
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports {res_valid res_delay* res_amplitude* res_in_range}]
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 3.65 [get_ports res_ready]
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports res_ready]

# register port
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {reg_ack reg_rdata*}]

# The crossings of the register port are bounded without clock latency and
# have no hold check, because the far side takes each one through a
# synchronizer or only after one has settled. The request and acknowledge
# levels get one clk period.
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.request_level_reg] -to [get_pins u_cfg_port.u_request_sync.stage1_reg/D]
set_false_path -hold -from [get_cells u_cfg_port.request_level_reg] -to [get_pins u_cfg_port.u_request_sync.stage1_reg/D]
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.ack_level_reg] -to [get_pins u_cfg_port.u_ack_sync.stage1_reg/D]
set_false_path -hold -from [get_cells u_cfg_port.ack_level_reg] -to [get_pins u_cfg_port.u_ack_sync.stage1_reg/D]

# The request fields (write flag, address, data and any other register that
# the request loads) are loaded with the rising request level and used on
# clk at least two cycles later, after its synchronizer, so they are bounded
# to two clk periods.
set_max_delay 13.334 -ignore_clock_latency -from [get_cells {u_cfg_port.held_write_reg u_cfg_port.held_addr* u_cfg_port.held_select* u_cfg_port.held_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cfg_port.held_write_reg u_cfg_port.held_addr* u_cfg_port.held_select* u_cfg_port.held_wdata*}] -to [get_clocks clk]

# The read data are loaded with the rising acknowledge level and taken on
# cfg_clk after that level has passed its synchronizer. One clk period is
# tighter than needed and easily met from flop to flop.
set_max_delay 6.667 -ignore_clock_latency -from [get_cells u_cfg_port.held_rdata*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells u_cfg_port.held_rdata*] -to [get_clocks cfg_clk]

# Both resets assert asynchronously and are released by two-flop
# synchronizers, so their paths to those flops are bounded to one period of
# the synchronizer's clock, and removal is not checked there.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan chains, a quarter of the period at either end
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 1.667 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -max 1.667 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -reference_pin [get_pins {g_lane\[0\].u_lane.low_b\[4\]_reg/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 5.0 [get_ports {scan_in[7]}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -max 5.0 [get_ports {scan_out[7]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_cfg_port.held_select\[25\]_reg/CLK}] -min 0.0 [get_ports {scan_out[7]}]
