# Measures how closely a hand-off timing model of the func mode reproduces the block's own timing at its ports.
#
# Both sides are timed under the same probe constraints (flow/scripts/handoff_probe.sdc): the clocks at the clock
# ports, every data port at delay 0 from its clock, the mode's loads, case analysis and port exceptions. The flat
# side is the final database with its SPEF and the corner's cell views, and it takes the mode's timing derates,
# which the model was written with. The model side is the corner's model in a wrapper with the block's ports.
#
# HANDOFF_PART flat writes compare_<corner>_flat.csv, one row a data port: name, direction, worst setup and hold
# slack. HANDOFF_PART model times the model, reads that file and writes compare_<corner>.csv with the difference,
# model minus flat (positive: the model is optimistic), and one summary line per direction and check. A port that
# one side times and the other doesn't, or a port missing from either side, is an error. HANDOFF_COMPARE_FLAT and
# HANDOFF_COMPARE_DIR name another flat file and output folder, for the planted faults of make handoff-faults.
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_BUILD)
set view $::env(HANDOFF_VIEW)
set part $::env(HANDOFF_PART)
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl
set flat_file $handoff/compare_${view}_flat.csv
# a planted-fault run reads another flat file and writes into another folder
set out_dir $handoff
if {[info exists ::env(HANDOFF_COMPARE_FLAT)] && $::env(HANDOFF_COMPARE_FLAT) ne ""} {
  set flat_file $::env(HANDOFF_COMPARE_FLAT)
  set out_dir $::env(HANDOFF_COMPARE_DIR)
}
set probe flow/scripts/handoff_probe.sdc

# worst setup and hold slack of every data port, "none" where no timed path has the port
proc port_slacks {} {
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} continue
    set direction [get_property $port direction]
    set slacks {}
    foreach kind {max min} {
      set slack [get_property $port slack_$kind]
      if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} {
        lappend slacks none
      } else {
        lappend slacks [format %.2f $slack]
      }
    }
    # an input without a load inside the block reports 0 in the flat view: it has no path
    if {$direction eq "input" && $::part eq "flat"} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        set slacks {none none}
      }
    }
    lappend rows [list $name $direction {*}$slacks]
  }
  return $rows
}

proc read_checked {command} {
  tee -variable messages -quiet $command
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "[lindex $command end]: $line"
    }
  }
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
  read_checked [list read_sdc $probe]
  # the mode's derates, the lines of its SDC that set them
  set file [open flow/constraints/func.sdc]
  set derates {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(set_timing_derate |set macro_cells )} $line]} {
      lappend derates $line
      eval $line
    }
  }
  close $file
  if {[llength $derates] < 4} {
    error "flow/constraints/func.sdc: [llength $derates] derate lines, expected the cell, net and macro derates"
  }
  if {$::env(HANDOFF_SPEF) eq ""} {
    error "no SPEF: the comparison needs the final parasitics"
  }
  read_spef $::env(HANDOFF_SPEF)
  set file [open $flat_file w]
  puts $file "port,direction,setup_slack,hold_slack"
  foreach row [port_slacks] {
    puts $file [join $row ,]
  }
  close $file
  puts "wrote $flat_file with [llength $derates] derate lines"
  exit
}

# model: a wrapper with the ports of the hand-off netlist around the model cell
read_lef $handoff/safflower_its.lef
read_liberty $handoff/safflower_its_$view.lib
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
set wrapper $out_dir/compare_wrapper.v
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
read_checked [list read_sdc $probe]

set flat [dict create]
set file [open $flat_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] name direction setup hold
  dict set flat $name [list $direction $setup $hold]
}
close $file
if {[dict size $flat] == 0} {
  error "$flat_file has no port"
}

set errors 0
set worst [dict create]
set out $out_dir/compare_$view.csv
set file [open $out w]
puts $file "port,direction,model_setup,flat_setup,setup_difference,model_hold,flat_hold,hold_difference"
set seen {}
foreach row [port_slacks] {
  lassign $row name direction model_setup model_hold
  lappend seen $name
  if {![dict exists $flat $name]} {
    puts "ERROR: $name is not in $flat_file"
    incr errors
    continue
  }
  lassign [dict get $flat $name] flat_direction flat_setup flat_hold
  set fields [list $name $direction]
  foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
    if {($model_slack eq "none") != ($flat_slack eq "none")} {
      puts "ERROR: $name $check: model $model_slack, flat $flat_slack"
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
    set key "$direction $check"
    if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $difference $name]
    }
    dict lappend counted $key $difference
  }
  puts $file [join $fields ,]
}
close $file
foreach name [dict keys $flat] {
  if {$name ni $seen} {
    puts "ERROR: $name of $flat_file is not a port of the model"
    incr errors
  }
}
foreach key {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst $key]} {
    puts "ERROR: no $key comparison"
    incr errors
    continue
  }
  set values [lsort -real [dict get $counted $key]]
  lassign [dict get $worst $key] difference name
  puts [format "compare %s %s: %d ports, model minus flat from %.1f to %.1f ps, median %.1f, most optimistic at %s" \
          $view $key [llength $values] [lindex $values 0] [lindex $values end] \
          [lindex $values [expr {[llength $values] / 2}]] $name]
}
puts "wrote $out"
if {$errors} {
  puts "handoff_compare $view: $errors errors"
  exit 1
}
puts "handoff_compare $view: done"
