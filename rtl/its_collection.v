module its_collection (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,

  // register port, write and read of entry register_index
  input  wire       register_write,
  input  wire [5:0] register_index,
  input  wire       register_write_valid,
  input  wire [4:0] register_write_core,
  output wire       register_read_valid,
  output wire [4:0] register_read_core,

  // lookup pipeline read
  input  wire [5:0] lookup_index,
  output wire       lookup_valid,
  output wire [4:0] lookup_core
);

  reg rst_local;

  wire [63:0]  entry_valid;
  wire [319:0] entry_core;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : gen_entry
      reg       valid;
      reg [4:0] core;
      wire      load;
      wire      gated_clk;

      assign load = rst_local | (register_write & (register_index == index));

      its_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst_local) begin
          valid <= 1'b0;
          core <= 5'd0;
        end else begin
          valid <= register_write_valid;
          core <= register_write_core;
        end
      end

      assign entry_valid[index] = valid;
      assign entry_core[5 * index +: 5] = core;
    end
  endgenerate

  assign register_read_valid = entry_valid[register_index];
  assign register_read_core = entry_core[5 * register_index +: 5];

  assign lookup_valid = entry_valid[lookup_index];
  assign lookup_core = entry_core[5 * lookup_index +: 5];

endmodule
