module its_prefix_adder #(
  parameter WIDTH = 40,
  parameter LEVELS = 6
) (
  input  wire [WIDTH-1:0] augend,
  input  wire [WIDTH-1:0] addend,
  output wire [WIDTH-1:0] sum
);

  // carry prefix tree, level l combines spans of 2^l bits
  wire [(LEVELS + 1) * WIDTH - 1:0] generate_span;
  wire [LEVELS * WIDTH - 1:0]       propagate_span;

  assign generate_span[0 +: WIDTH] = augend & addend;
  assign propagate_span[0 +: WIDTH] = augend ^ addend;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      for (position = 0; position < WIDTH; position = position + 1) begin : gen_position
        if (position >= (1 << level)) begin : gen_combine
          assign generate_span[(level + 1) * WIDTH + position] = generate_span[level * WIDTH + position] | (propagate_span[level * WIDTH + position] & generate_span[level * WIDTH + position - (1 << level)]);
          if (level + 1 < LEVELS) begin : gen_propagate
            assign propagate_span[(level + 1) * WIDTH + position] = propagate_span[level * WIDTH + position] & propagate_span[level * WIDTH + position - (1 << level)];
          end
        end else begin : gen_pass
          assign generate_span[(level + 1) * WIDTH + position] = generate_span[level * WIDTH + position];
          if (level + 1 < LEVELS) begin : gen_propagate
            assign propagate_span[(level + 1) * WIDTH + position] = propagate_span[level * WIDTH + position];
          end
        end
      end
    end
  endgenerate

  assign sum[0] = propagate_span[0];
  assign sum[WIDTH-1:1] = propagate_span[WIDTH-1:1] ^ generate_span[LEVELS * WIDTH +: WIDTH - 1];

endmodule
