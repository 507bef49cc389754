# Worst setup slack into one pipeline stage's registers at one corner, on a routed database with the corner's
# parasitics and the func constraints as sign-off reads them. STAGE_ENDPOINTS lists instance patterns, each a
# group; every group must match at least one register, or the script stops. A group whose worst slack is below
# STAGE_MIN_PS fails the run after every group is reported.
set platform $::env(PLATFORM_DIR)
set view $::env(STAGE_CORNER)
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

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $::env(STAGE_SPEF)

set summary {}
set judged $::env(STAGE_ENDPOINTS)
set reported {}
if {[info exists ::env(STAGE_REPORTED)]} {
  set reported $::env(STAGE_REPORTED)
}
foreach pattern [concat $judged $reported] {
  set registers [get_cells $pattern]
  if {[llength $registers] == 0} {
    error "$pattern matches no register"
  }
  set data_pins [get_pins $pattern/D]
  if {[llength $data_pins] == 0} {
    error "$pattern has no D pin"
  }
  set worst [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} {
    error "$pattern: no timed path"
  }
  set slack [expr {[get_property $worst slack] * 1.0}]
  set kind [expr {$pattern in $judged ? "worst_setup_ps" : "reported_setup_ps"}]
  lappend summary [format "stage %s %s registers %d %s %.1f" $view $pattern [llength $registers] $kind $slack]

  # the same registers from the macro outputs alone, where a check on the read data would start
  if {[info exists ::env(STAGE_MACROS)]} {
    set macros [get_cells $::env(STAGE_MACROS)]
    set from_macro [lindex [find_timing_paths -from $macros -to $data_pins -path_delay max -group_path_count 1] 0]
    if {$from_macro eq ""} {
      lappend summary [format "stage %s %s from_macros none" $view $pattern]
    } else {
      lappend summary [format "stage %s %s from_macros_setup_ps %.1f" $view $pattern [expr {[get_property $from_macro slack] * 1.0}]]
      report_checks -from $macros -to $data_pins -path_delay max -fields {fanout cap slew} -digits 1
    }
  }
  puts "## $pattern at $view"
  report_checks -to $data_pins -path_delay max -group_path_count 3 -format end
  report_checks -to $data_pins -path_delay max -fields {fanout cap slew} -digits 1
}
set misses 0
foreach line $summary {
  puts $line
  if {[regexp {worst_setup_ps (\S+)} $line -> slack] && $slack < $::env(STAGE_MIN_PS)} {
    puts "stage miss: $slack ps is below $::env(STAGE_MIN_PS) ps"
    incr misses
  }
}
if {$misses > 0} {
  exit 1
}
