source flow/scripts/kit.tcl

read_verilog $build/synth/safflower_its.v
link_design safflower_its
set block [ord::get_db_block]

# outline and macro plan. The outline was sized at RTL freeze for 52% utilization (cells with their scan twins,
# taps and macros) and stays fixed since
set die_height 133.92
set margin 1.08
set keepout 25.0
set strip 20.0
set tc_channel 12.0
set bank_channel 10.0
set bank_gap 5.0
set mb_gap 2.0
set east_width 20.0

# macros by role
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set dt_macros [macros_of fakeram7_64x256]
set tc_macros [macros_of fakeram_256x64]
set mb_macros [macros_of fakeregfile_32x46]
set queue_macros {}
set bank_macros {}
foreach inst [macros_of fakeregfile_128x64] {
  if {[regexp {ingress|queue} [$inst getName]]} {
    lappend queue_macros $inst
  } else {
    lappend bank_macros $inst
  }
}
foreach {role list count} [list device-table $dt_macros 1 translation $tc_macros 8 miss-buffer $mb_macros 1 queue $queue_macros 1 bank $bank_macros 8] {
  if {[llength $list] != $count} {
    error "expected $count $role macros, found [llength $list]"
  }
}
set dt [lindex $dt_macros 0]
set mb [lindex $mb_macros 0]
set queue [lindex $queue_macros 0]

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# cell and macro area with each flop at its scan twin, for the utilization report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {[width_of $inst] * [height_of $inst]}]
  set scan_flop_master [scan_master $inst]
  if {$scan_flop_master ne "NULL"} {
    set area [expr {[microns [$scan_flop_master getWidth]] * [microns [$scan_flop_master getHeight]]}]
  }
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die twice as wide as tall, core inset by the margin
proc lay_out {} {
  global margin keepout block die_height
  set die_width [expr {2.0 * $die_height}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::platform/openRoad/make_tracks.tcl

  # rows stop at the keep-out, so no cell and no rail enters it
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $keepout} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [expr {int(ceil(double([dbu $keepout]) / $site_width)) * $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }
  place_macros
}

# place_macro puts the pins on tracks and may move a macro up by less than one M4 pitch, so a north macro is
# asked for one pitch lower to stay inside the core
proc place_north {inst x orient} {
  set y [expr {$::y1 - [height_of $inst] - 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# data flows west to east: device table, walker, translation cache, pending banks, delivery
proc place_macros {} {
  global block dt mb queue tc_macros bank_macros x0 y0 x1 y1
  global keepout strip tc_channel bank_channel bank_gap mb_gap east_width
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]

  # device table at the north-west, pins facing east into its strip
  place_north $dt $x0 MY

  # message queue on the south edge, east of the keep-out, pins facing east
  place_macro -macro_name [$queue getName] -location [list [expr {$keepout + 2.0}] $y0] -orientation MY

  # pending banks toward the east, each bank's pair facing its own channel
  set bank_width [width_of [lindex $bank_macros 0]]
  set bank_x [expr {$x1 - $east_width - 4.0 * $bank_width - 2.0 * $bank_channel}]
  set x $bank_x
  foreach {first second} [lrange $bank_macros 0 3] {third fourth} [lrange $bank_macros 4 7] {
    place_north $first $x MY
    place_macro -macro_name [$third getName] -location [list $x $y0] -orientation MY
    set x [expr {$x + $bank_width + $bank_channel}]
    place_north $second $x R0
    place_macro -macro_name [$fourth getName] -location [list $x $y0] -orientation R0
    set x [expr {$x + $bank_width}]
  }

  # translation cache west of the banks, pairs mirrored about shared channels, four north and four south
  set tc_width [width_of [lindex $tc_macros 0]]
  set tc_x [expr {$bank_x - $bank_gap - 4.0 * $tc_width - 2.0 * $tc_channel}]
  set x $tc_x
  foreach {first second} [lrange $tc_macros 0 3] {third fourth} [lrange $tc_macros 4 7] {
    place_north $first $x MY
    place_macro -macro_name [$third getName] -location [list $x $y0] -orientation MY
    set x [expr {$x + $tc_width + $tc_channel}]
    place_north $second $x R0
    place_macro -macro_name [$fourth getName] -location [list $x $y0] -orientation R0
    set x [expr {$x + $tc_width}]
  }

  # miss buffer on the north edge beside the walker, pins facing west
  set mb_x [expr {$tc_x - $mb_gap - [width_of $mb]}]
  place_north $mb $mb_x R0

  set walker_width [expr {$mb_x - $x0 - [width_of $dt] - $strip}]
  if {$walker_width < 10.0} {
    error "the walker region is only $walker_width um wide"
  }
  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 tc_x $tc_x bank_x $bank_x mb_x $mb_x walker_width $walker_width]
}

# the taps of a first pass are measured for the report, then laid out again by the tap stage
lay_out
insert_taps
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [width_of $inst] * [height_of $inst]}]
    odb::dbInst_destroy $inst
  }
}
set plan [lay_out]
dict with plan {}
foreach inst [concat $tc_macros $bank_macros [list $dt $mb $queue]] {
  $inst setPlacementStatus FIRM
}

