# planted scan faults, applied to the netlist after the chains are traced, so the testbench still expects them intact
set expected_failures {4 12 15}

proc chain_flop {chain position} {
  return [lindex [lindex $::chains $chain] 1 $position]
}

# chain 4: the link skips one flop, so the chain is one flop short
set skipped [chain_flop 4 99]
set next [chain_flop 4 100]
set bypass [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass

# chain 12: an open scan input in the middle of the chain
[[chain_flop 12 300] findITerm SI] disconnect

# chain 15: an inverter in one link, so the cfg_clk chain has the wrong parity
set sink [chain_flop 15 40]
set link [[$sink findITerm SI] getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
set inverted [odb::dbNet_create $block scan_fault_inverted]
[$sink findITerm SI] disconnect
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $inverted
[$sink findITerm SI] connect $inverted
