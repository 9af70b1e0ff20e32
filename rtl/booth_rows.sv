// Radix-4 Booth partial products

module booth_rows #(
  parameter int XW     = 16,
  parameter int DIGITS = 7,
  parameter int W      = 34,
  parameter bit NEGATE = 1'b0
) (
  input  logic [XW-1:0]           x,
  input  logic [3*DIGITS-1:0]     digits,
  output logic [(DIGITS+1)*W-1:0] rows
);

  // The negate bits must sit below the sign constant (2 * DIGITS < XW + 3).
  // Rows are exact modulo 2^W, so W only has to hold the final sum.
  localparam int PPW = XW + 2;

  // Each row's sign bit is inverted in place, so the rows need no sign
  // extension. The weights that this removes are added back here, modulo 2^W.
  function automatic logic [W-1:0] sign_weights();
    logic [W-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (W'(1) << (PPW - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_weights();

  logic [DIGITS-1:0] negative;
  logic [W-1:0]      foot_row;

  // Select one multiple of x per digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic           one;
    logic           two;
    logic [PPW-1:0] multiple;
    logic [PPW-1:0] product;

    assign one = digits[3*i];
    assign two = digits[3*i+1];
    assign negative[i] = digits[3*i+2] ^ NEGATE;

    assign multiple = ({PPW{one}} & {{2{x[XW-1]}}, x}) | ({PPW{two}} & {x[XW-1], x, 1'b0});
    assign product = multiple ^ {PPW{negative[i]}};

    assign rows[i*W +: W] = W'({~product[PPW-1], product[PPW-2:0]}) << (2 * i);
  end

  // Add one at the foot of each negated row, beside the sign constant
  always_comb begin
    foot_row = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      foot_row[2*i] = negative[i];
    end
  end

  assign rows[DIGITS*W +: W] = foot_row;

endmodule
