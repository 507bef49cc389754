source flow/scripts/kit.tcl
source flow/scripts/corners.tcl
read_db $build/3_place.odb
read_constraints flow/constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the platform's clock wire value is far above the M5 that the tree is routed on
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# sram clock pins leave the tree builder, which would put them on a macro tree of their own and clock them well
# ahead of the registers; they join the register tree once it is built
set sram_clock_pins {}
foreach macro $fakerams {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro"] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "sram clock pins disconnected: [llength $sram_clock_pins]"

# one tree a clock from its south pin, gated branches balanced against the free ones
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# leaf buffers below a clock net, through buffers and inverters but not through clock gates
proc leaf_drivers {net} {
  set found {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      # dummy loads from the tree builder drive nothing
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[leaf_drivers [$output getNet]]
      }
    } elseif {![regexp {^ICG} [$master getName]]} {
      set leaf 1
    }
  }
  if {$leaf} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# each sram gets a buffer of its own beside the nearest register leaf buffer, driven from that leaf's input net, so
# that its clock arrives with the registers'; hanging the pins on the leaf nets themselves overloaded them
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_macros [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm net
  dict lappend sram_macros [[$iterm getInst] getName] $entry
}
set count 0
dict for {name entries} $sram_macros {
  lassign [lindex $entries 0] iterm net
  lassign [$iterm getAvgXY] -> x y
  set best ""
  set best_distance 1e30
  foreach driver [leaf_drivers $net] {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$name: no register leaf below [$net getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$count]
  set leaf_net [odb::dbNet_create $block clknet_sram_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $entries {
    [lindex $entry 0] connect $leaf_net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "$name: clkbuf_sram_$count from [$parent getName] ([format %.1f [microns $best_distance]] um from [$best getName])"
  incr count
}
global_connect

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners

# port budgets now count from the built tree, so the constraints are read again before any repair
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
time_scan_ports
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners

# setup at ss, hold at ff; the margin covers the hold that flat timing loses against a block timed alone
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# hold repair may also use the kit's RVT delay cells, which the platform bars with every other xp cell; one of them
# stands for two to four buffers in front of the macros' data and address pins
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 4_cts
