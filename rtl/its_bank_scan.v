module its_bank_scan (
  input  wire         clk,
  input  wire         rst,

  input  wire [255:0] summary,

  input  wire [7:0]   credit_pulse,
  output wire [7:0]   credit_error,

  output reg          pick_valid,
  output reg  [2:0]   pick_core,
  output reg  [4:0]   pick_word,
  input  wire         pick_taken,

  input  wire [1:0]   done_valid,
  input  wire [1:0]   done_empty,
  input  wire [3:0]   done_core,
  input  wire [21:0]  done_intid,

  output wire         queue_valid,
  output wire [2:0]   queue_core,
  output wire [10:0]  queue_intid,
  input  wire         queue_pop
);

  localparam QUEUE_DEPTH = 4;

  genvar c;

  // per core reduction of the summary bits
  wire [7:0]  reduced_pending;
  wire [39:0] reduced_word;
  reg  [7:0]  core_pending;
  reg  [39:0] core_word;

  generate
    for (c = 0; c < 8; c = c + 1) begin : reduce
      wire [31:0] bits;
      reg  [15:0] pair_any;
      reg  [15:0] pair_index;
      reg  [7:0]  quad_any;
      reg  [15:0] quad_index;
      reg  [3:0]  oct_any;
      reg  [11:0] oct_index;
      reg  [1:0]  half_any;
      reg  [7:0]  half_index;
      reg  [4:0]  index;
      integer k;

      assign bits = summary[32*c +: 32];

      always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
          pair_any[k] = bits[2*k] | bits[2*k+1];
          pair_index[k] = ~bits[2*k];
        end
        for (k = 0; k < 8; k = k + 1) begin
          quad_any[k] = pair_any[2*k] | pair_any[2*k+1];
          quad_index[2*k +: 2] = pair_any[2*k] ? {1'b0, pair_index[2*k]} : {1'b1, pair_index[2*k+1]};
        end
        for (k = 0; k < 4; k = k + 1) begin
          oct_any[k] = quad_any[2*k] | quad_any[2*k+1];
          oct_index[3*k +: 3] = quad_any[2*k] ? {1'b0, quad_index[4*k +: 2]} : {1'b1, quad_index[4*k+2 +: 2]};
        end
        for (k = 0; k < 2; k = k + 1) begin
          half_any[k] = oct_any[2*k] | oct_any[2*k+1];
          half_index[4*k +: 4] = oct_any[2*k] ? {1'b0, oct_index[6*k +: 3]} : {1'b1, oct_index[6*k+3 +: 3]};
        end
        index = half_any[0] ? {1'b0, half_index[3:0]} : {1'b1, half_index[7:4]};
      end

      assign reduced_pending[c] = half_any[0] | half_any[1];
      assign reduced_word[5*c +: 5] = index;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      core_pending <= 8'd0;
    else
      core_pending <= reduced_pending;
  end

  always @(posedge clk) begin
    core_word <= reduced_word;
  end

  // completed picks
  reg  [7:0] done_hit;
  reg  [7:0] restore;
  wire [1:0] pushed;
  wire [1:0] released;

  always @(*) begin : completed
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      done_hit[i] = done_valid[i / 4] & (done_core[2 * (i / 4) +: 2] == i[1:0]);
      restore[i] = done_hit[i] & done_empty[i / 4];
    end
  end

  assign pushed = done_valid & ~done_empty;
  assign released = done_valid & done_empty;

  // credits
  wire [7:0] credit_ok;
  reg  [7:0] busy;
  reg  [2:0] held;
  wire       choose;
  reg  [7:0] grant;

  generate
    for (c = 0; c < 8; c = c + 1) begin : credits
      reg  [1:0] credit;
      wire       returned;
      wire [2:0] kept;
      wire [1:0] credit_kept;
      wire [1:0] credit_taken;

      assign returned = credit_pulse[c] & (credit != 2'd2);
      assign credit_error[c] = credit_pulse[c] & (credit == 2'd2);
      assign credit_ok[c] = (credit != 2'd0);
      assign kept = {1'b0, credit} + {2'd0, returned} + {2'd0, restore[c]};
      assign credit_kept = (kept[2:1] != 2'b00) ? 2'd2 : kept[1:0];
      assign credit_taken = (kept[2:1] != 2'b00) ? 2'd1 : kept[1:0] - 2'd1;

      // the pick arrives late from the round robin, so it selects between two prepared values
      always @(posedge clk) begin
        if (rst)
          credit <= 2'd2;
        else if (choose & grant[c])
          credit <= credit_taken;
        else
          credit <= credit_kept;
      end
    end
  endgenerate

  // round robin over eligible cores
  reg  [7:0] eligible;
  reg  [7:0] priority_mask;
  reg  [7:0] masked;
  reg  [7:0] candidates;
  reg  [7:0] candidates_below;
  reg  [7:0] after_grant;
  reg  [4:0] chosen_word;
  wire       slot_free;
  wire       entry_free;

  assign slot_free = ~pick_valid | pick_taken;
  assign entry_free = (held < QUEUE_DEPTH);

  always @(*) begin : round_robin
    integer i;
    eligible = core_pending & credit_ok & ~busy;
    masked = eligible & priority_mask;
    candidates = (|masked) ? masked : eligible;
    candidates_below = 8'd0;
    for (i = 1; i < 8; i = i + 1)
      candidates_below[i] = candidates_below[i - 1] | candidates[i - 1];
    grant = candidates & ~candidates_below;
    after_grant = 8'd0;
    for (i = 1; i < 8; i = i + 1)
      after_grant[i] = after_grant[i - 1] | grant[i - 1];
    chosen_word = 5'd0;
    for (i = 0; i < 8; i = i + 1)
      chosen_word = chosen_word | ({5{grant[i]}} & core_word[5*i +: 5]);
  end

  assign choose = ~rst & slot_free & entry_free & (|eligible);

  always @(posedge clk) begin
    if (rst)
      priority_mask <= 8'hff;
    else if (choose)
      priority_mask <= after_grant;
  end

  // pick request, held until the bank takes it
  reg [2:0] grant_index;

  always @(*) begin : grant_encode
    integer i;
    grant_index = 3'd0;
    for (i = 0; i < 8; i = i + 1)
      grant_index = grant_index | ({3{grant[i]}} & i[2:0]);
  end

  always @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= choose | (pick_valid & ~pick_taken);
  end

  always @(posedge clk) begin
    if (choose) begin
      pick_core <= grant_index;
      pick_word <= chosen_word;
    end
  end

  // a core waits until the summary flops show its last pick
  always @(posedge clk) begin
    if (rst)
      busy <= 8'd0;
    else
      busy <= (busy & ~done_hit) | ({8{choose}} & grant);
  end

  // output queue entries reserved from the pick until the pop
  wire [2:0] held_kept;

  assign held_kept = held + {2'd0, choose} - {2'd0, released[0]} - {2'd0, released[1]};

  always @(posedge clk) begin
    if (rst)
      held <= 3'd0;
    else if (queue_pop)
      held <= held_kept - 3'd1;
    else
      held <= held_kept;
  end

  // output queue, both macros may push in one cycle
  reg  [14*QUEUE_DEPTH-1:0] entries;
  reg  [14*QUEUE_DEPTH-1:0] entries_next;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  count;
  wire [1:0]  second_pointer;
  wire [2:0]  count_pushed;
  wire [13:0] first_data;
  wire [13:0] second_data;

  assign first_data = {1'b0, done_core[1:0], done_intid[10:0]};
  assign second_data = {1'b1, done_core[3:2], done_intid[21:11]};
  assign second_pointer = pushed[0] ? write_pointer + 2'd1 : write_pointer;
  assign count_pushed = count + {2'd0, pushed[0]} + {2'd0, pushed[1]};

  always @(*) begin : queue_write
    integer i;
    entries_next = entries;
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
      if (pushed[0] & (write_pointer == i[1:0]))
        entries_next[14*i +: 14] = first_data;
      else if (pushed[1] & (second_pointer == i[1:0]))
        entries_next[14*i +: 14] = second_data;
    end
  end

  always @(posedge clk) begin
    entries <= entries_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, pushed[0]} + {1'b0, pushed[1]};
      if (queue_pop)
        read_pointer <= read_pointer + 2'd1;
      if (queue_pop)
        count <= count_pushed - 3'd1;
      else
        count <= count_pushed;
    end
  end

  assign queue_valid = (count != 3'd0);
  assign {queue_core, queue_intid} = entries[14*read_pointer +: 14];

endmodule
