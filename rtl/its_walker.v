module its_walker #(
  parameter TRACKER_DEPTH = 32
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        init_busy,
  input  wire [39:0]                 dt_base,

  output reg                         m_axi_arvalid,
  input  wire                        m_axi_arready,
  output reg  [5:0]                  m_axi_arid,
  output wire [47:0]                 m_axi_araddr,
  output wire [7:0]                  m_axi_arlen,
  output wire [2:0]                  m_axi_arsize,
  output wire [1:0]                  m_axi_arburst,
  output wire [3:0]                  m_axi_arcache,
  output wire [2:0]                  m_axi_arprot,
  input  wire                        m_axi_rvalid,
  output reg                         m_axi_rready,
  input  wire [5:0]                  m_axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0]                m_axi_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [1:0]                  m_axi_rresp,
  input  wire                        m_axi_rlast,

  output wire                        miss_read,
  input  wire                        miss_available,
  input  wire [15:0]                 miss_device,
  input  wire [5:0]                  miss_tag,
  input  wire [1:0]                  miss_kind,

  input  wire [TRACKER_DEPTH*16-1:0] entry_device,
  input  wire [TRACKER_DEPTH*16-1:0] entry_event,
  input  wire [TRACKER_DEPTH*45-1:0] entry_address,
  input  wire [TRACKER_DEPTH*11-1:0] entry_intid,
  input  wire [TRACKER_DEPTH*6-1:0]  entry_collection,
  input  wire [TRACKER_DEPTH-1:0]    entry_stale,

  output wire [TRACKER_DEPTH-1:0]    walk_dt_write,
  output wire [4:0]                  walk_dt_size,
  output wire [39:0]                 walk_dt_base,
  output wire [TRACKER_DEPTH-1:0]    walk_ite_write,
  output wire [10:0]                 walk_ite_intid,
  output wire [5:0]                  walk_ite_collection,
  output wire [TRACKER_DEPTH-1:0]    walk_address_write,
  output wire [47:3]                 walk_address,
  output reg                         walk_result_valid,
  output reg  [5:0]                  walk_result_tag,
  output reg                         walk_result_ok,
  output reg                         error_inc_walk,

  output reg                         fill_result_valid,
  output reg  [5:0]                  fill_result_tag,

  output wire                        dt_fill_valid,
  output wire [15:0]                 dt_fill_device,
  output wire [4:0]                  dt_fill_size,
  output wire [39:0]                 dt_fill_base,
  input  wire                        dt_fill_ready,
  output wire                        tc_fill_valid,
  output wire [47:3]                 tc_fill_address,
  output wire [10:0]                 tc_fill_intid,
  output wire [5:0]                  tc_fill_collection,
  output wire [7:0]                  tc_fill_device_low,
  input  wire                        tc_fill_ready,

  input  wire                        cmd_read,
  input  wire [15:0]                 cmd_read_device,
  output reg                         cmd_read_done,
  output reg                         cmd_read_ok,
  output reg                         cmd_read_error,
  output reg  [4:0]                  cmd_read_size,
  output reg  [39:0]                 cmd_read_base
);

  localparam DEPTH = TRACKER_DEPTH;
  localparam QUEUE_DEPTH = 4;
  localparam FILL_SLOTS = 2;
  localparam [5:0] COMMAND_ID = 6'd63;

  function [DEPTH-1:0] lowest;
    input [DEPTH-1:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        lowest[i] = bits[i] & ~seen;
        seen = seen | bits[i];
      end
    end
  endfunction

  function [DEPTH-1:0] above;
    input [DEPTH-1:0] onehot;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        above[i] = seen;
        seen = seen | onehot[i];
      end
    end
  endfunction

  function [5:0] encode;
    input [DEPTH-1:0] onehot;
    integer i;
    begin
      encode = 6'd0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (onehot[i])
          encode = encode | i[5:0];
      end
    end
  endfunction

  function [DEPTH-1:0] decode;
    input [5:0] tag;
    integer i;
    begin
      for (i = 0; i < DEPTH; i = i + 1)
        decode[i] = (tag == i[5:0]);
    end
  endfunction

  function [39:0] add_base;
    input [39:0] base;
    input [10:0] offset;
    begin
      add_base = base + {29'd0, offset};
    end
  endfunction

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // per-entry walk state
  reg [DEPTH-1:0]   dt_reading;
  reg [DEPTH-1:0]   dt_waiting;
  reg [DEPTH-1:0]   dt_done;
  reg [DEPTH-1:0]   ite_issue;
  reg [DEPTH-1:0]   ite_reading;
  reg [DEPTH-1:0]   ite_waiting;
  reg [DEPTH-1:0]   ite_done;
  reg [DEPTH-1:0]   owner;
  reg [DEPTH-1:0]   failed;
  reg [DEPTH-1:0]   upper_half;
  reg [DEPTH*6-1:0] wait_tag;

  wire [63:0] dt_reading_wide = {{(64-DEPTH){1'b0}}, dt_reading};
  wire [63:0] ite_reading_wide = {{(64-DEPTH){1'b0}}, ite_reading};
  wire [63:0] upper_half_wide = {{(64-DEPTH){1'b0}}, upper_half};

  // read data at the pins
  // Only the valid bit and bits 44:0 of each entry are defined by the table formats, so only those are taken.
  reg         r_valid;
  reg [5:0]   r_id;
  reg [1:0]   r_flag;
  reg [89:0]  r_data;
  reg [1:0]   r_resp;
  reg         r_last;

  always @(posedge clk) begin
    if (rst_q) begin
      r_valid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      r_valid <= m_axi_rvalid & m_axi_rready;
      m_axi_rready <= ~init_busy;
    end
    r_id <= m_axi_rid;
    r_flag <= {m_axi_rdata[127], m_axi_rdata[63]};
    r_data <= {m_axi_rdata[108:64], m_axi_rdata[44:0]};
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  // beat decode
  reg command_half;

  wire        r_command = (r_id == COMMAND_ID);
  wire        r_dt = dt_reading_wide[r_id];
  wire        r_ite = ite_reading_wide[r_id];
  wire        r_upper = r_command ? command_half : upper_half_wide[r_id];
  wire        r_entry_valid = r_upper ? r_flag[1] : r_flag[0];
  wire [44:0] r_word = r_upper ? r_data[89:45] : r_data[44:0];

  reg         b_valid;
  reg         b_command;
  reg         b_dt;
  reg [5:0]   b_tag;
  reg         b_ok;
  reg         b_error;
  reg [44:0]  b_word;

  always @(posedge clk) begin
    if (rst_q)
      b_valid <= 1'b0;
    else
      b_valid <= r_valid & (r_command | r_dt | r_ite);
    b_command <= r_command;
    b_dt <= r_dt;
    b_tag <= r_id;
    b_ok <= (r_resp == 2'b00) & r_last & r_entry_valid;
    b_error <= (r_resp != 2'b00) | ~r_last;
    b_word <= r_word;
  end

  // owner and waiters take the beat together
  wire [DEPTH-1:0] b_waited;
  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_waiter
      assign b_waited[e] = (wait_tag[e*6 +: 6] == b_tag);
    end
  endgenerate

  wire [DEPTH-1:0] b_dt_waiters = dt_waiting & b_waited;
  wire [DEPTH-1:0] b_ite_waiters = ite_waiting & b_waited;

  wire [DEPTH-1:0] b_onehot = decode(b_tag);
  wire             b_walk = b_valid & ~b_command;
  wire [DEPTH-1:0] b_dt_mask = {DEPTH{b_walk & b_dt}} & (b_onehot | b_dt_waiters);
  wire [DEPTH-1:0] b_ite_mask = {DEPTH{b_walk & ~b_dt}} & (b_onehot | b_ite_waiters);

  assign walk_dt_write = b_dt_mask;
  assign walk_dt_size = b_word[44:40];
  assign walk_dt_base = b_word[39:0];
  assign walk_ite_write = b_ite_mask;
  assign walk_ite_intid = b_word[10:0];
  assign walk_ite_collection = b_word[16:11];

  always @(posedge clk) begin
    if (rst_q)
      cmd_read_done <= 1'b0;
    else
      cmd_read_done <= b_valid & b_command;
    cmd_read_ok <= b_ok;
    cmd_read_error <= b_error;
    cmd_read_size <= b_word[44:40];
    cmd_read_base <= b_word[39:0];
  end

  // command device-table read
  reg        command_request;
  reg [15:0] command_device;
  reg        command_pending;
  reg [47:4] command_address;
  wire       command_load;

  always @(posedge clk) begin
    if (rst_q) begin
      command_request <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      command_request <= cmd_read;
      if (command_request)
        command_pending <= 1'b1;
      else if (command_load)
        command_pending <= 1'b0;
    end
    if (cmd_read)
      command_device <= cmd_read_device;
    if (command_request) begin
      command_address <= {add_base(dt_base, command_device[15:5]), command_device[4:1]};
      command_half <= command_device[0];
    end
  end

  // read request queue, written by the pop and step pipelines
  reg [5:0]   queue_id [0:QUEUE_DEPTH-1];
  reg [47:4]  queue_address [0:QUEUE_DEPTH-1];
  reg [1:0]   queue_write;
  reg [1:0]   queue_read;
  reg [2:0]   queue_count;
  wire        queue_room = (queue_count <= QUEUE_DEPTH - 2);
  wire        queue_pop;
  wire        step_push;
  wire [5:0]  step_push_id;
  wire [47:4] step_push_address;
  wire        pop_push;
  wire [5:0]  pop_push_id;
  wire [47:4] pop_push_address;
  wire [1:0]  queue_second = queue_write + 2'd1;

  always @(posedge clk) begin
    if (rst_q) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, step_push} + {1'b0, pop_push};
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, step_push} + {2'd0, pop_push} - {2'd0, queue_pop};
    end
    if (step_push) begin
      queue_id[queue_write] <= step_push_id;
      queue_address[queue_write] <= step_push_address;
    end
    if (pop_push & step_push) begin
      queue_id[queue_second] <= pop_push_id;
      queue_address[queue_second] <= pop_push_address;
    end else if (pop_push) begin
      queue_id[queue_write] <= pop_push_id;
      queue_address[queue_write] <= pop_push_address;
    end
  end

  // address channel registers
  // m_axi_arready goes straight to the load enable and the queue pop, because the request must change at the
  // edge that transfers it.
  reg [47:4] ar_address;

  assign m_axi_araddr = {ar_address, 4'h0};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'd0;
  assign m_axi_arprot = 3'd0;

  wire ar_load = ~m_axi_arvalid | m_axi_arready;
  wire queue_filled = (queue_count != 3'd0);

  assign command_load = ar_load & command_pending;
  assign queue_pop = ar_load & ~command_pending & queue_filled;

  always @(posedge clk) begin
    if (rst_q) begin
      m_axi_arvalid <= 1'b0;
      m_axi_arid <= 6'd0;
      ar_address <= 44'd0;
    end else if (command_load) begin
      m_axi_arvalid <= 1'b1;
      m_axi_arid <= COMMAND_ID;
      ar_address <= command_address;
    end else if (queue_pop) begin
      m_axi_arvalid <= 1'b1;
      m_axi_arid <= queue_id[queue_read];
      ar_address <= queue_address[queue_read];
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // pop pipeline: miss buffer, key, device compare, issue or wait
  reg         p_valid;
  reg         k_valid;
  reg [5:0]   k_tag;
  reg         k_dt;
  reg [15:0]  k_device;
  reg         x_valid;
  reg [5:0]   x_tag;
  reg         x_dt;
  reg [15:0]  x_device;
  reg [47:4]  x_address;
  reg [DEPTH-1:0] x_match;

  wire pop_stall = x_valid & x_dt & ~queue_room;
  wire pop_advance = ~pop_stall;
  wire k_load = p_valid & (~k_valid | pop_advance);

  assign miss_read = miss_available & (~p_valid | k_load);

  always @(posedge clk) begin
    if (rst_q) begin
      p_valid <= 1'b0;
      k_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      if (miss_read)
        p_valid <= 1'b1;
      else if (k_load)
        p_valid <= 1'b0;
      if (k_load)
        k_valid <= 1'b1;
      else if (pop_advance)
        k_valid <= 1'b0;
      if (pop_advance)
        x_valid <= k_valid;
    end
    if (k_load) begin
      k_tag <= miss_tag;
      k_dt <= (miss_kind == 2'd1);
      k_device <= miss_device;
    end
  end

  wire [DEPTH-1:0] k_device_equal;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_device_compare
      assign k_device_equal[e] = (entry_device[e*16 +: 16] == k_device);
    end
  endgenerate

  wire [DEPTH-1:0] k_match = dt_reading & ~entry_stale & k_device_equal;

  wire [DEPTH-1:0] x_onehot = decode(x_tag);
  wire x_forward = x_valid & x_dt & (x_device == k_device);

  always @(posedge clk) begin
    if (pop_advance) begin
      x_tag <= k_tag;
      x_dt <= k_dt;
      x_device <= k_device;
      x_address <= {add_base(dt_base, k_device[15:5]), k_device[4:1]};
      x_match <= k_match | ({DEPTH{x_forward}} & x_onehot);
    end
  end

  // the owner is still reading and its data is not being taken on this edge
  wire [DEPTH-1:0] x_live = x_match & dt_reading & ~entry_stale & ~b_dt_mask;
  wire             x_wait = x_dt & (x_live != {DEPTH{1'b0}});
  wire             x_commit = x_valid & pop_advance;
  wire [5:0]       x_owner = encode(lowest(x_live));

  assign pop_push = x_commit & x_dt & ~x_wait;
  assign pop_push_id = x_tag;
  assign pop_push_address = x_address;

  wire [DEPTH-1:0] x_dt_issue_mask = {DEPTH{pop_push}} & x_onehot;
  wire [DEPTH-1:0] x_dt_wait_mask = {DEPTH{x_commit & x_wait}} & x_onehot;
  wire [DEPTH-1:0] x_ite_mask = {DEPTH{x_commit & ~x_dt}} & x_onehot;

  // step pipeline: pick, read entry, compute, act
  // The pipeline never stalls. A step that cannot act in stage 3 returns its request bit and is picked again,
  // so a busy fill queue or read queue holds only the steps that need it.
  reg             s1_valid;
  reg [DEPTH-1:0] s1_onehot;
  reg [5:0]       s1_tag;
  reg [2:0]       s1_action;
  reg [DEPTH-1:0] pick_mask;

  reg             s2_valid;
  reg [DEPTH-1:0] s2_onehot;
  reg [5:0]       s2_tag;
  reg [2:0]       s2_action;
  reg [47:3]      s2_address;
  reg [15:0]      s2_event;
  reg [15:0]      s2_device;
  reg [10:0]      s2_intid;
  reg [5:0]       s2_collection;
  reg             s2_failed;
  reg             s2_owner;

  reg             s3_valid;
  reg [DEPTH-1:0] s3_onehot;
  reg [5:0]       s3_tag;
  reg [2:0]       s3_action;
  reg [47:3]      s3_address;
  reg [4:0]       s3_size;
  reg [39:0]      s3_base;
  reg [15:0]      s3_device;
  reg [15:0]      s3_event;
  reg [10:0]      s3_intid;
  reg [5:0]       s3_collection;
  reg             s3_failed;
  reg             s3_owner;
  reg [DEPTH-1:0] s3_match;

  localparam ISSUE = 0;
  localparam DT_DONE = 1;
  localparam ITE_DONE = 2;

  wire [DEPTH-1:0] step_request = dt_done | ite_issue | ite_done;
  wire [DEPTH-1:0] step_upper = step_request & pick_mask;
  wire [DEPTH-1:0] step_pick = lowest((step_upper != {DEPTH{1'b0}}) ? step_upper : step_request);
  wire             step_picked = (step_request != {DEPTH{1'b0}});
  wire [DEPTH-1:0] step_pick_mask = {DEPTH{step_picked}} & step_pick;

  always @(posedge clk) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      pick_mask <= {DEPTH{1'b0}};
    end else begin
      s1_valid <= step_picked;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      if (step_picked)
        pick_mask <= above(step_pick);
    end
    s1_onehot <= step_pick;
    s1_tag <= encode(step_pick);
    s1_action <= {(step_pick & ite_done) != {DEPTH{1'b0}},
                  (step_pick & dt_done) != {DEPTH{1'b0}},
                  (step_pick & ite_issue) != {DEPTH{1'b0}}};
  end

  // entry read
  reg [44:0] s1_address;
  reg [15:0] s1_event;
  reg [15:0] s1_device;
  reg [10:0] s1_intid;
  reg [5:0]  s1_collection;

  integer entry;

  always @(*) begin
    s1_address = 45'd0;
    s1_event = 16'd0;
    s1_device = 16'd0;
    s1_intid = 11'd0;
    s1_collection = 6'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      s1_address = s1_address | ({45{s1_onehot[entry]}} & entry_address[entry*45 +: 45]);
      s1_event = s1_event | ({16{s1_onehot[entry]}} & entry_event[entry*16 +: 16]);
      s1_device = s1_device | ({16{s1_onehot[entry]}} & entry_device[entry*16 +: 16]);
      s1_intid = s1_intid | ({11{s1_onehot[entry]}} & entry_intid[entry*11 +: 11]);
      s1_collection = s1_collection | ({6{s1_onehot[entry]}} & entry_collection[entry*6 +: 6]);
    end
  end

  always @(posedge clk) begin
    s2_onehot <= s1_onehot;
    s2_tag <= s1_tag;
    s2_action <= s1_action;
    s2_address <= s1_address;
    s2_event <= s1_event;
    s2_device <= s1_device;
    s2_intid <= s1_intid;
    s2_collection <= s1_collection;
    s2_failed <= (s1_onehot & failed) != {DEPTH{1'b0}};
    s2_owner <= (s1_onehot & owner) != {DEPTH{1'b0}};
  end

  // message compare, event range check and translation address
  // After a device-table read the entry's address field holds the size in bits 47:43 and the ITT base below.
  // Reads of one ITE are matched by device and event, which name the same ITE while neither walk is stale.
  wire [DEPTH-1:0] s2_message_equal;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_message_compare
      assign s2_message_equal[e] = (entry_device[e*16 +: 16] == s2_device) & (entry_event[e*16 +: 16] == s2_event);
    end
  endgenerate

  wire [DEPTH-1:0] s2_match = ite_reading & ~entry_stale & s2_message_equal;
  reg              s2_out_of_range;
  integer bit_index;

  always @(*) begin
    s2_out_of_range = 1'b0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (bit_index >= s2_address[47:43])
        s2_out_of_range = s2_out_of_range | s2_event[bit_index];
    end
  end

  wire [4:0]  s2_size = s2_address[47:43];
  wire [39:0] s2_base = s2_address[42:3];
  wire [47:3] s2_ite_address = {add_base(s2_base, s2_event[15:5]), s2_event[4:0]};
  wire        s2_forward = s3_valid & s3_action[ISSUE] & (s3_device == s2_device) & (s3_event == s2_event);

  always @(posedge clk) begin
    s3_onehot <= s2_onehot;
    s3_tag <= s2_tag;
    s3_action <= s2_action;
    s3_address <= s2_action[DT_DONE] ? s2_ite_address : s2_address;
    s3_size <= s2_size;
    s3_base <= s2_base;
    s3_device <= s2_device;
    s3_event <= s2_event;
    s3_intid <= s2_intid;
    s3_collection <= s2_collection;
    s3_failed <= s2_failed | (s2_action[DT_DONE] & s2_out_of_range);
    s3_owner <= s2_owner;
    s3_match <= s2_match | ({DEPTH{s2_forward}} & s3_onehot);
  end

  // act
  wire             s3_stale = (s3_onehot & entry_stale) != {DEPTH{1'b0}};
  wire [DEPTH-1:0] s3_live = s3_match & ite_reading & ~entry_stale & ~b_ite_mask;
  wire             s3_wait = (s3_live != {DEPTH{1'b0}});
  wire [5:0]       s3_owner_tag = encode(lowest(s3_live));

  wire             dt_full;
  wire             tc_full;
  wire [DEPTH-1:0] dt_queued;

  // the result of a walk frees its entry, so it waits until the walk's own device-table fill has left the queue
  wire s3_wants_dt = s3_action[DT_DONE] & ~s3_failed & s3_owner & ~s3_stale;
  wire s3_wants_tc = s3_action[ITE_DONE] & ~s3_failed & s3_owner & ~s3_stale;
  wire s3_dt_same = (s3_onehot & dt_queued) != {DEPTH{1'b0}};
  wire s3_defer = s3_valid & ((s3_action[ISSUE] & ~queue_room) |
                              (s3_wants_dt & dt_full) |
                              (s3_action[ITE_DONE] & ((s3_wants_tc & tc_full) | s3_dt_same)));
  wire step_commit = s3_valid & ~s3_defer;

  wire s3_issue = step_commit & s3_action[ISSUE];
  wire s3_dt_ok = step_commit & s3_action[DT_DONE] & ~s3_failed;
  wire s3_fill_dt = step_commit & s3_wants_dt;
  wire s3_fill_tc = step_commit & s3_wants_tc;
  wire s3_result = step_commit & ~s3_action[ISSUE] & (s3_failed | (s3_action[ITE_DONE] & ~s3_wants_tc));

  assign step_push = s3_issue & ~s3_wait;
  assign step_push_id = s3_tag;
  assign step_push_address = s3_address[47:4];

  assign walk_address_write = {DEPTH{s3_dt_ok}} & s3_onehot;
  assign walk_address = s3_address;

  wire [DEPTH-1:0] s3_ite_issue_mask = {DEPTH{step_push}} & s3_onehot;
  wire [DEPTH-1:0] s3_ite_wait_mask = {DEPTH{s3_issue & s3_wait}} & s3_onehot;
  wire [DEPTH-1:0] s3_reissue_mask = walk_address_write;
  wire [DEPTH-1:0] s3_defer_mask = {DEPTH{s3_defer}} & s3_onehot;

  // fill queues
  // The head of each queue is offered while its walk's entry is not stale in that same cycle, so the stale flag
  // is selected with a one-hot copy of the tag to keep that path short. A stale head is dropped.
  reg [FILL_SLOTS-1:0]       dt_slot_valid;
  reg [FILL_SLOTS*DEPTH-1:0] dt_slot_onehot;
  reg [FILL_SLOTS*16-1:0]    dt_slot_device;
  reg [FILL_SLOTS*5-1:0]     dt_slot_size;
  reg [FILL_SLOTS*40-1:0]    dt_slot_base;

  reg [FILL_SLOTS-1:0]       tc_slot_valid;
  reg [FILL_SLOTS*6-1:0]     tc_slot_tag;
  reg [FILL_SLOTS*DEPTH-1:0] tc_slot_onehot;
  reg [FILL_SLOTS*45-1:0]    tc_slot_address;
  reg [FILL_SLOTS*11-1:0]    tc_slot_intid;
  reg [FILL_SLOTS*6-1:0]     tc_slot_collection;
  reg [FILL_SLOTS*8-1:0]     tc_slot_device;

  wire dt_stale = (dt_slot_onehot[DEPTH-1:0] & entry_stale) != {DEPTH{1'b0}};
  wire tc_stale = (tc_slot_onehot[DEPTH-1:0] & entry_stale) != {DEPTH{1'b0}};
  wire dt_finish = dt_slot_valid[0] & (dt_stale | dt_fill_ready);
  wire tc_finish = tc_slot_valid[0] & (tc_stale | tc_fill_ready);

  assign dt_fill_valid = dt_slot_valid[0] & ~dt_stale;
  assign dt_fill_device = dt_slot_device[15:0];
  assign dt_fill_size = dt_slot_size[4:0];
  assign dt_fill_base = dt_slot_base[39:0];
  assign tc_fill_valid = tc_slot_valid[0] & ~tc_stale;
  assign tc_fill_address = tc_slot_address[44:0];
  assign tc_fill_intid = tc_slot_intid[10:0];
  assign tc_fill_collection = tc_slot_collection[5:0];
  assign tc_fill_device_low = tc_slot_device[7:0];

  assign dt_full = dt_slot_valid[FILL_SLOTS-1];
  assign tc_full = tc_slot_valid[FILL_SLOTS-1];

  reg [DEPTH-1:0] dt_queued_any;
  integer slot;

  always @(*) begin
    dt_queued_any = {DEPTH{1'b0}};
    for (slot = 0; slot < FILL_SLOTS; slot = slot + 1)
      dt_queued_any = dt_queued_any | ({DEPTH{dt_slot_valid[slot]}} & dt_slot_onehot[slot*DEPTH +: DEPTH]);
  end

  assign dt_queued = dt_queued_any;

  // each slot shifts down when the head leaves, and a new fill takes the first slot that is free after the shift
  wire [FILL_SLOTS-1:0] dt_slot_valid_shift = dt_slot_valid >> 1;
  wire [FILL_SLOTS-1:0] dt_slot_valid_lower = {dt_slot_valid[FILL_SLOTS-2:0], 1'b1};
  wire [FILL_SLOTS-1:0] tc_slot_valid_shift = tc_slot_valid >> 1;
  wire [FILL_SLOTS-1:0] tc_slot_valid_lower = {tc_slot_valid[FILL_SLOTS-2:0], 1'b1};
  wire [FILL_SLOTS*DEPTH-1:0] dt_slot_onehot_shift = dt_slot_onehot >> DEPTH;
  wire [FILL_SLOTS*16-1:0] dt_slot_device_shift = dt_slot_device >> 16;
  wire [FILL_SLOTS*5-1:0] dt_slot_size_shift = dt_slot_size >> 5;
  wire [FILL_SLOTS*40-1:0] dt_slot_base_shift = dt_slot_base >> 40;
  wire [FILL_SLOTS*6-1:0] tc_slot_tag_shift = tc_slot_tag >> 6;
  wire [FILL_SLOTS*DEPTH-1:0] tc_slot_onehot_shift = tc_slot_onehot >> DEPTH;
  wire [FILL_SLOTS*45-1:0] tc_slot_address_shift = tc_slot_address >> 45;
  wire [FILL_SLOTS*11-1:0] tc_slot_intid_shift = tc_slot_intid >> 11;
  wire [FILL_SLOTS*6-1:0] tc_slot_collection_shift = tc_slot_collection >> 6;
  wire [FILL_SLOTS*8-1:0] tc_slot_device_shift = tc_slot_device >> 8;
  wire [FILL_SLOTS-1:0] dt_load = {FILL_SLOTS{s3_fill_dt}} & (dt_finish ? (dt_slot_valid & ~dt_slot_valid_shift) : (~dt_slot_valid & dt_slot_valid_lower));
  wire [FILL_SLOTS-1:0] tc_load = {FILL_SLOTS{s3_fill_tc}} & (tc_finish ? (tc_slot_valid & ~tc_slot_valid_shift) : (~tc_slot_valid & tc_slot_valid_lower));

  always @(posedge clk) begin
    if (rst_q) begin
      dt_slot_valid <= {FILL_SLOTS{1'b0}};
      tc_slot_valid <= {FILL_SLOTS{1'b0}};
    end else begin
      dt_slot_valid <= dt_load | (dt_finish ? dt_slot_valid_shift : dt_slot_valid);
      tc_slot_valid <= tc_load | (tc_finish ? tc_slot_valid_shift : tc_slot_valid);
    end
    for (slot = 0; slot < FILL_SLOTS; slot = slot + 1) begin
      if (dt_load[slot]) begin
        dt_slot_onehot[slot*DEPTH +: DEPTH] <= s3_onehot;
        dt_slot_device[slot*16 +: 16] <= s3_device;
        dt_slot_size[slot*5 +: 5] <= s3_size;
        dt_slot_base[slot*40 +: 40] <= s3_base;
      end else if (dt_finish) begin
        dt_slot_onehot[slot*DEPTH +: DEPTH] <= dt_slot_onehot_shift[slot*DEPTH +: DEPTH];
        dt_slot_device[slot*16 +: 16] <= dt_slot_device_shift[slot*16 +: 16];
        dt_slot_size[slot*5 +: 5] <= dt_slot_size_shift[slot*5 +: 5];
        dt_slot_base[slot*40 +: 40] <= dt_slot_base_shift[slot*40 +: 40];
      end
      if (tc_load[slot]) begin
        tc_slot_tag[slot*6 +: 6] <= s3_tag;
        tc_slot_onehot[slot*DEPTH +: DEPTH] <= s3_onehot;
        tc_slot_address[slot*45 +: 45] <= s3_address;
        tc_slot_intid[slot*11 +: 11] <= s3_intid;
        tc_slot_collection[slot*6 +: 6] <= s3_collection;
        tc_slot_device[slot*8 +: 8] <= s3_device[7:0];
      end else if (tc_finish) begin
        tc_slot_tag[slot*6 +: 6] <= tc_slot_tag_shift[slot*6 +: 6];
        tc_slot_onehot[slot*DEPTH +: DEPTH] <= tc_slot_onehot_shift[slot*DEPTH +: DEPTH];
        tc_slot_address[slot*45 +: 45] <= tc_slot_address_shift[slot*45 +: 45];
        tc_slot_intid[slot*11 +: 11] <= tc_slot_intid_shift[slot*11 +: 11];
        tc_slot_collection[slot*6 +: 6] <= tc_slot_collection_shift[slot*6 +: 6];
        tc_slot_device[slot*8 +: 8] <= tc_slot_device_shift[slot*8 +: 8];
      end
    end
  end

  // results
  // A finished translation fill has its own result port, so step results never wait for one.
  always @(posedge clk) begin
    if (rst_q) begin
      walk_result_valid <= 1'b0;
      fill_result_valid <= 1'b0;
      error_inc_walk <= 1'b0;
    end else begin
      walk_result_valid <= s3_result;
      fill_result_valid <= tc_finish;
      error_inc_walk <= s3_result & s3_failed;
    end
    walk_result_tag <= s3_tag;
    walk_result_ok <= ~s3_failed;
    fill_result_tag <= tc_slot_tag[5:0];
  end

  // walk state update
  always @(posedge clk) begin
    if (rst_q) begin
      dt_reading <= {DEPTH{1'b0}};
      dt_waiting <= {DEPTH{1'b0}};
      dt_done <= {DEPTH{1'b0}};
      ite_issue <= {DEPTH{1'b0}};
      ite_reading <= {DEPTH{1'b0}};
      ite_waiting <= {DEPTH{1'b0}};
      ite_done <= {DEPTH{1'b0}};
    end else begin
      dt_reading <= (dt_reading & ~b_dt_mask) | x_dt_issue_mask;
      dt_waiting <= (dt_waiting & ~b_dt_mask) | x_dt_wait_mask;
      dt_done <= (dt_done & ~step_pick_mask) | b_dt_mask | ({DEPTH{s3_action[DT_DONE]}} & s3_defer_mask);
      ite_issue <= (ite_issue & ~step_pick_mask) | x_ite_mask | s3_reissue_mask | ({DEPTH{s3_action[ISSUE]}} & s3_defer_mask);
      ite_reading <= (ite_reading & ~b_ite_mask) | s3_ite_issue_mask;
      ite_waiting <= (ite_waiting & ~b_ite_mask) | s3_ite_wait_mask;
      ite_done <= (ite_done & ~step_pick_mask) | b_ite_mask | ({DEPTH{s3_action[ITE_DONE]}} & s3_defer_mask);
    end
    owner <= (owner & ~x_dt_wait_mask & ~s3_ite_wait_mask) | x_dt_issue_mask | s3_ite_issue_mask;
    failed <= (failed & ~b_dt_mask & ~b_ite_mask) | ({DEPTH{~b_ok}} & (b_dt_mask | b_ite_mask));
    upper_half <= (upper_half & ~x_dt_issue_mask & ~s3_ite_issue_mask) |
                  ({DEPTH{x_device[0]}} & x_dt_issue_mask) |
                  ({DEPTH{s3_address[3]}} & s3_ite_issue_mask);
  end

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_wait_tag
      always @(posedge clk) begin
        if (x_dt_wait_mask[e])
          wait_tag[e*6 +: 6] <= x_owner;
        else if (s3_ite_wait_mask[e])
          wait_tag[e*6 +: 6] <= s3_owner_tag;
      end
    end
  endgenerate

endmodule
