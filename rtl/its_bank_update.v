module its_bank_update (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         init_active,
  input  wire [6:0]   init_index,

  input  wire         set_request,
  input  wire [6:0]   set_address,
  input  wire [5:0]   set_bit,
  input  wire [5:0]   set_tag,
  output wire         set_grant,

  input  wire         pick_request,
  input  wire [6:0]   pick_address,
  output wire         pick_grant,

  output wire [127:0] summary,

  output wire         land_valid,
  output wire [5:0]   land_tag,

  output wire         done_valid,
  output wire         done_empty,
  output wire [1:0]   done_core,
  output wire [10:0]  done_intid
);

  genvar g;

  // set and pick arbitration, alternating when both wait
  reg last_pick;
  wire issue;
  wire [6:0] read_address;

  assign pick_grant = ~init_active & pick_request & (~set_request | ~last_pick);
  assign set_grant = ~init_active & set_request & ~pick_grant;
  assign issue = set_grant | pick_grant;
  assign read_address = pick_grant ? pick_address : set_address;

  always @(posedge clk) begin
    if (rst)
      last_pick <= 1'b0;
    else if (issue)
      last_pick <= pick_grant;
  end

  // modify stage registers
  reg        modify_valid;
  reg        modify_pick;
  reg [6:0]  modify_address;
  reg [5:0]  modify_bit;
  reg [5:0]  modify_tag;
  reg        modify_forward;

  always @(posedge clk) begin
    if (rst)
      modify_valid <= 1'b0;
    else
      modify_valid <= issue;
  end

  // the word written at this edge is not seen by a read of the same edge, so it is forwarded
  always @(posedge clk) begin
    if (issue) begin
      modify_pick <= pick_grant;
      modify_address <= read_address;
      modify_bit <= set_bit;
      modify_tag <= set_tag;
      modify_forward <= modify_valid & (modify_address == read_address);
    end
  end

  // macro
  wire [63:0] read_data;
  wire        write_enable;
  wire [6:0]  write_address;
  wire [63:0] write_data;

  its_sram_rf128 u_sram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // word as read or forwarded
  reg  [63:0] forward_data;
  wire [63:0] word;

  assign word = modify_forward ? forward_data : read_data;

  // bits below the lowest set bit survive a pick
  reg [63:0] below;

  always @(*) begin
    below = {word[62:0], 1'b0};
    below = below | {below[62:0], 1'b0};
    below = below | {below[61:0], 2'b0};
    below = below | {below[59:0], 4'b0};
    below = below | {below[55:0], 8'b0};
    below = below | {below[47:0], 16'b0};
    below = below | {below[31:0], 32'b0};
  end

  // new word
  reg  [63:0] set_mask;
  wire [63:0] new_word;
  wire        new_summary;

  always @(*) begin : set_decode
    integer i;
    for (i = 0; i < 64; i = i + 1)
      set_mask[i] = (modify_bit == i[5:0]);
  end

  assign new_word = modify_pick ? (word & below) : (word | set_mask);

  // lowest set bit and occupancy trees, a pick leaves the word non-zero when it held two bits or more
  reg [31:0] pair_index;
  reg [31:0] quad_index;
  reg [23:0] oct_index;
  reg [15:0] hex_index;
  reg [9:0]  half_index;
  reg [5:0]  lowest_index;
  reg [31:0] pair_any;
  reg [31:0] pair_two;
  reg [15:0] quad_any;
  reg [15:0] quad_two;
  reg [7:0]  oct_any;
  reg [7:0]  oct_two;
  reg [3:0]  hex_any;
  reg [3:0]  hex_two;
  reg [1:0]  half_any;
  reg [1:0]  half_two;
  wire       word_two;

  always @(*) begin : occupancy
    integer i;
    for (i = 0; i < 32; i = i + 1) begin
      pair_any[i] = word[2*i] | word[2*i+1];
      pair_two[i] = word[2*i] & word[2*i+1];
      pair_index[i] = ~word[2*i];
    end
    for (i = 0; i < 16; i = i + 1) begin
      quad_any[i] = pair_any[2*i] | pair_any[2*i+1];
      quad_two[i] = pair_two[2*i] | pair_two[2*i+1] | (pair_any[2*i] & pair_any[2*i+1]);
      quad_index[2*i +: 2] = pair_any[2*i] ? {1'b0, pair_index[2*i]} : {1'b1, pair_index[2*i+1]};
    end
    for (i = 0; i < 8; i = i + 1) begin
      oct_any[i] = quad_any[2*i] | quad_any[2*i+1];
      oct_two[i] = quad_two[2*i] | quad_two[2*i+1] | (quad_any[2*i] & quad_any[2*i+1]);
      oct_index[3*i +: 3] = quad_any[2*i] ? {1'b0, quad_index[4*i +: 2]} : {1'b1, quad_index[4*i+2 +: 2]};
    end
    for (i = 0; i < 4; i = i + 1) begin
      hex_any[i] = oct_any[2*i] | oct_any[2*i+1];
      hex_two[i] = oct_two[2*i] | oct_two[2*i+1] | (oct_any[2*i] & oct_any[2*i+1]);
      hex_index[4*i +: 4] = oct_any[2*i] ? {1'b0, oct_index[6*i +: 3]} : {1'b1, oct_index[6*i+3 +: 3]};
    end
    for (i = 0; i < 2; i = i + 1) begin
      half_any[i] = hex_any[2*i] | hex_any[2*i+1];
      half_two[i] = hex_two[2*i] | hex_two[2*i+1] | (hex_any[2*i] & hex_any[2*i+1]);
      half_index[5*i +: 5] = hex_any[2*i] ? {1'b0, hex_index[8*i +: 4]} : {1'b1, hex_index[8*i+4 +: 4]};
    end
    lowest_index = half_any[0] ? {1'b0, half_index[4:0]} : {1'b1, half_index[9:5]};
  end

  assign word_two = half_two[0] | half_two[1] | (half_any[0] & half_any[1]);
  assign new_summary = ~modify_pick | word_two;

  // write port, taken by the init sweep while it runs
  assign write_enable = init_active | modify_valid;
  assign write_address = init_active ? init_index : modify_address;
  assign write_data = init_active ? 64'd0 : new_word;

  always @(posedge clk) begin
    forward_data <= new_word;
  end

  // summary flops, one clock gate per core
  wire       summary_clear;
  wire       summary_value;

  assign summary_clear = rst | init_active;
  assign summary_value = ~summary_clear & new_summary;

  generate
    for (g = 0; g < 4; g = g + 1) begin : core_summary
      wire       enable;
      wire       gated_clk;
      reg [31:0] bits;
      reg [31:0] bits_next;

      assign enable = rst | (write_enable & (write_address[6:5] == g));

      its_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(*) begin : select_word
        integer k;
        for (k = 0; k < 32; k = k + 1)
          bits_next[k] = (rst | (write_address[4:0] == k[4:0])) ? summary_value : bits[k];
      end

      always @(posedge gated_clk) begin
        bits <= bits_next;
      end

      assign summary[32*g +: 32] = bits;
    end
  endgenerate

  // result of the write
  reg        result_valid;
  reg        result_pick;
  reg        result_empty;
  reg [6:0]  result_address;
  reg [5:0]  result_bit;
  reg [5:0]  result_tag;

  always @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= modify_valid & ~init_active;
  end

  always @(posedge clk) begin
    if (modify_valid) begin
      result_pick <= modify_pick;
      result_empty <= ~(half_any[0] | half_any[1]);
      result_address <= modify_address;
      result_bit <= lowest_index;
      result_tag <= modify_tag;
    end
  end

  assign land_valid = result_valid & ~result_pick;
  assign land_tag = result_tag;
  assign done_valid = result_valid & result_pick;
  assign done_empty = result_empty;
  assign done_core = result_address[6:5];
  assign done_intid = {result_address[4:0], result_bit};

endmodule
