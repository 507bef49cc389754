`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 8192;

  reg         clk = 1'b0;
  reg         cfg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  wire         msg_ready;
  wire         m_axi_arvalid;
  wire [5:0]   m_axi_arid;
  wire [47:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire         m_axi_rready;
  wire         dlv_valid;
  wire [4:0]   dlv_core;
  wire [10:0]  dlv_intid;
  wire         csr_ack;
  wire [31:0]  csr_rdata;

  // functional inputs idle, so only the chains move
  safflower_its dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .msg_valid     (1'b0),
    .msg_ready     (msg_ready),
    .msg_device_id (16'd0),
    .msg_event_id  (16'd0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (6'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .dlv_valid     (dlv_valid),
    .dlv_ready     (1'b0),
    .dlv_core      (dlv_core),
    .dlv_intid     (dlv_intid),
    .dlv_credit    (32'd0),
    .csr_req       (1'b0),
    .csr_write     (1'b0),
    .csr_addr      (8'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift rate for both clocks, in phase
  always #5.0 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  integer chain_length [0:CHAINS-1];
  integer chain_inversions [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [15:0] driven [0:MAX_CYCLES];

  integer pattern_cycles;
  integer longest;
  integer total_cycles;
  integer cycle;
  integer chain;
  integer failures;
  reg expected;
  reg observed;

  // runs of 0 and 1 inside the first 256 bits, which every chain compares, and random bits elsewhere
  function pattern_bit(input integer index, input integer position);
    begin
      if (position <= 32 || (position > 128 && position <= 160))
        pattern_bit = 1'b0;
      else if (position <= 64 || (position > 160 && position <= 192))
        pattern_bit = 1'b1;
      else
        pattern_bit = lfsr[index][0];
    end
  endfunction

  initial begin
`include "chains.vh"

    if (!$value$plusargs("pattern=%d", pattern_cycles))
      pattern_cycles = 256;
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
      lfsr[chain] = 32'hACE1_2468 ^ (chain * 32'h9E37_79B9);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    total_cycles = longest + pattern_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("FAIL: %0d shift cycles exceed the testbench limit of %0d", total_cycles, MAX_CYCLES);
      $fatal(1, "scan-shift: FAIL");
    end

    // reset in functional mode, then shift with both resets released
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    cycle = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern_bit(chain, 1);
    driven[1] = scan_in;

    // bit j is taken at rising edge j and reaches scan_out after edge j + length - 1
    while (cycle < total_cycles) begin
      @(negedge clk);
      cycle = cycle + 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = driven[cycle - chain_length[chain] + 1][chain] ^ chain_inversions[chain][0];
          observed = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (observed !== 1'b0 && observed !== 1'b1)
            unknown[chain] = unknown[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
      driven[cycle + 1] = scan_in;
    end

    $display("chain  clock    length  parity         compared  mismatches  x_or_z  first_mismatch  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%5d  %-7s  %6d  %-13s  %8d  %10d  %6d  %14d  %s",
        chain, chain < 15 ? "clk" : "cfg_clk", chain_length[chain],
        chain_inversions[chain][0] ? "inverting" : "non-inverting",
        compared[chain], mismatches[chain], unknown[chain], first_mismatch[chain],
        (chain_length[chain] == 0 || compared[chain] == 0 || mismatches[chain] > 0) ? "FAIL" : "pass");
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] == 0) begin
        $display("FAIL chain %0d: no flops", chain);
        failures = failures + 1;
      end else if (compared[chain] == 0 || mismatches[chain] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, %0d of them X or Z, first at shift cycle %0d",
          chain, mismatches[chain], compared[chain], unknown[chain], first_mismatch[chain]);
        failures = failures + 1;
      end
    end
    $display("shift cycles %0d at 10 ns, pattern %0d bits, longest chain %0d", total_cycles, pattern_cycles, longest);
    if (failures > 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan-shift: FAIL");
    end
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
