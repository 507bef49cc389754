module its_tracker #(
  parameter TRACKER_DEPTH = 32
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,

  output reg                         alloc_ready,
  output reg  [5:0]                  alloc_tag,
  input  wire                        alloc,
  input  wire [15:0]                 alloc_device,
  input  wire [15:0]                 alloc_event,

  input  wire                        resolve_valid,
  input  wire [5:0]                  resolve_tag,
  input  wire [1:0]                  resolve_kind,
  input  wire [47:3]                 resolve_ite_address,
  input  wire                        drop7_valid,
  input  wire [5:0]                  drop7_tag,

  output reg                         replay_valid,
  output reg  [5:0]                  replay_tag,
  output reg  [10:0]                 replay_intid,
  output reg  [5:0]                  replay_collection,
  input  wire                        replay_accept,

  input  wire [7:0]                  land_valid,
  input  wire [47:0]                 land_tag,

  input  wire                        snapshot,
  input  wire [1:0]                  snapshot_kind,
  input  wire [15:0]                 snapshot_device,
  input  wire [15:0]                 snapshot_event,
  output reg                         wait_empty,

  output reg                         park_valid,
  output reg  [15:0]                 park_device,
  output reg  [5:0]                  park_tag,
  output reg  [1:0]                  park_kind,
  input  wire                        miss_read,

  output wire [TRACKER_DEPTH*16-1:0] entry_device,
  output wire [TRACKER_DEPTH*16-1:0] entry_event,
  output wire [TRACKER_DEPTH*45-1:0] entry_address,
  output wire [TRACKER_DEPTH*11-1:0] entry_intid,
  output wire [TRACKER_DEPTH*6-1:0]  entry_collection,
  output wire [TRACKER_DEPTH-1:0]    entry_stale,

  input  wire [TRACKER_DEPTH-1:0]    walk_dt_write,
  input  wire [4:0]                  walk_dt_size,
  input  wire [39:0]                 walk_dt_base,
  input  wire [TRACKER_DEPTH-1:0]    walk_ite_write,
  input  wire [10:0]                 walk_ite_intid,
  input  wire [5:0]                  walk_ite_collection,
  input  wire [TRACKER_DEPTH-1:0]    walk_address_write,
  input  wire [47:3]                 walk_address,
  input  wire                        walk_result_valid,
  input  wire [5:0]                  walk_result_tag,
  input  wire                        walk_result_ok,
  input  wire                        fill_result_valid,
  input  wire [5:0]                  fill_result_tag
);

  localparam DEPTH = TRACKER_DEPTH;
  localparam [6:0] MISS_SLOTS = 7'd32;

  localparam [1:0] RESOLVE_HIT = 2'd0;
  localparam [1:0] RESOLVE_DT_MISS = 2'd1;
  localparam [1:0] RESOLVE_TC_MISS = 2'd2;
  localparam [1:0] RESOLVE_DROP = 2'd3;

  localparam [1:0] SNAPSHOT_EVENT = 2'd0;
  localparam [1:0] SNAPSHOT_DEVICE = 2'd1;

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

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // entry flags
  reg [DEPTH-1:0] busy;
  reg [DEPTH-1:0] result;
  reg [DEPTH-1:0] stale;
  reg [DEPTH-1:0] wait_mask;
  reg [DEPTH-1:0] alloc_onehot;

  // resolve, drop and landing are registered here, because they arrive late from the compares and from the banks
  reg        resolve_q;
  reg [5:0]  resolve_tag_q;
  reg [1:0]  resolve_kind_q;
  reg [47:3] resolve_address_q;
  reg [7:0]  land_valid_q;
  reg [47:0] land_tag_q;

  always @(posedge clk) begin
    if (rst_q) begin
      resolve_q <= 1'b0;
      land_valid_q <= 8'd0;
    end else begin
      resolve_q <= resolve_valid;
      land_valid_q <= land_valid;
    end
    resolve_tag_q <= resolve_tag;
    resolve_kind_q <= resolve_kind;
    resolve_address_q <= resolve_ite_address;
    land_tag_q <= land_tag;
  end

  wire [DEPTH-1:0] resolve_onehot = {DEPTH{resolve_q}} & decode(resolve_tag_q);
  wire             resolve_park = resolve_q & ((resolve_kind_q == RESOLVE_DT_MISS) | (resolve_kind_q == RESOLVE_TC_MISS));
  wire             resolve_release = resolve_q & ((resolve_kind_q == RESOLVE_HIT) | (resolve_kind_q == RESOLVE_DROP));
  wire [DEPTH-1:0] resolve_drop_mask = {DEPTH{resolve_kind_q == RESOLVE_DROP}} & resolve_onehot;
  wire [DEPTH-1:0] resolve_address_mask = {DEPTH{resolve_kind_q == RESOLVE_TC_MISS}} & resolve_onehot;

  // frees
  reg [DEPTH-1:0] land_mask;
  integer bank;

  always @(*) begin
    land_mask = {DEPTH{1'b0}};
    for (bank = 0; bank < 8; bank = bank + 1)
      land_mask = land_mask | ({DEPTH{land_valid_q[bank]}} & decode(land_tag_q[bank*6 +: 6]));
  end

  wire [DEPTH-1:0] drop7_mask = {DEPTH{drop7_valid}} & decode(drop7_tag);
  wire [DEPTH-1:0] walk_result_mask = {DEPTH{walk_result_valid}} & decode(walk_result_tag);
  wire [DEPTH-1:0] walk_fail_mask = {DEPTH{~walk_result_ok}} & walk_result_mask;
  wire [DEPTH-1:0] fill_result_mask = {DEPTH{fill_result_valid}} & decode(fill_result_tag);
  wire [DEPTH-1:0] walk_done_mask = ({DEPTH{walk_result_ok}} & walk_result_mask) | fill_result_mask;
  wire [DEPTH-1:0] free_mask = land_mask | drop7_mask | resolve_drop_mask | walk_fail_mask;
  wire [DEPTH-1:0] alloc_mask = {DEPTH{alloc}} & alloc_onehot;

  // next free entry
  // Both candidates are formed from registers, so the late alloc pulse only selects between them.
  wire [DEPTH-1:0] first_free = lowest(~busy);
  wire [DEPTH-1:0] second_free = lowest(~busy & ~alloc_onehot);

  // miss-buffer reservations: taken at alloc, released by a hit, a drop or the walker's read of the slot
  reg  [6:0] reservations;
  wire [6:0] reservations_kept = reservations - {6'd0, resolve_release} - {6'd0, miss_read};
  wire       room_after_alloc = (reservations_kept + 7'd1) < MISS_SLOTS;
  wire       room_without_alloc = reservations_kept < MISS_SLOTS;

  always @(posedge clk) begin
    if (rst_q) begin
      reservations <= 7'd0;
      alloc_ready <= 1'b0;
      alloc_onehot <= {DEPTH{1'b0}};
      alloc_tag <= 6'd0;
    end else if (alloc) begin
      reservations <= reservations_kept + 7'd1;
      alloc_ready <= (second_free != {DEPTH{1'b0}}) & room_after_alloc;
      alloc_onehot <= second_free;
      alloc_tag <= encode(second_free);
    end else begin
      reservations <= reservations_kept;
      alloc_ready <= (first_free != {DEPTH{1'b0}}) & room_without_alloc;
      alloc_onehot <= first_free;
      alloc_tag <= encode(first_free);
    end
  end

  // command snapshot
  wire [DEPTH-1:0] device_equal;
  wire [DEPTH-1:0] event_equal;
  wire [DEPTH-1:0] snapshot_match;
  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_snapshot
      assign device_equal[e] = (entry_device[e*16 +: 16] == snapshot_device);
      assign event_equal[e] = (entry_event[e*16 +: 16] == snapshot_event);
      assign snapshot_match[e] = busy[e] & ((snapshot_kind == SNAPSHOT_EVENT) ? (device_equal[e] & event_equal[e]) :
                                            (snapshot_kind == SNAPSHOT_DEVICE) ? device_equal[e] : 1'b1);
    end
  endgenerate

  wire [DEPTH-1:0] snapshot_mask = {DEPTH{snapshot}} & snapshot_match;

  // replay offer
  reg  [DEPTH-1:0] offer_onehot;
  wire [DEPTH-1:0] offer_taken = {DEPTH{replay_valid & replay_accept}} & offer_onehot;
  wire [DEPTH-1:0] offer_candidates = result & ~({DEPTH{replay_valid}} & offer_onehot);
  wire [DEPTH-1:0] offer_pick = lowest(offer_candidates);
  wire             offer_load = ~replay_valid | replay_accept;
  reg  [10:0]      offer_intid;
  reg  [5:0]       offer_collection;
  integer entry;

  always @(*) begin
    offer_intid = 11'd0;
    offer_collection = 6'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      offer_intid = offer_intid | ({11{offer_pick[entry]}} & entry_intid[entry*11 +: 11]);
      offer_collection = offer_collection | ({6{offer_pick[entry]}} & entry_collection[entry*6 +: 6]);
    end
  end

  always @(posedge clk) begin
    if (rst_q) begin
      replay_valid <= 1'b0;
      offer_onehot <= {DEPTH{1'b0}};
    end else if (offer_load) begin
      replay_valid <= (offer_candidates != {DEPTH{1'b0}});
      offer_onehot <= offer_pick;
    end
    if (offer_load) begin
      replay_tag <= encode(offer_pick);
      replay_intid <= offer_intid;
      replay_collection <= offer_collection;
    end
  end

  // entry flags
  always @(posedge clk) begin
    if (rst_q) begin
      busy <= {DEPTH{1'b0}};
      result <= {DEPTH{1'b0}};
      stale <= {DEPTH{1'b0}};
      wait_mask <= {DEPTH{1'b0}};
      wait_empty <= 1'b1;
    end else begin
      busy <= (busy | alloc_mask) & ~free_mask;
      result <= (result | walk_done_mask) & ~offer_taken;
      stale <= (stale & ~alloc_mask) | snapshot_mask;
      wait_mask <= (snapshot ? snapshot_mask : wait_mask) & ~free_mask;
      wait_empty <= (wait_mask == {DEPTH{1'b0}});
    end
  end

  assign entry_stale = stale;

  // park into the miss buffer
  reg [15:0] resolve_device;

  always @(*) begin
    resolve_device = 16'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1)
      resolve_device = resolve_device | ({16{resolve_onehot[entry]}} & entry_device[entry*16 +: 16]);
  end

  always @(posedge clk) begin
    if (rst_q)
      park_valid <= 1'b0;
    else
      park_valid <= resolve_park;
    park_device <= resolve_device;
    park_tag <= resolve_tag_q;
    park_kind <= resolve_kind_q;
  end

  // entry storage, one clock gate for each group of fields that is written together
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire message_clock;
      wire address_clock;
      wire result_clock;
      wire address_write = resolve_address_mask[e] | walk_dt_write[e] | walk_address_write[e];
      reg [15:0] device;
      reg [15:0] event_id;
      reg [44:0] address;
      reg [10:0] intid;
      reg [5:0]  collection;

      its_clock_gate u_message_gate (
        .clk         (clk),
        .enable      (alloc_mask[e]),
        .test_enable (scan_en),
        .gated_clk   (message_clock)
      );

      its_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_write),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
      );

      its_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (walk_ite_write[e]),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
      );

      always @(posedge message_clock) begin
        device <= alloc_device;
        event_id <= alloc_event;
      end

      always @(posedge address_clock) begin
        if (walk_dt_write[e])
          address <= {walk_dt_size, walk_dt_base};
        else if (walk_address_write[e])
          address <= walk_address;
        else
          address <= resolve_address_q;
      end

      always @(posedge result_clock) begin
        intid <= walk_ite_intid;
        collection <= walk_ite_collection;
      end

      assign entry_device[e*16 +: 16] = device;
      assign entry_event[e*16 +: 16] = event_id;
      assign entry_address[e*45 +: 45] = address;
      assign entry_intid[e*11 +: 11] = intid;
      assign entry_collection[e*6 +: 6] = collection;
    end
  endgenerate

endmodule
