`timescale 1ns / 1ps

module its_csr_requester (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  import its_bench_pkg::*;

  bit              checks_on = 0;
  bit              bound_checks = 0;
  bit              busy = 0;
  int              limit = 3000;
  longint unsigned cfg_cycle = 0;
  longint unsigned request_cycle = 0;
  longint unsigned ack_cycle = 0;
  longint unsigned ack_clk_cycle = 0;
  int              cfg_reset_cycles = 0;
  logic            req_seen = 0;
  logic            ack_seen = 0;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
  end

  // four-phase access; returns done = 0 when a cfg_clk reset cut it off
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit done);
    int waited;
    longint unsigned drop_cycle;
    done = 0;
    rdata = 0;
    waited = 0;
    busy = 1;
    while (csr_ack || !cfg_rst_n) begin
      @(posedge cfg_clk);
      if (++waited > limit)
        fail("csr_ack stays high, or cfg_rst_n stays low, before a request");
    end
    csr_req <= 1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= wdata;
    request_cycle = cfg_cycle;
    @(posedge cfg_clk);
    waited = 0;
    while (!csr_ack) begin
      if (!cfg_rst_n) begin
        csr_req <= 0;
        busy = 0;
        return;
      end
      if (++waited > limit)
        fail($sformatf("no csr_ack for %s of address 0x%02h", write ? "write" : "read", address));
      @(posedge cfg_clk);
    end
    rdata = csr_rdata;
    ack_cycle = cfg_cycle;
    if (trace)
      $display("%0d register %s 0x%02h data 0x%08h after %0d cfg_clk cycles", cycle, write ? "write" : "read",
               address, write ? wdata : rdata, cfg_cycle - request_cycle);
    ack_clk_cycle = cycle;
    if (bound_checks && !(write && address >= 8'h08 && address <= 8'h0B) && ack_cycle - request_cycle > 12)
      fail($sformatf("access of address 0x%02h acknowledged after %0d cfg_clk cycles", address, ack_cycle - request_cycle));
    csr_req <= 0;
    drop_cycle = cfg_cycle;
    @(posedge cfg_clk);
    waited = 0;
    while (csr_ack && cfg_rst_n) begin
      if (++waited > limit)
        fail("csr_ack does not fall after csr_req");
      @(posedge cfg_clk);
    end
    if (bound_checks && cfg_cycle - drop_cycle > 12)
      fail($sformatf("csr_ack fell %0d cfg_clk cycles after csr_req", cfg_cycle - drop_cycle));
    done = 1;
    busy = 0;
  endtask

  // one process performs every access, so callers stay small
  bit        job_pending = 0;
  bit        job_write = 0;
  bit [7:0]  job_address = 0;
  bit [31:0] job_wdata = 0;
  bit [31:0] job_rdata = 0;
  bit        job_done = 0;

  initial begin
    forever begin
      wait (job_pending);
      access(job_write, job_address, job_wdata, job_rdata, job_done);
      job_pending = 0;
    end
  end

  task automatic request(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                         output bit [31:0] rdata, output bit done);
    job_write = write;
    job_address = address;
    job_wdata = wdata;
    job_pending = 1;
    wait (!job_pending);
    rdata = job_rdata;
    done = job_done;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    bit done;
    request(1, address, wdata, unused, done);
    if (!done)
      fail($sformatf("write of address 0x%02h cut off by a reset", address));
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] rdata);
    bit done;
    request(0, address, 0, rdata, done);
    if (!done)
      fail($sformatf("read of address 0x%02h cut off by a reset", address));
  endtask

  // protocol
  always @(negedge cfg_clk)
    cfg_cycle++;

  always @(posedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (!cfg_rst_n) begin
      csr_req <= 0;
      if (checks_on && cfg_reset_cycles > 5 && csr_ack)
        fail("csr_ack high while cfg_rst_n is asserted");
    end else if (checks_on && cfg_reset_cycles == 0) begin
      if (csr_ack && !ack_seen && !req_seen)
        fail("csr_ack rose without a request");
      if (!csr_ack && ack_seen && req_seen)
        fail("csr_ack fell while csr_req was still high");
    end
    req_seen <= csr_req;
    ack_seen <= csr_ack;
  end

endmodule
