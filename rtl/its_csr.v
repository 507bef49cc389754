module its_csr #(
  parameter TRACKER_DEPTH = 32
) (
  input  wire        cfg_clk,
  input  wire        cfg_rst,
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [7:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,

  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  output reg         ctrl_enable,
  output wire [39:0] dt_base,

  output reg         cmd_valid,
  output wire [1:0]  cmd_kind,
  output wire [15:0] cmd_device,
  output wire [15:0] cmd_event,
  input  wire        cmd_done,

  output reg         coll_write,
  output wire [5:0]  coll_index,
  output wire        coll_wdata_valid,
  output wire [4:0]  coll_wdata_core,
  input  wire        coll_rdata_valid,
  input  wire [4:0]  coll_rdata_core,

  input  wire        init_busy,
  input  wire        error_inc_lookup,
  input  wire        error_inc_walk,
  input  wire        error_inc_parity,
  input  wire [5:0]  credit_errors,
  input  wire        dt_miss_inc,
  input  wire        tc_miss_inc
);

  localparam [1:0] PORT_IDLE    = 2'd0;
  localparam [1:0] PORT_REQUEST = 2'd1;
  localparam [1:0] PORT_RELEASE = 2'd2;

  localparam [2:0] ACCESS_IDLE        = 3'd0;
  localparam [2:0] ACCESS_EXECUTE     = 3'd1;
  localparam [2:0] ACCESS_HOLD        = 3'd2;
  localparam [2:0] ACCESS_COMMAND     = 3'd3;
  localparam [2:0] ACCESS_ACKNOWLEDGE = 3'd4;

  localparam [7:0]  DEPTH_CODE = TRACKER_DEPTH;
  localparam [31:0] IDENT      = {16'h5af1, DEPTH_CODE, 8'h03};

  reg         request_pin;
  reg         write_pin;
  reg  [7:0]  address_pin;
  reg  [31:0] wdata_pin;
  reg  [1:0]  port_state;
  reg         request_level;
  wire        acknowledge_sync;

  reg         rst_q;
  wire        request_sync;
  reg  [2:0]  access_state;
  reg         acknowledge_level;
  reg         orphan;
  reg         access_write;
  reg  [7:0]  access_address;
  reg  [31:0] access_wdata;
  reg  [31:0] read_value;
  reg  [31:0] read_hold;
  reg  [31:0] dt_base_low;
  reg  [7:0]  dt_base_high;
  reg  [6:0]  error_increment;
  reg         dt_miss_event;
  reg         tc_miss_event;
  reg  [31:0] error_count;
  reg  [31:0] dt_miss_count;
  reg  [31:0] tc_miss_count;

  // cfg_clk side

  // pin registers, held while a transfer is open
  always @(posedge cfg_clk) begin
    request_pin <= csr_req;
  end

  always @(posedge cfg_clk) begin
    if (port_state == PORT_IDLE) begin
      write_pin <= csr_write;
      address_pin <= csr_addr;
      wdata_pin <= csr_wdata;
    end
  end

  // port handshake
  // cfg_rst is used without another register stage, so that csr_ack falls as soon as possible after cfg_rst_n.
  // The request level drops as soon as the acknowledge arrives, not when csr_req falls, so that a clk reset
  // can never see the same request again after its init sweep.
  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_pin && !acknowledge_sync) begin
            request_level <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            csr_ack <= 1'b1;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!request_pin) begin
            csr_ack <= 1'b0;
          end
          if (!acknowledge_sync && !csr_ack) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      csr_rdata <= 32'h0;
    end else if (port_state == PORT_REQUEST && acknowledge_sync) begin
      csr_rdata <= read_hold;
    end
  end

  its_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  // clk side

  always @(posedge clk) begin
    rst_q <= rst;
  end

  its_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  wire take = access_state == ACCESS_IDLE && request_sync && !init_busy && !rst_q;
  wire execute = access_state == ACCESS_EXECUTE;
  wire execute_write = execute && access_write;

  wire select_ctrl       = access_address == 8'h01;
  wire select_dt_low     = access_address == 8'h04;
  wire select_dt_high    = access_address == 8'h05;
  wire select_command    = access_address[7:2] == 6'b000010;
  wire select_error      = access_address == 8'h10;
  wire select_dt_miss    = access_address == 8'h11;
  wire select_tc_miss    = access_address == 8'h12;
  wire select_collection = access_address[7:6] == 2'b01;

  // request capture
  wire capture_clk;

  its_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    access_write <= write_pin;
    access_address <= address_pin;
    access_wdata <= wdata_pin;
  end

  // access sequence
  always @(posedge clk) begin
    if (rst_q) begin
      access_state <= ACCESS_IDLE;
      acknowledge_level <= 1'b0;
      orphan <= 1'b0;
      cmd_valid <= 1'b0;
      coll_write <= 1'b0;
    end else begin
      cmd_valid <= execute_write && select_command;
      coll_write <= execute_write && select_collection;
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (access_write && select_command) begin
            access_state <= ACCESS_COMMAND;
          end else begin
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_HOLD: begin
          acknowledge_level <= 1'b1;
          access_state <= ACCESS_ACKNOWLEDGE;
        end
        ACCESS_COMMAND: begin
          if (!request_sync) begin
            orphan <= 1'b1;
          end
          if (cmd_done) begin
            orphan <= 1'b0;
            if (orphan || !request_sync) begin
              access_state <= ACCESS_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              access_state <= ACCESS_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // command and collection ports
  assign cmd_kind = access_address[1:0];
  assign cmd_device = access_address[0] ? access_wdata[15:0] : access_wdata[31:16];
  assign cmd_event = access_wdata[15:0];

  assign coll_index = access_address[5:0];
  assign coll_wdata_valid = access_wdata[31];
  assign coll_wdata_core = access_wdata[4:0];

  // control registers
  always @(posedge clk) begin
    if (rst_q) begin
      ctrl_enable <= 1'b0;
    end else if (execute_write && select_ctrl) begin
      ctrl_enable <= access_wdata[0];
    end
  end

  wire dt_low_clk;
  wire dt_high_clk;

  its_clock_gate u_dt_low_gate (
    .clk         (clk),
    .enable      (rst_q || (execute_write && select_dt_low)),
    .test_enable (scan_en),
    .gated_clk   (dt_low_clk)
  );

  its_clock_gate u_dt_high_gate (
    .clk         (clk),
    .enable      (rst_q || (execute_write && select_dt_high)),
    .test_enable (scan_en),
    .gated_clk   (dt_high_clk)
  );

  always @(posedge dt_low_clk) begin
    if (rst_q) begin
      dt_base_low <= 32'h0;
    end else begin
      dt_base_low <= access_wdata;
    end
  end

  always @(posedge dt_high_clk) begin
    if (rst_q) begin
      dt_base_high <= 8'h0;
    end else begin
      dt_base_high <= access_wdata[7:0];
    end
  end

  assign dt_base = {dt_base_high, dt_base_low};

  // event counters
  always @(posedge clk) begin
    if (rst_q) begin
      error_increment <= 7'd0;
      dt_miss_event <= 1'b0;
      tc_miss_event <= 1'b0;
    end else begin
      error_increment <= {6'd0, error_inc_lookup} + {6'd0, error_inc_walk} + {6'd0, error_inc_parity} + {1'b0, credit_errors};
      dt_miss_event <= dt_miss_inc;
      tc_miss_event <= tc_miss_inc;
    end
  end

  wire error_clear   = execute_write && select_error;
  wire dt_miss_clear = execute_write && select_dt_miss;
  wire tc_miss_clear = execute_write && select_tc_miss;

  wire error_clk;
  wire dt_miss_clk;
  wire tc_miss_clk;

  its_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (rst_q || error_clear || error_increment != 7'd0),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  its_clock_gate u_dt_miss_gate (
    .clk         (clk),
    .enable      (rst_q || dt_miss_clear || dt_miss_event),
    .test_enable (scan_en),
    .gated_clk   (dt_miss_clk)
  );

  its_clock_gate u_tc_miss_gate (
    .clk         (clk),
    .enable      (rst_q || tc_miss_clear || tc_miss_event),
    .test_enable (scan_en),
    .gated_clk   (tc_miss_clk)
  );

  // a clear keeps the events of its own cycle
  always @(posedge error_clk) begin
    if (rst_q) begin
      error_count <= 32'd0;
    end else if (error_clear) begin
      error_count <= {25'd0, error_increment};
    end else begin
      error_count <= error_count + {25'd0, error_increment};
    end
  end

  always @(posedge dt_miss_clk) begin
    if (rst_q) begin
      dt_miss_count <= 32'd0;
    end else if (dt_miss_clear) begin
      dt_miss_count <= {31'd0, dt_miss_event};
    end else begin
      dt_miss_count <= dt_miss_count + {31'd0, dt_miss_event};
    end
  end

  always @(posedge tc_miss_clk) begin
    if (rst_q) begin
      tc_miss_count <= 32'd0;
    end else if (tc_miss_clear) begin
      tc_miss_count <= {31'd0, tc_miss_event};
    end else begin
      tc_miss_count <= tc_miss_count + {31'd0, tc_miss_event};
    end
  end

  // read data
  always @(*) begin
    read_value = 32'h0;
    if (!access_write) begin
      casez (access_address)
        8'h00: read_value = IDENT;
        8'h01: read_value = {31'd0, ctrl_enable};
        8'h02: read_value = {30'd0, access_state == ACCESS_COMMAND, init_busy};
        8'h04: read_value = dt_base_low;
        8'h05: read_value = {24'd0, dt_base_high};
        8'h10: read_value = error_count;
        8'h11: read_value = dt_miss_count;
        8'h12: read_value = tc_miss_count;
        8'b01??????: read_value = {coll_rdata_valid, 26'd0, coll_rdata_core};
        default: read_value = 32'h0;
      endcase
    end
  end

  // read data survives a clk reset, because an acknowledge already on its way to cfg_clk still samples it
  wire read_clk;

  its_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
