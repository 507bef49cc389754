`timescale 1ns / 1ps

module its_delivery_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dlv_valid,
  output logic        dlv_ready,
  input  logic [4:0]  dlv_core,
  input  logic [10:0] dlv_intid,
  output logic [31:0] dlv_credit
);

  import its_model_pkg::*;
  import its_bench_pkg::*;

  // settings
  int ready_percent = 100;
  int return_min = 1;
  int return_max = 4;
  bit checks_on = 0;
  bit keep_on_reset = 0;
  bit [31:0] held = 0;

  // each core's receiver has two slots
  int              slots[32];
  longint unsigned release_at[32][$];
  bit [10:0]       received[32][$];
  int              deliveries = 0;
  longint unsigned last_delivery = 0;
  longint unsigned first_valid = 0;
  bit              valid_seen = 0;
  bit [4:0]        core_seen = 0;
  bit [10:0]       intid_seen = 0;
  bit              pulse_last[32];
  longint unsigned spare_at[32][$];

  initial begin
    dlv_ready = 0;
    dlv_credit = 0;
    for (int c = 0; c < 32; c++) begin
      slots[c] = 0;
      pulse_last[c] = 0;
    end
  end

  function automatic void empty_receivers();
    for (int c = 0; c < 32; c++) begin
      slots[c] = 0;
      release_at[c].delete();
      spare_at[c].delete();
    end
  endfunction

  function automatic void clear_log();
    for (int c = 0; c < 32; c++)
      received[c].delete();
  endfunction

  // drain a held core's receiver, one credit per slot
  function automatic void release_core(int core, int delay = 1);
    int count;
    held[core] = 0;
    count = slots[core] - release_at[core].size();
    for (int i = 0; i < count; i++)
      release_at[core].push_back(cycle + delay + 2 * i);
  endfunction

  // a credit pulse that no delivery earned
  function automatic void spare_credit(int core, int delay = 1);
    spare_at[core].push_back(cycle + delay);
  endfunction

  function automatic bit busy();
    for (int c = 0; c < 32; c++)
      if (release_at[c].size() != 0 || spare_at[c].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic int holding(int core);
    return slots[core];
  endfunction

  always @(posedge clk) begin
    logic [31:0] credit_next;
    credit_next = 0;
    if (!rst_n) begin
      if (!keep_on_reset)
        empty_receivers();
      dlv_ready <= 0;
      valid_seen <= 0;
      for (int c = 0; c < 32; c++)
        pulse_last[c] = 0;
    end else begin
      if (checks_on && valid_seen && !dlv_valid)
        fail("dlv_valid fell before its handshake");
      if (checks_on && valid_seen && (dlv_core != core_seen || dlv_intid != intid_seen))
        fail("delivery payload changed before its handshake");
      if (dlv_valid && !valid_seen)
        first_valid = cycle;
      valid_seen <= dlv_valid && !dlv_ready;
      core_seen <= dlv_core;
      intid_seen <= dlv_intid;

      if (dlv_valid && dlv_ready) begin
        if (!checks_on)
          fail("delivery before the reset had taken effect");
        if (slots[dlv_core] >= 2)
          fail($sformatf("core %0d receives interrupt %0d while its receiver holds two", dlv_core, dlv_intid));
        slots[dlv_core]++;
        received[dlv_core].push_back(dlv_intid);
        if (!held[dlv_core])
          release_at[dlv_core].push_back(cycle + $urandom_range(return_max, return_min));
        if (trace)
          $display("%0d delivery core %0d interrupt %0d", cycle, dlv_core, dlv_intid);
        scoreboard.deliver(dlv_core, dlv_intid);
        deliveries++;
        last_delivery = cycle;
      end

      // one-cycle credit pulses, never two in a row for one core
      for (int c = 0; c < 32; c++) begin
        if (release_at[c].size() != 0 && release_at[c][0] <= cycle && !pulse_last[c] && slots[c] > 0) begin
          void'(release_at[c].pop_front());
          slots[c]--;
          credit_next[c] = 1;
        end else if (spare_at[c].size() != 0 && spare_at[c][0] <= cycle && !pulse_last[c]) begin
          void'(spare_at[c].pop_front());
          credit_next[c] = 1;
        end
        pulse_last[c] = credit_next[c];
      end

      dlv_ready <= $urandom_range(99) < ready_percent;
    end
    dlv_credit <= credit_next;
  end

endmodule
