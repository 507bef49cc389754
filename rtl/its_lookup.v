module its_lookup (
  input  wire        clk,
  input  wire        rst,

  // message queue head
  input  wire        head_valid,
  input  wire [15:0] head_device,
  input  wire [15:0] head_event,
  output wire        head_pop,
  output wire        accept_enable,

  // registers
  input  wire        ctrl_enable,
  output wire        init_busy,
  input  wire        cmd_valid,
  input  wire [1:0]  cmd_kind,
  input  wire [15:0] cmd_device,
  input  wire [15:0] cmd_event,
  output reg         cmd_done,
  output reg         error_inc_lookup,
  output reg         dt_miss_inc,
  output reg         tc_miss_inc,
  output reg         error_inc_parity,

  // pending bank initialization
  output wire        init_active,
  output wire [6:0]  init_index,

  // tracker
  input  wire        alloc_ready,
  input  wire [5:0]  alloc_tag,
  output wire        alloc,
  output wire [15:0] alloc_device,
  output wire [15:0] alloc_event,
  output wire        resolve_valid,
  output wire [5:0]  resolve_tag,
  output wire [1:0]  resolve_kind,
  output wire [47:3] resolve_ite_address,
  output reg         drop7_valid,
  output wire [5:0]  drop7_tag,
  input  wire        replay_valid,
  input  wire [5:0]  replay_tag,
  input  wire [10:0] replay_intid,
  input  wire [5:0]  replay_collection,
  output wire        replay_accept,
  output wire        snapshot,
  output wire [1:0]  snapshot_kind,
  output wire [15:0] snapshot_device,
  output wire [15:0] snapshot_event,
  input  wire        wait_empty,

  // walker
  input  wire        dt_fill_valid,
  output wire        dt_fill_ready,
  input  wire        tc_fill_valid,
  output wire        tc_fill_ready,
  output wire        cmd_read,
  output wire [15:0] cmd_read_device,
  input  wire        cmd_read_done,
  input  wire        cmd_read_ok,
  input  wire        cmd_read_error,

  // pending banks
  input  wire [3:0]  bank_room,
  output reg         set_valid,
  output reg  [4:0]  set_core,
  output reg  [10:0] set_intid,
  output reg  [5:0]  set_tag,

  // device-table cache
  output wire        dtc_lookup_read,
  output wire [15:0] dtc_lookup_device,
  input  wire        dtc_lookup_hit,
  input  wire [4:0]  dtc_lookup_size,
  input  wire [39:0] dtc_lookup_base,
  output wire        dtc_result_load,
  output wire        dtc_purge_start,
  output wire        dtc_clear,
  output wire [5:0]  dtc_clear_index,
  input  wire        dtc_write_pending,
  input  wire        dtc_update_busy,

  // translation cache
  output wire        tc_lookup_read,
  output wire        tc_purge_read,
  output wire        tc_purge_write,
  output wire [47:3] tc_address,
  input  wire [47:3] tc_compare_address,
  input  wire        tc_lookup_hit,
  input  wire [10:0] tc_lookup_intid,
  input  wire [5:0]  tc_lookup_collection,
  input  wire        tc_lookup_bad,
  output wire        tc_sweep_start,
  input  wire        tc_sweep_busy,
  output wire        tc_clear,
  output wire [7:0]  tc_clear_index,
  input  wire        tc_write_pending,

  // collection table
  output wire [5:0]  collection_index,
  input  wire        collection_valid,
  input  wire [4:0]  collection_core
);

  localparam KIND_INV_EVENT = 2'd0;
  localparam KIND_INV_DEVICE = 2'd1;
  localparam KIND_INV_ALL = 2'd2;

  localparam COMMAND_IDLE = 4'd0;
  localparam COMMAND_ENTER = 4'd1;
  localparam COMMAND_DRAIN = 4'd2;
  localparam COMMAND_EVENT_READ = 4'd3;
  localparam COMMAND_EVENT_RESULT = 4'd4;
  localparam COMMAND_EVENT_WALK = 4'd5;
  localparam COMMAND_DEVICE = 4'd6;
  localparam COMMAND_ALL = 4'd7;
  localparam COMMAND_WAIT = 4'd8;
  localparam COMMAND_FLUSH = 4'd9;
  localparam COMMAND_EVENT_SWEEP = 4'd10;

  reg        rst_local;

  reg        sweep_active;
  reg        sweep_init;
  reg [7:0]  sweep_index;

  reg [3:0]  command_state;
  reg [1:0]  snapshot_age;

  reg        read_valid;
  reg [5:0]  read_tag;
  reg [15:0] read_event;
  reg        device_valid;
  reg [5:0]  device_tag;
  reg [15:0] device_event;
  reg        translation_valid;
  reg [5:0]  translation_tag;
  reg        translation_dt_miss;
  reg        translation_drop;
  reg        resolve_stage_valid;
  reg [5:0]  resolve_stage_tag;
  reg        resolve_stage_dt_miss;
  reg        resolve_stage_drop;
  reg [47:3] resolve_stage_address;
  reg [3:0]  replay_bubble;

  wire        bank_open;
  wire        queue_open;
  wire        drained;
  wire        command_begin;
  wire        command_read_failed;
  wire        sweep_begin;
  wire        dt_fill_accept;
  wire        tc_fill_accept;
  wire        tc_fill_wait;
  wire        replay_skip;
  wire        go;
  wire        command_read;
  wire        command_hold;
  wire [39:0] ite_base_sum;
  wire [47:3] ite_address;
  wire [15:0] beyond_size;
  wire        range_ok;
  wire        resolve_hit;
  wire        slot_free;
  wire        collection_enter;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // clear sweep: after reset it also clears the pending banks, for INV_ALL both caches, and for an INV_EVENT
  // whose read failed only the translation cache
  always @(posedge clk) begin
    if (rst_local) begin
      sweep_active <= 1'b1;
      sweep_init <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
        sweep_init <= 1'b0;
      end
    end
  end

  assign dtc_clear = sweep_active & (sweep_index[7:6] == 2'd0) & (command_state != COMMAND_EVENT_SWEEP);
  assign dtc_clear_index = sweep_index[5:0];
  assign tc_clear = sweep_active;
  assign tc_clear_index = sweep_index;
  assign init_active = sweep_init;
  assign init_index = sweep_index[6:0];
  assign init_busy = sweep_init;
  assign accept_enable = ~sweep_init;

  // command sequence
  assign drained = ~read_valid & ~device_valid & ~dtc_update_busy & ~tc_write_pending & ~sweep_active;
  assign command_begin = (command_state == COMMAND_DRAIN) & drained;

  // a failed read gives no ITE address, and a way of a shared ITE records the device of its last fill, so
  // every translation way is cleared
  assign command_read_failed = (command_state == COMMAND_EVENT_WALK) & cmd_read_done & cmd_read_error;
  assign sweep_begin = (command_begin & (cmd_kind == KIND_INV_ALL)) | command_read_failed;

  always @(posedge clk) begin
    if (rst_local) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (cmd_valid) begin
            command_state <= COMMAND_ENTER;
          end
        end
        COMMAND_ENTER: begin
          command_state <= COMMAND_DRAIN;
        end
        COMMAND_DRAIN: begin
          if (drained) begin
            case (cmd_kind)
              KIND_INV_EVENT: command_state <= COMMAND_EVENT_READ;
              KIND_INV_DEVICE: command_state <= COMMAND_DEVICE;
              KIND_INV_ALL: command_state <= COMMAND_ALL;
              default: command_state <= COMMAND_WAIT;
            endcase
          end
        end
        COMMAND_EVENT_READ: begin
          command_state <= COMMAND_EVENT_RESULT;
        end
        COMMAND_EVENT_RESULT: begin
          if (dtc_lookup_hit) begin
            command_state <= COMMAND_FLUSH;
          end else begin
            command_state <= COMMAND_EVENT_WALK;
          end
        end
        COMMAND_EVENT_WALK: begin
          if (cmd_read_done & cmd_read_ok) begin
            command_state <= COMMAND_EVENT_RESULT;
          end else if (command_read_failed) begin
            command_state <= COMMAND_EVENT_SWEEP;
          end else if (cmd_read_done) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_EVENT_SWEEP: begin
          if (~sweep_active) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_DEVICE: begin
          if (~tc_sweep_busy & ~dtc_update_busy) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_ALL: begin
          if (~sweep_active) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_FLUSH: begin
          if (~tc_write_pending) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (wait_empty & (snapshot_age == 2'd3)) begin
            command_state <= COMMAND_IDLE;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  // the tracker mask is read only after it has had time to settle
  always @(posedge clk) begin
    if (rst_local | snapshot) begin
      snapshot_age <= 2'd0;
    end else if (snapshot_age != 2'd3) begin
      snapshot_age <= snapshot_age + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_local) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (command_state == COMMAND_WAIT) & wait_empty & (snapshot_age == 2'd3);
    end
  end

  assign snapshot = (command_state == COMMAND_ENTER);
  assign snapshot_kind = cmd_kind;
  assign snapshot_device = cmd_device;
  assign snapshot_event = cmd_event;

  assign dtc_purge_start = command_begin & (cmd_kind == KIND_INV_DEVICE);
  assign tc_sweep_start = command_begin & (cmd_kind == KIND_INV_DEVICE);

  assign cmd_read = (command_state == COMMAND_EVENT_RESULT) & ~dtc_lookup_hit;
  assign cmd_read_device = cmd_device;

  // the entry read from memory stands in for the cache result, so the purge takes the lookup path
  assign dtc_result_load = (command_state == COMMAND_EVENT_WALK) & cmd_read_done & cmd_read_ok;

  // port slots: commands, then fills, then a replay bubble, then the queue
  assign bank_open = &bank_room;
  assign queue_open = ((command_state == COMMAND_IDLE) | (command_state == COMMAND_WAIT)) & ~sweep_active;

  // a device-table fill reads at the coming edge and writes two edges later, and a message may read between
  assign dt_fill_accept = dt_fill_valid & queue_open & ~dtc_update_busy;
  // a translation fill reads at the coming edge and writes two edges later, which are the read slots of a
  // message in the device stage that hit and of a message read from the queue in this cycle. the queue is
  // held only while a fill waits for the device stage, since the wait for the previous fill's write ends alone.
  assign tc_fill_accept = tc_fill_valid & queue_open & ~tc_write_pending & ~tc_lookup_read;
  assign tc_fill_wait = tc_fill_valid & queue_open & ~tc_write_pending & tc_lookup_read;

  assign dt_fill_ready = dt_fill_accept;
  assign tc_fill_ready = tc_fill_accept;

  assign replay_skip = replay_valid & ~replay_accept & ~|replay_bubble;

  assign go = head_valid & ctrl_enable & alloc_ready & bank_open & queue_open & ~dt_fill_accept & ~dtc_write_pending & ~tc_fill_accept & ~tc_fill_wait & ~replay_skip;

  assign head_pop = go;
  assign alloc = go;
  assign alloc_device = head_device;
  assign alloc_event = head_event;

  // a skipped read reaches the collection stage four cycles later
  always @(posedge clk) begin
    if (rst_local) begin
      replay_bubble <= 4'd0;
    end else begin
      replay_bubble <= {replay_bubble[2:0], replay_skip};
    end
  end

  // edge 3, device-table read
  assign command_read = command_begin & (cmd_kind == KIND_INV_EVENT);
  assign command_hold = (command_state == COMMAND_EVENT_RESULT) | (command_state == COMMAND_EVENT_WALK);
  assign dtc_lookup_read = go | command_read;
  assign dtc_lookup_device = (command_state == COMMAND_DRAIN) ? cmd_device : head_device;

  always @(posedge clk) begin
    if (rst_local) begin
      read_valid <= 1'b0;
      device_valid <= 1'b0;
      translation_valid <= 1'b0;
      resolve_stage_valid <= 1'b0;
    end else begin
      read_valid <= go;
      device_valid <= read_valid;
      translation_valid <= device_valid;
      resolve_stage_valid <= translation_valid;
    end
  end

  always @(posedge clk) begin
    read_tag <= alloc_tag;
    read_event <= command_read ? cmd_event : head_event;
    device_tag <= read_tag;
  end

  // an INV_EVENT command keeps its event here while it forms the translation address
  always @(posedge clk) begin
    if (~command_hold) begin
      device_event <= read_event;
    end
  end

  // edge 5, translation address and translation-cache read
  its_prefix_adder #(
    .WIDTH  (40),
    .LEVELS (6)
  ) u_ite_adder (
    .augend (dtc_lookup_base),
    .addend ({29'd0, device_event[15:5]}),
    .sum    (ite_base_sum)
  );

  assign ite_address = {ite_base_sum, device_event[4:0]};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gen_range
      assign beyond_size[bit_index] = device_event[bit_index] & (dtc_lookup_size <= bit_index);
    end
  endgenerate

  assign range_ok = ~|beyond_size;

  assign tc_lookup_read = device_valid & dtc_lookup_hit;
  assign tc_purge_read = (command_state == COMMAND_EVENT_RESULT) & dtc_lookup_hit;
  // the range only qualifies the write, so it stays off the macro enable
  assign tc_purge_write = range_ok;
  assign tc_address = ite_address;

  always @(posedge clk) begin
    translation_tag <= device_tag;
    translation_dt_miss <= ~dtc_lookup_hit;
    translation_drop <= dtc_lookup_hit & ~range_ok;
  end

  // edge 6, translation-cache compare registered in its_tc
  always @(posedge clk) begin
    resolve_stage_tag <= translation_tag;
    resolve_stage_dt_miss <= translation_dt_miss;
    resolve_stage_drop <= translation_drop;
    resolve_stage_address <= tc_compare_address;
  end

  assign resolve_hit = resolve_stage_valid & ~resolve_stage_dt_miss & ~resolve_stage_drop & tc_lookup_hit;

  assign resolve_valid = resolve_stage_valid;
  assign resolve_tag = resolve_stage_tag;
  assign resolve_kind = resolve_stage_dt_miss ? 2'd1 : (resolve_stage_drop ? 2'd3 : (tc_lookup_hit ? 2'd0 : 2'd2));
  assign resolve_ite_address = resolve_stage_address;

  // edge 7, collection lookup into the bank input register
  assign slot_free = ~resolve_hit & ~(resolve_stage_valid & resolve_stage_drop);
  assign replay_accept = replay_valid & slot_free & bank_open;
  assign collection_enter = resolve_hit | replay_accept;
  assign collection_index = resolve_hit ? tc_lookup_collection : replay_collection;

  always @(posedge clk) begin
    if (rst_local) begin
      set_valid <= 1'b0;
      drop7_valid <= 1'b0;
      error_inc_lookup <= 1'b0;
      dt_miss_inc <= 1'b0;
      tc_miss_inc <= 1'b0;
      error_inc_parity <= 1'b0;
    end else begin
      set_valid <= collection_enter & collection_valid;
      drop7_valid <= collection_enter & ~collection_valid;
      error_inc_lookup <= (collection_enter & ~collection_valid) | (resolve_stage_valid & resolve_stage_drop);
      dt_miss_inc <= resolve_stage_valid & resolve_stage_dt_miss;
      tc_miss_inc <= resolve_stage_valid & ~resolve_stage_dt_miss & ~resolve_stage_drop & ~tc_lookup_hit;
      error_inc_parity <= resolve_stage_valid & ~resolve_stage_dt_miss & ~resolve_stage_drop & ~tc_lookup_hit & tc_lookup_bad;
    end
  end

  always @(posedge clk) begin
    set_core <= collection_core;
    set_intid <= resolve_hit ? tc_lookup_intid : replay_intid;
    set_tag <= resolve_hit ? resolve_stage_tag : replay_tag;
  end

  assign drop7_tag = set_tag;

endmodule
