# times in ps, loads in fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift disabled
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram and fakeregfile macros have a typical view only, so they get twice the cell derate
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# message input, west
set msg_inputs [get_ports {msg_valid msg_device_id[*] msg_event_id[*]}]
set msg_outputs [get_ports msg_ready]
set_input_delay {*}$clk_arrival -max 640 $msg_inputs
set_input_delay {*}$clk_arrival -min 0 $msg_inputs
set_output_delay {*}$clk_arrival -max 640 $msg_outputs
set_output_delay {*}$clk_arrival -min 0 $msg_outputs

# axi4 read master, north
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_arrival -max 530 $axi_inputs
set_input_delay {*}$clk_arrival -min 0 $axi_inputs
set_output_delay {*}$clk_arrival -max 530 $axi_outputs
set_output_delay {*}$clk_arrival -min 0 $axi_outputs

# delivery, east
set dlv_inputs [get_ports {dlv_ready dlv_credit[*]}]
set dlv_outputs [get_ports {dlv_valid dlv_core[*] dlv_intid[*]}]
set_input_delay {*}$clk_arrival -max 590 $dlv_inputs
set_input_delay {*}$clk_arrival -min 0 $dlv_inputs
set_output_delay {*}$clk_arrival -max 590 $dlv_outputs
set_output_delay {*}$clk_arrival -min 0 $dlv_outputs

# register port, south, on cfg_clk
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_arrival -max 4000 $csr_inputs
set_input_delay {*}$cfg_arrival -min 0 $csr_inputs
set_output_delay {*}$cfg_arrival -max 4000 $csr_outputs
set_output_delay {*}$cfg_arrival -min 0 $csr_outputs

# asynchronous resets
# each reset pin only feeds a two-stage synchronizer, so its arrival is bounded to one clk period and never checked for hold
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# the register port hands requests and acknowledges over through synchronizers, with data held stable across the
# handshake, so these paths are bounded to one clk period instead of being timed against the unrelated edges
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# hold between the asynchronous clocks has no meaning, the synchronizers cover metastability
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# scan ports, chains 0 to 14 on clk and chain 15 on cfg_clk
set_input_delay {*}$clk_arrival 0 [get_ports {scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_output_delay {*}$clk_arrival 0 [get_ports {scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay {*}$cfg_arrival 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_arrival 0 [get_ports {scan_out[15]}]
# scan_in and scan_out carry no functional data, and their shift timing is checked in the shift mode
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
