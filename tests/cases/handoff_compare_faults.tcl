# planted optimistic views for the comparison, written as copies of the views and read in their place
set expected_failures {{msg_ready hold from clk} {dlv_valid hold from clk} {m_axi_arready setup from clk}}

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

# m_axi_arready with every setup time of its tables 20 ps short
set lines {}
set pin ""
set type ""
set shortened 0
foreach line [split [read_view $late] "\n"] {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  if {$pin eq "m_axi_arready" && $type eq "setup_rising" && [regexp {^\s*values\(} $line]} {
    set line [regsub -all {[-0-9.]+} $line {[format %.5f [expr {\0 - 20}]]}]
    set line [subst -novariables -nobackslashes $line]
    incr shortened
  }
  lappend lines $line
}
if {$shortened != 2} {
  error "$late: $shortened setup tables at m_axi_arready, expected a rise and a fall table"
}
set text [join $lines "\n"]
set late_name [file rootname [file tail $late]]
set early_name [file rootname [file tail $early]]

# the late view read for the shortest paths as well, as a single delay table per output would be
set late [write_view $out_dir/[file tail $late] $text]
set early [write_view $out_dir/[file tail $early] [string map [list "library ($late_name)" "library ($early_name)"] $text]]
