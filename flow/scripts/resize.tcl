source flow/scripts/kit.tcl
read_db $build/3_2_scan_stitch.odb
read_constraints flow/constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# the resizer leaves nets under case analysis alone, so scan_en is released while its buffer tree is built
unset_case_analysis [get_ports scan_en]

# a buffer at every port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_design

set_case_analysis 0 [get_ports scan_en]
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_stage 3_3_resize
