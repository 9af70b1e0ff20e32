// Solver result shifter

module ldl_shifter (
  input  logic signed [66:0] value,
  input  logic [5:0]         amount,
  output logic [31:0]        result,
  output logic               fits,
  output logic               negative,
  output logic               fits_unsigned
);

  logic signed [94:0] wide;
  logic signed [94:0] shifted;

  // The value is floor(value * 2^(28 - amount))
  assign wide = {value, 28'd0};
  assign shifted = wide >>> amount;
  assign result = shifted[31:0];

  // Range flags
  assign fits = (&shifted[94:31]) | ~(|shifted[94:31]);
  assign negative = shifted[94];
  assign fits_unsigned = ~(|shifted[94:32]);

endmodule
