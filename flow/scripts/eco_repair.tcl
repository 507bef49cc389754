# the flow's repair stage (flow/scripts/eco.tcl) on the parity ECO's routed database
source flow/scripts/kit.tcl
source flow/scripts/corners.tcl
read_db $build/2_route.odb
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
time_scan_ports
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of its own because extraction drops the router's patches
read_spef -corner ss $build/2_route.spef
read_spef -corner ff $build/2_route.spef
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
  file copy -force $build/2_route.odb $build/3_repair.odb
  puts "eco: nothing to repair, wrote $build/3_repair.odb as a copy of the routed database"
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
global_route -end_incremental -congestion_report_file $build/logs/3_congestion.rpt

# the router can stop on a pin with no access point (DRT-1231) on nets that the repair did not touch; the whole
# block is then routed again on the global route's guides, with every signal net's wires destroyed
if {[catch {detailed_route -output_drc $build/logs/3_repair_drc.rpt -verbose 1} message]} {
  puts "eco: detailed route stopped ($message); every signal net is routed again on its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/logs/3_repair_drc.rpt -verbose 1
}

# fill as in detailed routing
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_stage 3_repair
