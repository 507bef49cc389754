module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

`ifndef ITS_PLAIN_MACROS
  // the testbench's parity faults; Icarus, which runs the netlist simulations, cannot build them
  // translation macro index, from gen_macro[N] in the instance name of the RTL and of the netlists
  int index = -1;
  int flip_address;
  int flip_position;

  initial begin
    string path;
    int start;
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "gen_macro[")
        start = i + 10;
    if (start >= 0) begin
      index = 0;
      for (int i = start; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++)
        index = index * 10 + (path[i] - "0");
      if (index > 7)
        index = -1;
    end
    if (index >= 0)
      for (int a = 0; a < 256; a++)
        its_fault_pkg::stored[index][a] = mem[a];
  end
`endif

  // a write cycle also reads, and returns the word as it was before the write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end

`ifndef ITS_PLAIN_MACROS
    if (its_fault_pkg::parity_checks && ce_in && we_in && ^wd_in)
      $error("write of 0x%016h at address %0d has odd parity", wd_in, addr_in);

    // mirror and bit flips for the testbench
    if (index >= 0) begin
      if (ce_in && we_in)
        its_fault_pkg::stored[index][addr_in] = wd_in;
      if (its_fault_pkg::take(index, (ce_in && we_in) ? int'(addr_in) : -1, flip_address, flip_position)) begin
        mem[flip_address][flip_position] <= ~mem[flip_address][flip_position];
        its_fault_pkg::stored[index][flip_address][flip_position] = ~its_fault_pkg::stored[index][flip_address][flip_position];
      end
    end
`endif
  end

endmodule
