module its_scanner (
  input  wire          clk,
  input  wire          rst,

  input  wire [1023:0] summary,

  output wire [3:0]    pick_valid,
  output wire [11:0]   pick_core,
  output wire [19:0]   pick_word,
  input  wire [3:0]    pick_taken,

  input  wire [7:0]    done_valid,
  input  wire [7:0]    done_empty,
  input  wire [15:0]   done_core,
  input  wire [87:0]   done_intid,

  output reg           dlv_valid,
  input  wire          dlv_ready,
  output reg  [4:0]    dlv_core,
  output reg  [10:0]   dlv_intid,
  input  wire [31:0]   dlv_credit,

  output reg  [5:0]    credit_errors
);

  genvar b;

  // local reset
  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // credit pulses registered at the pins
  reg [31:0] credit_pulse;

  always @(posedge clk) begin
    if (rst_local)
      credit_pulse <= 32'd0;
    else
      credit_pulse <= dlv_credit;
  end

  // one scanner per bank
  wire [31:0] credit_error;
  wire [3:0]  queue_valid;
  wire [11:0] queue_core;
  wire [43:0] queue_intid;
  wire [3:0]  queue_pop;

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      its_bank_scan u_scan (
        .clk          (clk),
        .rst          (rst_local),
        .summary      (summary[256*b +: 256]),
        .credit_pulse (credit_pulse[8*b +: 8]),
        .credit_error (credit_error[8*b +: 8]),
        .pick_valid   (pick_valid[b]),
        .pick_core    (pick_core[3*b +: 3]),
        .pick_word    (pick_word[5*b +: 5]),
        .pick_taken   (pick_taken[b]),
        .done_valid   (done_valid[2*b +: 2]),
        .done_empty   (done_empty[2*b +: 2]),
        .done_core    (done_core[4*b +: 4]),
        .done_intid   (done_intid[22*b +: 22]),
        .queue_valid  (queue_valid[b]),
        .queue_core   (queue_core[3*b +: 3]),
        .queue_intid  (queue_intid[11*b +: 11]),
        .queue_pop    (queue_pop[b])
      );
    end
  endgenerate

  // round robin over the bank queues
  reg  [3:0]  priority_mask;
  reg  [3:0]  masked;
  reg  [3:0]  candidates;
  reg  [3:0]  candidates_below;
  reg  [3:0]  select;
  reg  [3:0]  after_select;
  reg  [4:0]  select_core;
  reg  [10:0] select_intid;

  always @(*) begin : bank_select
    integer i;
    masked = queue_valid & priority_mask;
    candidates = (|masked) ? masked : queue_valid;
    candidates_below = 4'd0;
    for (i = 1; i < 4; i = i + 1)
      candidates_below[i] = candidates_below[i - 1] | candidates[i - 1];
    select = candidates & ~candidates_below;
    after_select = 4'd0;
    for (i = 1; i < 4; i = i + 1)
      after_select[i] = after_select[i - 1] | select[i - 1];
    select_core = 5'd0;
    select_intid = 11'd0;
    for (i = 0; i < 4; i = i + 1) begin
      select_core = select_core | ({5{select[i]}} & {i[1:0], queue_core[3*i +: 3]});
      select_intid = select_intid | ({11{select[i]}} & queue_intid[11*i +: 11]);
    end
  end

  // dlv_ready is used unregistered so that the output changes at the transfer edge
  wire load;

  assign load = ~dlv_valid | dlv_ready;
  assign queue_pop = {4{load & ~rst_local}} & select;

  always @(posedge clk) begin
    if (rst_local)
      priority_mask <= 4'hf;
    else if (load & (|queue_valid))
      priority_mask <= after_select;
  end

  // delivery register
  always @(posedge clk) begin
    if (rst_local)
      dlv_valid <= 1'b0;
    else if (load)
      dlv_valid <= |queue_valid;
  end

  always @(posedge clk) begin
    if (load) begin
      dlv_core <= select_core;
      dlv_intid <= select_intid;
    end
  end

  // credit errors, counted a cycle after they are seen
  reg [31:0] credit_error_seen;
  reg [31:0] sum_pairs;
  reg [23:0] sum_fours;
  reg [15:0] sum_eights;
  reg [9:0]  sum_sixteens;
  reg [5:0]  error_sum;

  always @(posedge clk) begin
    if (rst_local)
      credit_error_seen <= 32'd0;
    else
      credit_error_seen <= credit_error;
  end

  always @(*) begin : error_count
    integer i;
    for (i = 0; i < 16; i = i + 1)
      sum_pairs[2*i +: 2] = {1'b0, credit_error_seen[2*i]} + {1'b0, credit_error_seen[2*i+1]};
    for (i = 0; i < 8; i = i + 1)
      sum_fours[3*i +: 3] = {1'b0, sum_pairs[4*i +: 2]} + {1'b0, sum_pairs[4*i+2 +: 2]};
    for (i = 0; i < 4; i = i + 1)
      sum_eights[4*i +: 4] = {1'b0, sum_fours[6*i +: 3]} + {1'b0, sum_fours[6*i+3 +: 3]};
    for (i = 0; i < 2; i = i + 1)
      sum_sixteens[5*i +: 5] = {1'b0, sum_eights[8*i +: 4]} + {1'b0, sum_eights[8*i+4 +: 4]};
    error_sum = {1'b0, sum_sixteens[4:0]} + {1'b0, sum_sixteens[9:5]};
  end

  always @(posedge clk) begin
    if (rst_local)
      credit_errors <= 6'd0;
    else
      credit_errors <= error_sum;
  end

endmodule
