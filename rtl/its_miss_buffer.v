module its_miss_buffer (
  input  wire        clk,
  input  wire        rst,

  input  wire        park_valid,
  input  wire [15:0] park_device,
  input  wire [5:0]  park_tag,
  input  wire [1:0]  park_kind,

  input  wire        miss_read,
  output reg         miss_available,
  output wire [15:0] miss_device,
  output wire [5:0]  miss_tag,
  output wire [1:0]  miss_kind
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // slot ring
  // Slots are taken in park order and released in walk order, so the free slots always form one run and
  // two pointers serve as the free list. The tracker bounds the parked count at 32.
  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [5:0] count;

  wire [5:0] count_next = count + {5'd0, park_valid} - {5'd0, miss_read};

  always @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
      miss_available <= 1'b0;
    end else begin
      if (park_valid)
        write_pointer <= write_pointer + 5'd1;
      if (miss_read)
        read_pointer <= read_pointer + 5'd1;
      count <= count_next;
      miss_available <= (count_next != 6'd0);
    end
  end

  // slot storage
  // the event stays in the tracker entry, so bits 45:24 are spare
  wire [45:0] write_data = {22'd0, park_kind, park_tag, park_device};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  its_sram_rf32 u_slots (
    .clk           (clk),
    .read_enable   (miss_read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (park_valid),
    .write_address (write_pointer),
    .write_data    (write_data)
  );

  assign miss_device = read_data[15:0];
  assign miss_tag = read_data[21:16];
  assign miss_kind = read_data[23:22];

endmodule
