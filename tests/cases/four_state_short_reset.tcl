# both resets released after 2 ns, well under the minimum low time and under one cfg_clk period, on an intact netlist
set expected_failures {csr_ack}
set plusargs {+reset_ns=2}
