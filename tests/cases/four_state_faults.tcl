# planted four-state fault: the register behind dlv_valid loses its data input, so it never leaves X
set expected_failures {dlv_valid}

# back from the port through the output buffers to the register
set driver [[[[$block findBTerm dlv_valid] getNet] getFirstOutput] getInst]
while {![string match SDFH* [[$driver getMaster] getName]]} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      break
    }
  }
}
puts "opening the D pin of [$driver getName], which drives dlv_valid"
[$driver findITerm D] disconnect
