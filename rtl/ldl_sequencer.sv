// Solver sequencer

module ldl_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  slot,
  input  logic        failed,
  input  logic        engine_idle,
  input  logic        writes_pending,
  input  logic        recip_busy,
  input  logic [39:0] col_shift,
  input  logic [4:0]  top_shift,
  output logic        running,
  output logic        launch,
  output logic        x_en,
  output logic [6:0]  x_addr,
  output logic        y_en,
  output logic [6:0]  y_addr,
  output logic [3:0]  win_type,
  output logic        win_im,
  output logic        win_conj,
  output logic        win_neg,
  output logic        win_first,
  output logic        win_last,
  output logic        win_diag,
  output logic [2:0]  win_kind,
  output logic [5:0]  win_shift,
  output logic [6:0]  win_dest,
  output logic        win_write,
  output logic        out_read,
  output logic [2:0]  out_index,
  output logic        finish
);

  // Window types, as in ldl_engine
  localparam logic [3:0] T_NONE = 4'd0;
  localparam logic [3:0] T_ENERGY = 4'd1;
  localparam logic [3:0] T_SCALE = 4'd2;
  localparam logic [3:0] T_INIT = 4'd3;
  localparam logic [3:0] T_CMUL = 4'd4;
  localparam logic [3:0] T_RECIP = 4'd5;
  localparam logic [3:0] T_LOAD = 4'd6;
  localparam logic [3:0] T_ROUND = 4'd7;

  // Result kinds, as in ldl_engine
  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_RE = 3'd1;
  localparam logic [2:0] K_IM = 3'd2;
  localparam logic [2:0] K_PIVOT = 3'd3;
  localparam logic [2:0] K_ENERGY = 3'd4;
  localparam logic [2:0] K_TAP0 = 3'd5;

  // Result shifts, 28 plus the right shift
  localparam logic [6:0] SHIFT_DOT = 7'd54;
  localparam logic [6:0] SHIFT_ENERGY = 7'd40;
  localparam logic [6:0] SHIFT_FACTOR = 7'd32;
  localparam logic [6:0] SHIFT_SOLUTION = 7'd28;

  // Word addresses in the sums memory
  localparam logic [6:0] RHS_INPUT = 7'd72;
  localparam logic [6:0] RHS = 7'd36;
  localparam logic [6:0] COEF = 7'd44;
  localparam logic [6:0] FACTOR = 7'd88;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ENERGY,
    S_ENERGY_CHECK,
    S_SCALE,
    S_RHS_SCALE,
    S_W,
    S_U,
    S_PIVOT,
    S_FORWARD,
    S_DIVIDE,
    S_BACK,
    S_ROUND,
    S_TAP0,
    S_TAP0_CHECK,
    S_OUTPUT,
    S_FINISH
  } state_t;

  state_t     state;
  logic [2:0] col;
  logic [2:0] row;
  logic [2:0] term;
  logic       part_im;
  logic       in_init;
  logic [3:0] out_count;
  logic       dep_write;
  logic       dep_recip;
  logic       win_valid;

  // Index of upper-triangle entry (i, j)
  function automatic logic [6:0] entry(input logic [2:0] i, input logic [2:0] j);
    logic [6:0] offset;
    case (i)
      3'd0: offset = 7'd0;
      3'd1: offset = 7'd7;
      3'd2: offset = 7'd13;
      3'd3: offset = 7'd18;
      3'd4: offset = 7'd22;
      3'd5: offset = 7'd25;
      3'd6: offset = 7'd27;
      default: offset = 7'd28;
    endcase
    return offset + {4'd0, j};
  endfunction

  function automatic logic signed [6:0] shift_of(input logic [2:0] i);
    return 7'(signed'(col_shift[i * 5 +: 5]));
  endfunction

  logic [5:0] diag_entry;
  logic [6:0] row_entry;

  assign diag_entry = 6'(entry(row, row));
  assign row_entry = entry(row, col);

  // Describe the window for the current counters
  always_comb begin
    win_valid = 1'b0;
    dep_write = 1'b0;
    dep_recip = 1'b0;
    x_en = 1'b0;
    x_addr = '0;
    y_en = 1'b0;
    y_addr = '0;
    win_type = T_NONE;
    win_im = part_im;
    win_conj = 1'b1;
    win_neg = 1'b1;
    win_first = 1'b0;
    win_last = 1'b0;
    win_diag = 1'b0;
    win_kind = K_NONE;
    win_shift = SHIFT_DOT[5:0];
    win_dest = '0;
    win_write = 1'b0;
    case (state)
      S_ENERGY: begin
        win_valid = 1'b1;
        win_type = T_ENERGY;
        x_en = 1'b1;
        x_addr = {diag_entry, 1'b0};
        win_first = row == 3'd0;
        win_last = row == 3'd7;
        win_kind = K_ENERGY;
        win_shift = SHIFT_ENERGY[5:0];
        win_dest = {4'd0, row};
      end
      S_SCALE: begin
        win_valid = 1'b1;
        win_type = T_SCALE;
        x_en = 1'b1;
        x_addr = {row_entry[5:0], 1'b0};
        y_en = row != col;
        y_addr = {row_entry[5:0], 1'b1};
        win_diag = row == col;
        win_shift = 6'(shift_of(row) + shift_of(col) + 7'sd28);
        win_dest = row_entry;
        win_write = 1'b1;
      end
      S_RHS_SCALE: begin
        win_valid = 1'b1;
        win_type = T_SCALE;
        x_en = 1'b1;
        x_addr = RHS_INPUT + {3'd0, row, 1'b0};
        y_en = 1'b1;
        y_addr = RHS_INPUT + {3'd0, row, 1'b1};
        win_shift = 6'(shift_of(row) + 7'(signed'(top_shift)) + 7'sd30);
        win_dest = RHS + {4'd0, row};
        win_write = 1'b1;
      end
      S_W: begin
        win_valid = 1'b1;
        win_dest = entry(row, col);
        if (in_init) begin
          win_type = T_INIT;
          y_en = 1'b1;
          y_addr = entry(row, col);
        end else begin
          win_type = T_CMUL;
          x_en = 1'b1;
          x_addr = FACTOR + entry(term, row);
          y_en = 1'b1;
          y_addr = entry(term, col);
          win_last = term == row - 3'd1;
          win_kind = part_im ? K_IM : K_RE;
          win_write = win_last & part_im;
          dep_write = win_last & ~part_im;
        end
      end
      S_U: begin
        win_valid = 1'b1;
        win_type = T_RECIP;
        x_en = 1'b1;
        x_addr = entry(row, row);
        y_en = 1'b1;
        y_addr = entry(row, col);
        win_shift = SHIFT_FACTOR[5:0];
        win_dest = FACTOR + entry(row, col);
        win_write = 1'b1;
        dep_write = row == col - 3'd1;
        dep_recip = row == col - 3'd1;
      end
      S_PIVOT: begin
        win_valid = 1'b1;
        win_kind = K_PIVOT;
        win_dest = {4'd0, col};
        if (in_init) begin
          win_type = T_LOAD;
          y_en = 1'b1;
          y_addr = entry(col, col);
          win_last = col == 3'd0;
        end else begin
          win_type = T_CMUL;
          win_im = 1'b0;
          x_en = 1'b1;
          x_addr = FACTOR + entry(term, col);
          y_en = 1'b1;
          y_addr = entry(term, col);
          win_last = term == col - 3'd1;
          dep_write = win_last;
        end
      end
      S_FORWARD: begin
        win_valid = 1'b1;
        win_dest = RHS + {4'd0, row};
        if (in_init) begin
          win_type = T_INIT;
          y_en = 1'b1;
          y_addr = RHS + {4'd0, row};
        end else begin
          win_type = T_CMUL;
          x_en = 1'b1;
          x_addr = FACTOR + entry(term, row);
          y_en = 1'b1;
          y_addr = RHS + {4'd0, term};
          win_last = term == row - 3'd1;
          win_kind = part_im ? K_IM : K_RE;
          win_write = win_last & part_im;
          dep_write = win_last & ~part_im;
        end
      end
      S_DIVIDE: begin
        win_valid = 1'b1;
        win_type = T_RECIP;
        x_en = 1'b1;
        x_addr = entry(row, row);
        y_en = 1'b1;
        y_addr = RHS + {4'd0, row};
        win_shift = SHIFT_SOLUTION[5:0];
        win_dest = RHS + {4'd0, row};
        win_write = 1'b1;
        dep_recip = row == 3'd0;
      end
      S_BACK: begin
        win_valid = 1'b1;
        win_dest = RHS + {4'd0, row};
        if (in_init) begin
          win_type = T_INIT;
          y_en = 1'b1;
          y_addr = RHS + {4'd0, row};
          // Wait for y6, which the pivot windows wrote only two windows before
          dep_write = (row == 3'd6) & ~part_im;
        end else begin
          win_type = T_CMUL;
          win_conj = 1'b0;
          x_en = 1'b1;
          x_addr = FACTOR + entry(row, term);
          y_en = 1'b1;
          y_addr = RHS + {4'd0, term};
          win_last = term == row + 3'd1;
          win_kind = part_im ? K_IM : K_RE;
          win_write = win_last & part_im;
          dep_write = win_last & ~part_im;
        end
      end
      S_ROUND: begin
        win_valid = 1'b1;
        win_type = T_ROUND;
        x_en = 1'b1;
        x_addr = RHS + {4'd0, row};
        win_shift = 6'(shift_of(row) - 7'(signed'(top_shift)) + 7'sd43);
        win_dest = COEF + {4'd0, row};
        win_write = 1'b1;
      end
      S_TAP0: begin
        win_valid = 1'b1;
        win_type = T_CMUL;
        win_im = 1'b0;
        win_neg = 1'b0;
        win_first = 1'b1;
        win_last = 1'b1;
        win_kind = K_TAP0;
        win_shift = SHIFT_ENERGY[5:0];
        x_en = 1'b1;
        x_addr = COEF;
        y_en = 1'b1;
        y_addr = COEF;
        dep_write = 1'b1;
      end
      default: begin
        win_valid = 1'b0;
      end
    endcase
  end

  // Launch at the start of a window unless a result it reads is in flight
  assign launch = (slot == 2'd0) & win_valid & ~failed & ~(dep_write & writes_pending) & ~(dep_recip & recip_busy);

  // Step the loops
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      col <= '0;
      row <= '0;
      term <= '0;
      part_im <= 1'b0;
      in_init <= 1'b0;
      out_count <= '0;
    end else if (failed & win_valid) begin
      state <= S_FINISH;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_ENERGY;
            row <= '0;
          end
        end
        S_ENERGY: begin
          if (launch) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= S_ENERGY_CHECK;
            end
          end
        end
        S_ENERGY_CHECK: begin
          if (engine_idle) begin
            if (failed) begin
              state <= S_FINISH;
            end else begin
              state <= S_SCALE;
            end
            row <= '0;
            col <= '0;
          end
        end
        S_SCALE: begin
          if (launch) begin
            if (col == 3'd7) begin
              row <= row + 3'd1;
              col <= row + 3'd1;
              if (row == 3'd7) begin
                state <= S_RHS_SCALE;
                row <= '0;
              end
            end else begin
              col <= col + 3'd1;
            end
          end
        end
        S_RHS_SCALE: begin
          if (launch) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= S_PIVOT;
              col <= '0;
              in_init <= 1'b1;
            end
          end
        end
        S_W: begin
          if (launch) begin
            if (in_init) begin
              in_init <= 1'b0;
              term <= '0;
            end else if (term != row - 3'd1) begin
              term <= term + 3'd1;
            end else if (~part_im) begin
              part_im <= 1'b1;
              in_init <= 1'b1;
            end else begin
              part_im <= 1'b0;
              in_init <= 1'b1;
              if (row == col - 3'd1) begin
                state <= S_U;
                row <= '0;
              end else begin
                row <= row + 3'd1;
              end
            end
          end
        end
        S_U: begin
          if (launch) begin
            if (row == col - 3'd1) begin
              state <= S_PIVOT;
              in_init <= 1'b1;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        S_PIVOT: begin
          if (launch) begin
            if (in_init & (col != 3'd0)) begin
              in_init <= 1'b0;
              term <= '0;
            end else if (~in_init & (term != col - 3'd1)) begin
              term <= term + 3'd1;
            end else if (col == 3'd7) begin
              state <= S_FORWARD;
              row <= 3'd1;
              part_im <= 1'b0;
              in_init <= 1'b1;
            end else begin
              col <= col + 3'd1;
              part_im <= 1'b0;
              in_init <= 1'b1;
              if (col == 3'd0) begin
                state <= S_U;
                row <= '0;
              end else begin
                state <= S_W;
                row <= 3'd1;
              end
            end
          end
        end
        S_FORWARD: begin
          if (launch) begin
            if (in_init) begin
              in_init <= 1'b0;
              term <= '0;
            end else if (term != row - 3'd1) begin
              term <= term + 3'd1;
            end else if (~part_im) begin
              part_im <= 1'b1;
              in_init <= 1'b1;
            end else begin
              part_im <= 1'b0;
              in_init <= 1'b1;
              if (row == 3'd7) begin
                state <= S_DIVIDE;
                row <= '0;
              end else begin
                row <= row + 3'd1;
              end
            end
          end
        end
        S_DIVIDE: begin
          if (launch) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= S_BACK;
              row <= 3'd6;
              part_im <= 1'b0;
              in_init <= 1'b1;
            end
          end
        end
        S_BACK: begin
          if (launch) begin
            if (in_init) begin
              in_init <= 1'b0;
              term <= 3'd7;
            end else if (term != row + 3'd1) begin
              term <= term - 3'd1;
            end else if (~part_im) begin
              part_im <= 1'b1;
              in_init <= 1'b1;
            end else begin
              part_im <= 1'b0;
              in_init <= 1'b1;
              if (row == 3'd0) begin
                state <= S_ROUND;
                row <= 3'd7;
              end else begin
                row <= row - 3'd1;
              end
            end
          end
        end
        S_ROUND: begin
          if (launch) begin
            row <= row - 3'd1;
            if (row == 3'd0) begin
              state <= S_TAP0;
            end
          end
        end
        S_TAP0: begin
          if (launch) begin
            state <= S_TAP0_CHECK;
          end
        end
        S_TAP0_CHECK: begin
          if (engine_idle) begin
            if (failed) begin
              state <= S_FINISH;
            end else begin
              state <= S_OUTPUT;
            end
            out_count <= '0;
          end
        end
        S_OUTPUT: begin
          out_count <= out_count + 4'd1;
          if (out_count == 4'd11) begin
            state <= S_IDLE;
          end
        end
        S_FINISH: begin
          if (engine_idle) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Read the coefficients back in eight cycles, then finish
  assign running = state != S_IDLE;
  assign out_read = (state == S_OUTPUT) & ~out_count[3];
  assign out_index = out_count[2:0];
  assign finish = ((state == S_OUTPUT) & (out_count == 4'd11)) | ((state == S_FINISH) & engine_idle);

endmodule
