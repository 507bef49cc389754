read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_OBJECTS) w]

proc microns {box} {
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::scale}] [expr {[$box yMin] / $::scale}] \
    [expr {[$box xMax] / $::scale}] [expr {[$box yMax] / $::scale}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# outline, keep-out and macros
puts $out "die [microns [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    puts $out "keepout [microns [$blockage getBBox]]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [plain [$inst getName]] [[$inst getMaster] getName] [microns [$inst getBBox]]"
  }
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
    puts $out "pin [plain [$bterm getName]] [microns [$bterm getBBox]]"
  }
}

# nets with more than 32 loads (clock, reset, scan enable) reach every unit, so they carry no unit
proc shared {net} {
  expr {[llength [$net getITerms]] > 33}
}

proc loads_of {net} {
  if {[shared $net]} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# each voter gives its unit to the cells that it reaches and that have none yet, and each of those takes the unit
# with most votes, ties to the first
proc spread {votes} {
  set tally [dict create]
  foreach {cell owner} $votes {
    dict incr tally [list $cell $owner]
  }
  set best [dict create]
  dict for {key count} $tally {
    lassign $key cell owner
    if {![dict exists $best $cell] || $count > [lindex [dict get $best $cell] 1]} {
      dict set best $cell [list $owner $count]
    }
  }
  dict for {cell choice} $best {
    dict set ::unit $cell [lindex $choice 0]
  }
  return [dict keys $best]
}

# units of the named cells, by the first component of the name
set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^((?:u|gen)_[^.]+)\.} [$inst getName] -> first]} {
    dict set unit $inst [plain $first]
    lappend frontier $inst
  }
}
set named [llength $frontier]

# most cells carry the synthesis tool's numbered names, so each takes the unit of the cells that it drives, level
# by level back from the named cells
while {[llength $frontier]} {
  set votes {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [shared $net]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $unit [$driver getInst]]} {
        lappend votes [$driver getInst] [dict get $unit $inst]
      }
    }
  }
  set frontier [spread $votes]
}
set backward [expr {[dict size $unit] - $named}]

# what feeds only ports or shared nets takes the unit of its drivers instead
set frontier [dict keys $unit]
while {[llength $frontier]} {
  set votes {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [loads_of $net] {
        if {![dict exists $unit $load]} {
          lappend votes $load [dict get $unit $inst]
        }
      }
    }
  }
  set frontier [spread $votes]
}
set forward [expr {[dict size $unit] - $named - $backward}]

# standard cells by unit and kind: logic, the clock tree, hold and other buffers that repair inserted, and tap
# and fill cells
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind physical
  } elseif {[$inst getSourceType] eq "TIMING" && ($output_net eq "NULL" || [$output_net getSigType] eq "CLOCK")} {
    set kind clock
  } elseif {[$inst getSourceType] eq "TIMING" && [string match HB* [$master getName]]} {
    set kind hold
  } elseif {[$inst getSourceType] eq "TIMING" && ![string match CORE_TIE* [$master getType]]} {
    set kind buffer
  } else {
    set kind logic
  }
  set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "top"}]
  dict incr kinds $kind
  puts $out "cell $owner $kind [microns [$inst getBBox]]"
}
puts "picture: $named cells named by unit, $backward by the cells they drive, $forward by their drivers"
puts "picture: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"

# with PICTURE_MARK_CELLS (reports whose lines name an instance in their second field, such as the ECO's
# "added NAME MASTER"), the outline of each named instance, for the picture to mark
set marked 0
foreach path [expr {[info exists ::env(PICTURE_MARK_CELLS)] ? $::env(PICTURE_MARK_CELLS) : ""}] {
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "added"} {
      continue
    }
    set name [lindex [split $line " "] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$path names $name, which is not in $::env(PICTURE_DB)"
    }
    puts $out "mark [microns [$inst getBBox]]"
    incr marked
  }
  close $in
}
close $out
if {[info exists ::env(PICTURE_MARK_CELLS)] && $::env(PICTURE_MARK_CELLS) ne "" && $marked == 0} {
  error "no added cell in $::env(PICTURE_MARK_CELLS)"
}
puts "picture: $marked cells marked"
