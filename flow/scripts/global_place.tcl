source flow/scripts/kit.tcl
read_db $build/2_floorplan.odb
read_constraints flow/constraints/func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_placement -density 0.60 -timing_driven -routability_driven -skip_io

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global_place
