source flow/scripts/kit.tcl
read_db $build/3_3_resize.odb
read_constraints flow/constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# the partial blockages have kept global placement sparse in the device-table strip and the macro channels; the
# detailed placer and check_placement treat them as hard, so they are removed here and the room they kept stays free
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 3_place
