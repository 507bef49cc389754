# planted faults for the hand-off check, written as copies of the views and read in their place
set expected_failures {liberty_SS_late liberty_TT_early keepout netlist pins}
set faults $handoff/faults
file mkdir $faults

proc read_view {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_view {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $path
}

# the late SS timing view cut off halfway
set text [read_view [dict get $libraries SS_late]]
dict set libraries SS_late [write_view $faults/[file tail [dict get $libraries SS_late]] [string range $text 0 [expr {[string length $text] / 2}]]]

# an early TT clock tree of 5 ns, as parasitics read in the wrong units would give
set text [read_view [dict get $libraries TT_early]]
if {![regsub -all {(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+} $text {\15000.0} text]} {
  error "no clock tree delay in the early TT timing view"
}
dict set libraries TT_early [write_view $faults/[file tail [dict get $libraries TT_early]] $text]

# an M3 obstruction in the keep-out
set text [read_view $lef]
if {![regsub {(\n\s*OBS\s*\n(?:.*\n)*?\s*LAYER M3 ;\n)} $text "\\1     RECT 5 5 10 10 ;\n" text]} {
  error "no M3 obstruction in $lef to add to"
}
set lef [write_view $faults/safflower_its.lef $text]

# one instance of a cell that no library has
set text [read_view $netlist]
if {![regsub -line {^( *)[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ } $text {\1UNKNOWNx1_ASAP7_75t_R } text]} {
  error "no standard cell instance in $netlist"
}
set netlist [write_view $faults/[file tail $netlist] $text]

# the second and third pins of the first edge swapped
set rows [split [read_view $pin_list] "\n"]
set rows [lreplace $rows 2 3 [lindex $rows 3] [lindex $rows 2]]
set pin_list [write_view $faults/safflower_its_pins.csv [join $rows "\n"]]
