# mode shift: scan shift at 100 MHz on both clocks (times in ps, loads in fF)

create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop shifts
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed, so the reset ports reach the flops directly
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_128x64}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set rclk_outside [at_mean_arrival rclk]

# mclk: scan chains 0 to 14
set mclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set mclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$mclk_outside -max 5000 [concat $mclk_scan_inputs [get_ports {scan_en scan_mode}]]
set_input_delay {*}$mclk_outside -min 0 [concat $mclk_scan_inputs [get_ports {scan_en scan_mode}]]
set_output_delay {*}$mclk_outside -max 5000 $mclk_scan_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_outputs

# rclk: scan chain 15
set_input_delay {*}$rclk_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$rclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$rclk_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$rclk_outside -min 0 [get_ports {scan_out[15]}]

# mclk: mesh and scheduler ports, at their functional budgets
set mclk_inputs [get_ports {mreq_valid mreq_data[*] mrsp_ready swb_ready scmd_ready srb_valid srb_id[*] srb_data[*]}]
set mclk_outputs [get_ports {mreq_ready mrsp_valid mrsp_data[*] swb_valid swb_data[*] scmd_valid scmd_write scmd_addr[*] scmd_id[*]}]
set_input_delay {*}$mclk_outside -max 560 $mclk_inputs
set_input_delay {*}$mclk_outside -min 0 $mclk_inputs
set_output_delay {*}$mclk_outside -max 560 $mclk_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_outputs

# rclk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$rclk_outside -max 4500 $register_inputs
set_input_delay {*}$rclk_outside -min 0 $register_inputs
set_output_delay {*}$rclk_outside -max 4500 $register_outputs
set_output_delay {*}$rclk_outside -min 0 $register_outputs

# resets
set resets [get_ports {mrst_n rrst_n}]
# With the synchronizers bypassed the resets reach the functional flops
# directly and are held steady through the shift, so only a bound applies.
set_max_delay 1000 -ignore_clock_latency -from $resets
# asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from $resets

# register port crossing
# The clocks stay asynchronous in shift. Every path between them belongs to
# the register port, whose request and acknowledge are synchronized and whose
# address, data and read data are held stable across the capture.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]
# held stable across the capture, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
# the acknowledge and read data return the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]
# held stable across the capture, so there is no hold relation between the clocks
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
