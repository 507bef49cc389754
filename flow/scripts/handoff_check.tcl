set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
source $platform/liberty_suppressions.tcl

set lef $handoff/safflower_its.lef
set pin_list $handoff/safflower_its_pins.csv
set keepout_file $handoff/safflower_its_keepout.txt
set libraries [dict create]
foreach corner {SS TT FF} {
  foreach analysis {early late} {
    dict set libraries ${corner}_$analysis $handoff/safflower_its_${mode}_${corner}_$analysis.lib
  }
}
set netlist $handoff/$::env(HANDOFF_NETLIST)
set sdc $handoff/$mode.sdc
set spef $handoff/safflower_its.spef
set gds $handoff/safflower_its.gds
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  source $::env(HANDOFF_CASE)
}

set failures 0
proc fail {item message} {
  incr ::failures
  puts "FAIL $item: $message"
}

# run a reader, failing on a Tcl error and on every warning or error it prints that the allowed pattern doesn't
# match, and keep the allowed lines for a closer look
set allowed_lines {}
proc checked {item command {allowed {}}} {
  set messages ""
  if {[catch {tee -variable messages -quiet $command} error]} {
    foreach line [split $messages "\n"] {
      if {[regexp {WARNING|ERROR} $line]} {
        fail $item [string trim $line]
      }
    }
    fail $item $error
    return 0
  }
  set reported 0
  foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {![regexp {WARNING|ERROR} $line]} continue
    if {$allowed ne "" && [regexp $allowed $line]} {
      lappend ::allowed_lines $line
    } elseif {[incr reported] <= 10} {
      fail $item $line
    }
  }
  if {$reported > 10} {
    fail $item "$reported warnings and errors in all"
  }
  return [expr {$reported == 0}]
}

# every view present
foreach {item file} [list lef $lef pins $pin_list keepout $keepout_file netlist $netlist sdc $sdc spef $spef gds $gds] {
  if {![file exists $file] || [file size $file] == 0} {
    fail missing "$item view $file"
  }
}
dict for {corner file} $libraries {
  if {![file exists $file] || [file size $file] == 0} {
    fail missing "$corner Liberty view $file"
  }
}

# kit views the netlist links against
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $fakerams {
  read_lef $platform/lef/$macro.lef
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }

# abstract
set master NULL
set signal_pins [dict create]
set all_pins {}
if {[file exists $lef] && [checked lef [list read_lef $lef]]} {
  set master [[ord::get_db] findMaster safflower_its]
}
if {$master eq "NULL"} {
  fail lef "no macro safflower_its read from $lef"
} else {
  if {[$master getType] ne "BLOCK"} {
    fail lef "safflower_its is of class [$master getType], not BLOCK"
  }
  foreach mterm [$master getMTerms] {
    lappend all_pins [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set signal_pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
  }
  puts "lef: [$master getWidth] x [$master getHeight] dbu, [llength $all_pins] pins, [dict size $signal_pins] signal pins"
}

# keep-out, with no obstruction and no pin on a free layer over it
set outline {}
set keepout {}
set free_layers {}
if {[file exists $keepout_file]} {
  set file [open $keepout_file]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      block { set outline [lmap value [lrange $words 1 4] {dbu $value}] }
      keepout { set keepout [lmap value [lrange $words 1 4] {dbu $value}] }
      free_layers { set free_layers [lrange $words 1 end] }
    }
  }
  close $file
}
if {[llength $keepout] != 4 || ![llength $free_layers]} {
  fail keepout "$keepout_file gives no region or no free layers"
} elseif {$master ne "NULL"} {
  lassign $keepout x0 y0 x1 y1
  foreach layer {M1 M2 M3 M4} {
    if {$layer ni $free_layers} {
      fail keepout "$layer is not free over the keep-out"
    }
  }
  if {$outline ne [list 0 0 [$master getWidth] [$master getHeight]]} {
    fail keepout "block outline $outline in $keepout_file differs from the LEF size"
  }
  set blocked 0
  foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
    if {$layer in $free_layers && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail keepout "$layer obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] over the keep-out"
      incr blocked
    }
  }
  dict for {name pin} $signal_pins {
    foreach shape [lindex $pin 1] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer in $free_layers && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
        fail keepout "pin $name on $layer in the keep-out"
        incr blocked
      }
    }
  }
  puts "keep-out: $keepout dbu, [llength $free_layers] free layers, $blocked shapes over it"
}

