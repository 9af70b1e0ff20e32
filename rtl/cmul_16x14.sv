// Folded complex multiplier, 16 x 14

module cmul_16x14 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        select,
  input  logic        start,
  input  logic [27:0] coef_first,
  input  logic [27:0] coef_second,
  input  logic [31:0] term_first,
  input  logic [31:0] term_second,
  output logic [33:0] re_sum,
  output logic [33:0] re_carry,
  output logic [33:0] im_sum,
  output logic [33:0] im_carry
);

  localparam int W = 34;

  // Stage 6, this multiplier's copy of both coefficients, taken from the
  // active set at one edge. The operand register holds the Booth digits of
  // the half in use and loads the second half a cycle later, which keeps the
  // coefficient mux and the encoder out of the product stage.
  logic        pending_enable;
  logic        pending_clk;
  logic [27:0] coef_pending;

  assign pending_enable = select | rst;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    coef_pending <= coef_second;
  end

  logic [27:0] coef_next;
  logic [20:0] digits_re_next;
  logic [20:0] digits_im_next;

  assign coef_next = select ? coef_first : coef_pending;

  booth_encode #(.AW(14)) u_digits_re (
    .a      (coef_next[27:14]),
    .digits (digits_re_next)
  );

  booth_encode #(.AW(14)) u_digits_im (
    .a      (coef_next[13:0]),
    .digits (digits_im_next)
  );

  logic        operand_enable;
  logic        operand_clk;
  logic [20:0] digits_re;
  logic [20:0] digits_im;

  assign operand_enable = select | start | rst;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    digits_re <= digits_re_next;
    digits_im <= digits_im_next;
  end

  // Keep a fold select of its own, so the select net stays local
  logic second;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= start;
    end
  end

  logic [31:0] term;

  assign term = second ? term_second : term_first;

  // Form the rows of the four real products
  logic [8*W-1:0] rows_re_re;
  logic [8*W-1:0] rows_im_im;
  logic [8*W-1:0] rows_re_im;
  logic [8*W-1:0] rows_im_re;

  booth_rows #(.XW(16), .DIGITS(7), .W(W), .NEGATE(1'b0)) u_rows_re_re (
    .x      (term[31:16]),
    .digits (digits_re),
    .rows   (rows_re_re)
  );

  booth_rows #(.XW(16), .DIGITS(7), .W(W), .NEGATE(1'b1)) u_rows_im_im (
    .x      (term[15:0]),
    .digits (digits_im),
    .rows   (rows_im_im)
  );

  booth_rows #(.XW(16), .DIGITS(7), .W(W), .NEGATE(1'b0)) u_rows_re_im (
    .x      (term[15:0]),
    .digits (digits_re),
    .rows   (rows_re_im)
  );

  booth_rows #(.XW(16), .DIGITS(7), .W(W), .NEGATE(1'b0)) u_rows_im_re (
    .x      (term[31:16]),
    .digits (digits_im),
    .rows   (rows_im_re)
  );

  // Reduce each part to a carry-save pair
  logic [W-1:0] re_sum_next;
  logic [W-1:0] re_carry_next;
  logic [W-1:0] im_sum_next;
  logic [W-1:0] im_carry_next;

  csa_tree #(.ROWS(16), .W(W)) u_tree_re (
    .rows  ({rows_im_im, rows_re_re}),
    .sum   (re_sum_next),
    .carry (re_carry_next)
  );

  csa_tree #(.ROWS(16), .W(W)) u_tree_im (
    .rows  ({rows_im_re, rows_re_im}),
    .sum   (im_sum_next),
    .carry (im_carry_next)
  );

  // Stage 7, loaded once for each half
  logic stage7_enable;
  logic stage7_clk;

  assign stage7_enable = start | second | rst;

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage7_enable),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
  end

endmodule
