source flow/scripts/kit.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# register behind a clock gate
proc gated {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [[$clock getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# endpoints whose every start point is a register behind a clock gate, or a tie cell
proc fed_by_gates {name} {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    return 0
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set inst [$start instance]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} {
      return 0
    }
    set inst [sta::sta_to_db_inst $inst]
    if {![gated $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# constraints: every name matches, every endpoint is constrained
set mode $::env(FLOW_MODE)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/constraints/$mode.sdc"}]
if {[catch {read_constraints $sdc} message]} {
  fail $message
}

tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}

# in func the chain heads' scan inputs see only the scan_in ports, which the sdc excludes by a false path;
# in shift OpenSTA passes no edge through a clock gate whose test enable is high, so the registers behind the
# gates and the scan paths out of them go untimed here, while sign-off times them
set listed {}
set untimed_gated 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are *" $line]} continue
  if {$mode eq "func" && [string match */SI $line]} continue
  if {$mode eq "shift" && [fed_by_gates $line]} {
    incr untimed_gated
    continue
  }
  lappend listed $line
}
if {$untimed_gated} {
  puts "$mode: $untimed_gated endpoints behind clock gates left to sign-off"
}
foreach line [lrange $listed 0 19] {
  fail "$mode: check_setup: $line"
}
if {[llength $listed] > 20} {
  fail "$mode: check_setup lists [llength $listed] items in all"
}

if {[llength $failures]} {
  puts "check_constraints $mode: [llength $failures] failures"
  exit 1
}
puts "check_constraints $mode: clean"
