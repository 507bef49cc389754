module its_tc (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // lookup and event invalidation, address valid in the read cycle
  input  wire        lookup_read,
  input  wire        purge_read,
  input  wire        purge_write,
  input  wire [47:3] address,
  output wire [47:3] compare_address,
  output reg         lookup_hit,
  output reg  [10:0] lookup_intid,
  output reg  [5:0]  lookup_collection,
  output reg         lookup_bad,

  // fill, a read of the set and a write of one way two cycles later
  input  wire        fill_start,
  input  wire [47:3] fill_address,
  input  wire [10:0] fill_intid,
  input  wire [5:0]  fill_collection,
  input  wire [7:0]  fill_device_low,

  // device sweep over every set
  input  wire        sweep_start,
  input  wire [7:0]  sweep_device_low,
  output wire        sweep_busy,

  // clear sweep
  input  wire        clear,
  input  wire [7:0]  clear_index,

  output wire        write_pending
);

  reg        rst_local;
  reg [47:3] operation_address;
  reg        half;
  reg        fill_compare;
  reg        purge_compare;
  reg        fill_write;
  reg        update_valid;
  reg [3:0]  update_way;
  reg [3:0]  update_bad;
  reg [7:0]  update_set;
  reg        update_half;
  reg [47:12] fill_tag_held;
  reg [10:0] fill_intid_held;
  reg [5:0]  fill_collection_held;
  reg [7:0]  fill_device_held;
  reg [1:0]  victim;
  reg        sweep_active;
  reg [8:0]  sweep_read_index;
  reg        sweep_read_valid;
  reg [7:0]  sweep_check_index;
  reg [7:0]  sweep_match;
  reg [7:0]  sweep_write_index;

  wire         message_read;
  wire [8:0]   message_set;
  wire [8:0]   fill_set;
  wire [7:0]   operation_set;
  wire         write_back;
  wire         sweep_read;
  wire         sweep_writing;
  wire [7:0]   sweep_address;
  wire [7:0]   macro_address;
  wire [63:0]  macro_write_data;
  wire [7:0]   macro_enable;
  wire [7:0]   macro_write;
  wire [7:0]   update_write;
  wire [7:0]   sweep_write;
  wire [7:0]   write_valid;
  wire [7:0]   write_parity;
  wire [511:0] read_data;
  wire [7:0]   macro_bad;
  wire [7:0]   macro_match;
  wire [7:0]   selected_match;
  wire [87:0]  macro_intid;
  wire [47:0]  macro_collection;
  wire [3:0]   way_valid;
  wire [3:0]   way_match;
  wire [3:0]   way_bad;
  wire [7:0]   device_match;
  wire [3:0]   leading_match;
  wire [3:0]   leading_bad;
  wire [3:0]   leading_invalid;
  wire [3:0]   victim_way;
  wire [3:0]   chosen_way;
  wire         any_match;
  wire         any_bad;
  wire         any_invalid;
  wire [10:0]  hit_intid;
  wire [5:0]   hit_collection;
  wire         fill_parity;
  wire [63:0]  fill_way;
  wire         fill_gated_clk;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // set index hash
  assign message_set = address[11:3] ^ address[20:12];
  assign fill_set = fill_address[11:3] ^ fill_address[20:12];
  assign operation_set = operation_address[10:3] ^ operation_address[19:12];
  assign message_read = lookup_read | purge_read;

  // port arbitration, the lookup control never overlaps these
  assign write_back = update_valid;
  assign sweep_writing = |sweep_match;
  assign sweep_read = sweep_active & ~sweep_writing & ~sweep_read_index[8];
  assign sweep_address = sweep_writing ? sweep_write_index : sweep_read_index[7:0];
  // one-hot select, so the sum from the translation address passes a single gate level
  assign macro_address = ({8{message_read}} & message_set[7:0]) | ({8{fill_start}} & fill_set[7:0]) | ({8{write_back}} & update_set) | ({8{sweep_active}} & sweep_address) | ({8{clear}} & clear_index);
  assign macro_write_data = fill_write ? fill_way : 64'd0;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_macro
      assign macro_enable[index] = clear | sweep_read | macro_write[index] | (message_read & (message_set[8] == index[0])) | (fill_start & (fill_set[8] == index[0]));
      assign macro_write[index] = clear | sweep_write[index] | update_write[index];
      assign write_valid[index] = macro_write_data[0] & update_way[index / 2];
      assign write_parity[index] = macro_write_data[63] ^ (fill_write & ~update_way[index / 2]);

      its_sram_tc u_macro (
        .clk        (clk),
        .enable     (macro_enable[index]),
        .write      (macro_write[index]),
        .address    (macro_address),
        .write_data ({write_parity[index], macro_write_data[62:1], write_valid[index]}),
        .read_data  (read_data[64 * index +: 64])
      );
    end
  endgenerate

  // operation registers
  always @(posedge clk) begin
    if (fill_start) begin
      operation_address <= fill_address;
      half <= fill_set[8];
    end else if (message_read) begin
      operation_address <= address;
      half <= message_set[8];
    end
  end

  always @(posedge clk) begin
    if (rst_local) begin
      fill_compare <= 1'b0;
      purge_compare <= 1'b0;
      fill_write <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      fill_compare <= fill_start;
      purge_compare <= purge_read & purge_write & ~fill_start;
      fill_write <= fill_compare;
      update_valid <= fill_compare | purge_compare;
    end
  end

  its_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_start),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always @(posedge fill_gated_clk) begin
    fill_intid_held <= fill_intid;
    fill_collection_held <= fill_collection;
    fill_device_held <= fill_device_low;
    fill_tag_held <= fill_address[47:12];
  end

  // way compare, kept shallow because the eight macros converge here. every macro is compared and the
  // half bit only qualifies the eight match bits, so it does not fan out to the data.
  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_compare
      assign macro_bad[index] = ^read_data[64 * index +: 64];
      assign macro_match[index] = ~macro_bad[index] & read_data[64 * index] & (read_data[64 * index + 1 +: 36] == operation_address[47:12]);
      assign selected_match[index] = macro_match[index] & (half == index[0]);
      assign macro_intid[11 * index +: 11] = {11{selected_match[index]}} & read_data[64 * index + 37 +: 11];
      assign macro_collection[6 * index +: 6] = {6{selected_match[index]}} & read_data[64 * index + 48 +: 6];
    end
    for (index = 0; index < 4; index = index + 1) begin : gen_way
      assign way_valid[index] = half ? read_data[64 * (2 * index + 1)] : read_data[64 * (2 * index)];
      assign way_match[index] = selected_match[2 * index] | selected_match[2 * index + 1];
      assign way_bad[index] = half ? macro_bad[2 * index + 1] : macro_bad[2 * index];
    end
  endgenerate

  assign hit_intid = macro_intid[0 +: 11] | macro_intid[11 +: 11] | macro_intid[22 +: 11] | macro_intid[33 +: 11] | macro_intid[44 +: 11] | macro_intid[55 +: 11] | macro_intid[66 +: 11] | macro_intid[77 +: 11];
  assign hit_collection = macro_collection[0 +: 6] | macro_collection[6 +: 6] | macro_collection[12 +: 6] | macro_collection[18 +: 6] | macro_collection[24 +: 6] | macro_collection[30 +: 6] | macro_collection[36 +: 6] | macro_collection[42 +: 6];

  always @(posedge clk) begin
    lookup_hit <= |selected_match;
    lookup_intid <= hit_intid;
    lookup_collection <= hit_collection;
    lookup_bad <= |way_bad;
  end

  assign compare_address = operation_address;

  // fill way choice: the matching way, else a bad way, else an invalid way, else round robin
  assign any_match = |way_match;
  assign any_bad = |way_bad;
  assign any_invalid = ~&way_valid;

  assign leading_match[0] = way_match[0];
  assign leading_match[1] = way_match[1] & ~way_match[0];
  assign leading_match[2] = way_match[2] & ~|way_match[1:0];
  assign leading_match[3] = way_match[3] & ~|way_match[2:0];

  assign leading_bad[0] = way_bad[0];
  assign leading_bad[1] = way_bad[1] & ~way_bad[0];
  assign leading_bad[2] = way_bad[2] & ~|way_bad[1:0];
  assign leading_bad[3] = way_bad[3] & ~|way_bad[2:0];

  assign leading_invalid[0] = ~way_valid[0];
  assign leading_invalid[1] = ~way_valid[1] & way_valid[0];
  assign leading_invalid[2] = ~way_valid[2] & &way_valid[1:0];
  assign leading_invalid[3] = ~way_valid[3] & &way_valid[2:0];

  assign victim_way = 4'b0001 << victim;

  assign chosen_way = any_match ? leading_match : (any_bad ? leading_bad : (any_invalid ? leading_invalid : victim_way));

  assign fill_parity = ^{fill_device_held, fill_collection_held, fill_intid_held, fill_tag_held, 1'b1};
  assign fill_way = {fill_parity, 1'b0, fill_device_held, fill_collection_held, fill_intid_held, fill_tag_held, 1'b1};

  // a fill writes its chosen way, an event invalidation every matching way, and both write every other bad
  // way as invalid. the choice is registered and written one cycle later, so no macro output reaches a macro
  // input in one cycle. a message may read in the cycle between, so the update keeps its own set.
  always @(posedge clk) begin
    update_way <= fill_compare ? chosen_way : way_match;
    update_bad <= way_bad;
    update_set <= operation_set;
    update_half <= half;
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_update
      assign update_write[2 * index] = update_valid & (update_way[index] | update_bad[index]) & ~update_half;
      assign update_write[2 * index + 1] = update_valid & (update_way[index] | update_bad[index]) & update_half;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_local) begin
      victim <= 2'd0;
    end else if (fill_compare & ~any_match & ~any_bad & ~any_invalid) begin
      victim <= victim + 2'd1;
    end
  end

  // device sweep: a row of all eight macros is read, checked in the next cycle and its matching and bad ways
  // are cleared in the cycle after, which holds the reads for one cycle
  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_sweep
      assign device_match[index] = read_data[64 * index] & (read_data[64 * index + 54 +: 8] == sweep_device_low);
    end
  endgenerate

  assign sweep_write = sweep_match;

  always @(posedge clk) begin
    if (rst_local) begin
      sweep_active <= 1'b0;
      sweep_read_index <= 9'd0;
      sweep_read_valid <= 1'b0;
      sweep_match <= 8'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_read_index <= 9'd0;
      sweep_read_valid <= 1'b0;
      sweep_match <= 8'd0;
    end else if (sweep_active) begin
      if (sweep_read) begin
        sweep_read_index <= sweep_read_index + 9'd1;
      end
      sweep_read_valid <= sweep_read;
      sweep_match <= sweep_read_valid ? (device_match | macro_bad) : 8'd0;
      if (sweep_read_index[8] & ~sweep_read_valid & ~sweep_writing) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sweep_read) begin
      sweep_check_index <= sweep_read_index[7:0];
    end
    sweep_write_index <= sweep_check_index;
  end

  assign sweep_busy = sweep_active;
  assign write_pending = fill_compare | purge_compare | update_valid;

endmodule
