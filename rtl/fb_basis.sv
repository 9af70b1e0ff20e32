// Feedback basis generator

module fb_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [31:0]  y_in,
  input  logic [31:0]  z_in,
  output logic [255:0] taps,
  output logic [31:0]  z_now,
  output logic [31:0]  z_before
);

  // Every stage loads in every cycle of a correlation
  logic stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Input register
  logic [31:0] y_s0;
  logic [31:0] z_s0;

  always_ff @(posedge stage_clk) begin
    y_s0 <= y_in;
    z_s0 <= z_in;
  end

  // Carry-save I*I + Q*Q + 2^14, the rounding constant as one more row
  logic [23:0]     digits_i;
  logic [23:0]     digits_q;
  logic [9*32-1:0] rows_i;
  logic [9*32-1:0] rows_q;
  logic [31:0]     power_sum_next;
  logic [31:0]     power_carry_next;
  logic [31:0]     power_sum;
  logic [31:0]     power_carry;
  logic [31:0]     y_s1;
  logic [31:0]     z_s1;

  booth_encode #(.AW(16)) u_digits_i (
    .a      (y_s0[31:16]),
    .digits (digits_i)
  );

  booth_encode #(.AW(16)) u_digits_q (
    .a      (y_s0[15:0]),
    .digits (digits_q)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_i (
    .x      (y_s0[31:16]),
    .digits (digits_i),
    .rows   (rows_i)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_q (
    .x      (y_s0[15:0]),
    .digits (digits_q),
    .rows   (rows_q)
  );

  csa_tree #(.ROWS(19), .W(32)) u_tree_power (
    .rows  ({32'd16384, rows_q, rows_i}),
    .sum   (power_sum_next),
    .carry (power_carry_next)
  );

  always_ff @(posedge stage_clk) begin
    power_sum <= power_sum_next;
    power_carry <= power_carry_next;
    y_s1 <= y_s0;
    z_s1 <= z_s0;
  end

  // Squared magnitude, held below 1.0. The sum is below 2^32, so the 32-bit
  // carry-save pair gives it exactly.
  logic [16:0] power;
  logic [14:0] magnitude;
  logic [31:0] y_s2;
  logic [31:0] z_s2;

  assign power = 17'((power_sum + power_carry) >> 15);

  always_ff @(posedge stage_clk) begin
    magnitude <= (power[16:15] != 2'd0) ? 15'h7fff : power[14:0];
    y_s2 <= y_s1;
    z_s2 <= z_s1;
  end

  // Carry-save x*m + 2^14
  logic [23:0]     digits_m;
  logic [9*32-1:0] rows_cube_i;
  logic [9*32-1:0] rows_cube_q;
  logic [31:0]     cube_i_sum_next;
  logic [31:0]     cube_i_carry_next;
  logic [31:0]     cube_q_sum_next;
  logic [31:0]     cube_q_carry_next;
  logic [31:0]     cube_i_sum;
  logic [31:0]     cube_i_carry;
  logic [31:0]     cube_q_sum;
  logic [31:0]     cube_q_carry;
  logic [31:0]     y_s3;
  logic [31:0]     z_s3;

  booth_encode #(.AW(16)) u_digits_m (
    .a      ({1'b0, magnitude}),
    .digits (digits_m)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_cube_i (
    .x      (y_s2[31:16]),
    .digits (digits_m),
    .rows   (rows_cube_i)
  );

  booth_rows #(.XW(16), .DIGITS(8), .W(32)) u_rows_cube_q (
    .x      (y_s2[15:0]),
    .digits (digits_m),
    .rows   (rows_cube_q)
  );

  csa_tree #(.ROWS(10), .W(32)) u_tree_cube_i (
    .rows  ({32'd16384, rows_cube_i}),
    .sum   (cube_i_sum_next),
    .carry (cube_i_carry_next)
  );

  csa_tree #(.ROWS(10), .W(32)) u_tree_cube_q (
    .rows  ({32'd16384, rows_cube_q}),
    .sum   (cube_q_sum_next),
    .carry (cube_q_carry_next)
  );

  always_ff @(posedge stage_clk) begin
    cube_i_sum <= cube_i_sum_next;
    cube_i_carry <= cube_i_carry_next;
    cube_q_sum <= cube_q_sum_next;
    cube_q_carry <= cube_q_carry_next;
    y_s3 <= y_s2;
    z_s3 <= z_s2;
  end

  // Round the cubic term. The magnitude is below 1.0, so the result always
  // fits 16 bits and needs no clamp.
  logic [15:0] cube_i;
  logic [15:0] cube_q;

  assign cube_i = 16'((cube_i_sum + cube_i_carry) >> 15);
  assign cube_q = 16'((cube_q_sum + cube_q_carry) >> 15);

  // Four-tap window: phi_k = y(n-k) and phi_(4+k) = c(n-k)
  logic [3:0][31:0] y_taps;
  logic [3:0][31:0] c_taps;

  always_ff @(posedge stage_clk) begin
    y_taps[0] <= y_s3;
    c_taps[0] <= {cube_i, cube_q};
    y_taps[3:1] <= y_taps[2:0];
    c_taps[3:1] <= c_taps[2:0];
    z_now <= z_s3;
    z_before <= z_now;
  end

  assign taps = {c_taps, y_taps};

endmodule
