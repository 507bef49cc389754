module its_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire cfg_clk,
  input  wire cfg_rst_n,
  output reg  rst,
  output reg  cfg_rst
);

  wire rst_n_sync;
  wire cfg_rst_n_sync;

  // the reset synchronizers have no reset input, so each pin reaches only the first stage of its own chain
  its_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_rst_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  its_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (cfg_rst_n),
    .sync_out (cfg_rst_n_sync)
  );

  // reset tree roots
  always @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  always @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n_sync;
  end

endmodule
