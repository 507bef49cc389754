module its_pending_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         set_valid,
  input  wire [4:0]   set_core,
  input  wire [10:0]  set_intid,
  input  wire [5:0]   set_tag,
  output reg          bank_room,

  output wire [1:0]   land_valid,
  output wire [11:0]  land_tag,

  input  wire         init_active,
  input  wire [6:0]   init_index,

  output wire [255:0] summary,

  input  wire         pick_valid,
  input  wire [2:0]   pick_core,
  input  wire [4:0]   pick_word,
  output wire         pick_taken,

  output wire [1:0]   done_valid,
  output wire [1:0]   done_empty,
  output wire [3:0]   done_core,
  output wire [21:0]  done_intid
);

  localparam QUEUE_DEPTH = 16;
  localparam ROOM_SETS = 8;
  localparam [1:0] BANK_INDEX = BANK[1:0];

  genvar g;

  // local reset
  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // input set for this bank
  wire        input_valid;
  wire [19:0] input_entry;

  assign input_valid = set_valid & (set_core[4:3] == BANK_INDEX);
  assign input_entry = {set_core[2:0], set_intid, set_tag};

  // input queue, one clock gate per entry
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [4:0]  count;
  wire        queue_empty;
  wire [19:0] head_entry;
  wire        enqueue;
  wire        dequeue;
  wire [19:0] entries [0:QUEUE_DEPTH-1];

  generate
    for (g = 0; g < QUEUE_DEPTH; g = g + 1) begin : queue_entry
      wire       gated_clk;
      reg [19:0] data;

      its_clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue & (write_pointer == g)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= input_entry;
      end

      assign entries[g] = data;
    end
  endgenerate

  assign queue_empty = (count == 5'd0);
  assign head_entry = entries[read_pointer];

  // requests to the two update pipelines, the queue head first
  wire [19:0] request_entry;
  wire        request_valid;
  wire [1:0]  set_grant;
  wire [1:0]  set_request;

  assign request_entry = queue_empty ? input_entry : head_entry;
  assign request_valid = ~queue_empty | input_valid;
  assign set_request[0] = request_valid & ~request_entry[19];
  assign set_request[1] = request_valid & request_entry[19];

  assign dequeue = ~queue_empty & (|set_grant);
  assign enqueue = input_valid & ~(queue_empty & (|set_grant));

  // the grant arrives late, so it selects between two prepared counts
  wire [4:0] count_idle;
  wire [4:0] count_granted;

  assign count_idle = count + {4'd0, input_valid};
  assign count_granted = queue_empty ? 5'd0 : count + {4'd0, input_valid} - 5'd1;

  always @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end
    else begin
      if (enqueue)
        write_pointer <= write_pointer + 4'd1;
      if (dequeue)
        read_pointer <= read_pointer + 4'd1;
      if (|set_grant)
        count <= count_granted;
      else
        count <= count_idle;
    end
  end

  // room leaves out this cycle's dequeue to stay off the grant path, and also reserves the set presented at this edge
  wire [4:0] count_bound;

  assign count_bound = count + {4'd0, input_valid};

  always @(posedge clk) begin
    if (rst_local)
      bank_room <= 1'b0;
    else
      bank_room <= ~init_active & (count_bound <= QUEUE_DEPTH - ROOM_SETS - 1);
  end

  // update pipelines, macro 0 for cores 0 to 3 of the bank
  wire [1:0] pick_grant;

  assign pick_taken = |pick_grant;

  generate
    for (g = 0; g < 2; g = g + 1) begin : macro
      its_bank_update u_update (
        .clk          (clk),
        .rst          (rst_local),
        .scan_en      (scan_en),
        .init_active  (init_active),
        .init_index   (init_index),
        .set_request  (set_request[g]),
        .set_address  ({request_entry[18:17], request_entry[16:12]}),
        .set_bit      (request_entry[11:6]),
        .set_tag      (request_entry[5:0]),
        .set_grant    (set_grant[g]),
        .pick_request (pick_valid & (pick_core[2] == g)),
        .pick_address ({pick_core[1:0], pick_word}),
        .pick_grant   (pick_grant[g]),
        .summary      (summary[128*g +: 128]),
        .land_valid   (land_valid[g]),
        .land_tag     (land_tag[6*g +: 6]),
        .done_valid   (done_valid[g]),
        .done_empty   (done_empty[g]),
        .done_core    (done_core[2*g +: 2]),
        .done_intid   (done_intid[11*g +: 11])
      );
    end
  endgenerate

endmodule
