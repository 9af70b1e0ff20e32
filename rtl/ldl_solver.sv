// LDL solver

module ldl_solver (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sol_start,
  input  logic [15:0] loading,
  input  logic [31:0] energy_floor,
  input  logic [15:0] tap0_min,
  input  logic [15:0] tap0_max,
  output logic        sol_done,
  output logic [3:0]  sol_error,
  output logic [31:0] sol_detail,
  output logic        sums_ce,
  output logic        sums_we,
  output logic [6:0]  sums_addr,
  output logic [63:0] sums_wdata,
  input  logic [63:0] sums_rdata,
  output logic        sol_coef_valid,
  output logic [2:0]  sol_coef_index,
  output logic [27:0] sol_coef_data
);

  localparam logic [6:0] COEF = 7'd44;

  // Clock the solver only while it runs
  logic running;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | sol_start | sol_done | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the registers at the start, so that a write during the solve has no effect
  logic [15:0] loading_q;
  logic [31:0] energy_floor_q;
  logic [15:0] tap0_min_q;
  logic [15:0] tap0_max_q;

  always_ff @(posedge gated_clk) begin
    if (sol_start & ~running) begin
      loading_q <= loading;
      energy_floor_q <= energy_floor;
      tap0_min_q <= tap0_min;
      tap0_max_q <= tap0_max;
    end
  end

  // Four-cycle window
  logic [1:0] slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot <= '0;
    end else if (running) begin
      slot <= slot + 2'd1;
    end else begin
      slot <= '0;
    end
  end

  // Sequencer and engine
  logic        launch;
  logic        x_en;
  logic [6:0]  x_addr;
  logic        y_en;
  logic [6:0]  y_addr;
  logic [3:0]  win_type;
  logic        win_im;
  logic        win_conj;
  logic        win_neg;
  logic        win_first;
  logic        win_last;
  logic        win_diag;
  logic [2:0]  win_kind;
  logic [5:0]  win_shift;
  logic [6:0]  win_dest;
  logic        win_write;
  logic        out_read;
  logic [2:0]  out_index;
  logic        finish;
  logic        write_take;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic        writes_pending;
  logic        recip_busy;
  logic        engine_idle;
  logic        failed;
  logic [3:0]  fail_code;
  logic [31:0] fail_detail;
  logic [39:0] col_shift;
  logic [4:0]  top_shift;

  ldl_sequencer u_sequencer (
    .clk            (gated_clk),
    .rst            (rst),
    .start          (sol_start),
    .slot           (slot),
    .failed         (failed),
    .engine_idle    (engine_idle),
    .writes_pending (writes_pending),
    .recip_busy     (recip_busy),
    .col_shift      (col_shift),
    .top_shift      (top_shift),
    .running        (running),
    .launch          (launch),
    .x_en           (x_en),
    .x_addr         (x_addr),
    .y_en           (y_en),
    .y_addr         (y_addr),
    .win_type       (win_type),
    .win_im         (win_im),
    .win_conj       (win_conj),
    .win_neg        (win_neg),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_diag       (win_diag),
    .win_kind       (win_kind),
    .win_shift      (win_shift),
    .win_dest       (win_dest),
    .win_write      (win_write),
    .out_read       (out_read),
    .out_index      (out_index),
    .finish         (finish)
  );

  ldl_engine u_engine (
    .clk            (gated_clk),
    .rst            (rst | (sol_start & ~running)),
    .slot           (slot),
    .launch          (launch),
    .win_type       (win_type),
    .win_im         (win_im),
    .win_conj       (win_conj),
    .win_neg        (win_neg),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_diag       (win_diag),
    .win_kind       (win_kind),
    .win_shift      (win_shift),
    .win_dest       (win_dest),
    .win_write      (win_write),
    .rdata          (sums_rdata),
    .loading        (loading_q),
    .energy_floor   (energy_floor_q),
    .tap0_min       (tap0_min_q),
    .tap0_max       (tap0_max_q),
    .write_take     (write_take),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .writes_pending (writes_pending),
    .recip_busy     (recip_busy),
    .idle           (engine_idle),
    .failed         (failed),
    .fail_code      (fail_code),
    .fail_detail    (fail_detail),
    .col_shift      (col_shift),
    .top_shift      (top_shift)
  );

  // Drive the sums port from registers. Y is read one cycle after X.
  logic       y_wait;
  logic [6:0] y_wait_addr;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      y_wait <= 1'b0;
    end else begin
      y_wait <= launch & y_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      y_wait_addr <= y_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sums_ce <= 1'b0;
      sums_we <= 1'b0;
    end else begin
      sums_ce <= (launch & x_en) | y_wait | write_take | out_read;
      sums_we <= write_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch & x_en) begin
      sums_addr <= x_addr;
    end else if (y_wait) begin
      sums_addr <= y_wait_addr;
    end else if (write_take) begin
      sums_addr <= write_addr;
    end else if (out_read) begin
      sums_addr <= COEF + {4'd0, out_index};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_take) begin
      sums_wdata <= write_data;
    end
  end

  // Present the coefficients as their reads return
  logic [2:0] out_valid;
  logic [2:0] out_tag [0:2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= {out_valid[1:0], out_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    out_tag[0] <= out_index;
    out_tag[1] <= out_tag[0];
    out_tag[2] <= out_tag[1];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sol_coef_valid <= 1'b0;
    end else begin
      sol_coef_valid <= out_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid[2]) begin
      sol_coef_index <= out_tag[2];
      sol_coef_data <= {sums_rdata[13:0], sums_rdata[45:32]};
    end
  end

  // Report the outcome
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sol_done <= 1'b0;
      sol_error <= '0;
      sol_detail <= '0;
    end else begin
      sol_done <= finish;
      if (finish) begin
        sol_error <= failed ? fail_code : 4'd0;
        sol_detail <= failed ? fail_detail : 32'd0;
      end
    end
  end

endmodule
