set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_BUILD)
set database $::env(HANDOFF_DB)
set view $::env(HANDOFF_VIEW)
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $fakerams {
  read_lef $platform/lef/$macro.lef
}

# the constraints of a mode are written out resolved at TT, so that the port budgets name their reference
# register and the hand-off needs no script of sign-off's
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
    }
  }
  foreach macro $fakerams {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $database
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  tee -variable messages -quiet [list read_sdc flow/constraints/$mode.sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "$mode.sdc: $line"
    }
  }
  if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  set written $handoff/$mode.sdc
  write_sdc -no_timestamp $written.raw
  set file [open $written.raw]
  set text [read $file]
  close $file
  file delete $written.raw
  set file [open $written w]
  puts $file "# flow/constraints/$mode.sdc resolved on [file tail $database] at TT (clock tree built: $::clock_tree_built);"
  puts $file "# that file gives the reason for each exception. Times in ps, loads in fF."
  puts -nonewline $file $text
  close $file
  puts "wrote $written"
  exit
}

# only the corner's own timing views, because with several corners loaded the fast model takes the slow
# corner's clock-to-output and hides hold misses
if {$view ne "abstract"} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_$release
    }
  }
  # typical views only, the same at every corner
  foreach macro $fakerams {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

if {$view ne "abstract"} {
  # the tree builder's buffers mark a built tree, and the port budgets then count from the propagated clocks
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  puts "clock tree built: $::clock_tree_built"

  # the sdc copy has no set_driving_cell, which the model would count into every arc from the clock port,
  # and any warning it raises stops the view
  set mode $::env(HANDOFF_MODE)
  tee -variable messages -quiet [list read_sdc $handoff/timing_model_$mode.sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "timing_model_$mode.sdc: $line"
    }
  }

  # parasitics
  if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
    puts "parasitics: $::env(HANDOFF_SPEF)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimate, no SPEF given for $database"
  }
  report_worst_slack -max
  report_worst_slack -min
  report_clock_latency

  # func models keep the plain name, and shift models carry the mode in theirs
  set model [expr {$mode eq "func" ? "safflower_its" : "safflower_its_$mode"}]
  set library $handoff/${model}_$view.lib
  write_timing_model -library_name ${model}_$view -cell_name safflower_its $library.raw

  # the model writes VDD and VSS as signal inputs, so they are turned into supply pins at the corner's voltage
  set file [open $library.raw]
  set text [read $file]
  close $file
  file delete $library.raw
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$library: no nom_voltage"
  }
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set plain "pin(\"$pin\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set supply "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"
    if {[string first $plain $text] < 0} {
      error "$library: no plain $pin pin to turn into a supply pin"
    }
    set text [string map [list $plain $supply] $text]
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
  set file [open $library w]
  puts -nonewline $file $text
  close $file
  puts "wrote $library"
  exit
}

# netlists, the power-free one without the taps and fillers, which have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/safflower_its.v
write_verilog -include_pwr_gnd $handoff/safflower_its_power.v

# keep-out from the hard placement blockage at the south-west corner and the routing blockages over it
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0.0 100.0}
      && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "$database has no hard placement blockage at the south-west corner"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set blocked_layers {}
set free_level 1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set layer [$box getTechLayer]
    lappend blocked_layers [$layer getName]
    set free_level [expr {max($free_level, [$layer getRoutingLevel] + 1)}]
  }
}
if {![llength $blocked_layers]} {
  error "$database has no routing blockage over the keep-out"
}
set free_layer [[$tech findRoutingLayer $free_level] getName]
set below {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $free_layer} break
  lappend below [$layer getName]
}

proc in_keepout {x0 y0 x1 y1} {
  expr {$x0 < $::keepout_x1 && $x1 > $::keepout_x0 && $y0 < $::keepout_y1 && $y1 > $::keepout_y0}
}

# what the block has in the keep-out, which must be nothing below the first free layer
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells
  }
}
set supply_shapes 0
set signal_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in $below
          && [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr supply_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # a segment into the corner region always ends inside it, so the points and vias are enough
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getBottomLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getBottomLayer]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    if {[$layer getRoutingLevel] < $free_level && $x < $keepout_x1 && $y < $keepout_y1} {
      incr signal_nets
      break
    }
  }
}

# signal pins by edge, in order along it
proc edge_of {box} {
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}
set pins {west {} north {} east {} south {} inside {}}
set pins_along 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "pin [$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr pins_along
  }
  dict lappend pins [edge_of $box] [list [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName] $x $y]
}
if {[llength [dict get $pins inside]]} {
  error "pins off the die edge: [join [lmap pin [dict get $pins inside] {lindex $pin 0}]]"
}
set file [open $handoff/safflower_its_pins.csv w]
puts $file "edge,order,pin,direction,layer,x,y"
foreach {edge index order} {west 4 -increasing north 3 -increasing east 4 -decreasing south 3 -increasing} {
  set position 0
  foreach pin [lsort -integer -index $index $order [dict get $pins $edge]] {
    lassign $pin name direction layer x y
    puts $file [join [list $edge [incr position] $name $direction $layer [um $x] [um $y]] ,]
  }
}
close $file

set file [open $handoff/safflower_its_keepout.txt w]
puts $file "# safflower_its keep-out, written by flow/scripts/handoff.tcl from $database"
puts $file "# um from the block's south-west corner, and the hand-off LEF obstructs none of the free layers over the region"
puts $file "block [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $file "keepout [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]"
puts $file "placement_blockage hard"
puts $file "routing_blockage [join $blocked_layers]"
puts $file "free_layers [join $below]"
puts $file "block_cells $cells"
puts $file "block_supply_shapes_below_$free_layer $supply_shapes"
puts $file "block_signal_nets_below_$free_layer $signal_nets"
puts $file "block_pins $pins_along"
close $file
if {$cells || $supply_shapes || $signal_nets || $pins_along} {
  error "the keep-out holds $cells cells, $supply_shapes supply shapes, $signal_nets signal nets and $pins_along pins"
}

# abstract with every occupied layer obstructed, then the keep-out cut out of each layer below the free one
set lef $handoff/safflower_its.lef
write_abstract_lef -bloat_occupied_layers $lef.raw
set file [open $lef.raw]
set lines [split [read $file] "\n"]
close $file
file delete $lef.raw
set outline "RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set cut_rects [list \
  "RECT [um $keepout_x1] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;" \
  "RECT [um [$die xMin]] [um $keepout_y1] [um $keepout_x1] [um [$die yMax]] ;"]
set edited {}
set in_obstructions 0
set layer ""
set cut {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obstructions && [lindex $words 0] eq "RECT" && $layer in $below} {
    set rect "RECT [lmap value [lrange $words 1 4] {format %.3f $value}]"
    if {$rect ne $outline} {
      error "$lef: $layer obstruction '$line' is not the outline"
    }
    foreach cut_rect $cut_rects {
      lappend edited "     $cut_rect"
    }
    lappend cut $layer
    continue
  }
  lappend edited $line
}
set file [open $lef w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "wrote $lef, keep-out cut out on [join $cut]"
puts "keep-out [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1], free layers [join $below]"
dict for {edge list} $pins {
  puts "$edge pins [llength $list]"
}
