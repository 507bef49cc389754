set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set fakerams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $fakerams {
  read_lef $platform/lef/$macro.lef
}

# slow corner timing views
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $fakerams {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# signals stay on M1 to M7, with M1 left to the cells' own pins
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# the sdc is read from the project root, as sign-off reads it, and any warning it raises stops the flow
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "$sdc: $line"
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc write_stage {name} {
  write_db $::build/$name.odb
  puts "wrote $::build/$name.odb"
}

proc insert_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# scan twin of a plain flop, or NULL; synchronizer stages (its_sync registers stage1 and stage2) stay plain,
# so that no chain passes through a crossing
proc scan_master {inst} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    return NULL
  }
  if {[regexp {(^|\.)stage[12](\[\d+\])?\$} [$inst getName]]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}
