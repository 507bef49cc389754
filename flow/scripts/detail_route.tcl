source flow/scripts/kit.tcl
read_db $build/5_1_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# every row is filled before routing, so the router sees the fillers' rails and decaps; the placer wants fillers of
# each threshold voltage beside cells of that voltage
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build/logs/5_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

check_antennas
report_design_area

write_stage 5_2_route
