module its_ingress (
  input  wire        clk,
  input  wire        rst,
  input  wire        accept_enable,

  input  wire        msg_valid,
  output reg         msg_ready,
  input  wire [15:0] msg_device_id,
  input  wire [15:0] msg_event_id,

  output reg         head_valid,
  output wire [15:0] head_device,
  output wire [15:0] head_event,
  input  wire        head_pop
);

  reg        rst_local;
  reg        input_valid;
  reg [15:0] input_device;
  reg [15:0] input_event;
  reg [6:0]  write_pointer;
  reg [6:0]  read_pointer;
  reg [7:0]  stored_count;

  wire        stored_any;
  wire        read_enable;
  wire [8:0]  occupancy;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // pin registers
  always @(posedge clk) begin
    input_device <= msg_device_id;
    input_event <= msg_event_id;
  end

  always @(posedge clk) begin
    if (rst_local) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= msg_valid & msg_ready;
    end
  end

  // ready leaves room for a message accepted at this edge and one more at the next
  assign occupancy = {1'b0, stored_count} + {8'd0, input_valid} + {8'd0, msg_ready};

  always @(posedge clk) begin
    if (rst_local) begin
      msg_ready <= 1'b0;
    end else begin
      msg_ready <= accept_enable & (occupancy <= 9'd127);
    end
  end

  // queue pointers
  assign stored_any = (stored_count != 8'd0);
  assign read_enable = stored_any & (~head_valid | head_pop);

  always @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored_count <= 8'd0;
      head_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored_count <= stored_count + {7'd0, input_valid} - {7'd0, read_enable};
      head_valid <= read_enable | (head_valid & ~head_pop);
    end
  end

  // the macro output holds the head message until the next read
  its_sram_rf128 u_queue (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    ({32'd0, input_device, input_event})
  );

  assign head_device = read_data[31:16];
  assign head_event = read_data[15:0];

endmodule
