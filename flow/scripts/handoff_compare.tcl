set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set part $::env(HANDOFF_PART)
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl
source flow/scripts/handoff_probe.tcl
set flat_file $handoff/compare_${mode}_${view}_flat.csv
set early $handoff/safflower_its_${mode}_${view}_early.lib
set late $handoff/safflower_its_${mode}_${view}_late.lib

# a planted-fault run reads another flat file or other views, and writes into another folder
set out_dir $handoff
if {[info exists ::env(HANDOFF_COMPARE_DIR)] && $::env(HANDOFF_COMPARE_DIR) ne ""} {
  set out_dir $::env(HANDOFF_COMPARE_DIR)
  file mkdir $out_dir
}
if {[info exists ::env(HANDOFF_COMPARE_FLAT)] && $::env(HANDOFF_COMPARE_FLAT) ne ""} {
  set flat_file $::env(HANDOFF_COMPARE_FLAT)
}
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
  source $::env(HANDOFF_CASE)
  foreach item $expected_failures {
    puts "expected_failure $item"
  }
}

# cases of transition at every input and clock pin (ps) and load at every output (fF): the probe's own, then
# points between those of the views' indexes, one of them near the end of each
set cases {{0 10} {30 10} {200 10} {30 60}}

# worst setup and hold slack of every data port from each clock in each case, "none" where it has no timed path
proc clock_rows {} {
  set rows {}
  foreach case $::cases {
    lassign $case transition load
    set_input_transition $transition [all_inputs]
    probe_load $load
    foreach clock [all_clocks] {
      probe_clock $clock
      set clock_pin [get_full_name [get_property $clock sources]]
      dict for {name row} [port_slacks] {
        lassign $row direction max_rise max_fall min_rise min_fall
        lappend rows [list $name $direction $clock_pin $transition $load \
          [worst [list $max_rise $max_fall]] [worst [list $min_rise $min_fall]]]
      }
    }
  }
  return $rows
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$part eq "flat"} {
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $fakerams {
    read_lef $platform/lef/$macro.lef
  }
  # the cell views first, so that their units (ps) are the session's
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_$release
    }
  }
  foreach macro $fakerams {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(HANDOFF_DB)
  read_checked [list read_sdc flow/scripts/handoff_probe.sdc]
  set derates [read_derates $mode]
  if {$::env(HANDOFF_SPEF) eq ""} {
    error "no SPEF: the comparison needs the final parasitics"
  }

  # OpenSTA keeps each reduced output net with the load that it was first reduced with, so the SPEF is read
  # after every change of the loads
  set probe_loaded ""
  proc probe_load {load} {
    if {$load != $::probe_loaded} {
      set_load $load [all_outputs]
      read_spef $::env(HANDOFF_SPEF)
      set ::probe_loaded $load
    }
  }

  set file [open $flat_file.new w]
  puts $file "port,direction,clock,transition,load,setup_slack,hold_slack"
  foreach row [clock_rows] {
    lassign $row name direction clock transition load setup hold
    set slacks [lmap slack [list $setup $hold] {expr {$slack eq "none" ? "none" : [format %.2f $slack]}}]
    puts $file [join [list $name $direction $clock $transition $load {*}$slacks] ,]
  }
  close $file
  file rename -force $flat_file.new $flat_file
  puts "wrote $flat_file with $derates derate lines of flow/constraints/$mode.sdc"
  exit
}

# model: a wrapper with the ports of the hand-off netlist around the block's cell, with the early view for
# the shortest paths and the late view for the longest
read_lef $handoff/safflower_its.lef
read_checked [list read_liberty -min $early]
read_checked [list read_liberty -max $late]
set file [open $handoff/safflower_its.v]
set text [read $file]
close $file
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend ports $name
  lappend declarations "  $direction $range$name;"
}
if {[llength $ports] < 10} {
  error "$handoff/safflower_its.v: only [llength $ports] ports found"
}
set wrapper $out_dir/compare_wrapper_${mode}_$view.v
set file [open $wrapper w]
puts $file "// written by flow/scripts/handoff_compare.tcl from safflower_its.v"
puts $file "module safflower_its_wrapper ([join $ports {, }]);"
puts $file [join $declarations "\n"]
set connections {}
foreach name $ports {
  lappend connections ".$name\($name\)"
}
puts $file "  safflower_its u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design safflower_its_wrapper
read_checked [list read_sdc flow/scripts/handoff_probe.sdc]
proc probe_load {load} {
  set_load $load [all_outputs]
}

