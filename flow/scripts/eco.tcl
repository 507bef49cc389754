source flow/scripts/kit.tcl
source flow/scripts/corners.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
time_scan_ports
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of its own because extraction drops the router's patches
read_spef -corner ss $build/5_2_route.spef
read_spef -corner ff $build/5_2_route.spef
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as routed, so that only new and resized cells move and only their nets are routed again
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# with the routed block's own parasitics, this session's slack agreed with sign-off's within 0.1 ps in run 013
# (hold +1.93 ps here, +1.9 ps at sign-off), and any change here costs a detailed route over the whole block,
# so only real violations are repaired: no setup or hold margin
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# a routed block that needs no repair is passed on as it is, since any detailed route reruns the router's first
# pass over the whole block
if {[llength $changed] == 0} {
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  puts "eco: nothing to repair, wrote $build/5_3_eco.odb as a copy of the routed database"
  exit
}

# every net on a changed cell loses its wires and is routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/logs/5_3_congestion.rpt

# A detailed route of the whole block after the repair reruns the router's first pass over every net: in run 026
# that pass took 17 minutes and left 1,481 violations on wires that the repair had not touched, and the second
# pass stopped on a pin with no access point (DRT-1231) away from the new cell. The nets of the changed cells are
# therefore routed with every other wire held (flow/scripts/repair_route.py), from this database and these lists.
set handle [open $build/5_3_nets.txt w]
puts $handle [join [lsort [dict keys $rerouted]] "\n"]
close $handle
set handle [open $build/5_3_cells.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle
write_stage 5_3_unrouted
