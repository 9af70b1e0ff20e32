// Convolver

module convolver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sel_valid,
  input  logic [1:0]   sel_probe,
  input  logic         bas_valid,
  input  logic [1:0]   bas_probe,
  input  logic         bas_last,
  input  logic [255:0] bas_terms,

  input  logic         coef_load,
  input  logic [1:0]   coef_load_probe,
  input  logic [223:0] coef_load_set,
  input  logic [1:0]   coef_rd_probe,
  output logic [223:0] coef_rd_set,

  output logic         conv_valid,
  output logic [1:0]   conv_probe,
  output logic         conv_last,
  output logic [31:0]  conv_data
);

  localparam int W = 34;
  localparam logic [223:0] IDENTITY_SET = 224'({14'd4096, 14'd0});

  // Active coefficient sets
  logic [895:0] active_sets;

  for (genvar p = 0; p < 4; p++) begin : g_active
    logic         set_enable;
    logic         set_clk;
    logic [223:0] set;

    assign set_enable = (coef_load & (coef_load_probe == 2'(p))) | rst;

    clock_gate u_gate_set (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst) begin
        set <= IDENTITY_SET;
      end else begin
        set <= coef_load_set;
      end
    end

    assign active_sets[224*p +: 224] = set;
  end

  assign coef_rd_set = active_sets[224*coef_rd_probe +: 224];

  // Valid chain, stages 7 to 12
  logic valid7;
  logic valid8;
  logic valid9;
  logic valid10;
  logic valid11;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      valid10 <= 1'b0;
      valid11 <= 1'b0;
      conv_valid <= 1'b0;
    end else begin
      valid7 <= bas_valid;
      valid8 <= valid7;
      valid9 <= valid8;
      valid10 <= valid9;
      valid11 <= valid10;
      conv_valid <= valid11;
    end
  end

  // Stage 6 selects the probe's set into the multipliers
  logic [223:0] coef_selected;

  assign coef_selected = active_sets[224*sel_probe +: 224];

  // Stages 7 and 8, products. Multiplier k takes term k first and term k + 4
  // second.
  logic [4*W-1:0] mult_re_sum;
  logic [4*W-1:0] mult_re_carry;
  logic [4*W-1:0] mult_im_sum;
  logic [4*W-1:0] mult_im_carry;

  for (genvar k = 0; k < 4; k++) begin : g_mult
    cmul_16x14 u_mult (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .select      (sel_valid),
      .start       (bas_valid),
      .coef_first  (coef_selected[28*k +: 28]),
      .coef_second (coef_selected[28*(k+4) +: 28]),
      .term_first  (bas_terms[32*k +: 32]),
      .term_second (bas_terms[32*(k+4) +: 32]),
      .re_sum      (mult_re_sum[W*k +: W]),
      .re_carry    (mult_re_carry[W*k +: W]),
      .im_sum      (mult_im_sum[W*k +: W]),
      .im_carry    (mult_im_carry[W*k +: W])
    );
  end

  // Keep probe and last beside the products
  logic       stage7_side_enable;
  logic       stage7_side_clk;
  logic [1:0] probe7;
  logic       last7;

  assign stage7_side_enable = bas_valid | rst;

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage7_side_enable),
    .test_enable (scan_en),
    .gated_clk   (stage7_side_clk)
  );

  always_ff @(posedge stage7_side_clk) begin
    probe7 <= bas_probe;
    last7 <= bas_last;
  end

  // Stage 8, add the four products of a half in carry-save form
  logic [W-1:0] half_re_sum;
  logic [W-1:0] half_re_carry;
  logic [W-1:0] half_im_sum;
  logic [W-1:0] half_im_carry;

  csa_tree #(.ROWS(8), .W(W)) u_tree_half_re (
    .rows  ({mult_re_carry, mult_re_sum}),
    .sum   (half_re_sum),
    .carry (half_re_carry)
  );

  csa_tree #(.ROWS(8), .W(W)) u_tree_half_im (
    .rows  ({mult_im_carry, mult_im_sum}),
    .sum   (half_im_sum),
    .carry (half_im_carry)
  );

  logic         stage8_enable;
  logic         stage8_clk;
  logic [W-1:0] re_sum8;
  logic [W-1:0] re_carry8;
  logic [W-1:0] im_sum8;
  logic [W-1:0] im_carry8;

  assign stage8_enable = valid7 | valid8 | rst;

  clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (stage8_enable),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    re_sum8 <= half_re_sum;
    re_carry8 <= half_re_carry;
    im_sum8 <= half_im_sum;
    im_carry8 <= half_im_carry;
  end

  // Stage 9, hold the first half while the second leaves stage 8
  logic         stage9_enable;
  logic         stage9_clk;
  logic [W-1:0] re_sum9;
  logic [W-1:0] re_carry9;
  logic [W-1:0] im_sum9;
  logic [W-1:0] im_carry9;
  logic [1:0]   probe9;
  logic         last9;

  assign stage9_enable = valid8 | rst;

  clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (stage9_enable),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    re_sum9 <= re_sum8;
    re_carry9 <= re_carry8;
    im_sum9 <= im_sum8;
    im_carry9 <= im_carry8;
    probe9 <= probe7;
    last9 <= last7;
  end

  // Stage 10, join both halves
  logic [W-1:0] both_re_sum;
  logic [W-1:0] both_re_carry;
  logic [W-1:0] both_im_sum;
  logic [W-1:0] both_im_carry;

  csa_tree #(.ROWS(4), .W(W)) u_tree_both_re (
    .rows  ({re_carry9, re_sum9, re_carry8, re_sum8}),
    .sum   (both_re_sum),
    .carry (both_re_carry)
  );

  csa_tree #(.ROWS(4), .W(W)) u_tree_both_im (
    .rows  ({im_carry9, im_sum9, im_carry8, im_sum8}),
    .sum   (both_im_sum),
    .carry (both_im_carry)
  );

  logic         stage10_enable;
  logic         stage10_clk;
  logic [W-1:0] re_sum10;
  logic [W-1:0] re_carry10;
  logic [W-1:0] im_sum10;
  logic [W-1:0] im_carry10;
  logic [1:0]   probe10;
  logic         last10;

  assign stage10_enable = valid9 | rst;

  clock_gate u_gate_stage10 (
    .clk         (clk),
    .enable      (stage10_enable),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    re_sum10 <= both_re_sum;
    re_carry10 <= both_re_carry;
    im_sum10 <= both_im_sum;
    im_carry10 <= both_im_carry;
    probe10 <= probe9;
    last10 <= last9;
  end

  // Stage 11, resolve the carries and keep the bits from 2^11 up
  logic         stage11_enable;
  logic         stage11_clk;
  logic [22:0]  re_acc;
  logic [22:0]  im_acc;
  logic [1:0]   probe11;
  logic         last11;

  assign stage11_enable = valid10 | rst;

  clock_gate u_gate_stage11 (
    .clk         (clk),
    .enable      (stage11_enable),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    re_acc <= 23'((re_sum10 + re_carry10) >> 11);
    im_acc <= 23'((im_sum10 + im_carry10) >> 11);
    probe11 <= probe10;
    last11 <= last10;
  end

  // Stage 12, round and saturate
  logic [15:0] re_out;
  logic [15:0] im_out;

  round_saturate #(.W(23)) u_round_re (
    .value  (re_acc),
    .result (re_out)
  );

  round_saturate #(.W(23)) u_round_im (
    .value  (im_acc),
    .result (im_out)
  );

  logic stage12_enable;
  logic stage12_clk;

  assign stage12_enable = valid11 | rst;

  clock_gate u_gate_stage12 (
    .clk         (clk),
    .enable      (stage12_enable),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    conv_data <= {re_out, im_out};
    conv_probe <= probe11;
    conv_last <= last11;
  end

endmodule
