# planted faults for the chain trace, applied to the database before the chains are traced
set expected_failures {2 6 9}

proc flop_at {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop [lindex [scan_successors $net 0] 0 1]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# chain 9 takes its scan input from the middle of chain 2, so chain 2 forks and chain 9 is cut
set source [flop_at 2 10]
set sink [flop_at 9 50]
[$sink findITerm SI] disconnect
[$sink findITerm SI] connect [[$source findITerm QN] getNet]

# one flop of chain 6 clocked by cfg_clk
set moved [flop_at 6 5]
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect [[$block findBTerm cfg_clk] getNet]