# keep-out: hard placement blockage, routing blockage below M5
set keepout_box [list 0 0 [dbu $keepout] [dbu $keepout]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# device table strip for its hold buffers, fill register and compare
set dt_y [expr {$y1 - [height_of $dt]}]
set strip_x [expr {$x0 + [width_of $dt]}]
create_blockage -region [list $strip_x $dt_y [expr {$strip_x + $strip}] $y1] -max_density 40

# macro channels keep room for hold buffers
set tc_width [width_of [lindex $tc_macros 0]]
set tc_height [height_of [lindex $tc_macros 0]]
foreach pair {0 1} {
  set channel_x [expr {$tc_x + $tc_width + $pair * (2.0 * $tc_width + $tc_channel)}]
  create_blockage -region [list $channel_x [expr {$y1 - $tc_height}] [expr {$channel_x + $tc_channel}] $y1] -max_density 50
  create_blockage -region [list $channel_x $y0 [expr {$channel_x + $tc_channel}] [expr {$y0 + $tc_height}]] -max_density 50
}
set bank_width [width_of [lindex $bank_macros 0]]
set bank_height [height_of [lindex $bank_macros 0]]
foreach pair {0 1} {
  set channel_x [expr {$bank_x + $bank_width + $pair * (2.0 * $bank_width + $bank_channel)}]
  create_blockage -region [list $channel_x [expr {$y1 - $bank_height}] [expr {$channel_x + $bank_channel}] $y1] -max_density 50
  create_blockage -region [list $channel_x $y0 [expr {$channel_x + $bank_channel}] [expr {$y0 + $bank_height}]] -max_density 50
}

# pins by interface
set die [$block getDieArea]
set die_height [microns [$die yMax]]
set die_width [microns [$die xMax]]
set south_x [expr {$keepout + 2.0 + [width_of $queue] + 2.0}]
set south_end [expr {$tc_x - 2.0}]

# pin names in the order of the Integration notes, bit 0 of a bus first
proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc pins {args} {
  set names {}
  foreach item $args {
    if {[$::block findBTerm $item] ne "NULL"} {
      lappend names $item
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    } else {
      lappend names {*}[bus $item]
    }
  }
  return $names
}

# pins spread evenly over a range of one edge, each on the nearest track of its layer, 24 nm wide and 84 nm deep
proc place_row {names edge from to} {
  set layer [[ord::get_db_tech] findLayer [expr {$edge in {west east} ? "M4" : "M5"}]]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set die [$::block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set target [dbu [expr {$from + ($index + 0.5) * $step}]]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
      error "$name is not a port, or is placed twice"
    }
    set bpin [odb::dbBPin_create $bterm]
    switch $edge {
      west  { odb::dbBox_create $bpin $layer 0 [expr {$best - 12}] 84 [expr {$best + 12}] }
      east  { odb::dbBox_create $bpin $layer [expr {[$die xMax] - 84}] [expr {$best - 12}] [$die xMax] [expr {$best + 12}] }
      south { odb::dbBox_create $bpin $layer [expr {$best - 12}] 0 [expr {$best + 12}] 84 }
      north { odb::dbBox_create $bpin $layer [expr {$best - 12}] [expr {[$die yMax] - 84}] [expr {$best + 12}] [$die yMax] }
    }
    $bpin setPlacementStatus PLACED
    incr index
  }
}

set msg_pins [pins msg_valid msg_ready msg_device_id msg_event_id]
set axi_pins [pins m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst \
  m_axi_arcache m_axi_arprot m_axi_rvalid m_axi_rready m_axi_rid m_axi_rresp m_axi_rlast m_axi_rdata]
set dlv_pins [pins dlv_credit\[0:15\] dlv_valid dlv_ready dlv_core dlv_intid dlv_credit\[16:31\]]
set csr_pins [pins cfg_clk cfg_rst_n csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata]
set test_pins [pins scan_en scan_in clk rst_n scan_out]
set split_x [expr {$south_x + ($south_end - $south_x) * [llength $csr_pins] / double([llength $csr_pins] + [llength $test_pins])}]

# west and south run from the south-west corner outward, north runs west to east, east runs north to south
place_row $msg_pins west [expr {$keepout + 2.0}] [expr {$dt_y - 2.0}]
place_row $axi_pins north $strip_x [expr {$mb_x - 1.0}]
place_row [lreverse $dlv_pins] east [expr {$y0 + 10.0}] [expr {$y1 - 10.0}]
place_row $csr_pins south $south_x [expr {$split_x - 0.5}]
place_row $test_pins south [expr {$split_x + 0.5}] $south_end
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "[$bterm getName] has no pin"
  }
}

puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $tap_area $macro_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
puts "[llength [$block getRows]] rows"
puts [format "walker region %.2f um wide" $walker_width]

write_stage 2_1_floorplan
