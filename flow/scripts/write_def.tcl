read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
# with PICTURE_MARK_CELLS (a report whose lines name an instance in their second field, such as the ECO's
# "added NAME MASTER"), the outline of each named instance in microns, one a line, for the picture to mark
if {[info exists ::env(PICTURE_MARK_CELLS)] && $::env(PICTURE_MARK_CELLS) ne ""} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set out [open $::env(PICTURE_MARK_BOXES) w]
  set count 0
  foreach path $::env(PICTURE_MARK_CELLS) {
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
      set box [$inst getBBox]
      puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
      incr count
    }
    close $in
  }
  close $out
  if {$count == 0} {
    error "no added cell in $::env(PICTURE_MARK_CELLS)"
  }
  puts "marked $count cells"
}
