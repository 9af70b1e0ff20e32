// Correlator

module correlator #(
  parameter int NUM_LANES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        corr_start,
  input  logic        corr_mode,
  output logic        corr_done,
  output logic        corr_aligned,
  output logic [1:0]  corr_lag,
  output logic [31:0] corr_metric,

  output logic        capr_ce,
  output logic [8:0]  capr_addr,
  input  logic [63:0] capr_z,
  input  logic [63:0] capr_y,

  output logic        sums_ce,
  output logic        sums_we,
  output logic [6:0]  sums_addr,
  output logic [63:0] sums_wdata
);

  localparam int ACC_PASSES = 40 / NUM_LANES;
  localparam int CHECK_PASSES = (3 + NUM_LANES - 1) / NUM_LANES;

  // Word of entry (i, j) of R in the sums memory
  function automatic logic [6:0] triangle_word(input int i, input int j);
    return 7'(2 * (8 * i - i * (i - 1) / 2 + (j - i)));
  endfunction

  // Operands of one lane in one pass: {on, diagonal, a, b}. Accumulation
  // slots 0 to 27 are the off-diagonal R entries, 28 to 31 the diagonal
  // pairs and 32 to 39 the r entries. Check slots 0 to 2 are the lags -1, 0
  // and +1.
  function automatic logic [9:0] slot_operands(input logic [5:0] slot, input logic accumulate);
    logic       on;
    logic       diagonal;
    logic [3:0] a_select;
    logic [3:0] b_select;

    on = 1'b0;
    diagonal = 1'b0;
    a_select = 4'd0;
    b_select = 4'd0;

    if (!accumulate) begin
      for (int k = 0; k < 3; k++) begin
        if (slot == 6'(k)) begin
          on = 1'b1;
          a_select = 4'd8;
          b_select = 4'(2 - k);
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (slot == 6'(7 * i - i * (i - 1) / 2 + (j - i - 1))) begin
            on = 1'b1;
            a_select = 4'(i);
            b_select = 4'(j);
          end
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (slot == 6'(28 + k)) begin
          on = 1'b1;
          diagonal = 1'b1;
          a_select = 4'(2 * k);
          b_select = 4'(2 * k + 1);
        end
      end

      for (int k = 0; k < 8; k++) begin
        if (slot == 6'(32 + k)) begin
          on = 1'b1;
          a_select = 4'(k);
          b_select = 4'd8;
        end
      end
    end

    return {on, diagonal, a_select, b_select};
  endfunction

  // Sums words of an accumulation slot: {first, second}. A diagonal pair
  // writes the real words of both of its entries.
  function automatic logic [13:0] slot_words(input logic [5:0] slot);
    logic [6:0] word_first;
    logic [6:0] word_second;

    word_first = 7'd0;
    word_second = 7'd0;

    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (slot == 6'(7 * i - i * (i - 1) / 2 + (j - i - 1))) begin
          word_first = triangle_word(i, j);
          word_second = triangle_word(i, j) + 7'd1;
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (slot == 6'(28 + k)) begin
        word_first = triangle_word(2 * k, 2 * k);
        word_second = triangle_word(2 * k + 1, 2 * k + 1);
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (slot == 6'(32 + k)) begin
        word_first = 7'(72 + 2 * k);
        word_second = 7'(73 + 2 * k);
      end
    end

    return {word_first, word_second};
  endfunction

  // Imaginary word of diagonal entry (k, k), always zero
  function automatic logic [6:0] diagonal_imag_word(input logic [2:0] index);
    logic [6:0] word;

    word = 7'd0;
    for (int k = 0; k < 8; k++) begin
      if (index == 3'(k)) begin
        word = triangle_word(k, k) + 7'd1;
      end
    end
    return word;
  endfunction

  // Mode and sizes of the running job
  logic       mode;
  logic       busy;
  logic       finish;
  logic [8:0] last_word;
  logic [5:0] last_pass;
  logic [9:0] last_pair;
  logic [9:0] first_pair;
  logic [5:0] slot_count;

  assign last_word = mode ? 9'd511 : 9'd129;
  assign last_pass = mode ? 6'(ACC_PASSES - 1) : 6'(CHECK_PASSES - 1);
  assign last_pair = mode ? 10'd1023 : 10'd259;
  assign first_pair = mode ? 10'd3 : 10'd4;
  assign slot_count = mode ? 6'd40 : 6'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      mode <= 1'b0;
    end else if (corr_start) begin
      busy <= 1'b1;
      mode <= corr_mode;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Read one word every two cycles, pass after pass without a break
  logic       reading;
  logic [5:0] read_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      capr_ce <= 1'b0;
      capr_addr <= 9'd0;
      read_pass <= 6'd0;
    end else if (corr_start) begin
      reading <= 1'b1;
      capr_ce <= 1'b1;
      capr_addr <= 9'd0;
      read_pass <= 6'd0;
    end else if (capr_ce) begin
      capr_ce <= 1'b0;
    end else if (reading) begin
      if (capr_addr != last_word) begin
        capr_addr <= capr_addr + 9'd1;
        capr_ce <= 1'b1;
      end else if (read_pass != last_pass) begin
        capr_addr <= 9'd0;
        capr_ce <= 1'b1;
        read_pass <= read_pass + 6'd1;
      end else begin
        reading <= 1'b0;
      end
    end
  end

  // Pair stream. A word arrives two cycles after its read and holds for
  // two cycles, the even pair first.
  logic        read_d1;
  logic        read_d2;
  logic        read_d3;
  logic        pair_valid;
  logic [31:0] pair_y;
  logic [31:0] pair_z;
  logic [9:0]  pair_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      read_d3 <= 1'b0;
    end else begin
      read_d1 <= capr_ce;
      read_d2 <= read_d1;
      read_d3 <= read_d2;
    end
  end

  assign pair_valid = read_d2 | read_d3;
  assign pair_y = read_d3 ? capr_y[63:32] : capr_y[31:0];
  assign pair_z = read_d3 ? capr_z[63:32] : capr_z[31:0];

  always_ff @(posedge clk) begin
    if (rst | corr_start) begin
      pair_index <= 10'd0;
    end else if (pair_valid) begin
      pair_index <= (pair_index == last_pair) ? 10'd0 : pair_index + 10'd1;
    end
  end

  // Pair flags, carried beside the data to the accumulators
  localparam int FLAG_START = 0;
  localparam int FLAG_LOAD = 1;
  localparam int FLAG_ADD = 2;
  localparam int FLAG_LAST = 3;
  localparam int STAGE_TAPS = 4;
  localparam int STAGE_OPERAND = 5;
  localparam int STAGE_PRODUCT = 6;
  localparam int STAGE_SUM = 7;

  logic [3:0]       pair_flags;
  logic [7:0][3:0]  flags;

  assign pair_flags[FLAG_START] = pair_valid & (pair_index == 10'd0);
  assign pair_flags[FLAG_LOAD] = pair_valid & (pair_index == first_pair);
  assign pair_flags[FLAG_ADD] = pair_valid & (pair_index > first_pair);
  assign pair_flags[FLAG_LAST] = pair_valid & (pair_index == last_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= {flags[6:0], pair_flags};
    end
  end

  // Feedback basis
  logic [255:0] taps;
  logic [31:0]  z_now;
  logic [31:0]  z_before;

  fb_basis u_basis (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (busy),
    .y_in     (pair_y),
    .z_in     (pair_z),
    .taps     (taps),
    .z_now    (z_now),
    .z_before (z_before)
  );

  // Lane work. The selects change as the last pair of a pass enters the
  // operand stage, and the first pairs of the next pass, which are not
  // accumulated, take the new ones.
  logic [5:0] op_slot;
  logic [5:0] op_slot_next;
  logic       select_update;
  logic       select_mode;

  assign select_update = corr_start | flags[STAGE_TAPS][FLAG_LAST];
  assign op_slot_next = corr_start ? 6'd0 : op_slot + 6'(NUM_LANES);
  assign select_mode = corr_start ? corr_mode : mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_slot <= 6'd0;
    end else if (select_update) begin
      op_slot <= op_slot_next;
    end
  end

  // Keep the lane stages clocked while the last pair drains to the sums
  logic drain;

  assign drain = flags[STAGE_OPERAND][FLAG_LAST] | flags[STAGE_PRODUCT][FLAG_LAST];

  logic [NUM_LANES-1:0][47:0] lane_re;
  logic [NUM_LANES-1:0][47:0] lane_im;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [9:0]  entry;
    logic        lane_on;
    logic [3:0]  a_select;
    logic [3:0]  b_select;
    logic        diagonal;

    assign entry = slot_operands(op_slot_next + 6'(lane), select_mode);

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_on <= 1'b0;
      end else if (select_update) begin
        lane_on <= entry[9];
      end
    end

    always_ff @(posedge clk) begin
      if (select_update) begin
        diagonal <= entry[8];
        a_select <= entry[7:4];
        b_select <= entry[3:0];
      end
    end

    corr_lane u_lane (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .lane_on  (lane_on | drain),
      .a_select (a_select),
      .b_select (b_select),
      .diagonal (diagonal),
      .taps     (taps),
      .z_now    (z_now),
      .z_before (z_before),
      .acc_load (flags[STAGE_SUM][FLAG_LOAD]),
      .acc_add  (flags[STAGE_SUM][FLAG_ADD]),
      .acc_re   (lane_re[lane]),
      .acc_im   (lane_im[lane])
    );
  end

  // Read the finished sums out, one word or one lane a cycle, in the cycles
  // before the next pass loads the accumulators
  logic        out_busy;
  logic [1:0]  out_step;
  logic [1:0]  out_last_step;
  logic [5:0]  out_slot;
  logic [5:0]  out_lane_slot;
  logic        out_lane;
  logic        out_final;
  logic        out_finish;
  logic [13:0] out_words;
  logic [47:0] out_re;
  logic [47:0] out_im;

  assign out_last_step = mode ? 2'(2 * NUM_LANES - 1) : 2'(NUM_LANES - 1);
  assign out_lane = (NUM_LANES > 1) ? (mode ? out_step[1] : out_step[0]) : 1'b0;
  assign out_final = (out_slot + 6'(NUM_LANES) >= slot_count);
  assign out_finish = out_busy & (out_step == out_last_step) & out_final;
  assign out_lane_slot = out_slot + 6'(out_lane);
  assign out_words = slot_words(out_lane_slot);
  assign out_re = lane_re[out_lane];
  assign out_im = lane_im[out_lane];

  always_ff @(posedge clk) begin
    if (rst | corr_start) begin
      out_busy <= 1'b0;
      out_step <= 2'd0;
      out_slot <= 6'd0;
    end else if (flags[STAGE_SUM][FLAG_LAST]) begin
      out_busy <= 1'b1;
      out_step <= 2'd0;
    end else if (out_busy) begin
      if (out_step == out_last_step) begin
        out_busy <= 1'b0;
        out_slot <= out_slot + 6'(NUM_LANES);
      end else begin
        out_step <= out_step + 2'd1;
      end
    end
  end

  // Zero the imaginary words of the diagonal while the first pass fills
  logic       zero_busy;
  logic [2:0] zero_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_busy <= 1'b0;
      zero_step <= 3'd0;
    end else if (corr_start) begin
      zero_busy <= corr_mode;
      zero_step <= 3'd0;
    end else if (zero_busy) begin
      zero_busy <= (zero_step != 3'd7);
      zero_step <= zero_step + 3'd1;
    end
  end

  // Sums memory writes
  logic        write_now;
  logic        write_clk;
  logic [47:0] write_value;
  logic [6:0]  write_word;

  assign write_now = zero_busy | (out_busy & mode);
  assign write_value = zero_busy ? 48'd0 : (out_step[0] ? out_im : out_re);
  assign write_word = zero_busy ? diagonal_imag_word(zero_step) : (out_step[0] ? out_words[6:0] : out_words[13:7]);

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_now | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sums_addr <= write_word;
    sums_wdata <= {{16{write_value[47]}}, write_value};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_ce <= 1'b0;
      sums_we <= 1'b0;
    end else begin
      sums_ce <= write_now;
      sums_we <= write_now;
    end
  end

  // Alignment metric M = |Re C| + |Im C|, formed straight from the lane.
  // A check sum has 256 terms of at most 2^31 a part, so 41 bits hold each
  // part and the metric exactly.
  logic        metric_load;
  logic [40:0] check_re;
  logic [40:0] check_im;
  logic [40:0] metric_sum;
  logic [1:0]  metric_slot;

  assign metric_load = out_busy & ~mode & (out_lane_slot < 6'd3);
  assign metric_slot = out_lane_slot[1:0];
  assign check_re = out_re[40:0];
  assign check_im = out_im[40:0];
  assign metric_sum = (check_re ^ {41{check_re[40]}}) + (check_im ^ {41{check_im[40]}}) + 41'(check_re[40]) + 41'(check_im[40]);

  // One metric register per lag
  logic [2:0][40:0] metric;

  for (genvar k = 0; k < 3; k++) begin : g_metric
    logic        metric_clk;
    logic [40:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((metric_load & (metric_slot == 2'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
      value <= metric_sum;
    end

    assign metric[k] = value;
  end

  // Finish once the last write has gone out or the last metric is stored
  logic done_pipe;

  always_ff @(posedge clk) begin
    if (rst | corr_start) begin
      done_pipe <= 1'b0;
    end else begin
      done_pipe <= out_finish;
    end
  end

  assign finish = done_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= finish;
    end
  end

  // Alignment decision
  logic check_aligned;
  logic minus_larger;

  assign check_aligned = (metric[1] >= metric[0]) & (metric[1] >= metric[2]);
  assign minus_larger = (metric[0] > metric[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_aligned <= 1'b0;
      corr_lag <= 2'b00;
      corr_metric <= 32'd0;
    end else if (finish & ~mode) begin
      corr_aligned <= check_aligned;
      corr_lag <= check_aligned ? 2'b00 : (minus_larger ? 2'b11 : 2'b01);
      corr_metric <= {7'd0, metric[1][40:16]};
    end
  end

endmodule
