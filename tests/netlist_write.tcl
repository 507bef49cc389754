source flow/scripts/kit.tcl
set output $::env(NETSIM_OUT)
file mkdir $output
read_db $::env(NETSIM_DB)
set block [ord::get_db_block]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_name $inst]]
}

# buffers and inverters that a scan link or a clock may pass through, with their polarity
proc repeater_polarity {inst} {
  set name [master_name $inst]
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return 0
  }
  return -1
}

# scan successors of a net: scan-in pins and scan_out ports reached through repeaters, each with its inversions
proc scan_successors {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set polarity [repeater_polarity $inst]
    if {$polarity < 0} continue
    set next [[$inst getFirstOutput] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[scan_successors $next [expr {$inversions + $polarity}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# clock port behind a clock pin, up through repeaters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [master_name $cell]]} {
      set input [$cell findITerm CLK]
    } elseif {[repeater_polarity $cell] >= 0} {
      set input NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    } else {
      break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# a planted case for the trace itself is applied before it
if {[info exists ::env(NETSIM_TRACE_CASE)] && $::env(NETSIM_TRACE_CASE) ne ""} {
  puts "applying $::env(NETSIM_TRACE_CASE) before the trace"
  source $::env(NETSIM_TRACE_CASE)
}

set failures {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# trace each chain from its scan_in port to its scan_out port
set chain_count 16
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set inversions 0
  set clocks {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set problem ""
  if {$net eq "NULL"} {
    set problem "scan_in\[$chain\] has no net"
  }
  while {$problem eq ""} {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      set names {}
      foreach item $next {
        lappend names [[lindex $item 1] getName]
      }
      set problem "link after [llength $order] flops reaches [llength $next] scan inputs ([join $names {, }])"
      break
    }
    lassign [lindex $next 0] kind object link_inversions
    incr inversions $link_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "chain ends at [$object getName]"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set problem "[$object getName] is reached twice"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend order $object
    dict incr clocks [clock_root $object]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$object getName] has no QN net"
    }
  }
  if {$problem eq "" && [llength $order] == 0} {
    set problem "chain has no flops"
  }
  set expected_clock [expr {$chain < 15 ? "clk" : "cfg_clk"}]
  if {$problem eq "" && [dict keys $clocks] ne [list $expected_clock]} {
    set problem "flops on [join [dict keys $clocks] {, }], expected $expected_clock only"
  }
  if {$problem ne ""} {
    lappend failures "chain $chain: $problem"
  }
  lappend chains [list $chain $order $inversions $clocks]
}

# every scan flop must be on a chain
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
if {$off_chain > 0} {
  lappend failures "$off_chain scan flops are on no chain"
}

# a plain flop is allowed only where the swap keeps one, as it does for synchronizer stages
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [master_name $inst]]} {
    lappend plain [$inst getName]
    if {[scan_master $inst] ne "NULL"} {
      lappend failures "[$inst getName] is a plain flop outside the synchronizers"
    }
  }
}

# chain table for the testbench and the order for debugging
set include [open $output/chains.vh w]
set listing [open $output/chains.txt w]
puts $listing "database $::env(NETSIM_DB)"
puts $listing "scan flops $scan_flops, on chains [dict size $on_chain], plain flops [llength $plain]"
foreach name $plain {
  puts $listing "  plain $name"
}
foreach entry $chains {
  lassign $entry chain order inversions clocks
  set length [llength $order]
  puts $include "chain_length\[$chain\] = $length;"
  puts $include "chain_inversions\[$chain\] = [expr {$length + $inversions}];"
  puts $listing "chain $chain length $length link_inverters $inversions clocks {$clocks}"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $include
close $listing
puts "scan flops $scan_flops, on chains [dict size $on_chain], plain flops [llength $plain]"
foreach name $plain {
  puts "plain flop $name"
}
foreach entry $chains {
  lassign $entry chain order inversions clocks
  puts [format "chain %2d: %4d flops, %d link inverters, clocks {%s}" $chain [llength $order] $inversions $clocks]
}

# planted faults are applied after the trace, so the testbench still expects the intact chains
if {[info exists ::env(NETSIM_CASE)] && $::env(NETSIM_CASE) ne ""} {
  puts "applying $::env(NETSIM_CASE)"
  source $::env(NETSIM_CASE)
}

# the four-state run needs the netlist even when a chain is broken, so trace failures are only reported here
write_verilog $output/safflower_its.v
puts "wrote $output/safflower_its.v"
foreach failure $failures {
  puts "FAIL $failure"
}
