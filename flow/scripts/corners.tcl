# fast corner views beside the slow ones from the kit, then one scene for each; the fakerams have one view, so
# both scenes share it
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
  }
}

set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name]} {
    lappend fast_libraries $name
  } elseif {[string match *_SS_* $name]} {
    lappend slow_libraries $name
  } else {
    lappend slow_libraries $name
    lappend fast_libraries $name
  }
}
define_scene ss -mode default -liberty $slow_libraries
define_scene ff -mode default -liberty $fast_libraries

# setup is judged at ss and hold at ff
proc report_corners {} {
  report_checks -path_delay max -scenes ss -format end -group_path_count 3
  report_checks -path_delay min -scenes ff -format end -group_path_count 3
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# The func constraints make scan_in and scan_out false paths, since they carry no functional data. In shift mode
# their hold is the same check as here: the same trees and the same delays at the mean clock arrival
# (flow/constraints/shift.sdc). The flow's sessions therefore time them once the trees are built, so that hold
# repair reaches the first flop of each chain; sign-off reads both constraint files unchanged.
proc time_scan_ports {} {
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
}
