# Probe constraints of flow/scripts/handoff_compare.tcl, read both on the block and on its func timing model.
# They are not the block's constraints (flow/constraints/func.sdc): every data port is at delay 0 from the clock
# at its clock port, so that each side's port slack shows its own clock-to-output and setup and hold times.
# Loads, case analysis and the port exceptions are those of func.sdc, which the model was written with.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set cfg_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {csr_ack csr_rdata[*]}]
set clk_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk cfg_clk scan_en cfg_rst_n} && ![string match scan_in* $name] && ![string match csr_* $name]} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match scan_out* $name] && ![string match csr_* $name]} {
    lappend clk_outputs $port
  }
}
set_input_delay 0 -clock clk $clk_inputs
set_output_delay 0 -clock clk $clk_outputs
set_input_delay 0 -clock cfg_clk $cfg_inputs
set_output_delay 0 -clock cfg_clk $cfg_outputs
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