# pin list against the abstract, every signal pin once, on its edge and in order along it
if {[file exists $pin_list] && $master ne "NULL"} {
  set file [open $pin_list]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $rows 0] ne "edge,order,pin,direction,layer,x,y"} {
    fail pins "header is '[lindex $rows 0]'"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set listed [dict create]
  set previous [dict create]
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[llength $fields] != 7} {
      fail pins "unparsed row '$row'"
      continue
    }
    lassign $fields edge order name direction layer x y
    if {[dict exists $listed $name]} {
      fail pins "$name listed twice"
    }
    dict set listed $name 1
    if {![dict exists $signal_pins $name]} {
      fail pins "$name is not a signal pin of the LEF"
      continue
    }
    lassign [dict get $signal_pins $name] lef_direction shapes
    if {$direction ne $lef_direction} {
      fail pins "$name is $direction in the list and $lef_direction in the LEF"
    }
    set x [dbu $x]
    set y [dbu $y]
    set found ""
    foreach shape $shapes {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer eq $layer && $x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
        set found $shape
      }
    }
    if {$found eq ""} {
      fail pins "$name at $x $y on $layer lies on no pin shape of the LEF"
      continue
    }
    lassign $found - sx0 sy0 sx1 sy1
    switch -- $edge {
      west { set on_edge [expr {$sx0 == 0}]; set along $y }
      east { set on_edge [expr {$sx1 == $width}]; set along [expr {-$y}] }
      south { set on_edge [expr {$sy0 == 0}]; set along $x }
      north { set on_edge [expr {$sy1 == $height}]; set along $x }
      default { fail pins "$name on unknown edge '$edge'"; continue }
    }
    if {!$on_edge} {
      fail pins "$name is not on the $edge edge"
    }
    if {[dict exists $previous $edge]} {
      lassign [dict get $previous $edge] last_order last_along
      if {$order != $last_order + 1 || $along <= $last_along} {
        fail pins "$name is out of order on the $edge edge"
      }
    } elseif {$order != 1} {
      fail pins "$edge edge starts at order $order"
    }
    dict set previous $edge [list $order $along]
  }
  dict for {name pin} $signal_pins {
    if {![dict exists $listed $name]} {
      fail pins "$name is missing from the list"
    }
  }
  puts "pins: [dict size $listed] listed"
}

# timing views, each one's cell with the LEF's signal pins, supply pins and timing arcs
set insertion [dict create]
set arc_sets [dict create]
dict for {corner file} $libraries {
  if {![file exists $file] || ![checked liberty_$corner [list read_liberty $file]]} continue
  set cell [get_lib_cells -quiet safflower_its_${mode}_$corner/safflower_its]
  if {$cell eq ""} {
    fail liberty_$corner "no cell safflower_its in library safflower_its_${mode}_$corner"
    continue
  }
  set ports [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      dict set ports [get_name $port] [get_property $port direction]
    }
  }
  dict for {name pin} $signal_pins {
    if {![dict exists $ports $name]} {
      fail liberty_$corner "pin $name of the LEF is missing"
    } elseif {[dict get $ports $name] ne [lindex $pin 0]} {
      fail liberty_$corner "pin $name is [dict get $ports $name], [lindex $pin 0] in the LEF"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $signal_pins $name]} {
      fail liberty_$corner "signal pin $name is not in the LEF"
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach pin {VDD VSS} {
    if {![regexp "pg_pin\\(\"$pin\"\\)" $text]} {
      fail liberty_$corner "no supply pin $pin"
    }
  }

  # insertion delay of each clock pin, the larger of rise and fall
  set pin ""
  set tree_values 0
  set timed [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set tree_values 0
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      dict incr timed $pin
    } elseif {[string match *max_clock_tree_path* $line]} {
      set tree_values 2
    } elseif {$tree_values && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set insertion $corner $pin [expr {max($value, [dict exists $insertion $corner $pin] ? [dict get $insertion $corner $pin] : 0.0)}]
      incr tree_values -1
    }
  }
  if {!$arcs} {
    fail liberty_$corner "no timing arcs"
  }

  # in shift mode every chain's ports carry arcs
  if {$mode eq "shift"} {
    set untimed {}
    foreach name [dict keys $signal_pins {scan_[io]*}] {
      if {![dict exists $timed $name]} {
        lappend untimed $name
      }
    }
    if {[llength $untimed]} {
      fail liberty_$corner "[llength $untimed] scan ports without a timing arc: [lrange $untimed 0 7]"
    } else {
      puts "liberty $corner: every scan port has a timing arc"
    }
  }
  puts "liberty $corner: [dict size $ports] signal pins, $arcs timing arc sets"
  dict set arc_sets $corner $arcs
}

