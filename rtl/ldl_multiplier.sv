// Solver multiplier

module ldl_multiplier (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [16:0] d,
  output logic signed [48:0] p
);

  logic signed [40:0] part_high;
  logic signed [40:0] part_low;

  // Split the digit so that each stage holds one 32x9 product
  always_ff @(posedge clk) begin
    part_high <= a * $signed(d[16:8]);
    part_low <= a * $signed({1'b0, d[7:0]});
  end

  // Join the two halves
  always_ff @(posedge clk) begin
    p <= (49'(part_high) <<< 8) + 49'(part_low);
  end

endmodule
