`timescale 1ns/1ps
module four_state_tb;

  localparam integer CONTROLS = 5;
  localparam integer MESSAGES = 8;
  localparam integer CORE = 3;

  reg          clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;

  reg          msg_valid = 1'b0;
  reg  [15:0]  msg_device_id = 16'd0;
  reg  [15:0]  msg_event_id = 16'd0;
  wire         msg_ready;

  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b1;
  wire [5:0]   m_axi_arid;
  wire [47:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  reg  [5:0]   m_axi_rid = 6'd0;
  reg  [127:0] m_axi_rdata = 128'd0;
  reg  [1:0]   m_axi_rresp = 2'd0;
  reg          m_axi_rlast = 1'b0;

  wire         dlv_valid;
  reg          dlv_ready = 1'b1;
  wire [4:0]   dlv_core;
  wire [10:0]  dlv_intid;
  reg  [31:0]  dlv_credit = 32'd0;

  reg          csr_req = 1'b0;
  reg          csr_write = 1'b0;
  reg  [7:0]   csr_addr = 8'd0;
  reg  [31:0]  csr_wdata = 32'd0;
  wire         csr_ack;
  wire [31:0]  csr_rdata;

  wire [15:0]  scan_out;

  safflower_its dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_device_id (msg_device_id),
    .msg_event_id  (msg_event_id),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .dlv_valid     (dlv_valid),
    .dlv_ready     (dlv_ready),
    .dlv_core      (dlv_core),
    .dlv_intid     (dlv_intid),
    .dlv_credit    (dlv_credit),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.588 clk = ~clk;

  // cfg_clk has its first rising edge at an offset, since the two clocks are asynchronous
  real cfg_phase;
  initial begin
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase))
      cfg_phase = 3.7;
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
      #5.0;
    end
  end

  integer clk_edges = 0;
  integer cfg_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // each control output must be known once the fifth edge of its own clock after its reset falls has loaded it
  reg clk_armed = 1'b0;
  reg cfg_armed = 1'b0;
  always @(posedge clk) if (clk_edges == 4) clk_armed <= #0.1 1'b1;
  always @(posedge cfg_clk) if (cfg_edges == 4) cfg_armed <= #0.1 1'b1;

  wire [CONTROLS-1:0] controls = {csr_ack, dlv_valid, m_axi_rready, m_axi_arvalid, msg_ready};
  wire [CONTROLS-1:0] armed = {cfg_armed, {4{clk_armed}}};
  wire [21:0] constants = {m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot};
  reg released = 1'b0;

  integer reset_unknown [0:CONTROLS-1];
  integer after_unknown [0:CONTROLS-1];
  integer samples [0:CONTROLS-1];
  integer rises [0:CONTROLS-1];
  real first_unknown [0:CONTROLS-1];
  reg [CONTROLS-1:0] previous = {CONTROLS{1'b0}};
  integer constant_unknown = 0;
  integer payload_unknown = 0;
  integer index;
  integer watched;
  integer sampled;

  function [8*16-1:0] control_name(input integer which);
    case (which)
      0: control_name = "msg_ready";
      1: control_name = "m_axi_arvalid";
      2: control_name = "m_axi_rready";
      3: control_name = "dlv_valid";
      default: control_name = "csr_ack";
    endcase
  endfunction

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      reset_unknown[index] = 0;
      after_unknown[index] = 0;
      samples[index] = 0;
      rises[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task note_unknown(input integer which);
    begin
      if (released)
        after_unknown[which] = after_unknown[which] + 1;
      else
        reset_unknown[which] = reset_unknown[which] + 1;
      if (first_unknown[which] < 0.0) begin
        first_unknown[which] = $realtime;
        $display("%0.3f ns: %0s is %b", $realtime, control_name(which), controls[which]);
      end
    end
  endtask

  // every change of a control output once it is armed, and when it becomes armed
  always @(controls or armed) begin
    for (watched = 0; watched < CONTROLS; watched = watched + 1) begin
      if (armed[watched] && controls[watched] !== 1'b0 && controls[watched] !== 1'b1)
        note_unknown(watched);
    end
  end

  // samples at each rising edge of the output's clock
  always @(posedge clk) begin
    for (sampled = 0; sampled < 4; sampled = sampled + 1) begin
      if (armed[sampled]) begin
        samples[sampled] = samples[sampled] + 1;
        if (controls[sampled] !== 1'b0 && controls[sampled] !== 1'b1)
          note_unknown(sampled);
        if (controls[sampled] === 1'b1 && previous[sampled] !== 1'b1)
          rises[sampled] = rises[sampled] + 1;
        previous[sampled] = controls[sampled];
      end
    end
    if (^constants === 1'bx)
      constant_unknown = constant_unknown + 1;
    if (m_axi_arvalid === 1'b1 && ^{m_axi_arid, m_axi_araddr} === 1'bx)
      payload_unknown = payload_unknown + 1;
    if (dlv_valid === 1'b1 && ^{dlv_core, dlv_intid} === 1'bx)
      payload_unknown = payload_unknown + 1;
  end

  always @(posedge cfg_clk) begin
    if (armed[4]) begin
      samples[4] = samples[4] + 1;
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1)
        note_unknown(4);
      if (csr_ack === 1'b1 && previous[4] !== 1'b1)
        rises[4] = rises[4] + 1;
      previous[4] = csr_ack;
    end
  end

  // read memory: every 64-bit entry is valid with the widest ITT and collection 0, and its
  // interrupt number is taken from its own address, so each event gets an interrupt of its own
  function [63:0] table_entry(input [47:0] address);
    table_entry = {1'b1, 18'd0, 5'd31, 23'd0, 6'd0, address[13:3]};
  endfunction

  reg [53:0] read_queue [0:63];
  integer read_head = 0;
  integer read_tail = 0;
  integer read_delay = 0;
  integer reads = 0;
  reg [47:0] line;

  always @(posedge clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      read_queue[read_tail % 64] <= {m_axi_arid, m_axi_araddr};
      read_tail <= read_tail + 1;
      reads <= reads + 1;
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      read_delay <= 3;
    end else if (!m_axi_rvalid && read_head != read_tail) begin
      if (read_delay > 0) begin
        read_delay <= read_delay - 1;
      end else begin
        line = {read_queue[read_head % 64][47:4], 4'd0};
        m_axi_rid <= read_queue[read_head % 64][53:48];
        m_axi_rdata <= {table_entry(line | 48'd8), table_entry(line)};
        m_axi_rresp <= 2'd0;
        m_axi_rlast <= 1'b1;
        m_axi_rvalid <= 1'b1;
        read_head <= read_head + 1;
      end
    end
  end

  // delivery receiver: one credit back four cycles after each interrupt
  integer deliveries = 0;
  integer wrong_core = 0;
  reg [31:0] credit_delay [0:3];
  initial begin
    for (index = 0; index < 4; index = index + 1)
      credit_delay[index] = 32'd0;
  end

  always @(posedge clk) begin
    dlv_credit <= credit_delay[3];
    credit_delay[3] <= credit_delay[2];
    credit_delay[2] <= credit_delay[1];
    credit_delay[1] <= credit_delay[0];
    credit_delay[0] <= 32'd0;
    if (dlv_valid === 1'b1 && dlv_ready) begin
      deliveries <= deliveries + 1;
      if (dlv_core !== CORE)
        wrong_core <= wrong_core + 1;
      else
        credit_delay[0] <= 32'd1 << CORE;
    end
  end

  // register port requester
  reg [31:0] read_data;
  integer csr_accesses = 0;
  task csr_access(input write, input [7:0] address, input [31:0] data);
    begin
      @(negedge cfg_clk);
      csr_req = 1'b1;
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      @(posedge cfg_clk);
      while (csr_ack !== 1'b1)
        @(posedge cfg_clk);
      read_data = csr_rdata;
      if (!write && ^read_data === 1'bx)
        payload_unknown = payload_unknown + 1;
      @(negedge cfg_clk);
      csr_req = 1'b0;
      @(posedge cfg_clk);
      while (csr_ack !== 1'b0)
        @(posedge cfg_clk);
      csr_accesses = csr_accesses + 1;
    end
  endtask

  // message sender
  integer accepted = 0;
  always @(posedge clk) begin
    if (msg_valid && msg_ready === 1'b1) begin
      accepted = accepted + 1;
      if (accepted == MESSAGES) begin
        msg_valid <= 1'b0;
      end else begin
        msg_event_id <= accepted;
      end
    end
  end

  integer failures = 0;
  integer timeout_cycles = 4000;
  real reset_ns;
  reg [31:0] identity = 32'd0;
  // the ID register's value (+expected_id=HEX for another revision)
  reg [31:0] expected_identity = 32'h5AF1_2003;
  initial begin
    if ($value$plusargs("expected_id=%h", expected_identity))
      $display("expected ID 0x%08h", expected_identity);
  end
  reg traffic_done = 1'b0;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 60.0;
    if ($value$plusargs("timeout_cycles=%d", timeout_cycles))
      $display("timeout %0d clk cycles", timeout_cycles);

    // both resets from time 0, released together after the minimum low time
    #(reset_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    $display("%0.3f ns: rst_n and cfg_rst_n released after %0.1f ns (%0d clk and %0d cfg_clk edges)",
      $realtime, reset_ns, clk_edges, cfg_edges);

    // requests from the first cfg_clk cycle after the reset, performed once the sweep ends
    csr_access(1'b0, 8'h00, 32'd0);
    identity = read_data;
    csr_access(1'b1, 8'h40, 32'h8000_0000 | CORE);
    csr_access(1'b1, 8'h01, 32'd1);
    $display("%0.3f ns: ID reads 0x%08h, COLLECTION[0] and CTRL written", $realtime, identity);

    @(negedge clk);
    msg_device_id = 16'd1;
    msg_event_id = 16'd0;
    msg_valid = 1'b1;
    while (deliveries < MESSAGES && clk_edges < timeout_cycles)
      @(posedge clk);
    traffic_done = deliveries >= MESSAGES;
    repeat (100) @(posedge clk);
    finish_run;
  end

  // a run that stalls still reports what it saw
  always @(posedge clk) begin
    if (clk_edges > timeout_cycles + 200) begin
      $display("timeout at %0.1f ns", $realtime);
      finish_run;
    end
  end

  task finish_run;
    begin
      $display("output          clock    samples  rises  x_or_z_in_reset  x_or_z_after  first_x_or_z_ns  result");
      for (index = 0; index < CONTROLS; index = index + 1) begin
        $display("%-14s  %-7s  %7d  %5d  %15d  %12d  %15.3f  %s",
          control_name(index), index == 4 ? "cfg_clk" : "clk", samples[index], rises[index],
          reset_unknown[index], after_unknown[index], first_unknown[index],
          (reset_unknown[index] > 0 || after_unknown[index] > 0 || samples[index] == 0) ? "FAIL" : "pass");
      end
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (reset_unknown[index] > 0 || after_unknown[index] > 0 || samples[index] == 0) begin
          $display("FAIL %0s: X or Z seen %0d times during reset and %0d times after it, first at %0.3f ns",
            control_name(index), reset_unknown[index], after_unknown[index], first_unknown[index]);
          failures = failures + 1;
        end
      end
      $display("constant AXI fields: %0d samples with X or Z", constant_unknown);
      $display("payload while valid or acknowledged: %0d samples with X or Z", payload_unknown);
      $display("traffic: %0d csr accesses, ID 0x%08h (0x%08h expected), %0d of %0d messages accepted, %0d reads, %0d deliveries to core %0d, %0d to other cores",
        csr_accesses, identity, expected_identity, accepted, MESSAGES, reads, deliveries, CORE, wrong_core);
      if (constant_unknown > 0) begin
        $display("FAIL constants: X or Z on a constant AXI field");
        failures = failures + 1;
      end
      if (payload_unknown > 0) begin
        $display("FAIL payload: X or Z on a payload while its valid or acknowledge was high");
        failures = failures + 1;
      end
      if (!traffic_done || wrong_core > 0) begin
        $display("FAIL traffic: the accesses and messages did not complete, so the handshakes were not all exercised");
        failures = failures + 1;
      end
      if (identity !== expected_identity) begin
        $display("FAIL identity: ID read 0x%08h, expected 0x%08h", identity, expected_identity);
        failures = failures + 1;
      end
      if (failures > 0) begin
        $display("four-state: FAIL");
        $fatal(1, "four-state: FAIL");
      end
      $display("four-state: PASS, %0d control outputs known from the fifth edge of their clock after reset", CONTROLS);
      $finish;
    end
  endtask

endmodule
