// Solver arithmetic engine

module ldl_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot,
  input  logic        launch,
  input  logic [3:0]  win_type,
  input  logic        win_im,
  input  logic        win_conj,
  input  logic        win_neg,
  input  logic        win_first,
  input  logic        win_last,
  input  logic        win_diag,
  input  logic [2:0]  win_kind,
  input  logic [5:0]  win_shift,
  input  logic [6:0]  win_dest,
  input  logic        win_write,
  input  logic [63:0] rdata,
  input  logic [15:0] loading,
  input  logic [31:0] energy_floor,
  input  logic [15:0] tap0_min,
  input  logic [15:0] tap0_max,
  output logic        write_take,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic        writes_pending,
  output logic        recip_busy,
  output logic        idle,
  output logic        failed,
  output logic [3:0]  fail_code,
  output logic [31:0] fail_detail,
  output logic [39:0] col_shift,
  output logic [4:0]  top_shift
);

  // Window types, as in ldl_sequencer
  localparam logic [3:0] T_ENERGY = 4'd1;
  localparam logic [3:0] T_SCALE = 4'd2;
  localparam logic [3:0] T_INIT = 4'd3;
  localparam logic [3:0] T_CMUL = 4'd4;
  localparam logic [3:0] T_RECIP = 4'd5;
  localparam logic [3:0] T_LOAD = 4'd6;
  localparam logic [3:0] T_ROUND = 4'd7;

  // Result kinds, as in ldl_sequencer
  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_RE = 3'd1;
  localparam logic [2:0] K_IM = 3'd2;
  localparam logic [2:0] K_PIVOT = 3'd3;
  localparam logic [2:0] K_ENERGY = 3'd4;
  localparam logic [2:0] K_TAP0 = 3'd5;

  // Operand sources
  localparam logic [3:0] A_ZERO = 4'd0;
  localparam logic [3:0] A_XR = 4'd1;
  localparam logic [3:0] A_XI = 4'd2;
  localparam logic [3:0] A_YR = 4'd3;
  localparam logic [3:0] A_YI = 4'd4;
  localparam logic [3:0] A_XHIGH = 4'd5;
  localparam logic [3:0] A_XLOW = 4'd6;
  localparam logic [3:0] A_YHIGH = 4'd7;
  localparam logic [3:0] A_YLOW = 4'd8;
  localparam logic [3:0] A_LOAD = 4'd9;

  localparam logic [2:0] D_ONE = 3'd0;
  localparam logic [2:0] D_INIT = 3'd1;
  localparam logic [2:0] D_RH = 3'd2;
  localparam logic [2:0] D_RL = 3'd3;
  localparam logic [2:0] D_IH = 3'd4;
  localparam logic [2:0] D_IL = 3'd5;

  // Launched window, then the window whose passes run
  logic        queued_valid;
  logic [3:0]  queued_type;
  logic        queued_im;
  logic        queued_conj;
  logic        queued_neg;
  logic        queued_first;
  logic        queued_last;
  logic        queued_diag;
  logic [2:0]  queued_kind;
  logic [5:0]  queued_shift;
  logic [6:0]  queued_dest;
  logic        active_valid;
  logic [3:0]  active_type;
  logic        active_im;
  logic        active_conj;
  logic        active_neg;
  logic        active_first;
  logic        active_last;
  logic        active_diag;
  logic [2:0]  active_kind;
  logic [5:0]  active_shift;
  logic [6:0]  active_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= 1'b0;
      active_valid <= 1'b0;
    end else if (slot == 2'd0) begin
      queued_valid <= launch;
      active_valid <= queued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      queued_type <= win_type;
      queued_im <= win_im;
      queued_conj <= win_conj;
      queued_neg <= win_neg;
      queued_first <= win_first;
      queued_last <= win_last;
      queued_diag <= win_diag;
      queued_kind <= win_kind;
      queued_shift <= win_shift;
      queued_dest <= win_dest;
      active_type <= queued_type;
      active_im <= queued_im;
      active_conj <= queued_conj;
      active_neg <= queued_neg;
      active_first <= queued_first;
      active_last <= queued_last;
      active_diag <= queued_diag;
      active_kind <= queued_kind;
      active_shift <= queued_shift;
      active_dest <= queued_dest;
    end
  end

  // Capture the operand words. X returns in slot 3 and Y in slot 0, and
  // both are held for the whole next window.
  logic [63:0] x_next;
  logic [63:0] x_word;
  logic [63:0] y_word;

  always_ff @(posedge clk) begin
    if (slot == 2'd3) begin
      x_next <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      x_word <= x_next;
      y_word <= rdata;
    end
  end

  // Decode the pass of this cycle
  logic [1:0]  step;
  logic        pass_valid;
  logic [3:0]  a_sel;
  logic [2:0]  d_sel;
  logic        pass_high;
  logic        pass_neg;
  logic        pass_first;
  logic        pass_last;
  logic [2:0]  pass_kind;
  logic        pass_round;
  logic [5:0]  pass_shift;
  logic        second_neg;

  assign step = slot - 2'd1;
  assign second_neg = active_neg ^ (active_conj == active_im);

  always_comb begin
    pass_valid = 1'b0;
    a_sel = A_ZERO;
    d_sel = D_ONE;
    pass_high = 1'b0;
    pass_neg = 1'b0;
    pass_first = 1'b0;
    pass_last = 1'b0;
    pass_kind = K_NONE;
    pass_round = 1'b0;
    pass_shift = active_shift;
    case (active_type)
      T_ENERGY: begin
        pass_valid = (step == 2'd0) | (step == 2'd1);
        a_sel = step[0] ? A_XLOW : A_XHIGH;
        pass_high = ~step[0];
        pass_first = active_first & (step == 2'd0);
        pass_last = active_last & (step == 2'd1);
        pass_kind = K_ENERGY;
      end
      T_SCALE: begin
        pass_valid = 1'b1;
        pass_high = ~step[0];
        pass_first = ~step[0];
        pass_last = step[0];
        pass_kind = step[1] ? K_IM : K_RE;
        case (step)
          2'd0: a_sel = A_XHIGH;
          2'd1: a_sel = A_XLOW;
          2'd2: a_sel = active_diag ? A_ZERO : A_YHIGH;
          default: a_sel = active_diag ? A_ZERO : A_YLOW;
        endcase
      end
      T_INIT: begin
        pass_valid = step == 2'd0;
        a_sel = active_im ? A_YI : A_YR;
        d_sel = D_INIT;
        pass_high = 1'b1;
        pass_first = 1'b1;
      end
      T_CMUL: begin
        pass_valid = 1'b1;
        a_sel = step[1] ? A_XI : A_XR;
        pass_high = ~step[0];
        pass_neg = step[1] ? second_neg : active_neg;
        pass_first = active_first & (step == 2'd0);
        pass_last = active_last & (step == 2'd3);
        pass_kind = active_kind;
        if (step[1] ^ active_im) begin
          d_sel = step[0] ? D_IL : D_IH;
        end else begin
          d_sel = step[0] ? D_RL : D_RH;
        end
      end
      T_RECIP: begin
        pass_valid = 1'b1;
        a_sel = A_XR;
        pass_high = ~step[0];
        pass_first = ~step[0];
        pass_last = step[0];
        pass_kind = step[1] ? K_IM : K_RE;
        pass_shift = active_shift + {1'b0, x_word[36:32]};
        if (step[1]) begin
          d_sel = step[0] ? D_IL : D_IH;
        end else begin
          d_sel = step[0] ? D_RL : D_RH;
        end
      end
      T_LOAD: begin
        pass_valid = step != 2'd3;
        pass_first = step == 2'd0;
        pass_last = active_last & (step == 2'd2);
        pass_kind = K_PIVOT;
        pass_high = step != 2'd1;
        case (step)
          2'd0: begin
            a_sel = A_LOAD;
            d_sel = D_RH;
          end
          2'd1: begin
            a_sel = A_LOAD;
            d_sel = D_RL;
          end
          default: begin
            a_sel = A_YR;
            d_sel = D_INIT;
          end
        endcase
      end
      T_ROUND: begin
        pass_valid = ~step[1];
        a_sel = step[0] ? A_XI : A_XR;
        pass_first = 1'b1;
        pass_last = 1'b1;
        pass_round = 1'b1;
        pass_kind = step[0] ? K_IM : K_RE;
      end
      default: begin
        pass_valid = 1'b0;
      end
    endcase
    pass_valid = pass_valid & active_valid;
  end

  // Select the operands
  logic signed [31:0] operand_a;
  logic signed [16:0] operand_d;

  always_comb begin
    case (a_sel)
      A_XR: operand_a = x_word[31:0];
      A_XI: operand_a = x_word[63:32];
      A_YR: operand_a = y_word[31:0];
      A_YI: operand_a = y_word[63:32];
      A_XHIGH: operand_a = x_word[47:16];
      A_XLOW: operand_a = {16'd0, x_word[15:0]};
      A_YHIGH: operand_a = y_word[47:16];
      A_YLOW: operand_a = {16'd0, y_word[15:0]};
      A_LOAD: operand_a = {6'd0, loading, 10'd0};
      default: operand_a = '0;
    endcase
  end

  always_comb begin
    case (d_sel)
      D_INIT: operand_d = 17'sd1024;
      D_RH: operand_d = {y_word[31], y_word[31:16]};
      D_RL: operand_d = {1'b0, y_word[15:0]};
      D_IH: operand_d = {y_word[63], y_word[63:48]};
      D_IL: operand_d = {1'b0, y_word[47:32]};
      default: operand_d = 17'sd1;
    endcase
  end

  // Pass tokens down the pipeline
  logic [5:0]  tk_valid;
  logic [3:0]  tk_first;
  logic [5:0]  tk_last;
  logic [2:0]  tk_neg;
  logic [2:0]  tk_high;
  logic [5:0]  tk_round;
  logic [2:0]  tk_kind [0:5];
  logic [5:0]  tk_shift [0:4];
  logic [6:0]  tk_dest [0:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      tk_valid <= '0;
    end else begin
      tk_valid <= {tk_valid[4:0], pass_valid};
    end
  end

  always_ff @(posedge clk) begin
    tk_first <= {tk_first[2:0], pass_first};
    tk_last <= {tk_last[4:0], pass_last};
    tk_neg <= {tk_neg[1:0], pass_neg};
    tk_high <= {tk_high[1:0], pass_high};
    tk_round <= {tk_round[4:0], pass_round};
    tk_kind[0] <= pass_kind;
    tk_shift[0] <= pass_shift;
    tk_dest[0] <= active_dest;
    for (int stage = 1; stage <= 5; stage++) begin
      tk_kind[stage] <= tk_kind[stage - 1];
      tk_dest[stage] <= tk_dest[stage - 1];
    end
    for (int stage = 1; stage <= 4; stage++) begin
      tk_shift[stage] <= tk_shift[stage - 1];
    end
  end

  // Multiply, one 32x17 pass a cycle
  logic signed [31:0] mul_a;
  logic signed [16:0] mul_d;
  logic signed [48:0] product;

  always_ff @(posedge clk) begin
    mul_a <= operand_a;
    mul_d <= operand_d;
  end

  ldl_multiplier u_multiplier (
    .clk (clk),
    .a   (mul_a),
    .d   (mul_d),
    .p   (product)
  );

  // Align and negate the product
  logic signed [66:0] aligned;
  logic signed [66:0] addend;
  logic               carry_in;

  assign aligned = tk_high[2] ? (67'(product) <<< 16) : 67'(product);

  always_ff @(posedge clk) begin
    addend <= tk_neg[2] ? ~aligned : aligned;
    carry_in <= tk_neg[2];
  end

  // Accumulate exactly
  logic signed [66:0] acc;

  always_ff @(posedge clk) begin
    if (tk_valid[3]) begin
      acc <= (tk_first[3] ? 67'sd0 : acc) + addend + 67'(carry_in);
    end
  end

  // Shift the finished sum to its format
  logic [31:0] shift_result;
  logic        shift_fits;
  logic        shift_negative;
  logic        shift_fits_unsigned;
  logic [31:0] result;
  logic        result_fits;
  logic        result_negative;
  logic        result_fits_unsigned;

  ldl_shifter u_shifter (
    .value         (acc),
    .amount        (tk_shift[4]),
    .result        (shift_result),
    .fits          (shift_fits),
    .negative      (shift_negative),
    .fits_unsigned (shift_fits_unsigned)
  );

  always_ff @(posedge clk) begin
    result <= shift_result;
    result_fits <= shift_fits;
    result_negative <= shift_negative;
    result_fits_unsigned <= shift_fits_unsigned;
  end

  // Column shifts from the diagonal, during the energy windows
  logic [47:0] diag_raw;
  logic [5:0]  diag_top;
  logic [4:0]  diag_shift;
  logic        diag_positive;
  logic        diag_bad;
  logic [2:0]  diag_bad_index;
  logic        diag_capture;

  assign diag_raw = x_word[47:0];
  assign diag_positive = ~diag_raw[47] & (|diag_raw);
  assign diag_shift = 5'((diag_top >> 1) - 6'd14);
  assign diag_capture = active_valid & (active_type == T_ENERGY) & (step == 2'd0);

  always_comb begin
    diag_top = '0;
    for (int position = 0; position < 47; position++) begin
      if (diag_raw[position]) begin
        diag_top = 6'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diag_capture) begin
      // Write each column at a constant offset. Synthesis turns a write at a
      // variable offset into a select that starts below bit 0 in its written
      // netlist, and the simulator reads such a select as all zero.
      for (int column = 0; column < 8; column++) begin
        if (active_dest[2:0] == 3'(column)) begin
          col_shift[column * 5 +: 5] <= diag_shift;
        end
      end
      if (active_first) begin
        top_shift <= diag_shift;
        diag_bad <= ~diag_positive;
        diag_bad_index <= active_dest[2:0];
      end else begin
        if ($signed(diag_shift) > $signed(top_shift)) begin
          top_shift <= diag_shift;
        end
        if (~diag_bad & ~diag_positive) begin
          diag_bad <= 1'b1;
          diag_bad_index <= active_dest[2:0];
        end
      end
    end
  end

  // Check and store each result
  logic        result_last;
  logic [2:0]  result_kind;
  logic [32:0] rounded;
  logic        rounded_fits;
  logic [31:0] stored;
  logic        stored_fits;
  logic [31:0] energy;
  logic [31:0] part_re;
  logic        word_full;
  logic [63:0] word_data;
  logic [6:0]  word_addr;
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic [4:0]  recip_exponent;
  logic [30:0] recip_mantissa;
  logic        recip_ready;
  logic [6:0]  recip_addr;
  logic [2:0]  pivot_index;

  assign result_last = tk_valid[5] & tk_last[5];
  assign result_kind = tk_kind[5];
  assign rounded = ($signed({result[31], result}) + 33'sd1) >>> 1;
  assign rounded_fits = ($signed(rounded) >= -33'sd8192) & ($signed(rounded) <= 33'sd8191);
  assign stored = tk_round[5] ? rounded[31:0] : result;
  assign stored_fits = result_fits & (~tk_round[5] | rounded_fits);
  assign divider_start = result_last & (result_kind == K_PIVOT) & ~failed & result_fits & ~result_negative & (|result);

  always_comb begin
    if (result_negative) begin
      energy = '0;
    end else if (~result_fits_unsigned) begin
      energy = '1;
    end else begin
      energy = result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= 1'b0;
      fail_code <= '0;
      fail_detail <= '0;
    end else if (result_last & ~failed) begin
      case (result_kind)
        K_RE, K_IM: begin
          if (~stored_fits) begin
            failed <= 1'b1;
            fail_code <= 4'd3;
            fail_detail <= '0;
          end
        end
        K_PIVOT: begin
          if (~result_fits) begin
            failed <= 1'b1;
            fail_code <= 4'd3;
            fail_detail <= '0;
          end else if (result_negative | ~(|result)) begin
            failed <= 1'b1;
            fail_code <= 4'd2;
            fail_detail <= {29'd0, tk_dest[5][2:0]};
          end
        end
        K_ENERGY: begin
          if (energy < energy_floor) begin
            failed <= 1'b1;
            fail_code <= 4'd4;
            fail_detail <= energy;
          end else if (diag_bad) begin
            failed <= 1'b1;
            fail_code <= 4'd2;
            fail_detail <= {29'd0, diag_bad_index};
          end
        end
        K_TAP0: begin
          if ((result < {16'd0, tap0_min}) | (result > {16'd0, tap0_max})) begin
            failed <= 1'b1;
            fail_code <= 4'd5;
            fail_detail <= result;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Join the parts of a complex result into one word
  always_ff @(posedge clk) begin
    if (result_last & (result_kind == K_RE)) begin
      part_re <= stored;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_full <= 1'b0;
    end else if (failed) begin
      word_full <= 1'b0;
    end else if (result_last & (result_kind == K_IM)) begin
      word_full <= 1'b1;
    end else if (write_take & word_full) begin
      word_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_last & (result_kind == K_IM)) begin
      word_data <= {stored, part_re};
      word_addr <= tk_dest[5];
    end
  end

  // Reciprocal of each pivot, written to the diagonal word
  always_ff @(posedge clk) begin
    if (divider_start) begin
      pivot_index <= tk_dest[5][2:0];
    end
  end

  ldl_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divider_start),
    .pivot    (result[30:0]),
    .busy     (divider_busy),
    .done     (divider_done),
    .exponent (recip_exponent),
    .mantissa (recip_mantissa)
  );

  always_comb begin
    case (pivot_index)
      3'd0: recip_addr = 7'd0;
      3'd1: recip_addr = 7'd8;
      3'd2: recip_addr = 7'd15;
      3'd3: recip_addr = 7'd21;
      3'd4: recip_addr = 7'd26;
      3'd5: recip_addr = 7'd30;
      3'd6: recip_addr = 7'd33;
      default: recip_addr = 7'd35;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_ready <= 1'b0;
    end else if (failed) begin
      recip_ready <= 1'b0;
    end else if (divider_done) begin
      recip_ready <= 1'b1;
    end else if (write_take & ~word_full) begin
      recip_ready <= 1'b0;
    end
  end

  // Track the reciprocal from the pivot window to its write
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_busy <= 1'b0;
    end else if (launch & (slot == 2'd0) & win_last & (win_kind == K_PIVOT)) begin
      recip_busy <= 1'b1;
    end else if ((write_take & ~word_full) | failed) begin
      recip_busy <= 1'b0;
    end
  end

  // Use the write slot, results first
  assign write_take = (slot == 2'd3) & (word_full | recip_ready) & ~failed;
  assign write_addr = word_full ? word_addr : recip_addr;
  assign write_data = word_full ? word_data : {27'd0, recip_exponent, 1'b0, recip_mantissa};

  // Count the result words between their window and their write
  logic [2:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending + {2'd0, launch & win_write} - {2'd0, write_take & word_full};
    end
  end

  assign writes_pending = pending != 3'd0;
  // After a failure nothing more is written, so only the pipeline must drain
  logic drained;

  assign drained = ~queued_valid & ~active_valid & ~(|tk_valid) & ~divider_busy & ~divider_done;
  assign idle = drained & (failed | (~word_full & ~recip_ready & ~writes_pending & ~recip_busy));

endmodule
