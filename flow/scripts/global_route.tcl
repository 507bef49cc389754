source flow/scripts/kit.tcl
source flow/scripts/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
time_scan_ports

# signals on M2 to M7 and clocks on M4 to M7; the floorplan's obstructions keep M1 to M4 out of the keep-out
set_routing_layers -signal $signal_layers -clock $clock_layers
# detailed routing found most of its first-pass violations on M2 and M3, where the cells' pins are reached, so the
# global router leaves more of those two layers free
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/logs/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners

# repair against the routed parasitics, then route only what the repair and legalization moved. Slew is repaired
# to 80% of its limit: routed, the block of run 012 read up to 47% more slew than this estimate on long nets from
# weak drivers (an SDFHx1 output to a port buffer 113 um away: 317 ps here, 472 ps routed, limit 320 ps).
# repair_design judges slew at one corner: in run 013 it held the scan_en branch to three clock gates at 256 ps
# at SS (the 20% margin), where FF read 306 ps here and 323 ps routed, so the margin is 30%. Capacitance read up
# to 13% more routed than here (_57180_/Y: 21.4 fF here, 24.3 fF routed at FF, limit 23.04 fF), so it has 20%
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# hold repair may also use the kit's RVT delay cells, which the platform bars with every other xp cell; one of them
# stands for two to four buffers in front of the macros' data and address pins
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
# hold cells load the nets that they join
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# legalizing the hold cells took up to 9 ps back from short scan paths in run 009, and detailed routing another
# 5 ps, so hold is repaired once more where legalization left it under the margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/5_1_congestion_hold.rpt
check_placement -verbose

# the kit's technology LEF has no antenna rules and no diode cell, so this reports and cannot repair
check_antennas

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_corners
report_checks -path_delay min -from [get_ports {scan_in[*]}] -scenes ss -format end -group_path_count 3
report_checks -path_delay min -from [get_ports {scan_in[*]}] -scenes ff -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_1_global_route
