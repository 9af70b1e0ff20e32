// Basis generator

module basis_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic [1:0]   smp_probe,
  input  logic         smp_last,

  output logic         sel_valid,
  output logic [1:0]   sel_probe,
  output logic         bas_valid,
  output logic [1:0]   bas_probe,
  output logic         bas_last,
  output logic [255:0] bas_terms
);

  // Valid chain, stages 1 to 6
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      sel_valid <= 1'b0;
      bas_valid <= 1'b0;
    end else begin
      valid1 <= smp_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      sel_valid <= valid4;
      bas_valid <= sel_valid;
    end
  end

  // Stage 1, partial products of I*I + Q*Q
  logic [23:0]     digits_i;
  logic [23:0]     digits_q;
  logic [9*32-1:0] rows_i;
  logic [9*32-1:0] rows_q;
  logic [31:0]     square_sum;
  logic [31:0]     square_carry;

  booth_encode #(.AW(16)) u_digits_i (
    .a      (smp_data[31:16]),
    .digits (digits_i)
  );

  booth_encode #(.AW(16)) u_digits_q (
    .a      (smp_data[15:0]),
    .digits (digits_q)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_i (
    .x      (smp_data[31:16]),
    .digits (digits_i),
    .rows   (rows_i)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_q (
    .x      (smp_data[15:0]),
    .digits (digits_q),
    .rows   (rows_q)
  );

  csa_tree #(.ROWS(18), .W(32)) u_tree_square (
    .rows  ({rows_q, rows_i}),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic        stage1_enable;
  logic        stage1_clk;
  logic [31:0] sample1;
  logic [1:0]  probe1;
  logic        last1;
  logic [31:0] square_sum1;
  logic [31:0] square_carry1;

  assign stage1_enable = smp_valid | rst;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    sample1 <= smp_data;
    probe1 <= smp_probe;
    last1 <= smp_last;
    square_sum1 <= square_sum;
    square_carry1 <= square_carry;
  end

  // Stage 2, resolve the carries of |x|^2 and keep the bits above 2^14
  logic        stage2_enable;
  logic        stage2_clk;
  logic [31:0] sample2;
  logic [1:0]  probe2;
  logic        last2;
  logic [17:0] square2;

  assign stage2_enable = valid1 | rst;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    sample2 <= sample1;
    probe2 <= probe1;
    last2 <= last1;
    square2 <= 18'((square_sum1 + square_carry1) >> 14);
  end

  // Stage 3, round and saturate m below 1.0
  logic [16:0] magnitude_rounded;
  logic [14:0] magnitude;

  assign magnitude_rounded = 17'(({1'b0, square2} + 19'd1) >> 1);
  assign magnitude = (magnitude_rounded[16:15] != 2'b00) ? 15'h7fff : magnitude_rounded[14:0];

  logic        stage3_enable;
  logic        stage3_clk;
  logic [31:0] sample3;
  logic [1:0]  probe3;
  logic        last3;
  logic [14:0] magnitude3;

  assign stage3_enable = valid2 | rst;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    sample3 <= sample2;
    probe3 <= probe2;
    last3 <= last2;
    magnitude3 <= magnitude;
  end

  // Stage 4, partial products of x*m
  logic [23:0]     digits_m;
  logic [9*32-1:0] rows_cubic_i;
  logic [9*32-1:0] rows_cubic_q;
  logic [31:0]     cubic_i_sum;
  logic [31:0]     cubic_i_carry;
  logic [31:0]     cubic_q_sum;
  logic [31:0]     cubic_q_carry;

  booth_encode #(.AW(16)) u_digits_m (
    .a      ({1'b0, magnitude3}),
    .digits (digits_m)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_cubic_i (
    .x      (sample3[31:16]),
    .digits (digits_m),
    .rows   (rows_cubic_i)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_cubic_q (
    .x      (sample3[15:0]),
    .digits (digits_m),
    .rows   (rows_cubic_q)
  );

  csa_tree #(.ROWS(9), .W(32)) u_tree_cubic_i (
    .rows  (rows_cubic_i),
    .sum   (cubic_i_sum),
    .carry (cubic_i_carry)
  );

  csa_tree #(.ROWS(9), .W(32)) u_tree_cubic_q (
    .rows  (rows_cubic_q),
    .sum   (cubic_q_sum),
    .carry (cubic_q_carry)
  );

  logic        stage4_enable;
  logic        stage4_clk;
  logic [31:0] sample4;
  logic [1:0]  probe4;
  logic        last4;
  logic [31:0] cubic_i_sum4;
  logic [31:0] cubic_i_carry4;
  logic [31:0] cubic_q_sum4;
  logic [31:0] cubic_q_carry4;

  assign stage4_enable = valid3 | rst;

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    sample4 <= sample3;
    probe4 <= probe3;
    last4 <= last3;
    cubic_i_sum4 <= cubic_i_sum;
    cubic_i_carry4 <= cubic_i_carry;
    cubic_q_sum4 <= cubic_q_sum;
    cubic_q_carry4 <= cubic_q_carry;
  end

  // Stage 5, resolve the carries of x*m and keep the bits above 2^14
  logic [16:0] cubic_i;
  logic [16:0] cubic_q;

  assign cubic_i = 17'((cubic_i_sum4 + cubic_i_carry4) >> 14);
  assign cubic_q = 17'((cubic_q_sum4 + cubic_q_carry4) >> 14);

  logic        stage5_enable;
  logic        stage5_clk;
  logic [31:0] sample5;
  logic        last5;
  logic [16:0] cubic_i5;
  logic [16:0] cubic_q5;

  assign stage5_enable = valid4 | rst;

  clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage5_enable),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    sample5 <= sample4;
    sel_probe <= probe4;
    last5 <= last4;
    cubic_i5 <= cubic_i;
    cubic_q5 <= cubic_q;
  end

  // Stage 6, round the cubic term. Since m is at most 32767, |x*m| stays
  // below 2^30 and the rounded term cannot overflow, so no clamp is built.
  logic [15:0] cubic_i_rounded;
  logic [15:0] cubic_q_rounded;
  logic [31:0] cubic_term;

  assign cubic_i_rounded = 16'((cubic_i5 + 17'd1) >> 1);
  assign cubic_q_rounded = 16'((cubic_q5 + 17'd1) >> 1);
  assign cubic_term = {cubic_i_rounded, cubic_q_rounded};

  // Delay lines, three earlier x and c of each probe
  logic [383:0] taps_x;
  logic [383:0] taps_c;

  for (genvar p = 0; p < 4; p++) begin : g_delay
    logic        line_enable;
    logic        line_clk;
    logic [95:0] line_x;
    logic [95:0] line_c;

    assign line_enable = (sel_valid & (sel_probe == 2'(p))) | rst;

    clock_gate u_gate_line (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (rst) begin
        line_x <= '0;
        line_c <= '0;
      end else begin
        line_x <= {line_x[63:0], sample5};
        line_c <= {line_c[63:0], cubic_term};
      end
    end

    assign taps_x[96*p +: 96] = line_x;
    assign taps_c[96*p +: 96] = line_c;
  end

  // Stage 6 register, read the probe's taps as the line shifts
  logic stage6_enable;
  logic stage6_clk;

  assign stage6_enable = sel_valid | rst;

  clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage6_enable),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    bas_terms <= {taps_c[96*sel_probe +: 96], cubic_term, taps_x[96*sel_probe +: 96], sample5};
    bas_probe <= sel_probe;
    bas_last <= last5;
  end

endmodule
