// Correlator lane

module corr_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane_on,
  input  logic [3:0]   a_select,
  input  logic [3:0]   b_select,
  input  logic         diagonal,
  input  logic [255:0] taps,
  input  logic [31:0]  z_now,
  input  logic [31:0]  z_before,
  input  logic         acc_load,
  input  logic         acc_add,
  output logic [47:0]  acc_re,
  output logic [47:0]  acc_im
);

  // Operand and product stages load in every cycle of a pass
  logic stage_clk;

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (lane_on | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Select the operands. Select 8 takes the predistorter output.
  logic [31:0] a_value;
  logic [31:0] b_value;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic        op_diagonal;

  assign a_value = a_select[3] ? z_before : taps[32*a_select[2:0] +: 32];
  assign b_value = b_select[3] ? z_now : taps[32*b_select[2:0] +: 32];

  always_ff @(posedge stage_clk) begin
    op_a <= a_value;
    op_b <= b_value;
    op_diagonal <= diagonal;
  end

  // Route the four real products of conj(a) * b, or of |a|^2 and |b|^2
  logic [15:0]      a_re;
  logic [15:0]      a_im;
  logic [15:0]      b_re;
  logic [15:0]      b_im;
  logic [3:0][15:0] left;
  logic [3:0][15:0] right;

  assign a_re = op_a[31:16];
  assign a_im = op_a[15:0];
  assign b_re = op_b[31:16];
  assign b_im = op_b[15:0];

  assign left[0] = a_re;
  assign right[0] = op_diagonal ? a_re : b_re;
  assign left[1] = a_im;
  assign right[1] = op_diagonal ? a_im : b_im;
  assign left[2] = op_diagonal ? b_re : a_re;
  assign right[2] = op_diagonal ? b_re : b_im;
  assign left[3] = op_diagonal ? b_im : a_im;
  assign right[3] = op_diagonal ? b_im : b_re;

  // Booth rows of the products. Product 3 is subtracted unless the pair is
  // diagonal, by flipping the sign of each of its digits.
  logic [3:0][23:0]    digits;
  logic [3:0][9*34-1:0] rows;

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic [23:0] encoded;

    booth_encode #(.AW(16)) u_digits (
      .a      (right[k]),
      .digits (encoded)
    );

    if (k == 3) begin : g_subtract
      for (genvar i = 0; i < 8; i++) begin : g_digit
        assign digits[k][3*i +: 2] = encoded[3*i +: 2];
        assign digits[k][3*i+2] = encoded[3*i+2] ^ ~op_diagonal;
      end
    end else begin : g_add
      assign digits[k] = encoded;
    end

    booth_rows #(.XW(16), .DIGITS(8), .W(34)) u_rows (
      .x      (left[k]),
      .digits (digits[k]),
      .rows   (rows[k])
    );
  end

  // Reduce each part to a carry-save pair
  logic [33:0] re_sum_next;
  logic [33:0] re_carry_next;
  logic [33:0] im_sum_next;
  logic [33:0] im_carry_next;
  logic [33:0] re_sum;
  logic [33:0] re_carry;
  logic [33:0] im_sum;
  logic [33:0] im_carry;

  csa_tree #(.ROWS(18), .W(34)) u_tree_re (
    .rows  ({rows[1], rows[0]}),
    .sum   (re_sum_next),
    .carry (re_carry_next)
  );

  csa_tree #(.ROWS(18), .W(34)) u_tree_im (
    .rows  ({rows[3], rows[2]}),
    .sum   (im_sum_next),
    .carry (im_carry_next)
  );

  always_ff @(posedge stage_clk) begin
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
  end

  // Resolve the carries. Each part is at most 2^31 in magnitude, so 33 bits
  // of the 34-bit sum hold it exactly.
  logic [32:0] sum_re;
  logic [32:0] sum_im;

  always_ff @(posedge stage_clk) begin
    sum_re <= 33'(re_sum + re_carry);
    sum_im <= 33'(im_sum + im_carry);
  end

  // Accumulate in one cycle from registered inputs
  logic        acc_clk;
  logic [47:0] acc_re_base;
  logic [47:0] acc_im_base;
  logic [47:0] acc_re_next;
  logic [47:0] acc_im_next;

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_load | acc_add | rst),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  assign acc_re_base = acc_load ? 48'd0 : acc_re;
  assign acc_im_base = acc_load ? 48'd0 : acc_im;

  corr_adder #(.WIDTH(48)) u_add_re (
    .a   (acc_re_base),
    .b   ({{15{sum_re[32]}}, sum_re}),
    .sum (acc_re_next)
  );

  corr_adder #(.WIDTH(48)) u_add_im (
    .a   (acc_im_base),
    .b   ({{15{sum_im[32]}}, sum_im}),
    .sum (acc_im_next)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

endmodule
