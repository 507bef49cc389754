# usage: openroad -exit tests/check_floorplan.tcl, with FLOORPLAN_DB set and FLOORPLAN_CASE naming edits to apply first
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  source $::env(FLOORPLAN_CASE)
}

set failures 0
proc fail {item message} {
  incr ::failures
  puts "FAIL $item: $message"
}
proc um {value} { expr {$value / double($::dbu)} }
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 2.0 * $die_height) > 0.001} {
  fail outline "die is $die_width x $die_height um, not 2:1"
}
if {abs($die_width - 267.84) > 0.005 || abs($die_height - 133.92) > 0.005} {
  fail outline "die is $die_width x $die_height um, not the frozen 267.84 x 133.92 um"
}

# utilization: cells, taps and macros over the core, fill aside. The outline was sized for 52% at RTL freeze
# (51.86% on the row grid), and RTL mends since then may raise it by up to one point before it is sized again
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set stage [expr {$unplaced > 0 ? "floorplan" : "placed"}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%% (%s)" \
  $die_width $die_height [um [$core dx]] [um [$core dy]] $utilization $stage]
if {$stage eq "floorplan" && ($utilization < 51.5 || $utilization > 53.0)} {
  fail utilization [format "%.2f%% at the floorplan, outside 51.5%% to 53%%" $utilization]
}
if {$stage eq "placed" && ($utilization < 51.5 || $utilization > 70.0)} {
  fail utilization [format "%.2f%% once placed" $utilization]
}

# keep-out: 25 x 25 um at the south-west corner of the die
set keepout [expr {round(25.0 * $dbu)}]
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= $keepout && [$box yMax] >= $keepout
      && ![$blockage isSoft] && [$blockage getMaxDensity] in {0.0 100.0}} {
    set hard 1
  }
}
if {!$hard} {
  fail keepout_blockage "no hard placement blockage covers the keep-out"
}
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]
        && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepout_routing "no $layer routing blockage covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] 0 0 $keepout $keepout]} {
    fail keepout_cells "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $keepout $keepout]} {
    fail keepout_rows "row [$row getName] enters the keep-out"
  }
}

# routing level and place of each point and via of a routed net; a via counts on its lower layer
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getBottomLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getBottomLayer] getRoutingLevel]
    } else {
      continue
    }
    lappend points $level {*}[$decoder getPoint]
  }
  return $points
}

# no wire below M5 over the keep-out: supply shapes always, signal shapes once routed
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= 5} continue
        if {[overlaps $shape 0 0 $keepout $keepout]} {
          fail keepout_wires "[$net getName] has [$layer getName] supply shapes in the keep-out"
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {level x y} [wire_points $wire] {
    if {$level < 5 && $x < $keepout && $y < $keepout} {
      fail keepout_wires "signal [$net getName] has wiring below M5 in the keep-out"
      break
    }
  }
}

# pins by interface, the side taken from the pin's place on the die edge
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set csr_east 0
set test_west [$die xMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail pin_side "$name is not placed"
    continue
  }
  switch -glob $name {
    msg_* { set expected west }
    m_axi_* { set expected north }
    dlv_* { set expected east }
    default { set expected south }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail pin_side "$name is on the $side edge, not the $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail layers "$name has a pin shape on [[$box getTechLayer] getName]"
      }
    }
  }
  set x [[$bterm getBBox] xMin]
  if {[regexp {^(csr_|cfg_)} $name]} {
    if {$side eq "south" && $x < $keepout} {
      fail pin_side "$name lies under the keep-out"
    }
    set csr_east [expr {max($csr_east, $x)}]
  } elseif {$expected eq "south"} {
    set test_west [expr {min($test_west, $x)}]
  }
}
if {$test_west <= $csr_east} {
  fail pin_side "clock, reset and scan pins do not all lie east of the register port"
}

