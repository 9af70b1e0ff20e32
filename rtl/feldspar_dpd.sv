// Feldspar-DPD top level

module feldspar_dpd #(
  parameter int NUM_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,

  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [31:0] fb_data,
  input  logic        fb_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Resets of the core domain
  logic rst;
  logic rst_early;
  logic fb_rst_core;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  reset_sync u_fb_rst_core (
    .clk       (clk),
    .rst_n_in  (fb_rst_n),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (fb_rst_core)
  );

  // Resets of the feedback domain
  logic fb_rst_own;
  logic core_rst_fb;
  logic fb_rst;

  reset_sync u_fb_rst_fb (
    .clk       (fb_clk),
    .rst_n_in  (fb_rst_n),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (fb_rst_own)
  );

  reset_sync u_rst_fb (
    .clk       (fb_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (core_rst_fb)
  );

  always_ff @(posedge fb_clk) begin
    fb_rst <= fb_rst_own | core_rst_fb;
  end

  // Report the released feedback side to the core
  logic fb_live_sync;
  logic fb_live;
  logic fifo_rd_rst;

  sync_bits #(.WIDTH(1)) u_fb_live_sync (
    .clk  (clk),
    .din  (~fb_rst),
    .dout (fb_live_sync)
  );

  assign fb_live = fb_live_sync & ~fb_rst_core;

  // Hold the FIFO's read side while the feedback side is seen in reset, so
  // that it never restarts against a write pointer from before the reset.
  assign fifo_rd_rst = rst | ~fb_live;

  // Transmit in
  logic        smp_valid;
  logic [31:0] smp_data;
  logic [1:0]  smp_probe;
  logic        smp_last;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [7:0]  cmd_op;
  logic [1:0]  cmd_probe;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cfg_beat;
  logic        rx_stat_valid;
  logic [31:0] rx_stat_head;
  logic [31:0] rx_stat_data;
  logic [7:0]  fb_align;
  logic [3:0]  fb_phase;
  logic [15:0] loading;
  logic [31:0] energy_floor;
  logic [15:0] tap0_min;
  logic [15:0] tap0_max;
  logic [31:0] upd_state;
  logic        stat_dropped;

  stream_rx u_stream_rx (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_probe     (smp_probe),
    .smp_last      (smp_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_op        (cmd_op),
    .cmd_probe     (cmd_probe),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cfg_beat      (cfg_beat),
    .rx_stat_valid (rx_stat_valid),
    .rx_stat_head  (rx_stat_head),
    .rx_stat_data  (rx_stat_data),
    .fb_align      (fb_align),
    .fb_phase      (fb_phase),
    .loading       (loading),
    .energy_floor  (energy_floor),
    .tap0_min      (tap0_min),
    .tap0_max      (tap0_max),
    .upd_state     (upd_state),
    .stat_dropped  (stat_dropped)
  );

  // Forward path
  logic         sel_valid;
  logic [1:0]   sel_probe;
  logic         bas_valid;
  logic [1:0]   bas_probe;
  logic         bas_last;
  logic [255:0] bas_terms;

  basis_gen u_basis_gen (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_probe (smp_probe),
    .smp_last  (smp_last),
    .sel_valid (sel_valid),
    .sel_probe (sel_probe),
    .bas_valid (bas_valid),
    .bas_probe (bas_probe),
    .bas_last  (bas_last),
    .bas_terms (bas_terms)
  );

  logic         coef_load;
  logic [1:0]   coef_load_probe;
  logic [223:0] coef_load_set;
  logic [1:0]   coef_rd_probe;
  logic [223:0] coef_rd_set;
  logic         conv_valid;
  logic [1:0]   conv_probe;
  logic         conv_last;
  logic [31:0]  conv_data;

  convolver u_convolver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sel_valid       (sel_valid),
    .sel_probe       (sel_probe),
    .bas_valid       (bas_valid),
    .bas_probe       (bas_probe),
    .bas_last        (bas_last),
    .bas_terms       (bas_terms),
    .coef_load       (coef_load),
    .coef_load_probe (coef_load_probe),
    .coef_load_set   (coef_load_set),
    .coef_rd_probe   (coef_rd_probe),
    .coef_rd_set     (coef_rd_set),
    .conv_valid      (conv_valid),
    .conv_probe      (conv_probe),
    .conv_last       (conv_last),
    .conv_data       (conv_data)
  );

  // Transmit out
  logic        upd_stat_valid;
  logic [31:0] upd_stat_head;
  logic [31:0] upd_stat_data;

  stream_tx u_stream_tx (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .conv_valid     (conv_valid),
    .conv_probe     (conv_probe),
    .conv_last      (conv_last),
    .conv_data      (conv_data),
    .rx_stat_valid  (rx_stat_valid),
    .rx_stat_head   (rx_stat_head),
    .rx_stat_data   (rx_stat_data),
    .upd_stat_valid (upd_stat_valid),
    .upd_stat_head  (upd_stat_head),
    .upd_stat_data  (upd_stat_data),
    .stat_dropped   (stat_dropped),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid)
  );

  // Feedback capture
  logic        cap_run;
  logic [1:0]  cap_probe;
  logic        cap_check;
  logic        cap_done;
  logic        cap_gap;
  logic [10:0] cap_pairs;
  logic        capz_we;
  logic [8:0]  capz_addr;
  logic [63:0] capz_wdata;
  logic        capy_we;
  logic [8:0]  capy_addr;
  logic [63:0] capy_wdata;

  fb_capture u_fb_capture (
    .fb_clk     (fb_clk),
    .fb_rst     (fb_rst),
    .fb_data    (fb_data),
    .fb_valid   (fb_valid),
    .clk        (clk),
    .rst        (fifo_rd_rst),
    .scan_en    (scan_en),
    .cap_run    (cap_run),
    .cap_probe  (cap_probe),
    .cap_check  (cap_check),
    .fb_phase   (fb_phase),
    .fb_align   (fb_align),
    .out_valid  (m_axis_tvalid),
    .out_user   (m_axis_tuser),
    .out_data   (m_axis_tdata),
    .cap_done   (cap_done),
    .cap_gap    (cap_gap),
    .cap_pairs  (cap_pairs),
    .capz_we    (capz_we),
    .capz_addr  (capz_addr),
    .capz_wdata (capz_wdata),
    .capy_we    (capy_we),
    .capy_addr  (capy_addr),
    .capy_wdata (capy_wdata)
  );

  // Correlation
  logic        corr_start;
  logic        corr_mode;
  logic        corr_done;
  logic        corr_aligned;
  logic [1:0]  corr_lag;
  logic [31:0] corr_metric;
  logic        capr_ce;
  logic [8:0]  capr_addr;
  logic [63:0] capr_z;
  logic [63:0] capr_y;
  logic        csum_ce;
  logic        csum_we;
  logic [6:0]  csum_addr;
  logic [63:0] csum_wdata;

  correlator #(.NUM_LANES(NUM_LANES)) u_correlator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .corr_start  (corr_start),
    .corr_mode   (corr_mode),
    .corr_done   (corr_done),
    .corr_aligned(corr_aligned),
    .corr_lag    (corr_lag),
    .corr_metric (corr_metric),
    .capr_ce     (capr_ce),
    .capr_addr   (capr_addr),
    .capr_z      (capr_z),
    .capr_y      (capr_y),
    .sums_ce     (csum_ce),
    .sums_we     (csum_we),
    .sums_addr   (csum_addr),
    .sums_wdata  (csum_wdata)
  );

  // Capture memories, written by the capture and read by the correlator
  logic [63:0] capz0_rdata;
  logic [63:0] capz1_rdata;
  logic [63:0] capy0_rdata;
  logic [63:0] capy1_rdata;
  logic        capr_bank;
  logic        capr_bank_q;

  assign capr_bank = capr_addr[8];

  always_ff @(posedge clk) begin
    if (capr_ce) begin
      capr_bank_q <= capr_bank;
    end
  end

  sram_256x64 cap_z0 (
    .clk   (clk),
    .ce    ((capz_we & ~capz_addr[8]) | (capr_ce & ~capr_bank)),
    .we    (capz_we & ~capz_addr[8]),
    .addr  (capz_we ? capz_addr[7:0] : capr_addr[7:0]),
    .wdata (capz_wdata),
    .rdata (capz0_rdata)
  );

  sram_256x64 cap_z1 (
    .clk   (clk),
    .ce    ((capz_we & capz_addr[8]) | (capr_ce & capr_bank)),
    .we    (capz_we & capz_addr[8]),
    .addr  (capz_we ? capz_addr[7:0] : capr_addr[7:0]),
    .wdata (capz_wdata),
    .rdata (capz1_rdata)
  );

  sram_256x64 cap_y0 (
    .clk   (clk),
    .ce    ((capy_we & ~capy_addr[8]) | (capr_ce & ~capr_bank)),
    .we    (capy_we & ~capy_addr[8]),
    .addr  (capy_we ? capy_addr[7:0] : capr_addr[7:0]),
    .wdata (capy_wdata),
    .rdata (capy0_rdata)
  );

  sram_256x64 cap_y1 (
    .clk   (clk),
    .ce    ((capy_we & capy_addr[8]) | (capr_ce & capr_bank)),
    .we    (capy_we & capy_addr[8]),
    .addr  (capy_we ? capy_addr[7:0] : capr_addr[7:0]),
    .wdata (capy_wdata),
    .rdata (capy1_rdata)
  );

  // The wrappers return read data two cycles after the read
  logic capr_bank_qq;

  always_ff @(posedge clk) begin
    capr_bank_qq <= capr_bank_q;
  end

  assign capr_z = capr_bank_qq ? capz1_rdata : capz0_rdata;
  assign capr_y = capr_bank_qq ? capy1_rdata : capy0_rdata;

  // Solver
  logic        sol_start;
  logic        sol_done;
  logic [3:0]  sol_error;
  logic [31:0] sol_detail;
  logic        sol_coef_valid;
  logic [2:0]  sol_coef_index;
  logic [27:0] sol_coef_data;
  logic        ssum_ce;
  logic        ssum_we;
  logic [6:0]  ssum_addr;
  logic [63:0] ssum_wdata;
  logic [63:0] sums_rdata;

  ldl_solver u_ldl_solver (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sol_start      (sol_start),
    .loading        (loading),
    .energy_floor   (energy_floor),
    .tap0_min       (tap0_min),
    .tap0_max       (tap0_max),
    .sol_done       (sol_done),
    .sol_error      (sol_error),
    .sol_detail     (sol_detail),
    .sums_ce        (ssum_ce),
    .sums_we        (ssum_we),
    .sums_addr      (ssum_addr),
    .sums_wdata     (ssum_wdata),
    .sums_rdata     (sums_rdata),
    .sol_coef_valid (sol_coef_valid),
    .sol_coef_index (sol_coef_index),
    .sol_coef_data  (sol_coef_data)
  );

  // Correlation sums, written by the correlator and then factored in place
  logic sums_to_solver;

  sram_128x64 sums (
    .clk   (clk),
    .ce    (sums_to_solver ? ssum_ce : csum_ce),
    .we    (sums_to_solver ? ssum_we : csum_we),
    .addr  (sums_to_solver ? ssum_addr : csum_addr),
    .wdata (sums_to_solver ? ssum_wdata : csum_wdata),
    .rdata (sums_rdata)
  );

  // Update sequence and coefficient sets
  logic        coef_ce;
  logic        coef_we;
  logic [5:0]  coef_addr;
  logic [27:0] coef_wdata;
  logic [27:0] coef_rdata;

  update_ctrl u_update_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fb_live         (fb_live),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_probe       (cmd_probe),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cfg_beat        (cfg_beat),
    .upd_stat_valid  (upd_stat_valid),
    .upd_stat_head   (upd_stat_head),
    .upd_stat_data   (upd_stat_data),
    .upd_state       (upd_state),
    .cap_run         (cap_run),
    .cap_probe       (cap_probe),
    .cap_check       (cap_check),
    .cap_done        (cap_done),
    .cap_gap         (cap_gap),
    .cap_pairs       (cap_pairs),
    .corr_start      (corr_start),
    .corr_mode       (corr_mode),
    .corr_done       (corr_done),
    .corr_aligned    (corr_aligned),
    .corr_lag        (corr_lag),
    .corr_metric     (corr_metric),
    .sums_to_solver  (sums_to_solver),
    .sol_start       (sol_start),
    .sol_done        (sol_done),
    .sol_error       (sol_error),
    .sol_detail      (sol_detail),
    .sol_coef_valid  (sol_coef_valid),
    .sol_coef_index  (sol_coef_index),
    .sol_coef_data   (sol_coef_data),
    .coef_ce         (coef_ce),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .coef_load       (coef_load),
    .coef_load_probe (coef_load_probe),
    .coef_load_set   (coef_load_set),
    .coef_rd_probe   (coef_rd_probe),
    .coef_rd_set     (coef_rd_set)
  );

  sram_64x28 coef (
    .clk   (clk),
    .ce    (coef_ce),
    .we    (coef_we),
    .addr  (coef_addr),
    .wdata (coef_wdata),
    .rdata (coef_rdata)
  );

endmodule
