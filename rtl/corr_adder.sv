// Parallel-prefix adder

module corr_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone carry tree, log2(WIDTH) levels of fanout two
  logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
      end else begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
      end

      if (level < LEVELS - 1) begin : g_group
        if (i < SPAN) begin : g_pass
          assign propagate_bits[level+1][i] = propagate_bits[level][i];
        end else begin : g_merge
          assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
        end
      end
    end
  end

  // Carry into bit i is the group generate of bits i-1 down to 0
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
