`timescale 1ns / 1ps

module its_msg_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [15:0] msg_device_id,
  output logic [15:0] msg_event_id
);

  import its_model_pkg::*;
  import its_bench_pkg::*;

  typedef struct {
    bit [15:0] device;
    bit [15:0] event_id;
    int        gap;
  } message_t;

  message_t        queue[$];
  int              idle = 0;
  int              accepted = 0;
  int              gap_percent = 0;
  longint unsigned last_accept_cycle = 0;
  its_post         last_post;

  initial begin
    msg_valid = 0;
    msg_device_id = 0;
    msg_event_id = 0;
  end

  function automatic void send(bit [15:0] device, bit [15:0] event_id, int gap = 0);
    message_t item;
    item.device = device;
    item.event_id = event_id;
    item.gap = gap;
    queue.push_back(item);
  endfunction

  its_post         log[$];

  function automatic void flush();
    queue.delete();
  endfunction

  function automatic bit busy();
    return queue.size() != 0 || msg_valid;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 0;
      idle = 0;
    end else begin
      if (msg_valid && msg_ready) begin
        last_post = scoreboard.post(msg_device_id, msg_event_id);
        log.push_back(last_post);
        accepted++;
        last_accept_cycle = cycle;
        if (trace)
          $display("%0d message device 0x%04h event 0x%04h", cycle, msg_device_id, msg_event_id);
        void'(queue.pop_front());
      end
      if (!msg_valid || msg_ready) begin
        if (queue.size() != 0 && idle >= queue[0].gap && $urandom_range(99) >= gap_percent) begin
          msg_valid <= 1;
          msg_device_id <= queue[0].device;
          msg_event_id <= queue[0].event_id;
          idle = 0;
        end else begin
          msg_valid <= 0;
          idle++;
        end
      end
    end
  end

endmodule
