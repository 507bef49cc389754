`timescale 1ns / 1ps

module its_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [5:0]   m_axi_arid,
  input  logic [47:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [5:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  import its_model_pkg::*;
  import its_bench_pkg::*;

  typedef struct {
    bit [5:0]        id;
    bit [47:0]       address;
    longint unsigned due;
    bit [127:0]      data;
    bit              error;
    bit              last_low;
  } read_t;

  // settings
  int latency_min = 4;
  int latency_max = 12;
  int ready_percent = 100;
  bit reorder = 0;
  bit hold_all = 0;
  bit checks_on = 0;
  int depth = 16;
  bit [47:4] error_lines[$];
  bit [47:4] last_low_lines[$];
  bit [47:4] held_lines[$];

  // record
  read_t           pending[$];
  bit              outstanding[64];
  bit [47:0]       outstanding_address[64];
  longint unsigned issue_cycle[64];
  int              reads = 0;
  int              responses = 0;
  bit [47:0]       read_log[$];
  longint unsigned last_activity = 0;
  int              most_outstanding = 0;
  int              command_reads = 0;
  int              latency_low = 0;
  int              latency_high = 0;

  logic            arvalid_seen = 0;
  logic [5:0]      arid_seen = 0;
  logic [47:0]     araddr_seen = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      outstanding[i] = 0;
      outstanding_address[i] = 0;
      issue_cycle[i] = 0;
    end
  end

  function automatic bit listed(bit [47:4] line, ref bit [47:4] lines[$]);
    foreach (lines[i])
      if (lines[i] == line)
        return 1;
    return 0;
  endfunction

  // an error is an SLVERR response, or an OKAY beat with m_axi_rlast low
  function automatic void add_error(bit [47:0] address, bit last_low = 0);
    if (last_low)
      last_low_lines.push_back(address[47:4]);
    else
      error_lines.push_back(address[47:4]);
    model.add_error_line(address);
    scoreboard.refresh();
  endfunction

  function automatic void clear_errors();
    error_lines.delete();
    last_low_lines.delete();
    model.error_lines.delete();
  endfunction

  function automatic void hold(bit [47:0] address);
    held_lines.push_back(address[47:4]);
  endfunction

  function automatic void release_line(bit [47:0] address);
    for (int i = held_lines.size() - 1; i >= 0; i--)
      if (held_lines[i] == address[47:4])
        held_lines.delete(i);
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += outstanding[i];
    return count;
  endfunction

  function automatic void release_all();
    held_lines.delete();
    hold_all = 0;
  endfunction

  function automatic int count_reads(bit [47:0] address);
    int count;
    count = 0;
    foreach (read_log[i])
      if (read_log[i][47:4] == address[47:4])
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !m_axi_rvalid;
  endfunction

  function automatic bit next_response(output read_t item);
    int candidates[$];
    int chosen;
    foreach (pending[i])
      if (pending[i].due <= cycle && !hold_all && !listed(pending[i].address[47:4], held_lines)) begin
        candidates.push_back(i);
        if (!reorder)
          break;
      end
    if (candidates.size() == 0)
      return 0;
    chosen = candidates[$urandom_range(candidates.size() - 1)];
    item = pending[chosen];
    pending.delete(chosen);
    return 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // the interconnect is reset with the clk domain
      pending.delete();
      for (int i = 0; i < 64; i++)
        outstanding[i] = 0;
      m_axi_arready <= 0;
      m_axi_rvalid <= 0;
      m_axi_rid <= 0;
      m_axi_rdata <= 0;
      m_axi_rresp <= 0;
      m_axi_rlast <= 0;
      arvalid_seen <= 0;
    end else begin
      if (checks_on && arvalid_seen && !m_axi_arvalid)
        fail("m_axi_arvalid fell before its handshake");
      if (checks_on && arvalid_seen && (m_axi_arid != arid_seen || m_axi_araddr != araddr_seen))
        fail("AR payload changed before its handshake");
      arvalid_seen <= m_axi_arvalid && !m_axi_arready;
      arid_seen <= m_axi_arid;
      araddr_seen <= m_axi_araddr;

      if (m_axi_arvalid && m_axi_arready) begin
        read_t item;
        int same_line;
        if (!checks_on)
          fail("AR handshake before the reset had taken effect");
        if (m_axi_arlen != 0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'b01)
          fail($sformatf("AR is not a single 16-byte INCR beat: len %0d size %0d burst %0d",
                         m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (m_axi_arcache != 0 || m_axi_arprot != 0)
          fail($sformatf("AR cache %0d prot %0d, expected 0", m_axi_arcache, m_axi_arprot));
        if (m_axi_araddr[3:0] != 0)
          fail($sformatf("AR address 0x%012h not 16-byte aligned", m_axi_araddr));
        if (m_axi_arid >= depth && m_axi_arid != 63)
          fail($sformatf("AR id %0d is neither an in-flight entry below %0d nor 63", m_axi_arid, depth));
        if (outstanding[m_axi_arid])
          fail($sformatf("AR id %0d issued again while its read is outstanding", m_axi_arid));
        // a line holds two entries, so two walks may read it at once
        same_line = 0;
        for (int j = 0; j < 63; j++)
          if (outstanding[j] && outstanding_address[j][47:4] == m_axi_araddr[47:4]
              && m_axi_arid != 63 && !command_active && issue_cycle[j] > last_command_done)
            same_line++;
        if (same_line >= 2)
          fail($sformatf("line 0x%012h read a third time (id %0d) while two reads of it are outstanding",
                         m_axi_araddr, m_axi_arid));
        outstanding[m_axi_arid] = 1;
        outstanding_address[m_axi_arid] = m_axi_araddr;
        issue_cycle[m_axi_arid] = cycle;
        item.id = m_axi_arid;
        item.address = m_axi_araddr;
        // data is taken when the read is accepted
        item.data = model.read_beat(m_axi_araddr);
        item.error = listed(m_axi_araddr[47:4], error_lines);
        item.last_low = listed(m_axi_araddr[47:4], last_low_lines);
        item.due = cycle + $urandom_range(latency_max, latency_min);
        pending.push_back(item);
        read_log.push_back(m_axi_araddr);
        reads++;
        if (m_axi_arid == 63)
          command_reads++;
        if (outstanding_count() > most_outstanding)
          most_outstanding = outstanding_count();
        last_activity = cycle;
        if (trace)
          $display("%0d AR id %0d address 0x%012h", cycle, m_axi_arid, m_axi_araddr);
      end

      if (m_axi_rvalid && m_axi_rready) begin
        if (!outstanding[m_axi_rid])
          fail($sformatf("beat of id %0d taken with no read outstanding", m_axi_rid));
        outstanding[m_axi_rid] = 0;
        responses++;
        if (latency_low == 0 || cycle - issue_cycle[m_axi_rid] < latency_low)
          latency_low = int'(cycle - issue_cycle[m_axi_rid]);
        if (cycle - issue_cycle[m_axi_rid] > latency_high)
          latency_high = int'(cycle - issue_cycle[m_axi_rid]);
        if (trace)
          $display("%0d R id %0d resp %0d", cycle, m_axi_rid, m_axi_rresp);
        last_activity = cycle;
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        read_t beat;
        if (next_response(beat)) begin
          m_axi_rvalid <= 1;
          m_axi_rid <= beat.id;
          m_axi_rdata <= beat.data;
          m_axi_rresp <= beat.error ? 2'b10 : 2'b00;
          m_axi_rlast <= !beat.last_low;
        end else begin
          m_axi_rvalid <= 0;
        end
      end

      m_axi_arready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
