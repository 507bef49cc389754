source flow/scripts/kit.tcl
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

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
  error "[$inst getName] has no clock port behind its clock pin"
}

proc center_x {inst} { lindex [$inst getLocation] 0 }
proc center_y {inst} { lindex [$inst getLocation] 1 }

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks other than clk and cfg_clk: [dict keys $domains]"
}

# chain plan: 15 chains on clk, cut into strips from west to east, and the last one on cfg_clk
set clk_chains 15
set cfg_chains 1
set chains {}
set flops [lsort -integer -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} [dict get $domains clk]]
set total [llength $flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $flops $first $last]
}
lappend chains [dict get $domains cfg_clk]

# each chain runs north on the west half of its strip and back south on the east half, so both ends face the south pins
proc serpentine {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[center_y $b] - [center_y $a]}}}} [lrange $by_x $half end]]
  return [concat $up $down]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch: scan_in[n] to the first flop, QN to the next flop's SI, the last QN to scan_out[n]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst [serpentine $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $driver
  }
  puts "chain $index: [llength $chain] flops on [clock_root [lindex $chain 0]]"
  incr index
}

write_stage 3_2_scan_stitch
