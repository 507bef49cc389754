set platform $::env(PLATFORM_DIR)
set view $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $fakerams {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_$release
  }
}
foreach macro $fakerams {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# a planted case adds its delay here
if {[info exists ::env(CLOCK_EXTRA)] && $::env(CLOCK_EXTRA) ne ""} {
  source $::env(CLOCK_EXTRA)
}

# arrivals are read as pin properties, which crash before the first full timing
report_worst_slack -max
report_worst_slack -min

# sinks: flop clock pins and every clock pin of a macro. all_registers lists only one clock pin of each
# two-port macro, so the macros are taken from their cells.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $fakerams} {
    dict set sinks [get_full_name $pin] register
  }
}
foreach macro $fakerams {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro"] -filter "is_clock"] {
    dict set sinks [get_full_name $pin] macro
  }
}
puts "clock_arrival: $view [dict size $sinks] sink pins"

set arrivals [open $out/arrivals_$view.csv w]
puts $arrivals "clock,pin,kind,cell,late_rise_ps,early_rise_ps"
set tree [open $out/tree_$view.csv w]
puts $tree "clock,net,role,depth,driver,sinks,buffers,wire_ff"
set scene [sta::cmd_scene]

# each tree from its port, through buffers, inverters and clock gates down to the sinks
foreach clock $::env(CLOCK_NAMES) {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [get_nets [[$bterm getNet] getName]]
  if {[llength $port_net] != 1} {
    error "no net on port $port"
  }
  set queue [list [list $port_net 0 $port]]
  set reached 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth driver
    set own_sinks 0
    set buffers 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $sinks $name]} {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
          error "$name on the $clock tree is clocked by [llength $clocks] clocks, first [get_name [lindex $clocks 0]]"
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
          error "$name: no clock arrival ($late, $early)"
        }
        puts $arrivals [format "%s,%s,%s,%s,%.3f,%.3f" $clock $name [dict get $sinks $name] $master $late $early]
        dict unset sinks $name
        incr own_sinks
        incr reached
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        # dummy loads from the tree builder drive nothing
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $next] == 1 && $next ne "NULL"} {
          lappend queue [list $next [expr {$depth + 1}] [get_full_name $cell]]
          incr buffers
        }
      } else {
        error "[get_full_name $net]: load $name ($master) is neither a sink nor a tree cell"
      }
    }
    if {$depth == 0} {
      set role port
    } elseif {$own_sinks > 0} {
      set role leaf
    } else {
      set role trunk
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    puts $tree [format "%s,%s,%s,%d,%s,%d,%d,%.4f" $clock [get_full_name $net] $role $depth $driver \
      $own_sinks $buffers $wire]
  }
  if {$reached == 0} {
    error "$clock reaches no sink"
  }
  puts "clock_arrival: $view $clock $reached sinks"
}
close $arrivals
close $tree

# every sink must hang on one of the trees
if {[dict size $sinks] > 0} {
  error "[dict size $sinks] sinks on no tree of $::env(CLOCK_NAMES), first [lindex [dict keys $sinks] 0]"
}

# the launch of m_axi_araddr[12], which the probe follows
if {[info exists ::env(CLOCK_LAUNCH_PORT)] && $::env(CLOCK_LAUNCH_PORT) ne ""} {
  set path [lindex [find_timing_paths -to [get_ports $::env(CLOCK_LAUNCH_PORT)] -path_delay max] 0]
  if {$path eq ""} {
    error "no timed path to $::env(CLOCK_LAUNCH_PORT)"
  }
  set start [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_clock"]
  if {[llength $start] != 1} {
    error "the path to $::env(CLOCK_LAUNCH_PORT) starts at no register"
  }
  puts "clock_arrival: $view launch of $::env(CLOCK_LAUNCH_PORT) at [get_full_name $start]"
  set launch [open $out/launch_$view.txt w]
  puts $launch [get_full_name $start]
  close $launch
}
