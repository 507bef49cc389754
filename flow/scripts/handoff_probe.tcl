proc clock_ports {} {
  lmap clock [all_clocks] {get_full_name [get_property $clock sources]}
}

proc data_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni [clock_ports]} {
      lappend ports $port
    }
  }
  return $ports
}

# every data port at delay 0 from one clock, in place of the previous clock's delays
proc probe_clock {clock} {
  set inputs {}
  foreach port [data_ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  foreach previous [all_clocks] {
    unset_input_delay -clock $previous $inputs
    unset_output_delay -clock $previous [all_outputs]
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
}

# setup and hold slack of each data port by transition, "none" where no timed path has it. A port that is
# held constant or has no load inside the block reports 0 rather than INF, so its paths are counted.
proc port_slacks {} {
  set rows [dict create]
  foreach port [data_ports] {
    set direction [get_property $port direction]
    set slacks {}
    foreach key {max_rise max_fall min_rise min_fall} {
      set slack [get_property $port slack_$key]
      lappend slacks [expr {$slack in {INF -INF ""} ? "none" : $slack}]
    }
    if {"none" ni $slacks && [tcl::mathfunc::max {*}[lmap slack $slacks {expr {abs($slack)}}]] == 0} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      if {![llength [find_timing_paths $side $port -path_delay min_max]]} {
        set slacks {none none none none}
      }
    }
    dict set rows [get_full_name $port] [list $direction {*}$slacks]
  }
  return $rows
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values none]
  if {![llength $numbers]} {
    return none
  }
  return [tcl::mathfunc::min {*}$numbers]
}

proc read_checked {command} {
  tee -variable messages -quiet $command
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "[lindex $command end]: $line"
    }
  }
}

# the block's own derates, the lines of the mode's constraints that set them
proc read_derates {mode} {
  set file [open flow/constraints/$mode.sdc]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(set_timing_derate |set macro_cells )} $line]} {
      uplevel #0 $line
      incr count
    }
  }
  close $file
  if {$count < 7} {
    error "flow/constraints/$mode.sdc: $count derate lines, expected the cell, net and macro derates"
  }
  return $count
}
