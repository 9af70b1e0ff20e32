// Feedback capture

module fb_capture (
  input  logic        fb_clk,
  input  logic        fb_rst,
  input  logic [31:0] fb_data,
  input  logic        fb_valid,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cap_run,
  input  logic [1:0]  cap_probe,
  input  logic        cap_check,
  input  logic [3:0]  fb_phase,
  input  logic [7:0]  fb_align,

  input  logic        out_valid,
  input  logic [2:0]  out_user,
  input  logic [31:0] out_data,

  output logic        cap_done,
  output logic        cap_gap,
  output logic [10:0] cap_pairs,
  output logic        capz_we,
  output logic [8:0]  capz_addr,
  output logic [63:0] capz_wdata,
  output logic        capy_we,
  output logic [8:0]  capy_addr,
  output logic [63:0] capy_wdata
);

  // Feedback input register
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        sample_gap;
  logic        fifo_full;
  logic        fifo_push;

  always_ff @(posedge fb_clk) begin
    sample_data <= fb_data;
  end

  always_ff @(posedge fb_clk) begin
    if (fb_rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fb_valid;
    end
  end

  // Flag the next written sample after any cycle that wrote none
  assign fifo_push = sample_valid & ~fifo_full;

  always_ff @(posedge fb_clk) begin
    if (fb_rst) begin
      sample_gap <= 1'b1;
    end else begin
      sample_gap <= ~fifo_push;
    end
  end

  // Crossing to the core clock
  logic        pop_valid;
  logic [32:0] pop_entry;

  fb_fifo u_fifo (
    .wr_clk   (fb_clk),
    .wr_rst   (fb_rst),
    .wr_valid (sample_valid),
    .wr_data  ({sample_gap, sample_data}),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .scan_en  (scan_en),
    .rd_valid (pop_valid),
    .rd_data  (pop_entry)
  );

  // Capture length
  logic [10:0] pair_total;

  assign pair_total = cap_check ? 11'd260 : 11'd1024;

  // Predistorter output stream. z(0) is the first beat of the probe in the
  // output register in a cycle in which cap_run is high, the first such
  // cycle included. That cycle is t0.
  logic        probe_beat;
  logic        z_started;
  logic        z_odd;
  logic [9:0]  z_word;
  logic [10:0] z_pairs;
  logic        z_full;
  logic        z_first;
  logic        z_take;
  logic        halted;

  assign probe_beat = out_valid & ~out_user[2] & (out_user[1:0] == cap_probe);
  assign z_pairs = {z_word, z_odd};
  assign z_full = (z_pairs == pair_total);
  assign z_first = cap_run & ~z_started & probe_beat;
  assign z_take = cap_run & ~halted & probe_beat & ~z_full;

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      z_started <= 1'b0;
      z_odd <= 1'b0;
      z_word <= 10'd0;
    end else if (z_take) begin
      z_started <= 1'b1;
      z_odd <= ~z_odd;
      z_word <= z_word + 10'(z_odd);
    end
  end

  // Phase point. An entry leaves the FIFO in the cycle in which the FIFO's
  // registered read output presents it (pop_valid high). The entries that
  // leave in cycle t0 + fb_phase or later are f(0), f(1) and so on, and
  // y(n) = f(fb_align + n). With fb_phase = 0 an entry that leaves in cycle
  // t0 itself is f(0).
  logic [3:0] phase_start;
  logic [3:0] phase_left;
  logic       phase_open;

  assign phase_start = (fb_phase == 4'd0) ? 4'd0 : fb_phase - 4'd1;
  assign phase_open = z_started ? (phase_left == 4'd0) : (z_first & (fb_phase == 4'd0));

  always_ff @(posedge clk) begin
    if (rst | ~cap_run | ~z_started) begin
      phase_left <= phase_start;
    end else if (phase_left != 4'd0) begin
      phase_left <= phase_left - 4'd1;
    end
  end

  // Drop f(0) to f(fb_align - 1)
  logic [7:0] skip_left;
  logic       pop_open;

  assign pop_open = cap_run & ~halted & pop_valid & phase_open;

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      skip_left <= fb_align;
    end else if (pop_open & (skip_left != 8'd0)) begin
      skip_left <= skip_left - 8'd1;
    end
  end

  // Feedback stream. A gap flag on y(1) or later stops the capture.
  logic        y_odd;
  logic [9:0]  y_word;
  logic [10:0] y_pairs;
  logic        y_full;
  logic        y_take;
  logic        gap_hit;
  logic        y_store;

  assign y_pairs = {y_word, y_odd};
  assign y_full = (y_pairs == pair_total);
  assign y_take = pop_open & (skip_left == 8'd0) & ~y_full;
  assign gap_hit = y_take & pop_entry[32] & (y_pairs != 11'd0);
  assign y_store = y_take & ~gap_hit;

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      y_odd <= 1'b0;
      y_word <= 10'd0;
    end else if (y_store) begin
      y_odd <= ~y_odd;
      y_word <= y_word + 10'(y_odd);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      halted <= 1'b0;
    end else if (gap_hit) begin
      halted <= 1'b1;
    end
  end

  assign cap_gap = halted;

  // Completion and pair count
  logic [10:0] pairs_both;

  assign pairs_both = (z_pairs < y_pairs) ? z_pairs : y_pairs;

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      cap_done <= 1'b0;
    end else begin
      cap_done <= z_full & y_full;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~cap_run) begin
      cap_pairs <= 11'd0;
    end else if (gap_hit) begin
      cap_pairs <= y_pairs;
    end else if (~halted) begin
      cap_pairs <= pairs_both;
    end
  end

  // Capture word registers. The even pair of a word waits in the low half
  // and the odd pair completes the write.
  logic        z_low_clk;
  logic        z_high_clk;
  logic        y_low_clk;
  logic        y_high_clk;
  logic [31:0] z_low;
  logic [31:0] z_high;
  logic [31:0] y_low;
  logic [31:0] y_high;

  clock_gate u_gate_z_low (
    .clk         (clk),
    .enable      ((z_take & ~z_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (z_low_clk)
  );

  clock_gate u_gate_z_high (
    .clk         (clk),
    .enable      ((z_take & z_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (z_high_clk)
  );

  clock_gate u_gate_y_low (
    .clk         (clk),
    .enable      ((y_store & ~y_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (y_low_clk)
  );

  clock_gate u_gate_y_high (
    .clk         (clk),
    .enable      ((y_store & y_odd) | rst),
    .test_enable (scan_en),
    .gated_clk   (y_high_clk)
  );

  always_ff @(posedge z_low_clk) begin
    z_low <= out_data;
  end

  always_ff @(posedge z_high_clk) begin
    z_high <= out_data;
    capz_addr <= z_word[8:0];
  end

  always_ff @(posedge y_low_clk) begin
    y_low <= pop_entry[31:0];
  end

  always_ff @(posedge y_high_clk) begin
    y_high <= pop_entry[31:0];
    capy_addr <= y_word[8:0];
  end

  assign capz_wdata = {z_high, z_low};
  assign capy_wdata = {y_high, y_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      capz_we <= 1'b0;
      capy_we <= 1'b0;
    end else begin
      capz_we <= z_take & z_odd;
      capy_we <= y_store & y_odd;
    end
  end

endmodule