# the early and late views of a corner with the same arcs
foreach corner {SS TT FF} {
  if {[dict exists $arc_sets ${corner}_early] && [dict exists $arc_sets ${corner}_late]
      && [dict get $arc_sets ${corner}_early] != [dict get $arc_sets ${corner}_late]} {
    fail liberty_$corner "[dict get $arc_sets ${corner}_early] early and [dict get $arc_sets ${corner}_late] late timing arc sets"
  }
}

# netlist linked against the SS cell and macro views, with the taps and fillers on their LEF views
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro $fakerams {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell_master [$lib getMasters] {
    if {[$cell_master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$cell_master getName]
    }
  }
}
set power_netlist [string match *_power.v $netlist]
set allowed "^\\\[WARNING ORD-2011\\\] LEF master ([join $physical_only |]) has no liberty cell\\.\$"
if {$power_netlist} {
  # the kit's fakeram Liberty views have no supply pins, so their VDD and VSS connections find no port there
  append allowed {|^\[WARNING STA-0201\] .* instance \\?(\S+) +port (VDD|VSS) not found\.$}
}
set linked 0
if {[file exists $netlist] && [checked netlist [list read_verilog $netlist] $allowed]} {
  set linked [checked netlist {link_design safflower_its} $allowed]
}
set macro_names {}
if {$linked} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fakerams} {
      lappend macro_names [string map {\\ {}} [$inst getName]]
    }
  }
}
foreach line $allowed_lines {
  if {[regexp {instance \\?(\S+) +port (VDD|VSS)} $line -> name] && [string map {\\ {}} $name] ni $macro_names} {
    fail netlist $line
  }
}
if {$linked} {
  set expected [expr {$power_netlist ? $all_pins : [dict keys $signal_pins]}]
  set ports [lmap port [get_ports *] {get_name $port}]
  foreach name $expected {
    if {$name ni $ports} {
      fail netlist "port $name of the LEF is missing"
    }
  }
  foreach name $ports {
    if {$name ni $expected} {
      fail netlist "port $name is not in the LEF"
    }
  }
  puts "netlist [file tail $netlist]: [llength $ports] ports, [llength [get_cells *]] instances"
}

# constraints and parasitics on the linked netlist
if {!$linked} {
  puts "SKIP sdc and spef: the netlist did not link"
} elseif {[file exists $sdc]} {
  checked sdc [list read_sdc $sdc]
  puts "sdc [file tail $sdc]: [llength [all_clocks]] clocks"
}

# a clock tree longer than its own clock period points at parasitics in the wrong units, not at the design.
# The periods come from the sdc text, so that a netlist that fails to link hides no fault of a timing model.
if {[file exists $sdc]} {
  set file [open $sdc]
  set clocks [regexp -all -inline -line {^create_clock -name \S+ -period (\S+) \[get_ports \{?([^\s\}\]]+)\}?\]} [read $file]]
  close $file
  if {![llength $clocks]} {
    fail sdc "no create_clock read from $sdc"
  }
  foreach {- period name} $clocks {
    dict for {corner delays} $insertion {
      if {![dict exists $delays $name]} {
        fail liberty_$corner "clock pin $name has no insertion delay"
      } elseif {[dict get $delays $name] >= $period} {
        fail liberty_$corner "insertion delay [dict get $delays $name] at $name is not below the $mode period $period"
      } else {
        puts "liberty $corner: $name insertion delay [dict get $delays $name], $mode period $period"
      }
    }
  }
}

if {$linked && [file exists $spef]} {
  if {$power_netlist} {
    puts "SKIP spef: read with the power-free netlist"
  } else {
    checked spef [list read_spef $spef]
    puts "spef: read"
  }
}

# layout, a stream that opens with a header record and ends with an end-of-library record and any padding
if {[file exists $gds]} {
  set file [open $gds rb]
  set head [read $file 4]
  seek $file [expr {max(0, [file size $gds] - 2048)}]
  set tail [string trimright [read $file] "\x00"]
  close $file
  if {$head ne "\x00\x06\x00\x02" || [string range $tail end-2 end] ne "\x00\x04\x04"} {
    fail gds "$gds is no complete GDSII stream"
  } else {
    puts "gds: [file size $gds] bytes, header and end records found, not opened in a layout tool"
  }
  if {[info exists ::env(HANDOFF_GDS)] && $::env(HANDOFF_GDS) ne "" && [file size $gds] != [file size $::env(HANDOFF_GDS)]} {
    fail gds "$gds differs in size from $::env(HANDOFF_GDS)"
  }
}

if {$failures} {
  puts "handoff_check [file tail $netlist] $mode: $failures failures"
  exit 1
}
puts "handoff_check [file tail $netlist] $mode: clean"
