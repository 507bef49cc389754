# planted faults for the floorplan check, applied to the placed database in memory
set expected_failures {keepout_cells orientation pin_side keepout_wires scan_clock vt_mix outline}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# a cell moved into the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setLocation [expr {5 * $dbu}] [expr {5 * $dbu}]
    break
  }
}

# a translation-cache macro turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# msg_valid moved to the east edge
set bterm [$block findBTerm msg_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M4] [expr {[$die xMax] - 100}] [expr {60 * $dbu}] [$die xMax] [expr {60 * $dbu + 24}]
$bpin setPlacementStatus PLACED

# an M3 signal wire across the keep-out
set net [[$block findBTerm msg_ready] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {10 * $dbu}] [expr {2 * $dbu}]
$encoder addPoint [expr {10 * $dbu}] [expr {40 * $dbu}]
$encoder end

# a flop of the first chain moved onto cfg_clk
set cfg_net [[$block findBTerm cfg_clk] getNet]
set net [[$block findBTerm {scan_in[0]}] getNet]
set flop NULL
for {set step 0} {$step < 10 && $flop eq "NULL"} {incr step} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
    } else {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
    break
  }
}
[$flop findITerm CLK] connect $cfg_net

# every third standard cell swapped to its SLVT twin
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  if {[incr count] % 3} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# the die rounded up by one row pair, still 2:1
$block setDieArea [odb::new_Rect 0 0 [expr {round(268.92 * $dbu)}] [expr {round(134.46 * $dbu)}]]
