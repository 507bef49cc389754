module its_dtc (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // lookup, result registered one cycle after the macro read
  input  wire        lookup_read,
  input  wire [15:0] lookup_device,
  output reg         lookup_hit,
  output reg  [4:0]  lookup_size,
  output reg  [39:0] lookup_base,

  // a device-table entry read from memory for a command, taken as a hit
  input  wire        result_load,
  input  wire [4:0]  result_size,
  input  wire [39:0] result_base,

  // fill, a read of the set and a write of the set two cycles later
  input  wire        fill_start,
  input  wire [15:0] fill_device,
  input  wire [4:0]  fill_size,
  input  wire [39:0] fill_base,

  // device invalidation, the same read and write as a fill
  input  wire        purge_start,
  input  wire [15:0] purge_device,

  // clear sweep
  input  wire        clear,
  input  wire [5:0]  clear_index,

  output wire        write_pending,
  output wire        update_busy
);

  reg        rst_local;
  reg [15:0] operation_device;
  reg        fill_compare;
  reg        purge_compare;
  reg        update_write;
  reg [5:0]  update_address;
  reg [255:0] update_set;
  reg [4:0]  fill_size_held;
  reg [39:0] fill_base_held;
  reg [1:0]  victim;

  wire         write_back;
  wire         read_any;
  wire         macro_enable;
  wire         macro_write;
  wire [5:0]   macro_address;
  wire [5:0]   read_address;
  wire [15:0]  read_device;
  wire [255:0] macro_write_data;
  wire [255:0] read_data;
  wire [255:0] merged_set;
  wire [3:0]   way_valid;
  wire [3:0]   way_match;
  wire [3:0]   leading_match;
  wire [3:0]   leading_invalid;
  wire [3:0]   victim_way;
  wire [3:0]   chosen_way;
  wire         any_match;
  wire         any_invalid;
  wire [63:0]  fill_way;
  wire         fill_gated_clk;
  wire         update_gated_clk;
  wire [4:0]   hit_size;
  wire [39:0]  hit_base;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // port arbitration, the lookup control never overlaps these
  assign write_back = update_write;
  assign read_any = lookup_read | fill_start | purge_start;
  assign macro_enable = clear | write_back | read_any;
  assign macro_write = clear | write_back;

  assign read_device = fill_start ? fill_device : (purge_start ? purge_device : lookup_device);
  assign read_address = read_device[5:0];
  assign macro_address = clear ? clear_index : (write_back ? update_address : read_address);
  assign macro_write_data = clear ? 256'd0 : update_set;

  its_sram_dt u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // operation registers
  always @(posedge clk) begin
    if (read_any) begin
      operation_device <= read_device;
    end
  end

  always @(posedge clk) begin
    if (rst_local) begin
      fill_compare <= 1'b0;
      purge_compare <= 1'b0;
      update_write <= 1'b0;
    end else begin
      fill_compare <= fill_start;
      purge_compare <= purge_start & ~fill_start;
      update_write <= fill_compare | purge_compare;
    end
  end

  its_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_start),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always @(posedge fill_gated_clk) begin
    fill_size_held <= fill_size;
    fill_base_held <= fill_base;
  end

  // way compare
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_way
      assign way_valid[index] = read_data[64 * index + 63];
      assign way_match[index] = way_valid[index] & (read_data[64 * index + 48 +: 10] == operation_device[15:6]);
    end
  endgenerate

  assign any_match = |way_match;
  assign any_invalid = ~&way_valid;

  assign leading_match[0] = way_match[0];
  assign leading_match[1] = way_match[1] & ~way_match[0];
  assign leading_match[2] = way_match[2] & ~|way_match[1:0];
  assign leading_match[3] = way_match[3] & ~|way_match[2:0];

  assign leading_invalid[0] = ~way_valid[0];
  assign leading_invalid[1] = ~way_valid[1] & way_valid[0];
  assign leading_invalid[2] = ~way_valid[2] & &way_valid[1:0];
  assign leading_invalid[3] = ~way_valid[3] & &way_valid[2:0];

  assign victim_way = 4'b0001 << victim;

  assign chosen_way = any_match ? leading_match : (any_invalid ? leading_invalid : victim_way);

  // lookup result, at most one way matches
  assign hit_size = ({5{way_match[0]}} & read_data[40 +: 5]) | ({5{way_match[1]}} & read_data[104 +: 5]) | ({5{way_match[2]}} & read_data[168 +: 5]) | ({5{way_match[3]}} & read_data[232 +: 5]);
  assign hit_base = ({40{way_match[0]}} & read_data[0 +: 40]) | ({40{way_match[1]}} & read_data[64 +: 40]) | ({40{way_match[2]}} & read_data[128 +: 40]) | ({40{way_match[3]}} & read_data[192 +: 40]);

  always @(posedge clk) begin
    lookup_hit <= any_match | result_load;
    lookup_size <= result_load ? result_size : hit_size;
    lookup_base <= result_load ? result_base : hit_base;
  end

  // set update
  assign fill_way = {1'b1, 5'd0, operation_device[15:6], 3'd0, fill_size_held, fill_base_held};

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_merge
      wire keep_fill;
      wire keep_purge;

      assign keep_fill = fill_compare & ~chosen_way[index];
      assign keep_purge = purge_compare & ~way_match[index];
      assign merged_set[64 * index +: 64] = (fill_compare & chosen_way[index]) ? fill_way : ((keep_fill | keep_purge) ? read_data[64 * index +: 64] : 64'd0);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_local) begin
      victim <= 2'd0;
    end else if (fill_compare & ~any_match & ~any_invalid) begin
      victim <= victim + 2'd1;
    end
  end

  // the updated set is registered and written one cycle later, so no macro output reaches a macro input in
  // one cycle. a lookup may read in the cycle between, so the update keeps its own set address.
  its_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (fill_compare | purge_compare),
    .test_enable (scan_en),
    .gated_clk   (update_gated_clk)
  );

  always @(posedge update_gated_clk) begin
    update_set <= merged_set;
    update_address <= operation_device[5:0];
  end

  assign write_pending = update_write;
  assign update_busy = fill_compare | purge_compare | update_write;

endmodule
