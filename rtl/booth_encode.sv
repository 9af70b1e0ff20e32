// Radix-4 Booth digit encoder

module booth_encode #(
  parameter int AW = 14
) (
  input  logic [AW-1:0]       a,
  output logic [3*AW/2-1:0]   digits
);

  logic [AW:0] a_shifted;

  assign a_shifted = {a, 1'b0};

  // Encode each digit as {negative, two, one}
  for (genvar i = 0; i < AW / 2; i++) begin : g_digit
    logic [2:0] code;

    assign code = a_shifted[2*i +: 3];
    assign digits[3*i] = code[1] ^ code[0];
    assign digits[3*i+1] = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
    assign digits[3*i+2] = code[2];
  end

endmodule