set flat [dict create]
set file [open $flat_file]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "$flat_file: unparsed line '$line'"
  }
  lassign $fields name direction clock transition load setup hold
  dict set flat [list $name $clock $transition $load] [list $direction $setup $hold]
}
close $file
if {[dict size $flat] == 0} {
  error "$flat_file has no port"
}

# model minus flat, positive where the views are optimistic
set tolerance 0.5
set errors 0
set optimistic {}
set differences [dict create]
set out $out_dir/compare_${mode}_$view.csv
set file [open $out.new w]
puts $file "port,direction,clock,transition,load,model_setup,flat_setup,setup_difference,model_hold,flat_hold,hold_difference"
set seen [dict create]
foreach row [clock_rows] {
  lassign $row name direction clock transition load model_setup model_hold
  set where "from $clock at $transition ps and $load fF"
  set key [list $name $clock $transition $load]
  dict set seen $key 1
  if {![dict exists $flat $key]} {
    puts "ERROR: $name $where is not in $flat_file"
    incr errors
    continue
  }
  lassign [dict get $flat $key] flat_direction flat_setup flat_hold
  set fields [list $name $direction $clock $transition $load]
  foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
    if {$model_slack ne "none"} {
      set model_slack [format %.2f $model_slack]
    }
    if {($model_slack eq "none") != ($flat_slack eq "none")} {
      puts "ERROR: $name $check $where: model $model_slack, flat $flat_slack"
      incr errors
      lappend fields $model_slack $flat_slack {}
      continue
    }
    if {$model_slack eq "none"} {
      lappend fields none none {}
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    lappend fields $model_slack $flat_slack [format %.2f $difference]
    dict lappend differences [list $transition $load $direction $check] [list $difference $name]
    dict lappend differences [list every every $direction $check] [list $difference $name]
    if {$difference > $tolerance} {
      lappend optimistic [list $difference "$name $check $where" $model_slack $flat_slack]
    }
  }
  puts $file [join $fields ,]
}
close $file
file rename -force $out.new $out
foreach key [dict keys $flat] {
  if {![dict exists $seen $key]} {
    lassign $key name clock transition load
    puts "ERROR: $name from $clock at $transition ps and $load fF in $flat_file is not a port of the model"
    incr errors
  }
}

foreach case [concat $cases {{every every}}] {
  lassign $case transition load
  foreach check {{input setup} {input hold} {output setup} {output hold}} {
    set key [list $transition $load {*}$check]
    set label [expr {$transition eq "every" ? "in every case" : "at $transition ps and $load fF"}]
    if {![dict exists $differences $key]} {
      puts "ERROR: no $check comparison $label"
      incr errors
      continue
    }
    set sorted [lsort -real -index 0 [dict get $differences $key]]
    lassign [lindex $sorted 0] most_pessimistic pessimistic_port
    lassign [lindex $sorted end] most_optimistic optimistic_port
    puts [format "compare %s %s %s %s: %d checks, model minus flat from %.2f (%s) to %.2f (%s) ps, median %.2f" \
            $mode $view $check $label [llength $sorted] $most_pessimistic $pessimistic_port $most_optimistic $optimistic_port \
            [median [lmap item $sorted {lindex $item 0}]]]
  }
}
puts "wrote $out"

# the most optimistic last, so that the end of the log shows it
foreach item [lsort -real -index 0 $optimistic] {
  lassign $item difference what model_slack flat_slack
  puts [format "FAIL %s: model optimistic by %.2f ps (model %s, flat %s)" $what $difference $model_slack $flat_slack]
}
if {[llength $optimistic] || $errors} {
  puts "handoff_compare $mode $view: [llength $optimistic] slacks of the views more than $tolerance ps above the block's, $errors errors"
  exit 1
}
puts "handoff_compare $mode $view: pass, no slack of the views more than $tolerance ps above the block's"
