`timescale 1ns / 1ps

module tb_safflower_its;

  import its_model_pkg::*;
  import its_bench_pkg::*;

  // register indices
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CTRL        = 8'h01;
  localparam bit [7:0] REG_STATUS      = 8'h02;
  localparam bit [7:0] REG_DT_BASE_LO  = 8'h04;
  localparam bit [7:0] REG_DT_BASE_HI  = 8'h05;
  localparam bit [7:0] REG_INV_EVENT   = 8'h08;
  localparam bit [7:0] REG_INV_DEVICE  = 8'h09;
  localparam bit [7:0] REG_INV_ALL     = 8'h0A;
  localparam bit [7:0] REG_SYNC        = 8'h0B;
  localparam bit [7:0] REG_ERROR_COUNT = 8'h10;
  localparam bit [7:0] REG_DT_MISS     = 8'h11;
  localparam bit [7:0] REG_TC_MISS     = 8'h12;
  localparam bit [7:0] REG_COLLECTION  = 8'h40;

  localparam int CMD_INV_EVENT  = 0;
  localparam int CMD_INV_DEVICE = 1;
  localparam int CMD_INV_ALL    = 2;
  localparam int CMD_SYNC       = 3;

  localparam bit [39:0] TABLE_BASE = 40'h00_0010_00;
  localparam real       RESET_NS = 60.0;

  // ID revision of the block with translation-cache parity
  localparam bit [7:0] REVISION = 8'h03;

  // clocks and resets
  real  clk_period = 1.176;
  real  cfg_period = 10.0;
  real  cfg_phase = 3.3;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;

  // ports
  logic         msg_valid;
  logic         msg_ready;
  logic [15:0]  msg_device_id;
  logic [15:0]  msg_event_id;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         dlv_valid;
  logic         dlv_ready;
  logic [4:0]   dlv_core;
  logic [10:0]  dlv_intid;
  logic [31:0]  dlv_credit;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  its_msg_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_device_id (msg_device_id),
    .msg_event_id  (msg_event_id)
  );

  its_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .m_axi_rlast   (m_axi_rlast)
  );

  its_delivery_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .dlv_valid  (dlv_valid),
    .dlv_ready  (dlv_ready),
    .dlv_core   (dlv_core),
    .dlv_intid  (dlv_intid),
    .dlv_credit (dlv_credit)
  );

  its_csr_requester u_csr (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // the phase of cfg_clk differs between runs and between random starts
  initial begin
    string name;
    int hash;
    hash = $urandom_range(900);
    // a run of several tests keeps the phase of its first
    if ($value$plusargs("test=%s", name))
      foreach (name[i]) begin
        if (name[i] == ",")
          break;
        hash = (hash * 31 + name[i]) % 9973;
      end
    cfg_phase = 0.5 + ((hash % 900) / 100.0);
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(negedge clk)
    cycle++;

  // reset monitors
  int              clk_reset_edges = 0;
  int              release_edges = 0;
  longint unsigned up_cycle = 0;
  real             clk_reset_fall_time = 0.0;
  bit              clk_reset_seen = 0;
  int              cfg_reset_edges = 0;
  int              expected_depth = 32;

  always @(negedge rst_n) begin
    clk_reset_fall_time = $realtime;
    scoreboard.forget();
    scoreboard.clear_counts();
    model.reset();
    dut_up = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
      release_edges = 0;
      if (clk_reset_edges >= 6) begin
        clk_reset_seen = 1;
        its_fault_pkg::parity_checks = 1;
        u_memory.checks_on = 1;
        u_sink.checks_on = 1;
        if (msg_ready || m_axi_arvalid || m_axi_rready || dlv_valid)
          fail($sformatf("outputs not idle in clk reset: msg_ready %b arvalid %b rready %b dlv_valid %b",
                         msg_ready, m_axi_arvalid, m_axi_rready, dlv_valid));
      end
    end else begin
      clk_reset_edges = 0;
      if (clk_reset_seen && !dut_up) begin
        release_edges++;
        if (m_axi_arvalid || dlv_valid)
          fail("AR or delivery offered during the initialization sweep");
        if (msg_ready || m_axi_rready) begin
          if (release_edges < 256)
            fail($sformatf("ready %0d cycles after rst_n rose, before the sweep can end", release_edges));
          dut_up = 1;
          up_cycle = cycle;
        end else if (release_edges > 301) begin
          fail("msg_ready has not risen 300 cycles after rst_n rose");
        end
      end else if (dut_up && cycle > up_cycle + 1 && !m_axi_rready) begin
        fail("m_axi_rready low while the clk domain is out of reset");
      end
    end
  end

  // constant AXI fields hold in every cycle once the reset has acted
  always @(posedge clk)
    if (clk_reset_seen && (m_axi_arlen != 0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'b01
                           || m_axi_arcache != 0 || m_axi_arprot != 0))
      fail($sformatf("constant AR fields changed: len %0d size %0d burst %0d cache %0d prot %0d",
                     m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 5)
        u_csr.checks_on = 1;
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // acknowledges rise only while the clk domain runs, or just after its reset started
  always @(posedge cfg_clk) begin
    if (u_csr.checks_on && csr_ack && !u_csr.ack_seen && !dut_up && clk_reset_seen
        && ($realtime - clk_reset_fall_time) > 40.0)
      fail($sformatf("csr_ack rose while the clk domain is in reset or in the sweep (%0.1f ns after rst_n fell, rst_n %b, %0d cycles after it rose)",
                     $realtime - clk_reset_fall_time, rst_n, release_edges));
  end

  // watchdog
  longint unsigned cycle_limit = 120000;
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
      $finish;
    end

  // ------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (!dut_up) begin
      @(posedge clk);
      if (++waited > 2000)
        fail("block did not come out of reset");
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    u_csr.write(address, data);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    u_csr.read(address, data);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    u_csr.read(address, data);
    if (data != expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_dt_base(bit [39:0] base);
    reg_write(REG_DT_BASE_LO, base[31:0]);
    reg_write(REG_DT_BASE_HI, {24'd0, base[39:32]});
    model.set_dt_base(base);
  endtask

  task automatic write_collection(int n, bit valid, bit [4:0] core);
    model.set_collection(n, valid, core);
    scoreboard.refresh();
    reg_write(REG_COLLECTION + n[7:0], {valid, 26'd0, core});
    model.collection_settled();
  endtask

  // software changes a table entry in memory
  function automatic void change_event(bit [39:0] base, bit [15:0] event_id, bit valid,
                                       bit [10:0] intid, bit [5:0] collection);
    model.set_event(base, event_id, valid, intid, collection);
    scoreboard.refresh();
  endfunction

  function automatic void change_device(bit [15:0] device, bit valid, bit [4:0] size, bit [39:0] base);
    model.set_device(device, valid, size, base);
    scoreboard.refresh();
  endfunction

  // reads that a command must wait for
  function automatic bit covers(int kind, bit [15:0] device, bit [15:0] event_id, bit [47:0] address);
    bit [63:0] dt_word;
    bit [44:0] first;
    bit [44:0] last;
    case (kind)
      CMD_INV_ALL, CMD_SYNC:
        return 1;
      CMD_INV_DEVICE, CMD_INV_EVENT: begin
        if (address[47:4] == model.dt_address(model.dt_base, device) >> 1)
          return 1;
        dt_word = model.read_word(model.dt_address(model.dt_base, device));
        if (kind == CMD_INV_EVENT)
          return address[47:4] == (ite_address(dt_word[39:0], event_id) >> 1);
        first = ite_address(dt_word[39:0], 16'd0);
        last = first + (45'd1 << dt_word[44:40]);
        return address[47:3] >= {first[44:1], 1'b0} && address[47:3] < last;
      end
    endcase
    return 0;
  endfunction

  // drains and commands run in one process, so that each call site stays small
  int  service_kind = 0;
  int  service_args[3];
  bit  service_pending = 0;

  initial begin
    forever begin
      wait (service_pending);
      if (service_kind == 1)
        drain_body(service_args[0], service_args[1]);
      else
        command_body(service_args[0], 16'(service_args[1]), 16'(service_args[2]));
      service_pending = 0;
    end
  end

  task automatic drain(int limit = 20000, int settle = 48);
    service_kind = 1;
    service_args[0] = limit;
    service_args[1] = settle;
    service_pending = 1;
    wait (!service_pending);
  endtask

  task automatic command(int kind, bit [15:0] device = 0, bit [15:0] event_id = 0);
    service_kind = 2;
    service_args[0] = kind;
    service_args[1] = device;
    service_args[2] = event_id;
    service_pending = 1;
    wait (!service_pending);
  endtask

  int commands_written = 0;
  longint unsigned command_request_cycle = 0;

  task automatic command_body(int kind, bit [15:0] device, bit [15:0] event_id);
    bit [7:0]  address;
    bit [31:0] data;
    int        snapshot[$];
    int        command_reads;
    bit        read_failed;
    address = REG_INV_EVENT + kind[7:0];
    data = (kind == CMD_INV_EVENT) ? {device, event_id} : {16'd0, device};
    // the requester raises csr_req in this time step once csr_ack is low
    while (csr_ack || !cfg_rst_n)
      @(posedge cfg_clk);
    command_request_cycle = cycle;
    last_command_cycle = cycle;
    command_active = 1;
    commands_written++;
    for (int id = 0; id < 64; id++)
      if (u_memory.outstanding[id] && id != 63
          && covers(kind, device, event_id, u_memory.outstanding_address[id]))
        snapshot.push_back(id);
    command_reads = u_memory.command_reads;
    u_csr.write(address, data);
    read_failed = u_memory.command_reads != command_reads && model.failing(model.dt_address(model.dt_base, device));
    command_active = 0;
    last_command_done = cycle;
    if (trace)
      $display("%0d command %0d acknowledged", cycle, kind);
    foreach (snapshot[i])
      if (u_memory.outstanding[snapshot[i]] && u_memory.issue_cycle[snapshot[i]] < command_request_cycle)
        fail($sformatf("command %0d acknowledged before the beat of read id %0d (address 0x%012h) that it covers",
                       kind, snapshot[i], u_memory.outstanding_address[snapshot[i]]));
    case (kind)
      CMD_INV_EVENT:  model.invalidated_event(device, event_id, read_failed);
      CMD_INV_DEVICE: model.invalidated_device(device);
      CMD_INV_ALL:    model.invalidated_all();
      default: ;
    endcase
  endtask

  // collection n maps to core n, and 32 to 63 stay invalid unless a test writes them
  bit       setup_valid[64];
  bit [4:0] setup_core[64];

  function automatic void default_collections();
    model.table_base = TABLE_BASE;
    for (int n = 0; n < 64; n++) begin
      setup_valid[n] = n < 32;
      setup_core[n] = n[4:0];
    end
  endfunction

  // messages that wait in the queue are translated with the programmed tables
  task automatic program_block(bit enable = 1);
    write_dt_base(model.table_base);
    for (int n = 0; n < 64; n++)
      if (setup_valid[n])
        write_collection(n, 1, setup_core[n]);
    scoreboard.recompute();
    if (enable)
      reg_write(REG_CTRL, 1);
  endtask

  task automatic power_on();
    rst_n = 0;
    cfg_rst_n = 0;
    #(RESET_NS);
    cfg_rst_n = 1;
    rst_n = 1;
    wait_up();
    begin
      bit [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:16] != 16'h5AF1 || id[7:0] != REVISION)
        fail($sformatf("ID reads 0x%08h", id));
      expected_depth = id[15:8];
      u_memory.depth = expected_depth;
      u_csr.bound_checks = !(test_name == "reset_clk" || test_name == "reset_cfg" || test_name == "reset_both");
      if (expected_depth < 16 || expected_depth > 48)
        fail($sformatf("ID gives tracker depth %0d", expected_depth));
    end
  endtask

  // clk-domain reset from the current time
  task automatic pulse_clk_reset(real length = RESET_NS);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // addresses of the standard tables
  function automatic bit [39:0] itt_base(bit [15:0] device);
    return 40'h01_0000 + ({24'd0, device} << 9);
  endfunction

  // wait until every message has been delivered or dropped, then check
  task automatic drain_body(int limit, int settle);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < settle) begin
      @(posedge clk);
      if (u_source.busy() || !u_memory.idle() || dlv_valid || !scoreboard.all_covered()
          || u_sink.busy())
        quiet = 0;
      else
        quiet++;
      if (++waited > limit)
        report_stuck();
    end
    command_body(CMD_SYNC, 0, 0);
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      quiet = (dlv_valid || u_sink.busy()) ? 0 : quiet + 1;
      if (++waited > limit)
        report_stuck();
    end
    scoreboard.check_drained();
  endtask

  task automatic report_stuck();
    int shown;
    shown = 0;
    foreach (scoreboard.posts[p])
      if (scoreboard.posts[p].required() && !scoreboard.posts[p].covered && shown < 4) begin
        shown++;
        $display("BENCH FAIL drain timed out: message %0d (device 0x%04h event 0x%04h accepted at %0d) not delivered to core %0d interrupt %0d",
                 scoreboard.posts[p].id, scoreboard.posts[p].device, scoreboard.posts[p].event_id,
                 scoreboard.posts[p].accepted, scoreboard.posts[p].alternatives[0].core,
                 scoreboard.posts[p].alternatives[0].intid);
      end
    fail($sformatf("drain timed out: source busy %b, memory idle %b, dlv_valid %b",
                   u_source.busy(), u_memory.idle(), dlv_valid));
  endtask

  // error counter against the model's range, then clear it
  int expected_extra_errors = 0;

  task automatic check_errors(string what);
    bit [31:0] count;
    int low;
    int high;
    reg_read(REG_ERROR_COUNT, count);
    low = scoreboard.error_min + expected_extra_errors;
    high = scoreboard.error_max + expected_extra_errors;
    if (count < low || count > high)
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d to %0d", what, count, low, high));
    reg_write(REG_ERROR_COUNT, 0);
    scoreboard.clear_counts();
    expected_extra_errors = 0;
  endtask

  task automatic check_misses(string what, int dt_expected, int tc_expected);
    bit [31:0] count;
    if (dt_expected >= 0) begin
      reg_read(REG_DT_MISS, count);
      if (count != dt_expected)
        fail($sformatf("%s: DT_MISS_COUNT %0d, expected %0d", what, count, dt_expected));
    end
    if (tc_expected >= 0) begin
      reg_read(REG_TC_MISS, count);
      if (count != tc_expected)
        fail($sformatf("%s: TC_MISS_COUNT %0d, expected %0d", what, count, tc_expected));
    end
    reg_write(REG_DT_MISS, 0);
    reg_write(REG_TC_MISS, 0);
  endtask

  // ------------------------------------------------------------------------
  // standard tables: 32 devices of 32 events spread so that message k goes to bank k mod 4

  function automatic bit [4:0] standard_core(int device, int event_id);
    return 5'(8 * (device % 4) + ((device / 4) + event_id) % 8);
  endfunction

  function automatic void standard_tables();
    for (int d = 0; d < 32; d++) begin
      model.set_device(d[15:0], 1, 5'd5, itt_base(d[15:0]), 0);
      for (int e = 0; e < 32; e++)
        model.set_event(itt_base(d[15:0]), e[15:0], 1, 11'(d * 32 + e), 6'(standard_core(d, e)), 0);
    end
  endfunction

  // first message of each device, then the rest, so that the miss counts are exact
  task automatic warm_standard();
    for (int d = 0; d < 32; d++)
      u_source.send(d[15:0], 0, 2);
    drain();
    check_misses("warm devices", 32, 0);
    for (int k = 32; k < 1024; k++)
      u_source.send(16'(k % 32), 16'(k / 32), $urandom_range(1, 0));
    drain();
    check_misses("warm events", 0, 992);
    check_errors("warm");
  endtask

  // lone message: acceptance edge to the edge that loads dlv_valid
  task automatic lone_latency(bit [15:0] device, bit [15:0] event_id, output int latency);
    longint unsigned accepted;
    int waited;
    u_source.send(device, event_id);
    waited = 0;
    while (u_source.busy()) begin
      @(posedge clk);
      if (++waited > 1000)
        fail("lone message not accepted");
    end
    accepted = u_source.last_accept_cycle;
    waited = 0;
    while (!dlv_valid) begin
      @(posedge clk);
      if (++waited > 1000)
        fail("lone message not delivered");
    end
    latency = int'(cycle - accepted) - 1;
  endtask

  // ------------------------------------------------------------------------

  task automatic test_workload();
    int latency;
    int worst;
    int accepted_before;
    longint unsigned window_start;
    int window;
    int offered;
    int posted[32];
    int delivered_before;
    int remaining;
    bit all_pending;
    int deliveries;
    int cycles;

    default_collections();
    standard_tables();
    power_on();
    program_block();
    u_sink.return_min = 1;
    u_sink.return_max = 4;
    warm_standard();

    // lone hits
    worst = 0;
    for (int k = 0; k < 8; k++) begin
      lone_latency(16'(k * 5 % 32), 16'(k * 7 % 32), latency);
      drain();
      if (latency != 15)
        fail($sformatf("lone hit took %0d cycles from acceptance to dlv_valid, expected 15", latency));
      if (latency > worst)
        worst = latency;
    end

    // message rate with msg_valid held high
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < 1024; k++)
        u_source.send(16'(k % 32), 16'(k / 32));
    while (!msg_valid)
      @(posedge clk);
    wait_cycles(64);
    accepted_before = u_source.accepted;
    window = 3000;
    offered = 0;
    repeat (window) begin
      @(posedge clk);
      if (msg_valid)
        offered++;
    end
    if (offered != window)
      fail("source did not offer a message in every cycle of the window");
    $display("FIGURE msg_rate_pct %0d", (u_source.accepted - accepted_before) * 100 / window);
    $display("rate window: %0d messages in %0d cycles", u_source.accepted - accepted_before, window);
    drain();
    check_misses("hit traffic", 0, 0);
    check_errors("hit traffic");

    // delivery rate with every core pending
    u_sink.ready_percent = 0;
    for (int c = 0; c < 32; c++)
      posted[c] = scoreboard.delivered_to[c];
    for (int k = 0; k < 1024; k++) begin
      u_source.send(16'(k % 32), 16'(k / 32));
      posted[standard_core(k % 32, k / 32)]++;
    end
    while (u_source.busy())
      @(posedge clk);
    command(CMD_SYNC);
    wait_cycles(20);
    delivered_before = scoreboard.delivered;
    u_sink.ready_percent = 100;
    u_sink.return_min = 1;
    u_sink.return_max = 8;
    @(posedge clk);
    deliveries = 0;
    cycles = 0;
    all_pending = 1;
    while (all_pending) begin
      @(posedge clk);
      if (!dlv_ready)
        continue;
      cycles++;
      if (dlv_valid)
        deliveries++;
      for (int c = 0; c < 32; c++)
        if (posted[c] - scoreboard.delivered_to[c] <= 0)
          all_pending = 0;
    end
    $display("FIGURE delivery_rate_pct %0d", deliveries * 100 / cycles);
    $display("delivery window: %0d deliveries in %0d cycles", deliveries, cycles);
    drain();
    check_errors("delivery rate");
    $display("FIGURE hit_latency_cycles %0d", worst - 6);
  endtask

  task automatic test_hits();
    int latency;
    default_collections();
    standard_tables();
    power_on();
    program_block();
    warm_standard();

    // random hit traffic with coalescing
    u_sink.ready_percent = 70;
    u_sink.return_min = 1;
    u_sink.return_max = 24;
    u_source.gap_percent = 20;
    for (int k = 0; k < 2000; k++)
      u_source.send($urandom_range(31), $urandom_range(7));
    drain();
    check_misses("random hits", 0, 0);
    check_errors("random hits");

    // back-to-back sets to one word of one core
    model.set_device(16'd40, 1, 5'd6, itt_base(16'd40), 0);
    for (int e = 0; e < 64; e++)
      model.set_event(itt_base(16'd40), e[15:0], 1, 11'(64 + e), 6'd5, 0);
    u_source.send(16'd40, 0);
    drain();
    for (int e = 1; e < 64; e++)
      u_source.send(16'd40, e[15:0], 1);
    drain();
    check_misses("one word warm", 1, 63);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    for (int pass = 0; pass < 3; pass++)
      for (int e = 0; e < 64; e++)
        u_source.send(16'd40, 16'((e * 17 + pass) % 64));
    drain();
    check_misses("one word", 0, 0);
    check_errors("one word");

    lone_latency(16'd3, 16'd4, latency);
    if (latency != 15)
      fail($sformatf("lone hit took %0d cycles, expected 15", latency));
    drain();
  endtask

  // ------------------------------------------------------------------------
  // directed sequences

  function automatic bit [47:0] dt_line(bit [15:0] device);
    return {model.dt_address(model.dt_base, device), 3'd0};
  endfunction

  function automatic bit [47:0] ite_line(bit [15:0] device, bit [15:0] event_id);
    bit [63:0] dt_word;
    dt_word = model.read_word(model.dt_address(model.dt_base, device));
    return {ite_address(dt_word[39:0], event_id), 3'd0};
  endfunction

  task automatic send_one(bit [15:0] device, bit [15:0] event_id, output its_post post);
    int waited;
    u_source.send(device, event_id);
    waited = 0;
    while (u_source.busy()) begin
      @(posedge clk);
      if (++waited > 2000)
        fail($sformatf("message device 0x%04h event 0x%04h not accepted", device, event_id));
    end
    post = u_source.last_post;
  endtask

  task automatic wait_read(bit [47:0] address, int count, string what);
    int waited;
    waited = 0;
    while (u_memory.count_reads(address) < count) begin
      @(posedge clk);
      if (++waited > 3000)
        fail($sformatf("%s: no read of 0x%012h", what, address));
    end
  endtask

  task automatic wait_delivered(its_post post, string what, int limit = 3000);
    int waited;
    waited = 0;
    while (!post.consumed) begin
      @(posedge clk);
      if (++waited > limit)
        fail($sformatf("%s: message device 0x%04h event 0x%04h not delivered", what, post.device, post.event_id));
    end
  endtask

  // background command
  bit command_running = 0;
  longint unsigned command_done_cycle = 0;

  task automatic command_start(int kind, bit [15:0] device = 0, bit [15:0] event_id = 0);
    command_running = 1;
    fork
      begin
        command(kind, device, event_id);
        command_running = 0;
        command_done_cycle = cycle;
      end
    join_none
    while (!csr_req)
      @(posedge clk);
  endtask

  task automatic command_finish();
    int waited;
    waited = 0;
    while (command_running) begin
      @(posedge clk);
      if (++waited > 20000)
        fail("command not acknowledged");
    end
  endtask

  // a device with its ITT, first message alone so the caches fill in a known order
  task automatic make_device(bit [15:0] device, bit [4:0] size, bit [39:0] base, int events,
                             int intid_start, int collection_start);
    model.set_device(device, 1, size, base, 0);
    for (int e = 0; e < events; e++)
      model.set_event(base, e[15:0], 1, 11'(intid_start + e), 6'((collection_start + e) % 32), 0);
  endtask

  task automatic warm_device(bit [15:0] device, int events);
    u_source.send(device, 0);
    drain();
    for (int e = 1; e < events; e++)
      u_source.send(device, e[15:0], 1);
    drain();
  endtask

  // ------------------------------------------------------------------------

  task automatic test_misses();
    its_post post;
    int reads;
    int errors_before;
    bit [31:0] count;

    default_collections();
    for (int d = 'h100; d < 'h140; d++) begin
      model.set_device(d[15:0], 1, 5'd4, itt_base(d[15:0]), 0);
      for (int e = 0; e < 16; e++)
        model.set_event(itt_base(d[15:0]), e[15:0], e != 13, 11'((d * 16 + e) % 2048),
                        (e == 14) ? 6'd40 : 6'((d + e) % 32), 0);
    end
    for (int d = 'h200; d < 'h208; d++)
      model.set_device(d[15:0], 0, 5'd4, itt_base(d[15:0]), 0);
    for (int j = 0; j < 8; j++) begin
      model.set_device(16'('h1000 + 64 * j), 1, 5'd3, itt_base(16'('h1000 + 64 * j)), 0);
      for (int e = 0; e < 8; e++)
        model.set_event(itt_base(16'('h1000 + 64 * j)), e[15:0], 1, 11'(1024 + j * 8 + e), 6'((j * 3 + e) % 32), 0);
    end
    power_on();
    program_block();
    u_memory.add_error(dt_line(16'h120));
    u_memory.add_error(ite_line(16'h105, 16'd2));

    // miss-heavy random traffic
    u_memory.latency_min = 20;
    u_memory.latency_max = 120;
    u_memory.reorder = 1;
    u_memory.ready_percent = 60;
    u_sink.ready_percent = 80;
    u_sink.return_max = 12;
    u_source.gap_percent = 30;
    for (int k = 0; k < 1200; k++) begin
      case ($urandom_range(9))
        0:       u_source.send(16'('h200 + $urandom_range(7)), $urandom_range(3));
        1, 2:    u_source.send(16'('h1000 + 64 * $urandom_range(7)), $urandom_range(8));
        default: u_source.send(16'('h100 + $urandom_range(63)), $urandom_range(17));
      endcase
    end
    drain(40000);
    check_errors("miss traffic");
    reg_read(REG_DT_MISS, count);
    if (count == 0 || count > 1200)
      fail($sformatf("DT_MISS_COUNT %0d after miss traffic", count));
    check_misses("miss traffic", -1, -1);
    if (u_memory.most_outstanding > expected_depth + 1)
      fail($sformatf("%0d reads outstanding, more than TRACKER_DEPTH + 1", u_memory.most_outstanding));

    // misses on one entry share one walk
    u_memory.latency_min = 100;
    u_memory.latency_max = 100;
    u_memory.ready_percent = 100;
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    make_device(16'h400, 5'd2, itt_base(16'h400), 4, 1500, 3);
    reads = u_memory.reads;
    for (int k = 0; k < 8; k++)
      u_source.send(16'h400, 16'd1);
    drain();
    if (u_memory.reads - reads != 2)
      fail($sformatf("8 misses on one entry made %0d reads, expected 2", u_memory.reads - reads));
    check_misses("shared walk", 8, 0);

    // an error response drops every waiting message
    make_device(16'h410, 5'd2, itt_base(16'h410), 4, 1510, 3);
    u_memory.add_error(dt_line(16'h410));
    reads = u_memory.reads;
    for (int k = 0; k < 5; k++)
      u_source.send(16'h410, 16'd2);
    drain();
    if (u_memory.reads - reads != 1)
      fail($sformatf("5 misses on one failing entry made %0d reads, expected 1", u_memory.reads - reads));
    u_source.send(16'h410, 16'd2);
    drain();
    if (u_memory.reads - reads != 2)
      fail("a miss after an error response did not read the entry again");
    check_errors("error response with waiters");
    check_misses("error response with waiters", 6, 0);

    // more new devices than tracker entries, with slow reads
    u_memory.latency_min = 200;
    u_memory.latency_max = 220;
    for (int d = 0; d < 48; d++)
      make_device(16'('h800 + d), 5'd0, itt_base(16'('h800 + d)), 1, 1600 + d, d);
    for (int d = 0; d < 48; d++)
      u_source.send(16'('h800 + d), 0);
    drain();
    check_errors("tracker full");
    check_misses("tracker full", 48, 0);
    if (u_memory.most_outstanding > expected_depth + 1)
      fail($sformatf("%0d reads outstanding, more than TRACKER_DEPTH + 1", u_memory.most_outstanding));

    // every entry busy with walks whose event IDs use the high bits, alternate bits set in
    // every message of one pass
    for (int pass = 0; pass < 2; pass++) begin
      bit [15:0] device;
      bit [15:0] event_id;
      for (int d = 0; d < 48; d++) begin
        device = 16'('h880 + 48 * pass + d);
        event_id = 16'((d * 16'h2A5B + pass * 16'h1337) & 16'h3FFF) | (pass == 0 ? 16'h2AA0 : 16'h1550);
        model.set_device(device, 1, 5'd14, itt_base(device), 0);
        model.set_event(itt_base(device), event_id, 1, 11'(1000 + 48 * pass + d), 6'(d % 32), 0);
        u_source.send(device, event_id);
      end
      drain();
      check_errors("tracker full, high event IDs");
      check_misses("tracker full, high event IDs", 48, 0);
    end
  endtask

  // ------------------------------------------------------------------------

  // with few collections, one core of each bank, so that programming after a reset is short
  task automatic small_tables(bit few = 0);
    for (int d = 0; d < 8; d++) begin
      model.set_device(d[15:0], 1, 5'd3, itt_base(d[15:0]), 0);
      for (int e = 0; e < 8; e++)
        model.set_event(itt_base(d[15:0]), e[15:0], 1, 11'(d * 8 + e),
                        few ? 6'(9 * ((d + e) % 4)) : 6'(standard_core(d, e)), 0);
    end
    if (few)
      for (int n = 0; n < 64; n++)
        setup_valid[n] = n == 0 || n == 9 || n == 18 || n == 27;
  endtask

  task automatic warm_small(bit count_misses = 1);
    for (int d = 0; d < 8; d++)
      u_source.send(d[15:0], 0, 2);
    drain();
    for (int d = 0; d < 8; d++)
      for (int e = 1; e < 8; e++)
        u_source.send(d[15:0], e[15:0], 1);
    drain();
    if (count_misses)
      check_misses("warm", 8, 56);
    else
      check_misses("warm", -1, -1);
  endtask

  task automatic test_invalidate();
    its_post post;
    int reads;
    int command_reads;
    default_collections();
    small_tables();
    for (int d = 0; d < 8; d++)
      for (int e = 0; e < 8; e++)
        model.set_event(itt_base(16'(16'h2000 + d)), e[15:0], 1, 11'(700 + d * 8 + e), 6'((d + e + 5) % 32), 0);
    power_on();
    program_block();
    warm_small();

    // INV_EVENT of a cached device
    change_event(itt_base(16'd3), 16'd5, 1, 11'd1500, 6'd7);
    send_one(16'd3, 16'd5, post);
    command_reads = u_memory.command_reads;
    command(CMD_INV_EVENT, 16'd3, 16'd5);
    if (u_memory.command_reads != command_reads)
      fail("INV_EVENT of a cached device read the device table");
    reads = u_memory.reads;
    send_one(16'd3, 16'd5, post);
    drain();
    if (u_memory.reads - reads != 1)
      fail($sformatf("message after INV_EVENT made %0d reads, expected 1", u_memory.reads - reads));
    check_misses("INV_EVENT", 0, 1);

    // INV_DEVICE after a device moves its ITT
    change_device(16'd4, 1, 5'd3, itt_base(16'h2004));
    for (int e = 0; e < 8; e++)
      u_source.send(16'd4, e[15:0]);
    command(CMD_INV_DEVICE, 16'd4);
    for (int e = 0; e < 8; e++)
      u_source.send(16'd4, e[15:0]);
    drain();

    // INV_ALL after several changes
    change_event(itt_base(16'd1), 16'd1, 1, 11'd1601, 6'd9);
    change_event(itt_base(16'd2), 16'd7, 0, 11'd0, 6'd0);
    change_device(16'd5, 1, 5'd2, itt_base(16'd5));
    change_event(itt_base(16'd6), 16'd3, 1, 11'd1603, 6'd40);
    for (int d = 0; d < 8; d++)
      for (int e = 0; e < 8; e++)
        u_source.send(d[15:0], e[15:0]);
    command(CMD_INV_ALL);
    for (int d = 0; d < 8; d++)
      for (int e = 0; e < 8; e++)
        u_source.send(d[15:0], e[15:0]);
    drain();
    check_errors("INV_ALL");

    // an ITT given to another device after INV_DEVICE
    change_device(16'd6, 0, 5'd3, itt_base(16'd6));
    command(CMD_INV_DEVICE, 16'd6);
    for (int e = 0; e < 8; e++)
      model.set_event(itt_base(16'd6), e[15:0], 1, 11'(1700 + e), 6'(e + 16), 0);
    model.set_device(16'h3006, 1, 5'd3, itt_base(16'd6), 0);
    for (int e = 0; e < 8; e++) begin
      u_source.send(16'h3006, e[15:0], 1);
      u_source.send(16'd6, e[15:0], 1);
    end
    drain();
    check_errors("ITT reuse");

    // commands against traffic
    u_memory.latency_min = 5;
    u_memory.latency_max = 60;
    u_memory.reorder = 1;
    u_memory.ready_percent = 80;
    u_sink.ready_percent = 90;
    u_source.gap_percent = 40;
    for (int round = 0; round < 12; round++) begin
      int d;
      int e;
      for (int k = 0; k < 120; k++)
        u_source.send($urandom_range(7), $urandom_range(7));
      wait_cycles($urandom_range(80, 10));
      d = $urandom_range(7);
      e = $urandom_range(7);
      case (round % 4)
        0: begin
          change_event(itt_base(16'(d)), 16'(e), 1, 11'($urandom_range(2047)), 6'($urandom_range(31)));
          command(CMD_INV_EVENT, 16'(d), 16'(e));
        end
        1: begin
          change_device(16'(d), 1, 5'd3, (round % 8 == 1) ? itt_base(16'(16'h2000 + d)) : itt_base(16'(d)));
          command(CMD_INV_DEVICE, 16'(d));
        end
        2: begin
          change_event(itt_base(16'(d)), 16'(e), 1, 11'($urandom_range(2047)), 6'($urandom_range(31)));
          change_device(16'((d + 1) % 8), 1, 5'd3, itt_base(16'((d + 1) % 8)));
          command(CMD_INV_ALL);
        end
        default:
          command(CMD_SYNC);
      endcase
    end
    drain();
    check_errors("commands against traffic");
    race_sweeps(0, 30);
  endtask

  // fills against invalidations at each offset from the command's request
  task automatic race_sweeps(int first, int last);
    its_post post;
    bit [15:0] device;
    bit [47:0] line;
    int offset_cycles;
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    u_memory.reorder = 0;
    u_memory.ready_percent = 100;
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;

    // a fill of another device into the set that INV_DEVICE clears
    make_device(16'd9, 5'd2, itt_base(16'd9), 4, 1200, 1);
    for (int e = 0; e < 4; e++)
      model.set_event(itt_base(16'h4009), e[15:0], 1, 11'(1210 + e), 6'(e + 20), 0);
    warm_device(16'd9, 1);
    for (int offset = first; offset <= last; offset++) begin
      device = 16'(9 + 64 * (offset + 1));
      make_device(device, 5'd0, itt_base(device), 1, 1300 + offset, offset);
      change_device(16'd9, 1, 5'd2, (offset % 2 == 0) ? itt_base(16'h4009) : itt_base(16'd9));
      line = dt_line(device);
      u_memory.hold(line);
      u_source.send(device, 0);
      wait_read(line, 1, "set fill");
      command_start(CMD_INV_DEVICE, 16'd9);
      wait_cycles(offset);
      u_memory.release_line(line);
      command_finish();
      u_source.send(16'd9, 0);
      drain();
    end

    // a stale device-table fill of the device itself
    for (int offset = first; offset <= last; offset += 3) begin
      device = 16'('h5000 + offset);
      make_device(device, 5'd1, itt_base(device), 2, 1400 + offset, offset);
      for (int e = 0; e < 2; e++)
        model.set_event(itt_base(16'h6000 + device), e[15:0], 1, 11'(1450 + offset + e), 6'(offset + e), 0);
      line = dt_line(device);
      u_memory.hold(line);
      send_one(device, 0, post);
      wait_read(line, 1, "stale device fill");
      change_device(device, 1, 5'd1, itt_base(16'h6000 + device));
      command_start(CMD_INV_DEVICE, device);
      wait_cycles(offset);
      u_memory.release_line(line);
      command_finish();
      u_source.send(device, 0);
      drain();
    end

    // a stale translation fill against INV_EVENT
    for (int offset = first; offset <= last; offset++) begin
      device = 16'('h7000 + offset);
      make_device(device, 5'd1, itt_base(device), 2, 1500 + offset, offset);
      warm_device(device, 1);
      line = ite_line(device, 16'd1);
      u_memory.hold(line);
      send_one(device, 1, post);
      wait_read(line, 1, "stale translation fill");
      change_event(itt_base(device), 16'd1, 1, 11'(1550 + offset), 6'(31 - offset));
      command_start(CMD_INV_EVENT, device, 16'd1);
      wait_cycles(offset);
      u_memory.release_line(line);
      command_finish();
      u_source.send(device, 1);
      drain();
    end
    check_errors("race sweeps");
  endtask
  // ------------------------------------------------------------------------

  // a command covers only the messages that have left the queue, and they leave it in acceptance
  // order, so a dropped marker is sent and counted before the SYNC that makes every earlier
  // message pending
  localparam bit [15:0] MARKER_DEVICE = 16'hFFF0;

  task automatic sync_behind_marker();
    bit [31:0] initial_count;
    bit [31:0] count;
    int polls;
    reg_read(REG_ERROR_COUNT, initial_count);
    u_source.send(MARKER_DEVICE, 16'd0);
    while (u_source.busy())
      @(posedge clk);
    polls = 0;
    do begin
      reg_read(REG_ERROR_COUNT, count);
      if (++polls > 400)
        fail("marker message not dropped");
    end while (count == initial_count);
    command(CMD_SYNC);
  endtask

  // credits withheld, interrupts posted, then used lowest number first
  task automatic ascending_case(int core, int count, bit [15:0] device);
    bit [10:0] sent[$];
    int first;
    int waited;
    bit [10:0] previous;
    u_sink.held[core] = 1;
    // two fillers take the core's credits
    model.set_device(device, 1, 5'd7, itt_base(device), 0);
    for (int e = 0; e < 128; e++)
      model.set_event(itt_base(device), e[15:0], 1, 11'(2047 - (e * 13) % 2000), 6'(core), 0);
    u_source.send(device, 16'd127);
    u_source.send(device, 16'd126);
    waited = 0;
    while (u_sink.holding(core) < 2) begin
      @(posedge clk);
      if (++waited > 3000)
        fail("fillers not delivered");
    end
    first = u_sink.received[core].size();
    for (int k = 0; k < count; k++)
      u_source.send(device, 16'($urandom_range(125)), $urandom_range(3));
    sync_behind_marker();
    wait_cycles(30);
    if (u_sink.holding(core) != 2)
      fail($sformatf("core %0d received more than its two credits allow", core));
    u_sink.release_core(core);
    drain();
    previous = 0;
    for (int i = first; i < u_sink.received[core].size(); i++) begin
      if (i > first && u_sink.received[core][i] <= previous)
        fail($sformatf("core %0d: interrupt %0d delivered after %0d", core, u_sink.received[core][i], previous));
      previous = u_sink.received[core][i];
    end
  endtask

  task automatic test_ordering();
    its_post post;
    its_post second;
    int reads;
    bit [31:0] count;
    bit [47:0] line;

    default_collections();
    small_tables();
    power_on();
    program_block();
    u_memory.latency_min = 6;
    u_memory.latency_max = 10;

    // T1 stale device-table fill
    line = dt_line(16'd0);
    u_memory.hold(line);
    send_one(16'd0, 16'd0, post);
    wait_read(line, 1, "T1");
    change_device(16'd0, 0, 5'd3, itt_base(16'd0));
    command_start(CMD_INV_DEVICE, 16'd0);
    wait_cycles(40);
    u_memory.release_line(line);
    command_finish();
    wait_cycles(8);
    if (!post.consumed)
      fail("T1: message with the old entry not delivered when its command was acknowledged");
    reads = u_memory.count_reads(line);
    u_source.send(16'd0, 16'd0);
    drain();
    if (u_memory.count_reads(line) != reads + 1)
      fail("T1: message after the command did not read the device table again");
    check_errors("T1");

    // T2 acknowledge waits for a held read, T3 a later miss does not wait on the stale walk
    line = dt_line(16'd1);
    u_memory.hold(line);
    send_one(16'd1, 16'd1, post);
    wait_read(line, 1, "T2");
    change_device(16'd1, 0, 5'd3, itt_base(16'd1));
    command_start(CMD_INV_DEVICE, 16'd1);
    wait_cycles(400);
    send_one(16'd1, 16'd1, second);
    wait_read(line, 2, "T3: second miss on a stale walk");
    wait_cycles(200);
    if (!command_running)
      fail("T2: INV_DEVICE acknowledged while a covered read was held");
    u_memory.release_line(line);
    command_finish();
    drain();
    if (second.consumed)
      fail("T3: message after the command delivered with the stale entry");
    check_errors("T2 and T3");

    // T4 two misses on one ITE, then one copy is left
    check_misses("before T4", -1, -1);
    make_device(16'h0011, 5'd1, itt_base(16'h0011), 2, 1100, 4);
    u_source.send(16'h0011, 16'd0);
    u_source.send(16'h0011, 16'd0);
    drain();
    if (u_memory.count_reads(ite_line(16'h0011, 16'd0)) > 2)
      fail("T4: more than two ITE reads for two messages");
    check_misses("T4", 2, 0);
    command(CMD_INV_EVENT, 16'h0011, 16'd0);
    reads = u_memory.count_reads(ite_line(16'h0011, 16'd0));
    u_source.send(16'h0011, 16'd0);
    drain();
    if (u_memory.count_reads(ite_line(16'h0011, 16'd0)) != reads + 1)
      fail("T4: a translation way is left after INV_EVENT");
    check_misses("T4 after INV_EVENT", 0, 1);

    // T5 (R7) a stale walk completes its own message with the data it read
    line = dt_line(16'd2);
    u_memory.hold(line);
    reads = u_memory.reads;
    send_one(16'd2, 16'd0, post);
    wait_read(line, 1, "T5");
    command_start(CMD_INV_DEVICE, 16'd2);
    wait_cycles(300);
    u_memory.release_line(line);
    wait_read(ite_line(16'd2, 16'd0), 1, "T5 ITE");
    change_event(itt_base(16'd2), 16'd0, 1, 11'd1999, 6'd30);
    command_finish();
    wait_cycles(8);
    if (!post.consumed)
      fail("T5: message not delivered when its command was acknowledged");
    if (post.delivered_as.intid != 11'd16)
      fail($sformatf("T5: stale walk delivered interrupt %0d, not the one it read", post.delivered_as.intid));
    if (u_memory.reads - reads != 2)
      fail($sformatf("T5: %0d reads for one stale walk, expected 2", u_memory.reads - reads));
    command(CMD_INV_EVENT, 16'd2, 16'd0);
    u_source.send(16'd2, 16'd0);
    drain();

    // T6 (R2) INV_EVENT of an uncached device
    model.set_device(16'd1, 1, 5'd3, itt_base(16'd1), 0);
    u_source.send(16'd1, 16'd3);
    drain();
    for (int j = 1; j <= 15; j++) begin
      make_device(16'(1 + 64 * j), 5'd2, itt_base(16'(1 + 64 * j)), 4, 1800 + 4 * j, j);
      u_source.send(16'(1 + 64 * j), 16'(j % 4), 2);
    end
    drain();
    change_event(itt_base(16'd1), 16'd3, 1, 11'd1777, 6'd12);
    reads = u_memory.command_reads;
    command(CMD_INV_EVENT, 16'd1, 16'd3);
    if (u_memory.command_reads != reads + 1)
      $display("note: T6 device 1 stayed cached after 15 fills of its set, so INV_EVENT made no read with ID 63");
    u_source.send(16'd1, 16'd3);
    drain();
    check_errors("T6");

    // INV_EVENT whose device-table read fails
    for (int j = 1; j <= 15; j++)
      u_source.send(16'(1 + 64 * j), 16'(j % 4), 2);
    drain();
    u_memory.add_error(dt_line(16'd1));
    change_event(itt_base(16'd1), 16'd3, 1, 11'd1778, 6'd13);
    reads = u_memory.command_reads;
    u_csr.write(REG_INV_EVENT, {16'd1, 16'd3});
    if (u_memory.command_reads == reads)
      model.invalidated_event(16'd1, 16'd3);
    u_memory.clear_errors();
    // a failed command read counts nothing
    expected_extra_errors = 0;
    check_errors("INV_EVENT with an error response");

    // R8 the same interrupt posted again at each cycle after its delivery
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    warm_small(0);
    for (int offset = 0; offset < 14; offset++) begin
      for (int k = 0; k < 24; k++)
        u_source.send(16'(k % 2 == 0 ? 7 : 3), 16'(k % 8 == 2 ? 5 : k % 8));
      send_one(16'd3, 16'd2, post);
      wait_delivered(post, "R8");
      wait_cycles(offset);
      u_source.send(16'd3, 16'd2);
      for (int k = 0; k < 24; k++)
        u_source.send(16'(k % 2 == 0 ? 7 : 3), 16'((k + 3) % 8 == 2 ? 6 : (k + 3) % 8));
      drain();
    end

    // ascending order on one core of each bank
    for (int bank = 0; bank < 4; bank++)
      ascending_case(8 * bank + 3 + bank, 24, 16'('h0E00 + bank));
    check_errors("ordering");
  endtask

  // ------------------------------------------------------------------------

  // delivery rule 4 while every pending interrupt of a core is known to the test
  bit fairness_on = 0;
  int fairness_pending[32];
  int fairness_wait[32];
  int fairness_worst = 0;

  // the credit pulse reaches the counter through the dlv_credit pin register
  localparam int FAIRNESS_BOUND = 256 + 2;

  always @(posedge clk) begin
    if (fairness_on) begin
      for (int c = 0; c < 32; c++) begin
        if (dlv_valid && dlv_ready && dlv_core == c) begin
          fairness_pending[c]--;
          fairness_wait[c] = 0;
        end else if (fairness_pending[c] > 0 && u_sink.holding(c) < 2 && dlv_ready) begin
          fairness_wait[c]++;
          if (fairness_wait[c] > fairness_worst)
            fairness_worst = fairness_wait[c];
          if (fairness_wait[c] > FAIRNESS_BOUND)
            fail($sformatf("core %0d has %0d interrupts pending and a credit but no delivery for %0d cycles",
                           c, fairness_pending[c], fairness_wait[c]));
        end else begin
          fairness_wait[c] = 0;
        end
      end
    end
  end

  // each listed core holds interrupts in many bitmap words while its receiver is full, then all of
  // them are released at once
  task automatic all_cores_case(int count, bit [31:0] cores, int return_min, int return_max);
    int first[32];
    int waited;
    bit [10:0] previous;
    bit [15:0] device;
    for (int c = 0; c < 32; c++) begin
      fairness_pending[c] = 0;
      if (!cores[c])
        continue;
      device = 16'(16'h0F00 + c);
      model.set_device(device, 1, 5'd7, itt_base(device), 0);
      for (int e = 0; e < count; e++)
        model.set_event(itt_base(device), e[15:0], 1, 11'((e % 32) * 64 + (c + 3 * e) % 60), 6'(c), 0);
      model.set_event(itt_base(device), 16'd126, 1, 11'd2047, 6'(c), 0);
      model.set_event(itt_base(device), 16'd127, 1, 11'd2046, 6'(c), 0);
      u_sink.held[c] = 1;
    end

    // two fillers take each core's credits
    for (int c = 0; c < 32; c++)
      if (cores[c]) begin
        u_source.send(16'(16'h0F00 + c), 16'd126);
        u_source.send(16'(16'h0F00 + c), 16'd127);
      end
    waited = 0;
    for (int c = 0; c < 32; c++)
      while (cores[c] && u_sink.holding(c) < 2) begin
        @(posedge clk);
        if (++waited > 5000)
          fail($sformatf("fillers of core %0d not delivered", c));
      end
    for (int c = 0; c < 32; c++)
      first[c] = u_sink.received[c].size();
    for (int k = 0; k < count; k++)
      for (int c = 0; c < 32; c++)
        if (cores[c])
          u_source.send(16'(16'h0F00 + c), 16'((k * 7 + c) % count));
    sync_behind_marker();
    wait_cycles(30);
    for (int c = 0; c < 32; c++) begin
      if (u_sink.holding(c) != (cores[c] ? 2 : 0))
        fail($sformatf("core %0d holds %0d interrupts before its release", c, u_sink.holding(c)));
      fairness_pending[c] = cores[c] ? count : 0;
      fairness_wait[c] = 0;
    end

    // release every receiver with the port ready in every cycle
    u_sink.ready_percent = 100;
    u_sink.return_min = return_min;
    u_sink.return_max = return_max;
    fairness_worst = 0;
    fairness_on = 1;
    for (int c = 0; c < 32; c++)
      if (cores[c])
        u_sink.release_core(c, 1 + c % 5);
    drain();
    fairness_on = 0;
    $display("cores 0x%08h released: longest wait with work and a credit %0d cycles", cores, fairness_worst);
    for (int c = 0; c < 32; c++) begin
      if (u_sink.received[c].size() - first[c] != (cores[c] ? count : 0))
        fail($sformatf("core %0d received %0d interrupts after its release, expected %0d", c,
                       u_sink.received[c].size() - first[c], cores[c] ? count : 0));
      previous = 0;
      for (int i = first[c]; i < u_sink.received[c].size(); i++) begin
        if (i > first[c] && u_sink.received[c][i] <= previous)
          fail($sformatf("core %0d: interrupt %0d delivered after %0d", c, u_sink.received[c][i], previous));
        previous = u_sink.received[c][i];
      end
    end
  endtask

  task automatic test_credits();
    its_post post;
    int waited;
    default_collections();
    small_tables();
    power_on();
    program_block();
    warm_small();

    // a credit at a full counter is counted
    u_sink.spare_credit(3);
    wait_cycles(4);
    u_sink.spare_credit(9);
    u_sink.spare_credit(20);
    wait_cycles(4);
    u_sink.spare_credit(31);
    u_sink.spare_credit(31, 2);
    wait_cycles(8);
    expected_extra_errors = 5;
    check_errors("spare credits");

    // two credits at most
    make_device(16'h0D00, 5'd3, itt_base(16'h0D00), 8, 300, 0);
    for (int e = 0; e < 8; e++)
      model.set_event(itt_base(16'h0D00), e[15:0], 1, 11'(300 + 7 * e), 6'd9, 0);
    u_sink.held[9] = 1;
    for (int e = 0; e < 8; e++)
      u_source.send(16'h0D00, e[15:0]);
    wait_cycles(400);
    if (u_sink.holding(9) != 2)
      fail("a core with its receiver full did not receive exactly two interrupts");
    u_sink.release_core(9);
    drain();

    // R4 a receiver that is not reset returns two credits after rst_n
    u_sink.held[5] = 1;
    u_sink.keep_on_reset = 1;
    for (int d = 0; d < 8; d++)
      for (int e = 0; e < 8; e++)
        if (standard_core(d, e) == 5)
          u_source.send(d[15:0], e[15:0]);
    waited = 0;
    while (u_sink.holding(5) < 2) begin
      @(posedge clk);
      if (++waited > 2000)
        fail("R4: core 5 did not fill its receiver");
    end
    u_source.flush();
    wait_cycles(20);
    pulse_clk_reset();
    wait_up();
    program_block();
    u_sink.keep_on_reset = 0;
    u_sink.release_core(5);
    wait_cycles(20);
    expected_extra_errors = 2;
    check_errors("R4 credits after reset");
    warm_small();
    for (int k = 0; k < 300; k++)
      u_source.send($urandom_range(7), $urandom_range(7));
    drain();
    if (scoreboard.delivered_to[5] == 0)
      fail("R4: core 5 not served after the reset");

    // every core at once, and a fixed credit return keeps a pattern of picks that an unfair round robin would repeat
    all_cores_case(32, 32'hFFFF_FFFF, 4, 4);
    check_errors("all cores");

    // random credit return with some cores starved for a while
    u_sink.return_min = 1;
    u_sink.return_max = 40;
    u_sink.ready_percent = 60;
    u_source.gap_percent = 10;
    for (int round = 0; round < 4; round++) begin
      int core;
      core = $urandom_range(31);
      u_sink.held[core] = 1;
      for (int k = 0; k < 300; k++)
        u_source.send($urandom_range(7), $urandom_range(7));
      while (u_source.busy())
        @(posedge clk);
      wait_cycles(100);
      u_sink.release_core(core);
      drain();
    end
    check_errors("credits");
  endtask
  // ------------------------------------------------------------------------
  // resets

  bit [31:0] id_value;

  task automatic pulse_cfg_reset(real length = RESET_NS);
    cfg_rst_n = 0;
    #(length);
    cfg_rst_n = 1;
  endtask

  task automatic pulse_both_resets(int variant);
    case (variant)
      0: begin
        rst_n = 0;
        cfg_rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
        cfg_rst_n = 1;
      end
      1: begin
        cfg_rst_n = 0;
        #(RESET_NS / 3);
        rst_n = 0;
        #(RESET_NS);
        cfg_rst_n = 1;
        #(RESET_NS / 2);
        rst_n = 1;
      end
      default: begin
        rst_n = 0;
        #(RESET_NS / 4);
        cfg_rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
        #(7.0);
        cfg_rst_n = 1;
      end
    endcase
  endtask

  // a message offered through the sweep is taken in the first cycle that msg_ready is high
  task automatic first_message_after_reset(bit [15:0] device, bit [15:0] event_id);
    int count_before;
    count_before = u_source.accepted;
    u_source.send(device, event_id);
    wait_up();
    @(posedge clk);
    if (u_source.accepted != count_before + 1 || u_source.last_accept_cycle != up_cycle)
      fail($sformatf("message offered through the sweep not taken when msg_ready rose (cycle %0d, accepted at %0d)",
                     up_cycle, u_source.last_accept_cycle));
  endtask

  task automatic traffic_burst(int count, int devices = 8);
    for (int k = 0; k < count; k++)
      u_source.send($urandom_range(devices - 1), $urandom_range(7), $urandom_range(2));
  endtask

  task automatic clk_reset_mid_traffic();
    u_memory.latency_min = 5;
    u_memory.latency_max = 80;
    u_memory.reorder = 1;
    traffic_burst(400);
    wait_cycles($urandom_range(400, 30));
    u_source.flush();
    u_memory.release_all();
    pulse_clk_reset();
    first_message_after_reset(16'd2, 16'd3);
    program_block();
    drain();
    check_errors("after rst_n");
    check_misses("after rst_n", -1, -1);
  endtask

  // a register access with the reset asserted at a given point of its handshake
  task automatic access_against_reset(int kind, int cfg_delay, int clk_delay, int which);
    bit [31:0] data;
    bit done;
    bit [47:0] line;
    its_post post;
    longint unsigned trial_ack;
    line = 0;
    if (kind == 3) begin
      make_device(16'h0C00, 5'd1, itt_base(16'h0C00), 2, 900, 11);
      line = dt_line(16'h0C00);
      u_memory.hold(line);
      send_one(16'h0C00, 16'd1, post);
      wait_read(line, 1, "held walk");
      command_active = 1;
    end
    fork
      case (kind)
        0: u_csr.request(0, REG_ID, 0, data, done);
        1: u_csr.request(1, REG_CTRL, 0, data, done);
        2: u_csr.request(1, REG_COLLECTION + 8'd5, {1'b1, 26'd0, 5'd17}, data, done);
        default: u_csr.request(1, REG_SYNC, 0, data, done);
      endcase
      begin
        while (!csr_req)
          @(posedge cfg_clk);
        wait_cfg_cycles(cfg_delay);
        wait_cycles(clk_delay);
        case (which)
          0: pulse_clk_reset();
          1: pulse_cfg_reset();
          default: pulse_both_resets(cfg_delay % 3);
        endcase
      end
    join
    trial_ack = u_csr.ack_clk_cycle;
    if (which == 0 && !done)
      fail("register access not acknowledged after a reset of rst_n");
    if (done && kind == 0 && data != id_value)
      fail($sformatf("ID read across a reset returned 0x%08h", data));
    if (which != 1) begin
      wait_up();
      u_source.flush();
      u_memory.release_all();
    end
    // first request after the reset ends
    fork
      expect_reg(REG_ID, id_value, "first request after a reset");
      if (kind == 3 && which == 1) begin
        wait_cycles(300);
        if (cfg_delay >= 3 && !u_csr.busy)
          fail("request taken while an orphaned SYNC still waits for its read");
        u_memory.release_all();
      end
    join
    if (kind == 1 && which != 1)
      expect_reg(REG_CTRL, 0, "CTRL after a write across a reset");
    if (kind == 2 && which != 1 && done && trial_ack > up_cycle)
      expect_reg(REG_COLLECTION + 8'd5, {1'b1, 26'd0, 5'd17}, "COLLECTION after a write across a reset");
    if (kind == 2 || which != 1) begin
      if (which != 1)
        program_block();
      else
        write_collection(5, 0, 5'd0);
    end
    if (kind == 1 && which == 1)
      reg_write(REG_CTRL, 1);
    drain();
    command_active = 0;
    last_command_done = cycle;
    check_errors("access against a reset");
  endtask

  task automatic reset_trials(int which);
    for (int k = 0; k < 12; k++)
      access_against_reset(k % 4, k / 2, (k * 3) % 8, which);
  endtask

  task automatic reset_setup();
    default_collections();
    small_tables(1);
    power_on();
    reg_read(REG_ID, id_value);
    program_block();
    warm_small();
  endtask

  task automatic test_reset_clk();
    reset_setup();
    for (int round = 0; round < 3; round++)
      clk_reset_mid_traffic();
    reset_trials(0);

    // a request raised in the first cycle after rst_n rises
    pulse_clk_reset();
    @(posedge cfg_clk);
    expect_reg(REG_ID, id_value, "request in the first cycle after rst_n");
    if (!dut_up)
      fail("request acknowledged before the sweep ended");
    program_block();
    warm_small();
    traffic_burst(200);
    drain();

    for (int round = 0; round < 3; round++)
      device_sweep_against_reset(round, 30 + 220 * round);
  endtask

  // rst_n asserted while an INV_DEVICE sweep runs through the translation cache. Device 0x0A21 has a way in
  // every row of the first half of the sets and device 0x0B42 in every row of the second half. Both ITTs are
  // rewritten before the command, so after the reset only the new entries may be delivered: a way of either
  // device that was cached before the reset must not be used after it, whatever row the sweep had reached.
  task automatic device_sweep_against_reset(int round, int clk_delay);
    bit [15:0] devices [2];
    bit [39:0] bases [2];
    devices = '{16'h0A21, 16'h0B42};
    bases = '{40'h00_0A00_0000, 40'h00_0B00_1000};
    test_case = $sformatf("INV_DEVICE sweep against rst_n, round %0d", round);
    if (round == 0)
      for (int k = 0; k < 2; k++) begin
        model.set_device(devices[k], 1, 5'd8, bases[k], 0);
        for (int e = 0; e < 256; e++) begin
          if (tc_set(ite_address(bases[k], e[15:0])) != 9'(256 * k + e))
            fail("translation set arithmetic");
          model.set_event(bases[k], e[15:0], 1, 11'(256 * k + e), 6'(9 * (e % 4)), 0);
        end
      end
    for (int k = 0; k < 2; k++)
      warm_device(devices[k], 256);
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 256; e++)
        change_event(bases[k], e[15:0], 1, 11'(512 * (round + 1) + 256 * k + e), 6'(9 * ((e + round + 1) % 4)));
    command_start(CMD_INV_DEVICE, devices[0]);
    wait_cycles(clk_delay);
    if (!command_running)
      fail($sformatf("INV_DEVICE acknowledged within %0d cycles, before the reset", clk_delay));
    pulse_clk_reset();
    command_finish();
    wait_up();
    u_source.flush();
    u_memory.release_all();
    program_block();
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 256; e++)
        u_source.send(devices[k], e[15:0]);
    drain();
    check_errors(test_case);
    test_case = "";
  endtask

  task automatic test_reset_cfg();
    bit [31:0] data;
    reset_setup();

    // traffic goes on through resets of cfg_rst_n
    u_memory.latency_min = 5;
    u_memory.latency_max = 80;
    traffic_burst(600);
    for (int k = 0; k < 3; k++) begin
      wait_cycles($urandom_range(200, 20));
      pulse_cfg_reset();
    end
    drain();
    expect_reg(REG_CTRL, 1, "CTRL after cfg_rst_n");
    expect_reg(REG_DT_BASE_LO, TABLE_BASE[31:0], "DT_BASE_LO after cfg_rst_n");
    expect_reg(REG_COLLECTION + 8'd9, {1'b1, 26'd0, 5'd9}, "COLLECTION after cfg_rst_n");
    reset_trials(1);

    // an orphaned INV_EVENT with a covered read held
    begin
      its_post post;
      bit [47:0] line;
      bit done;
      make_device(16'h0C40, 5'd1, itt_base(16'h0C40), 2, 950, 12);
      line = dt_line(16'h0C40);
      u_memory.hold(line);
      send_one(16'h0C40, 16'd1, post);
      wait_read(line, 1, "held walk");
      command_active = 1;
      fork
        u_csr.request(1, REG_INV_EVENT, {16'h0C40, 16'd1}, data, done);
        begin
          wait_cfg_cycles(3);
          pulse_cfg_reset();
        end
      join
      fork
        expect_reg(REG_ID, id_value, "read after an orphaned INV_EVENT");
        begin
          wait_cycles(300);
          if (!u_csr.busy)
            fail("request taken while an orphaned INV_EVENT waits for its read");
          u_memory.release_all();
        end
      join
      drain();
      command_active = 0;
      last_command_done = cycle;
    end

    // a request in the first cycle after cfg_rst_n rises
    pulse_cfg_reset();
    expect_reg(REG_ID, id_value, "request in the first cycle after cfg_rst_n");
    command(CMD_SYNC);
    traffic_burst(200);
    drain();
    check_errors("reset_cfg");
  endtask

  task automatic test_reset_both();
    reset_setup();
    for (int variant = 0; variant < 3; variant++) begin
      traffic_burst(300);
      wait_cycles($urandom_range(300, 20));
      u_source.flush();
      u_memory.release_all();
      pulse_both_resets(variant);
      fork
        first_message_after_reset(16'd1, 16'd1);
        expect_reg(REG_ID, id_value, "first request after both resets");
      join
      program_block();
      drain();
      check_errors("after both resets");
    end
    reset_trials(2);
    warm_small();
    traffic_burst(200);
    drain();
  endtask
  // ------------------------------------------------------------------------

  task automatic test_csr();
    bit [31:0] data;
    bit [31:0] pattern;
    bit [7:0]  unmapped[$];
    int accepted;
    default_collections();
    small_tables();
    power_on();

    // reset values
    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID");
    expect_reg(REG_CTRL, 0, "CTRL reset");
    expect_reg(REG_STATUS, 0, "STATUS");
    expect_reg(REG_DT_BASE_LO, 0, "DT_BASE_LO reset");
    expect_reg(REG_DT_BASE_HI, 0, "DT_BASE_HI reset");
    expect_reg(REG_ERROR_COUNT, 0, "ERROR_COUNT reset");
    expect_reg(REG_DT_MISS, 0, "DT_MISS_COUNT reset");
    expect_reg(REG_TC_MISS, 0, "TC_MISS_COUNT reset");
    for (int n = 0; n < 64; n++)
      expect_reg(REG_COLLECTION + n[7:0], 0, "COLLECTION reset");

    // read and write
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 0, "CTRL bits above enable");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 1, "CTRL enable");
    reg_write(REG_CTRL, 0);
    reg_write(REG_DT_BASE_LO, 32'hDEAD_BEEF);
    reg_write(REG_DT_BASE_HI, 32'hFFFF_FFA5);
    expect_reg(REG_DT_BASE_LO, 32'hDEAD_BEEF, "DT_BASE_LO");
    expect_reg(REG_DT_BASE_HI, 32'h0000_00A5, "DT_BASE_HI");
    for (int n = 0; n < 64; n++) begin
      pattern = $urandom();
      reg_write(REG_COLLECTION + n[7:0], pattern);
      expect_reg(REG_COLLECTION + n[7:0], pattern & 32'h8000_001F, "COLLECTION");
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ID, 0);
    expect_reg(REG_STATUS, 0, "STATUS after a write");
    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID after a write");
    for (int a = REG_INV_EVENT; a <= REG_SYNC; a++)
      expect_reg(a[7:0], 0, "write-only register");
    unmapped = '{8'h03, 8'h06, 8'h07, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h13, 8'h20, 8'h3F, 8'h80, 8'hA5, 8'hC0, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0, "unmapped register");
    end
    expect_reg(REG_CTRL, 0, "CTRL after unmapped writes");
    expect_reg(REG_DT_BASE_LO, 32'hDEAD_BEEF, "DT_BASE_LO after unmapped writes");
    expect_reg(REG_DT_BASE_HI, 32'h0000_00A5, "DT_BASE_HI after unmapped writes");

    // counters count and clear
    program_block(0);
    model.set_device(16'd9, 0, 5'd0, 0, 0);
    reg_write(REG_CTRL, 1);
    for (int k = 0; k < 3; k++)
      u_source.send(16'd9, 16'd0, 4);
    u_source.send(16'd1, 16'd9);
    drain();
    expect_reg(REG_ERROR_COUNT, 4, "ERROR_COUNT after four drops");
    check_errors("counters");
    expect_reg(REG_ERROR_COUNT, 0, "ERROR_COUNT after a clear");
    reg_read(REG_DT_MISS, data);
    if (data == 0)
      fail("DT_MISS_COUNT did not count");
    reg_write(REG_DT_MISS, 32'h1234);
    expect_reg(REG_DT_MISS, 0, "DT_MISS_COUNT after a clear");
    warm_small();

    // CTRL.enable low holds messages in the queue
    reg_write(REG_CTRL, 0);
    accepted = u_source.accepted;
    for (int k = 0; k < 200; k++)
      u_source.send($urandom_range(7), $urandom_range(7));
    wait_cycles(400);
    command(CMD_SYNC);
    wait_cycles(100);
    if (msg_ready)
      fail("msg_ready high with the queue full");
    if (u_source.accepted - accepted < 128 || u_source.accepted - accepted > 130)
      fail($sformatf("%0d messages accepted with CTRL.enable low, expected 128 to 130",
                     u_source.accepted - accepted));
    foreach (scoreboard.posts[p])
      if (scoreboard.posts[p].consumed)
        fail("a message was delivered with CTRL.enable low");
    reg_write(REG_CTRL, 1);
    drain();

    // moving the device table
    model.table_base = TABLE_BASE + 40'h10_00;
    for (int d = 0; d < 8; d++) begin
      model.set_device(d[15:0], 1, 5'd3, itt_base(16'(d + 16'h100)), 0);
      for (int e = 0; e < 8; e++)
        model.set_event(itt_base(16'(d + 16'h100)), e[15:0], 1, 11'(1000 + d * 8 + e), 6'((d + e) % 32), 0);
    end
    reg_write(REG_CTRL, 0);
    command(CMD_SYNC);
    reg_write(REG_DT_BASE_LO, model.table_base[31:0]);
    reg_write(REG_DT_BASE_HI, {24'd0, model.table_base[39:32]});
    model.dt_base = model.table_base;
    command(CMD_INV_ALL);
    reg_write(REG_CTRL, 1);
    traffic_burst(200);
    drain();
    check_errors("csr");
  endtask

  // ------------------------------------------------------------------------

  task automatic expect_intid(its_post post, bit [10:0] intid, string what);
    if (!post.consumed || post.delivered_as.intid != intid)
      fail($sformatf("%s: device 0x%04h event 0x%04h delivered interrupt %0d, expected exactly %0d",
                     what, post.device, post.event_id, post.delivered_as.intid, intid));
  endtask

  task automatic test_caches();
    its_post   post;
    bit [15:0] devices[5];
    bit [15:0] neighbours[5];
    bit [15:0] device;
    bit [15:0] shared;
    bit [39:0] base;
    bit [8:0]  set;
    bit [15:0] events[2][5];

    default_collections();
    power_on();
    program_block();

    // lookups of one set sent back to back all come before the first fill of that set
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    u_memory.ready_percent = 100;
    u_sink.ready_percent = 100;

    // devices of device-table sets 37 and 38 filled in turn, each ITE in its own translation set,
    // so a victim choice shared between sets would overwrite a valid way of a set with room
    for (int k = 0; k < 5; k++) begin
      devices[k] = 16'(37 + 64 * (3 * k + 1));
      neighbours[k] = 16'(38 + 64 * (3 * k + 1));
      make_device(devices[k], 5'd4, itt_base(devices[k]), 16, 100 + 16 * k, k);
      make_device(neighbours[k], 5'd4, itt_base(neighbours[k]), 16, 200 + 16 * k, k + 8);
    end
    for (int k = 0; k < 4; k++) begin
      send_one(devices[k], 16'(k), post);
      wait_delivered(post, "device set fill");
      send_one(neighbours[k], 16'(k), post);
      wait_delivered(post, "device set fill");
    end
    drain();
    check_misses("device sets filled", 8, 0);
    for (int k = 0; k < 4; k++) begin
      u_source.send(devices[k], 16'(k));
      u_source.send(devices[k], 16'(8 + k));
      u_source.send(neighbours[k], 16'(k));
      u_source.send(neighbours[k], 16'(8 + k));
    end
    drain();
    check_misses("four devices in each of two sets", 0, 8);

    // a fill into the full set takes a way, and exactly one
    u_source.send(devices[4], 16'd4);
    drain();
    check_misses("fifth device", 1, 0);
    u_source.send(devices[4], 16'd4);
    drain();
    check_misses("fifth device again", 0, 0);
    for (int k = 0; k < 4; k++)
      u_source.send(devices[k], 16'(k));
    drain();
    check_misses("four devices after the fifth", 1, 0);

    // four ITEs in translation set 0x05A and four in 0x1A5, one way of each macro, filled in turn
    device = 16'h0A11;
    base = 40'h00_0800_0000;
    model.set_device(device, 1, 5'd12, base, 0);
    model.set_event(base, 16'd7, 1, 11'd299, 6'd3, 0);
    for (int half = 0; half < 2; half++) begin
      set = half == 0 ? 9'h05A : 9'h1A5;
      for (int k = 0; k < 5; k++) begin
        events[half][k] = {k[6:0], set ^ k[8:0]};
        if (tc_set(ite_address(base, events[half][k])) != set)
          fail("translation set arithmetic");
        model.set_event(base, events[half][k], 1, 11'(300 + 8 * half + k), 6'(5 * half + k), 0);
      end
    end
    u_source.send(device, 16'd7);
    drain();
    check_misses("translation device", 1, 0);
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 2; half++) begin
        send_one(device, events[half][k], post);
        wait_delivered(post, "translation set fill");
      end
    drain();
    check_misses("translation sets filled", 0, 8);
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < 4; k++)
        u_source.send(device, events[half][k]);
    drain();
    check_misses("eight ITEs in two full sets", 0, 0);
    for (int half = 0; half < 2; half++) begin
      u_source.send(device, events[half][4]);
      drain();
      check_misses("fifth ITE", 0, 1);
      u_source.send(device, events[half][4]);
      drain();
      check_misses("fifth ITE again", 0, 0);
      for (int k = 0; k < 4; k++)
        u_source.send(device, events[half][k]);
      drain();
      check_misses("four ITEs after the fifth", 0, 1);
    end
    check_errors("capacity");

    // a walk refills an ITE that another device's walk cached, after the ITE changed without
    // INV_EVENT, so the refill must replace that way
    device = 16'h0C31;
    shared = 16'h0C72;
    base = itt_base(device);
    model.set_device(device, 1, 5'd3, base, 0);
    model.set_device(shared, 1, 5'd3, base, 0);
    model.set_event(base, 16'd2, 1, 11'd5, 6'd6, 0);
    send_one(shared, 16'd2, post);
    drain();
    expect_intid(post, 11'd5, "ITE cached");
    check_misses("ITE cached", 1, 0);
    change_event(base, 16'd2, 1, 11'd10, 6'd6);
    send_one(device, 16'd2, post);
    drain();
    expect_intid(post, 11'd10, "walk after the change");
    check_misses("walk after the change", 1, 0);
    send_one(device, 16'd2, post);
    drain();
    expect_intid(post, 11'd10, "hit after the refill");
    send_one(shared, 16'd2, post);
    drain();
    expect_intid(post, 11'd10, "hit of the other device after the refill");
    check_misses("hits after the refill", 0, 0);
    command(CMD_INV_EVENT, device, 16'd2);
    send_one(device, 16'd2, post);
    drain();
    expect_intid(post, 11'd10, "after INV_EVENT");
    check_misses("after INV_EVENT", 0, 1);
    check_errors("refill");
  endtask

  // translation-cache parity, with bits flipped through the translation macro model

  localparam bit [15:0] PARITY_DEVICE  = 16'h0B05;
  localparam bit [15:0] SHARING_DEVICE = 16'h0B46;
  localparam bit [15:0] OTHER_DEVICE   = 16'h0B77;
  localparam bit [39:0] PARITY_BASE    = 40'h00_0900_0000;

  // way fields
  localparam int WAY_VALID      = 0;
  localparam int WAY_TAG        = 1;
  localparam int WAY_INTID      = 37;
  localparam int WAY_COLLECTION = 48;
  localparam int WAY_DEVICE     = 54;
  localparam int WAY_PARITY     = 63;

  // event k of the parity ITT whose ITE falls in the given translation set
  function automatic bit [15:0] event_in_set(bit [8:0] set, int k);
    return {k[6:0], set ^ k[8:0]};
  endfunction

  function automatic void set_parity_events(bit [8:0] set, int count);
    for (int k = 0; k < count; k++) begin
      if (tc_set(ite_address(PARITY_BASE, event_in_set(set, k))) != set)
        fail("translation set arithmetic");
      model.set_event(PARITY_BASE, event_in_set(set, k), 1, 11'((5 * set + k) % 2048), 6'((set + 3 * k) % 32), 0);
    end
  endfunction

  function automatic bit [44:0] entry_address(bit [15:0] device, bit [15:0] event_id);
    bit [63:0] dt_word;
    dt_word = model.read_word(model.dt_address(model.dt_base, device));
    return ite_address(dt_word[39:0], event_id);
  endfunction

  function automatic bit [8:0] entry_set(bit [15:0] device, bit [15:0] event_id);
    return tc_set(entry_address(device, event_id));
  endfunction

  // way w of set s is word s[7:0] of translation macro 2w + s[8]
  function automatic bit [63:0] way_word(bit [8:0] set, int way);
    return its_fault_pkg::stored[2 * way + set[8]][set[7:0]];
  endfunction

  // the good way that holds an entry, or -1
  function automatic int way_of(bit [15:0] device, bit [15:0] event_id);
    bit [44:0] address;
    bit [63:0] word;
    address = entry_address(device, event_id);
    for (int way = 0; way < 4; way++) begin
      word = way_word(tc_set(address), way);
      if (word[WAY_VALID] && word[36:1] == address[44:9] && !(^word))
        return way;
    end
    return -1;
  endfunction

  task automatic check_way(bit [15:0] device, bit [15:0] event_id, bit [15:0] filler, string what);
    bit [63:0] ite_word;
    bit [63:0] word;
    int way;
    way = way_of(device, event_id);
    if (way < 0) begin
      fail($sformatf("%s: no good way of set 0x%03h holds event 0x%04h", what, entry_set(device, event_id), event_id));
      return;
    end
    word = way_word(entry_set(device, event_id), way);
    ite_word = model.read_word(entry_address(device, event_id));
    if (word[47:37] != ite_word[10:0] || word[53:48] != ite_word[16:11] || word[61:54] != filler[7:0] || word[62])
      fail($sformatf("%s: way %0d of set 0x%03h holds 0x%016h for ITE 0x%016h filled by device 0x%04h",
                     what, way, entry_set(device, event_id), word, ite_word, filler));
  endtask

  task automatic expect_word(bit [8:0] set, int way, bit [63:0] expected, string what);
    if (way_word(set, way) != expected)
      fail($sformatf("%s: way %0d of set 0x%03h holds 0x%016h, expected 0x%016h", what, way, set,
                     way_word(set, way), expected));
  endtask

  task automatic expect_bad(bit [8:0] set, int way, string what);
    if (!(^way_word(set, way)))
      fail($sformatf("%s: way %0d of set 0x%03h was written, 0x%016h", what, way, set, way_word(set, way)));
  endtask

  task automatic flip_way(bit [8:0] set, int way, int position);
    int waited;
    its_fault_pkg::flip(2 * way + set[8], set[7:0], position);
    waited = 0;
    while (its_fault_pkg::flips.size() != 0) begin
      @(posedge clk);
      if (++waited > 8)
        fail($sformatf("translation macro %0d did not take its bit flip", 2 * way + set[8]));
    end
    model.way_corrupted(set);
  endtask

  // flip one bit of the way that holds an entry
  task automatic corrupt(bit [15:0] device, bit [15:0] event_id, int position, output int way);
    way = way_of(device, event_id);
    if (way < 0) begin
      fail($sformatf("event 0x%04h is not cached before its bit flip", event_id));
      return;
    end
    flip_way(entry_set(device, event_id), way, position);
  endtask

  // one message alone, checked for its reads, misses, counts and interrupt
  task automatic parity_message(bit [15:0] device, bit [15:0] event_id, bit dt_hit, bit tc_hit, string what);
    its_post post;
    outcome_t expected;
    bit [63:0] dt_word;
    bit early_drop;
    int reads;
    int walk_reads;
    dt_word = model.read_word(model.dt_address(model.dt_base, device));
    early_drop = !dt_word[63] || ((event_id >> dt_word[44:40]) != 0);
    walk_reads = dt_hit ? !(early_drop || tc_hit) : (early_drop ? 1 : 2);
    expected = model.expect_one(device, event_id);
    expected_extra_errors += model.parity_events(device, event_id, dt_hit, tc_hit);
    reads = u_memory.reads;
    send_one(device, event_id, post);
    drain();
    if (expected.delivered)
      expect_intid(post, expected.intid, what);
    if (u_memory.reads - reads != walk_reads)
      fail($sformatf("%s: %0d reads, expected %0d", what, u_memory.reads - reads, walk_reads));
    if (walk_reads != 0)
      model.walked(device, event_id);
    check_misses(what, !dt_hit, dt_hit && !early_drop && !tc_hit);
    check_errors(what);
  endtask

  task automatic fill_set(bit [8:0] set, int count, output int ways[4]);
    for (int k = 0; k < count; k++) begin
      parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 0, "set fill");
      check_way(PARITY_DEVICE, event_in_set(set, k), PARITY_DEVICE, "set fill");
      ways[k] = way_of(PARITY_DEVICE, event_in_set(set, k));
    end
    for (int k = 0; k < count; k++)
      for (int j = 0; j < k; j++)
        if (ways[j] == ways[k])
          fail($sformatf("events %0d and %0d of set 0x%03h share way %0d", j, k, set, ways[k]));
  endtask

  // the event of a set that sits in a given way
  function automatic int entry_in(int ways[4], int count, int way);
    for (int k = 0; k < count; k++)
      if (ways[k] == way)
        return k;
    return -1;
  endfunction

  task automatic test_parity();
    bit [8:0]  sets[12];
    bit [8:0]  set;
    bit [15:0] high;
    bit [15:0] low;
    bit [15:0] fifth;
    bit [15:0] dropped;
    int        ways[4];
    int        positions[4];
    int        way;
    int        other;
    int        upper;
    int        lower;
    int        reads;
    bit [63:0] word;

    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID");

    // tables, with the caches emptied
    sets = '{9'h000, 9'h033, 9'h1A7, 9'h155, 9'h0F0, 9'h0C9, 9'h1C3, 9'h02E, 9'h1D4, 9'h111, 9'h16C, 9'h07B};
    model.set_device(PARITY_DEVICE, 1, 5'd14, PARITY_BASE, 0);
    model.set_device(SHARING_DEVICE, 1, 5'd14, PARITY_BASE, 0);
    foreach (sets[i])
      set_parity_events(sets[i], 5);
    u_memory.latency_min = 8;
    u_memory.latency_max = 16;
    u_memory.reorder = 0;
    u_memory.ready_percent = 100;
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    command(CMD_INV_ALL);
    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "parity device");

    // one bit of a cached way in turn, with a lower way invalid: valid, tag, interrupt number, parity
    set = 9'h033;
    fill_set(set, 2, ways);
    high = event_in_set(set, ways[0] > ways[1] ? 0 : 1);
    low = event_in_set(set, ways[0] > ways[1] ? 1 : 0);
    command(CMD_INV_EVENT, PARITY_DEVICE, low);
    expect_word(set, ways[0] > ways[1] ? ways[1] : ways[0], 0, "INV_EVENT");
    positions = '{WAY_VALID, WAY_TAG + 20, WAY_INTID + 5, WAY_PARITY};
    foreach (positions[p]) begin
      corrupt(PARITY_DEVICE, high, positions[p], way);
      parity_message(PARITY_DEVICE, high, 1, 0, $sformatf("bit %0d flipped", positions[p]));
      check_way(PARITY_DEVICE, high, PARITY_DEVICE, "refill");
      if (way_of(PARITY_DEVICE, high) != way)
        fail($sformatf("bit %0d flipped: refill in way %0d, not in the bad way %0d", positions[p],
                       way_of(PARITY_DEVICE, high), way));
      parity_message(PARITY_DEVICE, high, 1, 1, $sformatf("hit after bit %0d", positions[p]));
    end

    // a bad way in a full set is refilled in place
    set = 9'h1A7;
    fill_set(set, 4, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1)), WAY_INTID + 9, way);
    parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1)), 1, 0, "bad way in a full set");
    if (way_of(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1))) != 1)
      fail("bad way in a full set: not refilled in its way");
    for (int k = 0; k < 4; k++)
      parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 1, "full set after the refill");

    // a new entry takes the bad way ahead of the victim
    corrupt(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 2)), WAY_TAG + 3, way);
    fifth = event_in_set(set, 4);
    parity_message(PARITY_DEVICE, fifth, 1, 0, "new entry in a full set with a bad way");
    check_way(PARITY_DEVICE, fifth, PARITY_DEVICE, "new entry");
    if (way_of(PARITY_DEVICE, fifth) != 2)
      fail($sformatf("new entry in a full set took way %0d, not the bad way 2", way_of(PARITY_DEVICE, fifth)));
    for (int w = 0; w < 4; w++)
      if (w != 2)
        parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, w)), 1, 1, "good ways after the new entry");
    parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 2)), 1, 0, "entry of the replaced bad way");

    // two bad ways in one set: the fill takes the lower and writes the other invalid
    set = 9'h155;
    fill_set(set, 3, ways);
    upper = ways[0];
    for (int k = 1; k < 3; k++)
      if (ways[k] > upper)
        upper = ways[k];
    lower = -1;
    for (int k = 0; k < 3; k++)
      if (ways[k] != upper && ways[k] > lower)
        lower = ways[k];
    high = event_in_set(set, entry_in(ways, 3, upper));
    low = event_in_set(set, entry_in(ways, 3, lower));
    corrupt(PARITY_DEVICE, high, WAY_COLLECTION + 2, way);
    corrupt(PARITY_DEVICE, low, WAY_PARITY, way);
    parity_message(PARITY_DEVICE, high, 1, 0, "two bad ways");
    check_way(PARITY_DEVICE, high, PARITY_DEVICE, "two bad ways");
    if (way_of(PARITY_DEVICE, high) != lower)
      fail($sformatf("two bad ways: refill in way %0d, not in the lower bad way %0d", way_of(PARITY_DEVICE, high), lower));
    word = way_word(set, upper);
    if (word[WAY_VALID] || ^word)
      fail($sformatf("two bad ways: the other bad way holds 0x%016h, not written invalid", word));
    for (int k = 0; k < 3; k++)
      if (ways[k] != upper && ways[k] != lower)
        parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 1, "good way beside two bad ways");
    parity_message(PARITY_DEVICE, high, 1, 1, "hit after two bad ways");
    parity_message(PARITY_DEVICE, low, 1, 0, "second entry of two bad ways");

    // a bad way in a set that keeps hitting in its other way
    set = 9'h0F0;
    fill_set(set, 2, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_DEVICE + 2, way);
    reads = u_memory.reads;
    for (int k = 0; k < 16; k++)
      u_source.send(PARITY_DEVICE, event_in_set(set, 1));
    drain();
    if (u_memory.reads != reads)
      fail("hits beside a bad way read memory");
    check_misses("hits beside a bad way", 0, 0);
    check_errors("hits beside a bad way");
    expect_bad(set, way, "hits beside a bad way");

    // two messages on the bad entry share one walk, and each counts
    reads = u_memory.reads;
    u_source.send(PARITY_DEVICE, event_in_set(set, 0));
    u_source.send(PARITY_DEVICE, event_in_set(set, 0));
    expected_extra_errors += 2 * model.parity_events(PARITY_DEVICE, event_in_set(set, 0), 1, 0);
    drain();
    if (u_memory.reads - reads != 1)
      fail($sformatf("two misses on a bad entry made %0d reads, expected 1", u_memory.reads - reads));
    model.walked(PARITY_DEVICE, event_in_set(set, 0));
    check_misses("two misses on a bad entry", 0, 2);
    check_errors("two misses on a bad entry");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after two misses on a bad entry");

    // a message dropped for its event range over a bad way counts only its drop
    set = 9'h0C9;
    fill_set(set, 1, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 30, way);
    dropped = event_in_set(set, 'h25);
    if (entry_set(PARITY_DEVICE, dropped) != set || (dropped >> 14) == 0)
      fail("out-of-range event arithmetic");
    parity_message(PARITY_DEVICE, dropped, 1, 0, "event out of range over a bad way");
    expect_bad(set, way, "event out of range over a bad way");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "bad way after the drop");

    // INV_EVENT writes every bad way of its set and the ways of its ITE
    set = 9'h1C3;
    fill_set(set, 3, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID + 1, way);
    command(CMD_INV_EVENT, PARITY_DEVICE, event_in_set(set, 1));
    expect_word(set, ways[0], 0, "INV_EVENT over a bad way");
    expect_word(set, ways[1], 0, "INV_EVENT over a bad way");
    check_errors("INV_EVENT over a bad way");
    parity_message(PARITY_DEVICE, event_in_set(set, 2), 1, 1, "good way after INV_EVENT");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "bad entry after INV_EVENT");
    parity_message(PARITY_DEVICE, event_in_set(set, 1), 1, 0, "INV_EVENT entry");
    corrupt(PARITY_DEVICE, event_in_set(set, 2), WAY_PARITY, way);
    command(CMD_INV_EVENT, PARITY_DEVICE, event_in_set(set, 2));
    expect_word(set, way, 0, "INV_EVENT of a bad way");
    check_errors("INV_EVENT of a bad way");
    parity_message(PARITY_DEVICE, event_in_set(set, 2), 1, 0, "entry after INV_EVENT of its bad way");

    // INV_EVENT of a device that is not cached forms the address from its read with ID 63
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 7, way);
    reads = u_memory.command_reads;
    command(CMD_INV_EVENT, SHARING_DEVICE, event_in_set(set, 0));
    if (u_memory.command_reads != reads + 1)
      fail("INV_EVENT of a device that is not cached made no read with ID 63");
    expect_word(set, way, 0, "INV_EVENT of a device that is not cached");
    check_errors("INV_EVENT of a device that is not cached");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after INV_EVENT of a device that is not cached");

    // the INV_DEVICE sweep writes a bad way whatever its device field, in either half of the sets
    set = 9'h02E;
    fill_set(set, 2, ways);
    fill_set(9'h1D4, 1, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_DEVICE + 2, way);
    corrupt(PARITY_DEVICE, event_in_set(9'h1D4, 0), WAY_VALID, other);
    command(CMD_INV_DEVICE, OTHER_DEVICE);
    expect_word(set, way, 0, "INV_DEVICE sweep");
    expect_word(9'h1D4, other, 0, "INV_DEVICE sweep");
    check_errors("INV_DEVICE sweep");
    parity_message(PARITY_DEVICE, event_in_set(set, 1), 1, 1, "good way after the INV_DEVICE sweep");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after the INV_DEVICE sweep");
    parity_message(PARITY_DEVICE, event_in_set(9'h1D4, 0), 1, 0, "entry after the INV_DEVICE sweep");

    // INV_ALL writes every way without a read
    set = 9'h111;
    fill_set(set, 1, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 11, way);
    command(CMD_INV_ALL);
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 256; a++)
        if (its_fault_pkg::stored[m][a] != 0)
          fail($sformatf("INV_ALL left 0x%016h at address %0d of translation macro %0d", its_fault_pkg::stored[m][a], a, m));
    check_errors("INV_ALL over a bad way");

    // a device-table miss counts nothing for parity, whichever set its lookup reads
    for (int s = 0; s < 512; s++)
      flip_way(9'(s), 3, 62);
    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device miss with a bad way in every set");
    if (way_of(PARITY_DEVICE, event_in_set(9'h000, 0)) != 3)
      fail("device miss with a bad way in every set: fill not in the bad way ahead of the invalid ways");
    command(CMD_INV_ALL);
    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device after INV_ALL");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after INV_ALL");

    // a device-table miss does not use its translation lookup, and its fill repairs the set
    set = 9'h16C;
    fill_set(set, 1, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID + 10, way);
    parity_message(SHARING_DEVICE, event_in_set(set, 0), 0, 0, "device miss over a bad way");
    check_way(PARITY_DEVICE, event_in_set(set, 0), SHARING_DEVICE, "device miss over a bad way");
    if (way_of(PARITY_DEVICE, event_in_set(set, 0)) != way)
      fail("device miss over a bad way: fill not in the bad way");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after the device miss");

    // an invalid ITE behind a bad way counts the drop as well, and is not filled
    set = 9'h07B;
    fill_set(set, 1, ways);
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_COLLECTION, way);
    model.set_event(PARITY_BASE, event_in_set(set, 0), 0, 0, 0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "invalid ITE behind a bad way");
      expect_bad(set, way, "invalid ITE behind a bad way");
    end
    set_parity_events(set, 1);
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "valid ITE behind a bad way");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after the valid ITE");

    // a reset of rst_n writes every way, bad ways too
    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID, way);
    pulse_clk_reset();
    wait_up();
    for (int m = 0; m < 8; m++)
      for (int a = 0; a < 256; a++)
        if (its_fault_pkg::stored[m][a] != 0)
          fail($sformatf("initialization left 0x%016h at address %0d of translation macro %0d", its_fault_pkg::stored[m][a], a, m));
    program_block();
    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device after a reset");
    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after a reset");
  endtask

  // ------------------------------------------------------------------------

  task automatic test_random();
    default_collections();
    for (int d = 0; d < 16; d++) begin
      model.set_device(d[15:0], d != 13, 5'd3, itt_base(d[15:0]), 0);
      for (int e = 0; e < 8; e++)
        model.set_event(itt_base(d[15:0]), e[15:0], $urandom_range(15) != 0, 11'($urandom_range(2047)),
                        6'($urandom_range(40)), 0);
    end
    power_on();
    program_block();
    u_memory.add_error(ite_line(16'd11, 16'd4));
    for (int round = 0; round < 14; round++) begin
      int d;
      int e;
      u_memory.latency_min = $urandom_range(20, 2);
      u_memory.latency_max = u_memory.latency_min + $urandom_range(60);
      u_memory.reorder = $urandom_range(1);
      u_memory.ready_percent = $urandom_range(100, 30);
      u_sink.ready_percent = $urandom_range(100, 30);
      u_sink.return_max = $urandom_range(30, 1);
      u_source.gap_percent = $urandom_range(60);
      for (int k = 0; k < 150; k++)
        u_source.send($urandom_range(15), $urandom_range(9));
      wait_cycles($urandom_range(150));
      d = $urandom_range(15);
      e = $urandom_range(7);
      case ($urandom_range(6))
        0: begin
          change_event(itt_base(16'(d)), 16'(e), 1, 11'($urandom_range(2047)), 6'($urandom_range(36)));
          command(CMD_INV_EVENT, 16'(d), 16'(e));
        end
        1: begin
          change_device(16'(d), $urandom_range(5) != 0, 5'($urandom_range(3, 2)), itt_base(16'(d)));
          command(CMD_INV_DEVICE, 16'(d));
        end
        2: command(CMD_INV_ALL);
        3: command(CMD_SYNC);
        4: write_collection($urandom_range(40), $urandom_range(7) != 0, 5'($urandom_range(31)));
        5: begin
          int core;
          core = $urandom_range(31);
          u_sink.held[core] = 1;
          wait_cycles($urandom_range(200));
          u_sink.release_core(core);
        end
        default: wait_cycles(50);
      endcase
      if (round % 5 == 4)
        drain();
    end
    drain();
    check_errors("random");
  endtask

  // ------------------------------------------------------------------------
  // INV_EVENT whose read with ID 63 fails, and INV_EVENT with its event out of range

  // kind 0 answers the read with SLVERR, kind 1 with an OKAY beat and m_axi_rlast low, and kind 2
  // with SLVERR after another device of the same ITT filled the way
  task automatic inv_event_read_error_case(int kind, bit [15:0] device);
    its_post   post;
    bit [15:0] filler;
    int        command_reads;
    string     response;
    string     filled;
    int        waited;
    filler = (kind == 2) ? device + 16'h1001 : device;
    response = "SLVERR";
    if (kind == 1)
      response = "m_axi_rlast low";
    filled = "";
    if (kind == 2)
      filled = $sformatf(" after device 0x%04h of the same ITT filled the way", filler);
    test_case = $sformatf("%s on the read with ID 63 of INV_EVENT (0x%04h, 5)%s", response, device, filled);
    model.set_device(device, 1, 5'd4, itt_base(device), 0);
    if (kind == 2)
      model.set_device(filler, 1, 5'd4, itt_base(device), 0);
    for (int e = 0; e < 16; e++)
      model.set_event(itt_base(device), e[15:0], 1, 11'(100 + e), 6'd1, 0);
    for (int j = 1; j <= 8; j++) begin
      model.set_device(device + 16'(64 * j), 1, 5'd4, itt_base(device + 16'(64 * j)), 0);
      model.set_event(itt_base(device + 16'(64 * j)), 16'd0, 1, 11'(300 + j), 6'(j), 0);
    end

    // the ITE of (device, 5) cached, then the device pushed out of its set
    send_one(filler, 16'd5, post);
    wait_delivered(post, "first message");
    for (int j = 1; j <= 8; j++)
      u_source.send(device + 16'(64 * j), 16'd0);
    drain();
    check_errors("set-up");

    // rewritten ITE and a failing device-table read
    change_event(itt_base(device), 16'd5, 1, 11'd200, 6'd2);
    u_memory.add_error(dt_line(device), kind == 1);
    command_reads = u_memory.command_reads;
    command(CMD_INV_EVENT, device, 16'd5);
    if (u_memory.command_reads != command_reads + 1)
      fail($sformatf("INV_EVENT made %0d reads with ID 63, expected 1, so the device was still cached and the case did not run",
                     u_memory.command_reads - command_reads));
    u_memory.clear_errors();
    expect_reg(REG_ERROR_COUNT, 0, "ERROR_COUNT after INV_EVENT");

    // the device cached again by another event, then the rewritten one
    send_one(device, 16'd6, post);
    wait_delivered(post, "message of event 6");
    drain();
    test_case = {test_case, $sformatf(", message (0x%04h, 5) after the acknowledge expects core 2 interrupt 200", device)};
    u_sink.clear_log();
    send_one(device, 16'd5, post);
    waited = 0;
    while (u_sink.received[1].size() == 0 && u_sink.received[2].size() == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (u_sink.received[1].size() != 0 || u_sink.received[2].size() != 1 || u_sink.received[2][0] != 200) begin
      fail($sformatf("message (0x%04h, 5) after the acknowledge was delivered %0d times to core 1 and %0d times to core 2, expected once as core 2 interrupt 200",
                     device, u_sink.received[1].size(), u_sink.received[2].size()));
      scoreboard.forget();
    end
    drain();
    check_errors("after INV_EVENT");
    test_case = "";
  endtask

  task automatic test_inv_event_read_error();
    default_collections();
    power_on();
    program_block();
    inv_event_read_error_case(0, 16'h0603);
    inv_event_read_error_case(1, 16'h0605);
    inv_event_read_error_case(2, 16'h0607);
  endtask

  // devices B (ITT size 6) and D (ITT size 2) share an ITT, so event 14 is in range for B alone
  task automatic inv_event_range_case(bit cached, bit [15:0] device_b, bit [15:0] device_d, bit [39:0] base);
    its_post post;
    int      command_reads;
    int      reads;
    bit [31:0] count;
    string   state;
    state = "not cached";
    if (cached)
      state = "cached";
    test_case = $sformatf("INV_EVENT (0x%04h, 14) with the event out of range, device 0x%04h %s",
                          device_d, device_d, state);
    model.set_device(device_b, 1, 5'd6, base, 0);
    model.set_device(device_d, 1, 5'd2, base, 0);
    for (int e = 0; e < 64; e++)
      model.set_event(base, e[15:0], 1, 11'(e == 14 ? 100 : 400 + e), e == 14 ? 6'd1 : 6'd3, 0);

    send_one(device_b, 16'd14, post);
    wait_delivered(post, "first message");
    if (cached) begin
      send_one(device_d, 16'd1, post);
      wait_delivered(post, "message of device D");
    end
    drain();
    check_errors("set-up");

    change_event(base, 16'd14, 1, 11'd200, 6'd2);
    command_reads = u_memory.command_reads;
    command(CMD_INV_EVENT, device_d, 16'd14);
    if (u_memory.command_reads != command_reads + (cached ? 0 : 1))
      fail($sformatf("INV_EVENT made %0d reads with ID 63, expected %0d", u_memory.command_reads - command_reads,
                     cached ? 0 : 1));
    expect_reg(REG_ERROR_COUNT, 0, "ERROR_COUNT after INV_EVENT");
    reg_write(REG_DT_MISS, 0);
    reg_write(REG_TC_MISS, 0);

    // B must hit the way that the command left
    reads = u_memory.reads;
    send_one(device_b, 16'd14, post);
    wait_delivered(post, "message of B after INV_EVENT");
    drain();
    if (u_memory.reads != reads || post.delivered_as.core != 1 || post.delivered_as.intid != 100)
      fail($sformatf("message (0x%04h, 14) after the acknowledge made %0d reads and was delivered as core %0d interrupt %0d, expected a hit with no read and core 1 interrupt 100",
                     device_b, u_memory.reads - reads, post.delivered_as.core, post.delivered_as.intid));
    reg_read(REG_TC_MISS, count);
    if (count != 0)
      fail($sformatf("TC_MISS_COUNT %0d after the message of B, expected 0", count));
    check_misses("after INV_EVENT", 0, -1);
    check_errors("after INV_EVENT");
    test_case = "";
  endtask

  task automatic test_inv_event_range();
    default_collections();
    power_on();
    program_block();
    inv_event_range_case(0, 16'h0701, 16'h0702, 40'h00_0300_00);
    inv_event_range_case(1, 16'h0711, 16'h0712, 40'h00_0301_00);
  endtask

  // ------------------------------------------------------------------------
  // all-miss throughput at a fixed read latency

  localparam int RATE_MESSAGES = 1200;
  localparam int RATE_FIRST = 300;
  localparam int RATE_LAST = 1100;

  // every message comes from a new device, with ITEs spread over the translation sets
  task automatic miss_rate_run(int latency, bit [15:0] first_device, output real rate);
    int        first;
    bit [15:0] device;
    bit [15:0] event_id;
    bit [39:0] base;
    longint unsigned start;
    longint unsigned stop;
    for (int k = 0; k < RATE_MESSAGES; k++) begin
      device = first_device + 16'(k);
      event_id = 16'((k / 16) % 16);
      base = 40'h00_2000_00 + 40'(first_device) * 2 + 40'(k);
      model.set_device(device, 1, 5'd4, base, 0);
      model.set_event(base, event_id, 1, 11'(k % 2048), 6'(k % 32), 0);
    end

    // a beat transfers latency edges after its address
    u_memory.latency_min = latency - 1;
    u_memory.latency_max = latency - 1;
    u_memory.latency_low = 0;
    u_memory.latency_high = 0;
    first = u_source.accepted;
    for (int k = 0; k < RATE_MESSAGES; k++)
      u_source.send(first_device + 16'(k), 16'((k / 16) % 16));
    drain(40000);
    if (u_memory.latency_low != latency || u_memory.latency_high != latency)
      fail($sformatf("read latency ran from %0d to %0d cycles, expected %0d", u_memory.latency_low,
                     u_memory.latency_high, latency));
    check_errors($sformatf("miss rate at L = %0d", latency));
    check_misses($sformatf("miss rate at L = %0d", latency), RATE_MESSAGES, 0);
    start = u_source.log[first + RATE_FIRST - 1].accepted;
    stop = u_source.log[first + RATE_LAST - 1].accepted;
    rate = real'(RATE_LAST - RATE_FIRST) / real'(stop - start);
  endtask

  task automatic test_miss_rate();
    int    latencies[7] = '{20, 30, 40, 50, 60, 80, 100};
    real   rate;
    real   estimate;
    string slow;
    default_collections();
    power_on();
    program_block();
    u_sink.return_max = 2;
    $display("miss rate, TRACKER_DEPTH %0d, messages %0d to %0d of %0d", expected_depth, RATE_FIRST, RATE_LAST,
             RATE_MESSAGES);
    $display("     L    rate  estimate  floor");
    slow = "";
    foreach (latencies[i]) begin
      miss_rate_run(latencies[i], 16'(16'h4000 + RATE_MESSAGES * i), rate);
      estimate = real'(expected_depth) / real'(2 * latencies[i] + 20);
      if (estimate > 0.25)
        estimate = 0.25;
      $display("  %4d  %6.4f  %6.4f  %6.4f", latencies[i], rate, estimate, estimate / 2.0);
      $display("MISS_RATE depth=%0d latency=%0d rate=%0.4f", expected_depth, latencies[i], rate);
      if (rate < estimate / 2.0)
        slow = {slow, $sformatf(" L = %0d: %0.4f against %0.4f,", latencies[i], rate, estimate / 2.0)};
    end
    if (slow != "")
      fail($sformatf("all-miss rate under half of min(0.25, TRACKER_DEPTH / (2L + 20)) at TRACKER_DEPTH %0d:%s",
                     expected_depth, slow.substr(0, slow.len() - 2)));
  endtask

  // ------------------------------------------------------------------------

  // +test takes one name or several joined by commas, run in that order from a reset each
  localparam int TEST_COUNT = 15;
  localparam string TEST_NAMES [TEST_COUNT] = '{
    "workload", "hits", "misses", "invalidate", "ordering", "credits", "reset_clk", "reset_cfg",
    "reset_both", "csr", "caches", "random", "inv_event_read_error", "inv_event_range", "miss_rate"};

  string test_list[$];
  int    turn = -1;

  function automatic int test_number(string name);
    for (int n = 0; n < TEST_COUNT; n++)
      if (TEST_NAMES[n] == name)
        return n;
    return -1;
  endfunction

  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // settings that a test before it in the same run may have changed
  task automatic bench_defaults();
    u_memory.latency_min = 4;
    u_memory.latency_max = 12;
    u_memory.ready_percent = 100;
    u_memory.reorder = 0;
    u_memory.release_all();
    u_memory.clear_errors();
    u_sink.ready_percent = 100;
    u_sink.return_min = 1;
    u_sink.return_max = 4;
    u_sink.held = 0;
    u_sink.keep_on_reset = 0;
    u_source.gap_percent = 0;
    u_source.flush();
    expected_extra_errors = 0;
    test_case = "";
  endtask

  initial begin
    string list;
    model = new();
    scoreboard = new(model);
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_tests(list);
    test_name = test_list[0];
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    #1;
    $display("test %s, clk period %0.3f ns, cfg_clk phase %0.2f ns", list, clk_period, cfg_phase);
    foreach (test_list[i])
      if (test_number(test_list[i]) < 0)
        fail({"unknown test ", test_list[i]});
    foreach (test_list[i]) begin
      test_name = test_list[i];
      if (i > 0) begin
        bench_defaults();
        $display("test %s from cycle %0d", test_name, cycle);
      end
      cycle_limit = cycle + 120000;
      turn = test_number(test_name);
      wait (turn < 0);
    end
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(10);
    $display("cycles %0d, messages %0d, deliveries %0d, reads %0d", cycle, u_source.accepted,
             u_sink.deliveries, u_memory.reads);
    if (failed)
      $display("BENCH FAIL: see the failures above");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // one process for each test keeps the simulator's functions small
  initial begin
    wait (turn == 0);
    test_workload();
    turn = -1;
  end

  initial begin
    wait (turn == 1);
    test_hits();
    turn = -1;
  end

  initial begin
    wait (turn == 2);
    test_misses();
    turn = -1;
  end

  initial begin
    wait (turn == 3);
    test_invalidate();
    turn = -1;
  end

  initial begin
    wait (turn == 4);
    test_ordering();
    turn = -1;
  end

  initial begin
    wait (turn == 5);
    test_credits();
    turn = -1;
  end

  initial begin
    wait (turn == 6);
    test_reset_clk();
    turn = -1;
  end

  initial begin
    wait (turn == 7);
    test_reset_cfg();
    turn = -1;
  end

  initial begin
    wait (turn == 8);
    test_reset_both();
    turn = -1;
  end

  initial begin
    wait (turn == 9);
    test_csr();
    turn = -1;
  end

  initial begin
    wait (turn == 10);
    test_caches();
    test_parity();
    turn = -1;
  end

  initial begin
    wait (turn == 11);
    test_random();
    turn = -1;
  end

  initial begin
    wait (turn == 12);
    test_inv_event_read_error();
    turn = -1;
  end

  initial begin
    wait (turn == 13);
    test_inv_event_range();
    turn = -1;
  end

  initial begin
    wait (turn == 14);
    test_miss_rate();
    turn = -1;
  end

endmodule
