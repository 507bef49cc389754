module safflower_its #(
  parameter TRACKER_DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  // message input, west
  input  wire         msg_valid,
  output wire         msg_ready,
  input  wire [15:0]  msg_device_id,
  input  wire [15:0]  msg_event_id,

  // AXI4 read master, north
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [5:0]   m_axi_arid,
  output wire [47:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [5:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  // delivery, east
  output wire         dlv_valid,
  input  wire         dlv_ready,
  output wire [4:0]   dlv_core,
  output wire [10:0]  dlv_intid,
  input  wire [31:0]  dlv_credit,

  // register port, south
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [7:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  // scan, stitched after placement
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  assign scan_out = 16'h0000;

endmodule
