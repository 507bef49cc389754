# times in ps, loads in fF

# These keep the clocks, case analysis, loads and port exceptions of the mode's own constraints, but no port
# budget: flow/scripts/handoff_probe.tcl puts every data port at delay 0 from one clock at a time, so that the
# slack at a port is its own clock-to-output or setup and hold time.
set probe_mode $::env(HANDOFF_MODE)

# clocks
create_clock -name clk -period [expr {$probe_mode eq "func" ? 1176 : 10000}] [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group cfg_clk

# loads
set_load 10 [all_outputs]

# resets feed synchronizers only
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# scan_en stays free in shift, as the views are written, because OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1
if {$probe_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
