source flow/scripts/kit.tcl
source flow/scripts/corners.tcl
read_db $build/$::env(FLOW_FINAL_FROM).odb
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
time_scan_ports
global_connect

# the platform gives the M8 and M9 mesh no resistance, which stops any drop or extraction report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the database and DEF are written before extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/safflower_its.odb
write_def $build/final/safflower_its.def
puts "wrote $build/final/safflower_its.odb"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/safflower_its.spef
read_spef -corner ss $build/final/safflower_its.spef
read_spef -corner ff $build/final/safflower_its.spef

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cell counts by origin, from the names that the tree builder and the resizer give
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set kind fill
  } elseif {[regexp {^(clkbuf|delaybuf|clkload|clkinv)} $name]} {
    set kind clock
  } elseif {[regexp {^hold} $name]} {
    set kind hold
  } else {
    set kind logic
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts "cells $kind $count"
}
