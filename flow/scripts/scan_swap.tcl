source flow/scripts/kit.tcl
read_db $build/2_2_tapcell.odb
set block [ord::get_db_block]

# every plain flop becomes a scan flop of the same drive and threshold voltage
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set scan_flop_master [scan_master $inst]
  if {$scan_flop_master eq "NULL"} {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_flop_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops, kept [llength $kept] synchronizer flops"
foreach name $kept {
  puts "  $name"
}

write_stage 2_3_scan_swap
