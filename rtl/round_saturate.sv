// Round half up and saturate to 16 bits

module round_saturate #(
  parameter int W = 23
) (
  input  logic [W-1:0] value,
  output logic [15:0]  result
);

  // Drop the half bit after adding one at its place
  logic [W-2:0] rounded;

  assign rounded = (W-1)'((value + 1'b1) >> 1);

  // Clamp when the bits above the result differ from its sign
  logic overflow;

  assign overflow = (rounded[W-2:15] != {(W-16){rounded[W-2]}});
  assign result = overflow ? {rounded[W-2], {15{~rounded[W-2]}}} : rounded[15:0];

endmodule
