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
  set mode $::env(HANDOFF_MODE)
  source flow/scripts/handoff_probe.tcl
  read_checked [list read_sdc flow/scripts/handoff_probe.sdc]
  puts "derates: [read_derates $mode] lines of flow/constraints/$mode.sdc"

  # parasitics are read again after every change of the output loads, because OpenSTA keeps each reduced
  # output net with the load that it was first reduced with, and a smaller load later is not seen
  proc read_parasitics {} {
    if {$::env(HANDOFF_SPEF) ne ""} {
      read_spef $::env(HANDOFF_SPEF)
    } else {
      source $::platform/setRC.tcl
      estimate_parasitics -placement
    }
  }
  read_parasitics
  if {$::env(HANDOFF_SPEF) ne ""} {
    puts "parasitics: $::env(HANDOFF_SPEF)"
  } else {
    puts "parasitics: placement estimate, no SPEF given for $database"
  }

  # the writer gives the pins, their capacitance, the load index and the supplies, and every arc of a data
  # pin is replaced below, since the writer takes no derate and keeps one delay table per output
  set name safflower_its_${mode}_$view
  write_timing_model -library_name $name -cell_name safflower_its $handoff/$name.raw
  set file [open $handoff/$name.raw]
  set text [read $file]
  close $file
  file delete $handoff/$name.raw
  set template {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);\s*\}}
  if {![regexp $template $text -> load_index]} {
    error "$name: no load template in the written model"
  }
  set loads [lmap load [split $load_index ,] {format %.5f $load}]

  # transitions at the data and clock pins, from ideal to the kit's limit. The delays are not linear in the
  # load or the transition, so they are also timed halfway between the points of each index, and a table is
  # moved until its interpolation is a bound there as well.
  set transitions [lmap transition {0 10 20 40 80 160 320} {format %.5f $transition}]
  proc halfway {points} {
    lmap low [lrange $points 0 end-1] high [lrange $points 1 end] {format %.5f [expr {($low + $high) / 2.0}]}
  }
  set load_middles [halfway $loads]
  set transition_middles [halfway $transitions]

  # insertion delay with the derates, earliest and latest register of each clock
  tee -variable report -quiet {report_clock_latency -digits 3}
  set insertion [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set insertion $clock $edge [list $early $late]
    }
  }
  set periods [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set clock_pin [get_full_name [get_property $clock sources]]
    dict set periods $clock_pin [get_property $clock period]
    foreach edge {rise fall} {
      if {![dict exists $insertion $clock_name $edge]} {
        error "report_clock_latency gave no $edge latency of $clock_name"
      }
      dict set insertion $clock_pin $edge [dict get $insertion $clock_name $edge]
    }
  }

  # slacks of every timed data port from each clock in turn, by the sweep point given
  proc record {variable point} {
    upvar #0 $variable results
    foreach clock [all_clocks] {
      set clock_pin [get_full_name [get_property $clock sources]]
      probe_clock $clock
      dict for {port row} [port_slacks] {
        if {[lsearch -not -exact [lrange $row 1 end] none] < 0} continue
        set values [lrange $row 1 end]
        if {[lindex $row 0] eq "output"} {
          foreach key {max_rise max_fall min_rise min_fall} {
            lappend values [get_property [get_ports $port] slew_$key]
          }
        }
        dict set results $port $clock_pin $point $values
      }
    }
  }
  set data_inputs {}
  foreach port [data_ports] {
    if {[get_property $port direction] eq "input"} {
      lappend data_inputs $port
    }
  }
  set clock_inputs [get_ports [clock_ports]]

  # input setup and hold times at every data transition, with ideal clocks
  set by_data [dict create]
  foreach transition [concat $transitions $transition_middles] {
    set_input_transition $transition $data_inputs
    record by_data $transition
  }
  set_input_transition 0 $data_inputs

  # every port's change of slack with the transition at its clock pin
  set by_clock [dict create]
  foreach transition [concat $transitions $transition_middles] {
    set_input_transition $transition $clock_inputs
    record by_clock $transition
  }
  set_input_transition 0 $clock_inputs

  # output delays and transitions at every load, with ideal clocks
  set by_load [dict create]
  foreach load [concat $loads $load_middles] {
    set_load $load [all_outputs]
    read_parasitics
    record by_load $load
  }
  puts "timed [dict size $by_data] ports at [llength [concat $transitions $transition_middles]] transitions\
    and [dict size $by_load] ports at [llength [concat $loads $load_middles]] loads"

  # the points of one sweep at the index and halfway, one value of each row
  proc sweep {variable port clock points position} {
    upvar #0 $variable results
    set values {}
    foreach point $points {
      if {![dict exists $results $port $clock $point]} {
        error "$port from $clock is not timed at $point in $variable"
      }
      lappend values [lindex [dict get $results $port $clock $point] $position]
    }
    return $values
  }

  # a table whose interpolation stays above (upper) or below (lower) the block's values, from the values at
  # the points followed by those halfway. OpenSTA's effective capacitance changes its model at some loads and
  # the delay steps by a few ps, so a sample interval whose slope stands out from both neighbours' moves the
  # segment around it by the step as well.
  set largest_shift {upper 0.0 lower 0.0}
  proc bound {side axis values} {
    set count [llength $axis]
    set points [lrange $values 0 $count-1]
    set halfway [lrange $values $count end]
    set shifts [lrepeat $count 0.0]
    set positions {}
    set samples {}
    for {set i 0} {$i < $count - 1} {incr i} {
      set chord [expr {([lindex $points $i] + [lindex $points $i+1]) / 2.0}]
      set excess [expr {$side eq "lower" ? $chord - [lindex $halfway $i] : [lindex $halfway $i] - $chord}]
      foreach j [list $i [expr {$i + 1}]] {
        lset shifts $j [expr {max([lindex $shifts $j], $excess)}]
      }
      lappend positions [lindex $axis $i] [expr {([lindex $axis $i] + [lindex $axis $i+1]) / 2.0}]
      lappend samples [lindex $points $i] [lindex $halfway $i]
    }
    lappend positions [lindex $axis end]
    lappend samples [lindex $points end]
    set slopes {}
    foreach x0 [lrange $positions 0 end-1] x1 [lrange $positions 1 end] y0 [lrange $samples 0 end-1] y1 [lrange $samples 1 end] {
      lappend slopes [expr {($y1 - $y0) / ($x1 - $x0)}]
    }
    for {set j 0} {$j < [llength $slopes]} {incr j} {
      set neighbours {}
      if {$j > 0} {
        lappend neighbours [lindex $slopes $j-1]
      }
      if {$j < [llength $slopes] - 1} {
        lappend neighbours [lindex $slopes $j+1]
      }
      set slope [lindex $slopes $j]
      set excess [expr {max(0.0, $slope - [tcl::mathfunc::max {*}$neighbours], [tcl::mathfunc::min {*}$neighbours] - $slope)}]
      set step [expr {$excess * ([lindex $positions $j+1] - [lindex $positions $j])}]
      foreach i [list [expr {$j / 2}] [expr {$j / 2 + 1}]] {
        lset shifts $i [expr {max([lindex $shifts $i], $step)}]
      }
    }
    dict set ::largest_shift $side [expr {max([dict get $::largest_shift $side], [tcl::mathfunc::max {*}$shifts])}]
    set sign [expr {$side eq "lower" ? -1 : 1}]
    return [lmap point $points shift $shifts {expr {$point + $sign * $shift}}]
  }

  proc liberty_values {rows} {
    set quoted [lmap row $rows {string cat \" [join [lmap number $row {format %.5f $number}] ,] \"}]
    return "values([join $quoted {, }]);"
  }

  # a two-dimensional table, the clock pin's transition down and the data pin's transition or the load across
  proc table {group template clock_axis across_axis} {
    set rows [lmap shift $clock_axis {lmap value $across_axis {expr {$value + $shift}}}]
    return [list "        $group\($template) \{" "          [liberty_values $rows]" "        \}"]
  }

  # arcs of one data pin, with the same setup and hold times in both views
  proc arcs {port timing} {
    set transition_points [concat $::transitions $::transition_middles]
    set load_points [concat $::loads $::load_middles]
    set direction [get_property [get_ports $port] direction]
    set lines {}
    if {$direction eq "input" && [dict exists $::by_data $port]} {
      dict for {clock -} [dict get $::by_data $port] {
        set period [dict get $::periods $clock]
        foreach {type position} {setup_rising 0 hold_rising 2} {
          set groups {}
          foreach edge {rise fall} offset {0 1} {
            set slacks [sweep by_data $port $clock $transition_points [expr {$position + $offset}]]
            if {[lsort -unique $slacks] eq "none"} continue
            if {"none" in $slacks} {
              error "$port from $clock is timed at some data transitions only"
            }
            set clock_slacks [sweep by_clock $port $clock $transition_points [expr {$position + $offset}]]
            set ideal [lindex $clock_slacks 0]
            set times [lmap slack $slacks {expr {$type eq "setup_rising" ? $period - $slack : -$slack}}]
            set shifts [lmap slack $clock_slacks {expr {$ideal - $slack}}]
            lappend groups {*}[table ${edge}_constraint constraint_template [bound upper $::transitions $shifts] [bound upper $::transitions $times]]
          }
          if {[llength $groups]} {
            lappend lines "      timing() {" "        related_pin : \"$clock\";" "        timing_type : $type;" {*}$groups "      }"
          }
        }
      }
    }
    if {$direction eq "output" && [dict exists $::by_load $port]} {
      dict for {clock -} [dict get $::by_load $port] {
        set period [dict get $::periods $clock]
        set groups {}
        foreach edge {rise fall} offset {0 1} {
          set max_slacks [sweep by_load $port $clock $load_points $offset]
          set min_slacks [sweep by_load $port $clock $load_points [expr {$offset + 2}]]
          if {"none" in [concat $max_slacks $min_slacks]} {
            error "$port from $clock is not timed for both setup and hold at every load"
          }
          set clock_max [sweep by_clock $port $clock $transition_points $offset]
          set clock_min [sweep by_clock $port $clock $transition_points [expr {$offset + 2}]]
          if {$timing eq "late"} {
            set delays [bound upper $::loads [lmap slack $max_slacks {expr {$period - $slack}}]]
            set shifts [bound upper $::transitions [lmap slack $clock_max {expr {[lindex $clock_max 0] - $slack}}]]
            set slews [sweep by_load $port $clock $::loads [expr {$offset + 4}]]
          } else {
            set delays [bound lower $::loads $min_slacks]
            set shifts [bound lower $::transitions [lmap slack $clock_min {expr {$slack - [lindex $clock_min 0]}}]]
            set slews [sweep by_load $port $clock $::loads [expr {$offset + 6}]]
          }
          lappend groups {*}[table cell_$edge delay_template $shifts $delays]
          lappend groups {*}[table ${edge}_transition delay_template [lrepeat [llength $::transitions] 0.0] $slews]
        }
        lappend lines "      timing() {" "        related_pin : \"$clock\";" "        timing_type : rising_edge;" {*}$groups "      }"
      }
    }
    return $lines
  }

  # templates by the transition at the clock pin, and by the data pin's transition or the load
  set templates "lu_table_template(delay_template) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $transitions {, }]\");
    index_2(\"[join $loads {, }]\");
  \}
  lu_table_template(constraint_template) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[join $transitions {, }]\");
    index_2(\"[join $transitions {, }]\");
  \}"
  if {![regsub $template $text $templates text]} {
    error "$name: the load template could not be replaced"
  }

  # one view for each analysis, the early one with the shortest clock-to-output and the late one with the
  # longest, both with the same setup and hold times, and the clock pins with the derated insertion delay
  set clock_pins [clock_ports]
  foreach timing {early late} {
    set library $handoff/${name}_$timing.lib
    set edited {}
    set pin ""
    set in_arcs 0
    set replaced 0
    set zeroed 0
    foreach line [split $text "\n"] {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        set in_arcs 0
        set direction ""
      } elseif {$pin eq ""} {
        if {$line eq "library ($name) \{"} {
          set line "library (${name}_$timing) \{"
        }
      } elseif {$line eq "    \}"} {
        if {$pin ni $clock_pins} {
          lappend edited {*}[arcs $pin $timing]
        }
        set pin ""
      } elseif {$pin in $clock_pins} {
        regexp {timing_type : (\w+);} $line -> tree
        regexp {cell_(rise|fall)\(scalar\)} $line -> edge
        if {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
          set position [lsearch -exact {min_clock_tree_path max_clock_tree_path} $tree]
          set line "$indent[liberty_values [list [lindex [dict get $insertion $pin $edge] $position]]]"
          incr replaced
        }
      } elseif {$line eq "      timing() \{"} {
        set in_arcs 1
      } else {
        regexp {^      direction : (\w+);$} $line -> direction
        # the tables are timed with the load at the port, the block's own wire included, so an output pin
        # carries no capacitance of its own, which OpenSTA would add to the load
        if {$direction eq "output" && [string match "      capacitance : *" $line]} {
          set line "      capacitance : 0.0000;"
          incr zeroed
        }
      }
      if {!($in_arcs && $pin ne "")} {
        lappend edited $line
      }
    }
    set text_out [join $edited "\n"]
    if {![string match "library (${name}_$timing) \{*" $text_out]} {
      error "$library: the written model does not open with library ($name)"
    }
    if {$zeroed != [llength [all_outputs]]} {
      error "$library: $zeroed output pin capacitances set to 0 of [llength [all_outputs]] outputs"
    }
    if {$replaced != 4 * [llength $clock_pins]} {
      error "$library: $replaced clock tree values replaced, expected four at each clock pin"
    }

    # the writer gives VDD and VSS as signal inputs, so they become supply pins at the corner's voltage
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text_out -> voltage]} {
      error "$library: no nom_voltage"
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set plain "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
      set supply_pin "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
      if {[string first $plain $text_out] < 0} {
        error "$library: no plain $supply pin to turn into a supply pin"
      }
      set text_out [string map [list $plain $supply_pin] $text_out]
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text_out "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text_out
    set file [open $library.new w]
    puts -nonewline $file $text_out
    close $file
  }
  foreach timing {early late} {
    file rename -force $handoff/${name}_$timing.lib.new $handoff/${name}_$timing.lib
    puts "wrote $handoff/${name}_$timing.lib"
  }
  puts [format "tables moved by up to %.2f ps up and %.2f ps down to bound their interpolation" \
          [dict get $largest_shift upper] [dict get $largest_shift lower]]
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