# macros: north or south row, flush with the core edge, mirrored pairs facing shared channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 19} {
  fail macros "[llength $macros] macros, not 19"
}
# every signal pin of these macros is on the west edge of its own frame
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return none }
  }
}
set flush [expr {round(0.1 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail orientation "$name is $orient, not R0 or MY"
    continue
  }
  set north [expr {abs([$box yMax] - [$core yMax]) <= $flush}]
  set south [expr {abs([$box yMin] - [$core yMin]) <= $flush}]
  if {!$north && !$south} {
    fail macro_rows "$name is flush with neither the north nor the south core edge"
  }
  set device_table [expr {[[$inst getMaster] getName] eq "fakeram7_64x256"}]
  if {$device_table && ($orient ne "MY" || !$north || abs([$box xMin] - [$core xMin]) > $flush)} {
    fail orientation "$name is not in MY at the north-west corner"
  }

  # free space in front of the pin edge, up to the next macro in the same row or the core edge
  set edge [pin_edge $inst]
  set front [expr {$edge eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  set facing NULL
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$edge eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$edge eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap < $front} {
      set front $gap
      set facing $other
    }
  }
  set needed [expr {$device_table ? 20.0 : 10.0}]
  if {[um $front] < $needed - 0.001} {
    fail channels [format "%s has %.2f um in front of its pins, under %.0f um" $name [um $front] $needed]
  }
  if {$facing ne "NULL" && [[$facing getMaster] getName] eq [[$inst getMaster] getName] && [pin_edge $facing] eq $edge} {
    fail orientation "$name and [$facing getName] are not mirrored about their channel"
  }
}

# threshold voltage mix: SLVT at most 25% of the standard cells, fill, decaps and taps aside
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  incr standard_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
if {$standard_cells == 0} {
  fail vt_mix "no standard cells in the database"
} else {
  set slvt_share [expr {100.0 * $slvt_cells / $standard_cells}]
  puts [format "vt mix: %d of %d standard cells SLVT, %.1f%%" $slvt_cells $standard_cells $slvt_share]
  if {$slvt_share > 25.0} {
    fail vt_mix [format "SLVT share %.1f%% is over 25%%" $slvt_share]
  }
}

# routing layers: the flow's settings and, once routed, the wires
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set kit [read_text flow/scripts/kit.tcl]
foreach kind {signal clock} {
  if {![regexp "set ${kind}_layers M(\\d)-M(\\d)" $kit -> lowest highest] || $lowest < 1 || $highest > 7} {
    fail layers "the flow's $kind layers are not within M1 to M7"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  foreach {level x y} [wire_points $wire] {
    if {$level > 7} {
      fail layers "signal [$net getName] is routed above M7"
      break
    }
  }
}

# scan plan: 15 chains on clk and one on cfg_clk
set stitch [read_text flow/scripts/scan_stitch.tcl]
if {![regexp {set clk_chains (\d+)} $stitch -> clk_chains] || ![regexp {set cfg_chains (\d+)} $stitch -> cfg_chains]
    || $clk_chains != 15 || $cfg_chains != 1} {
  fail scan_plan "the flow does not plan 15 chains on clk and one on cfg_clk"
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master] && ![regexp {(^|\.)stage[12](\[\d+\])?\$} [$inst getName]]} {
    fail scan_flops "[$inst getName] is a $master, not a scan flop"
  }
}

# clock root of a register: up through clock gates and buffers to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# the next link of a chain: the scan input reached from a net through buffers and inverters, or the chain's scan_out
proc next_link {net scan_out} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [next_link [$bterm getNet] none]]} {
    set stitched 1
  }
}
if {$stitched} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 15 ? "clk" : "cfg_clk"}]
    set scan_out "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while 1 {
      set links [expr {$net eq "NULL" ? {} : [next_link $net $scan_out]}]
      if {[llength $links] != 1} {
        fail scan_chain "chain $chain breaks after $length flops ([llength $links] links)"
        break
      }
      set link [lindex $links 0]
      if {[string match *dbBTerm* $link]} break
      set name [$link getName]
      if {[dict get $scan_flops $name]} {
        fail scan_chain "$name is in two chains"
        break
      }
      dict set scan_flops $name 1
      dict set clocks [clock_root $link] 1
      incr length
      set net [[$link findITerm QN] getNet]
    }
    if {[dict keys $clocks] ne [list $expected]} {
      fail scan_clock "chain $chain has flops on [dict keys $clocks], not only on $expected"
    }
    puts "chain $chain: $length flops on [dict keys $clocks]"
  }
  set left 0
  dict for {name used} $scan_flops {
    if {!$used} {
      incr left
    }
  }
  if {$left} {
    fail scan_chain "$left scan flops are in no chain"
  }
} else {
  puts "scan chains not stitched yet: [dict size $scan_flops] scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
