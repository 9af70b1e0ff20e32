// Feldspar-DPD top-level testbench

`timescale 1ns/1ps

module feldspar_dpd_tb;

  // Operations
  localparam logic [7:0] OP_REG_WRITE   = 8'h01;
  localparam logic [7:0] OP_REG_READ    = 8'h02;
  localparam logic [7:0] OP_COEF_WRITE  = 8'h03;
  localparam logic [7:0] OP_COEF_READ   = 8'h04;
  localparam logic [7:0] OP_COMMIT      = 8'h05;
  localparam logic [7:0] OP_REVERT      = 8'h06;
  localparam logic [7:0] OP_UPDATE      = 8'h07;
  localparam logic [7:0] OP_ALIGN_CHECK = 8'h08;

  // Status codes
  localparam logic [7:0] ST_REG_DATA     = 8'h80;
  localparam logic [7:0] ST_COEF_DATA    = 8'h81;
  localparam logic [7:0] ST_SET_DONE     = 8'h82;
  localparam logic [7:0] ST_UPDATE_DONE  = 8'h83;
  localparam logic [7:0] ST_UPDATE_FAIL  = 8'h84;
  localparam logic [7:0] ST_ALIGN_RESULT = 8'h85;
  localparam logic [7:0] ST_CMD_ERROR    = 8'hC0;

  // Registers
  localparam int REG_ID           = 0;
  localparam int REG_FB_ALIGN     = 1;
  localparam int REG_FB_PHASE     = 2;
  localparam int REG_LOADING      = 3;
  localparam int REG_ENERGY_FLOOR = 4;
  localparam int REG_TAP0_MIN     = 5;
  localparam int REG_TAP0_MAX     = 6;
  localparam int REG_STATE        = 7;

  // Phases of STATE
  localparam int PH_IDLE  = 0;
  localparam int PH_QUIET = 1;
  localparam int PH_CAPTURE = 2;
  localparam int PH_ALIGN = 3;
  localparam int PH_ACCUMULATE = 4;
  localparam int PH_SOLVE = 5;
  localparam int PH_SWAP  = 6;

  // Figures of the block
  localparam int LATENCY        = 13;
  localparam int RST_CYCLES     = 48;
  localparam int FB_RST_CYCLES  = 6;
  localparam int QUIET_CYCLES   = 1024;
  localparam int READY_AGAIN    = 3;
  localparam int CAPTURE_LIMIT  = 16384;
  localparam logic [31:0] BLOCK_ID = 32'hFD50_0001;
  localparam logic [27:0] COEF_ONE = {14'd4096, 14'd0};

  // Bench settings
  localparam real FB_PERIOD    = 8.138;
  localparam int  LOOP_DELAY   = 8;
  localparam int  LOG_SIZE     = 32768;
  localparam int  FORWARD_LINES = 2048;
  localparam int  STIM_LINES   = 16384;
  localparam int  GAIN_LINEAR  = 26214;
  localparam int  GAIN_CUBIC   = -3277;
  localparam int  LEVEL_RMS25  = 0;
  localparam int  LEVEL_RMS10  = 1;
  localparam int  LEVEL_RMS05  = 2;

  typedef logic [7:0][27:0] set_t;
  typedef logic [3:0][31:0] hist_t;

  typedef struct {
    logic [31:0] data;
    logic [2:0]  user;
    logic        last;
    bit          is_config;
    int          id;
    longint      tick;
    int          line;
    bit          logged;
  } beat_t;

  typedef enum int {CHECK_EXACT, CHECK_DEFER} check_t;

  typedef struct {
    longint      due;
    longint      taken;
    int          probe;
    logic [31:0] x;
    logic        last;
    hist_t       hist;
    check_t      check;
    logic [31:0] old_z;
    bit          droppable;
    bit          must_drop;
    longint      tick;
    bit          logged;
    int          line;
  } expect_t;

  typedef struct {
    hist_t       hist;
    logic [31:0] z;
    longint      taken;
    int          line;
  } defer_t;

  typedef struct {
    logic [31:0] head;
    logic [31:0] data;
    longint      edge_;
    longint      serial;
  } status_t;

  typedef struct {
    logic [31:0] word;
    longint      arg_edge;
    longint      ready;
  } packet_t;

  typedef enum int {SRC_OFF, SRC_FILE, SRC_STIM, SRC_CONST} source_t;
  typedef enum int {FB_LOOP, FB_ZERO, FB_NONE} feedback_t;
  typedef enum int {SET_STEADY, SET_SCHEDULED, SET_DEFER} set_state_t;
  typedef enum int {FRAME_COMMAND, FRAME_ARGUMENT, FRAME_DISCARD} frame_t;
  typedef enum int {OUT_IDLE, OUT_SAMPLE, OUT_STATUS} out_kind_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        fb_clk = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic [31:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  feldspar_dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  string       cases_dir = "tests/cases";
  int unsigned seed = 1;
  real         period = 1.0;
  int          max_errors = 1;
  bit          verbose = 1'b0;
  longint      trace_from = -1;
  longint      trace_to = -1;
  int          errors = 0;
  bit          finished = 1'b0;

  // Time
  longint cyc = 0;
  longint tick = -1;
  real    fb_start = 3.217;
  real    fb_shift = 0.0;
  real    tick_time [LOG_SIZE];

  // Case files, one spare top bit each to catch short files
  logic [28:0] case_coefs [32];
  logic [32:0] forward_in [4 * FORWARD_LINES];
  logic [32:0] forward_out [4 * FORWARD_LINES];
  logic [32:0] stim [3 * STIM_LINES];
  logic [28:0] bound_lo [24];
  logic [28:0] bound_hi [24];

  // Source
  beat_t   cfg_q [$];
  beat_t   smp_q [$];
  beat_t   shown;
  bit      showing = 1'b0;
  bit      hold_samples = 1'b0;
  longint  cfg_from_edge = 0;
  int      idle_percent = 0;
  int      beat_serial = 0;
  longint  taken_edge [int];
  longint  last_take_edge = -10;
  longint  last_config_edge = -10;
  int      backlog_max = 0;
  longint  samples_taken = 0;

  source_t src_kind [4];
  int      src_line [4];
  int      src_level [4];
  logic [31:0] src_const [4];
  int      frame_count [4];
  int      frame_length = 40;
  bit      stream_on = 1'b0;
  int      tick_divider = 1;
  bit      saturate = 1'b0;
  bit      make_room = 1'b1;
  int      saturate_next = 0;
  longint  gap_from [4];
  longint  gap_to [4];
  longint  seg_tick [4];
  int      seg_line [4];
  int      fill_probe = 0;

  // Throughput window, from one source tick to another with nothing queued at either
  bit      tp_arm = 1'b0;
  bit      tp_close = 1'b0;
  longint  tp_first_tick = -1;
  longint  tp_end_tick = -1;
  longint  tp_generated = 0;
  longint  tp_taken = 0;
  real     tp_last_take = 0.0;
  bit      packet_open = 1'b0;

  // Logs of the loop probes, by source tick
  logic [31:0] z_log [4][LOG_SIZE];
  longint      z_log_tick [4][LOG_SIZE];
  longint      z_out_edge [4][LOG_SIZE];
  longint      gen_tag [4][LOG_SIZE];
  int          gen_line [4][LOG_SIZE];
  bit          logged_probe [4];

  // Feedback
  feedback_t   fb_mode = FB_LOOP;
  int          loop_probe = 0;
  int          fb_slip = 0;
  longint      fb_drop_tick = -1;
  int          drop_pair = -1000;
  status_t     align_status;
  bit          loop_strict = 1'b0;
  logic [31:0] fb_log [LOG_SIZE];
  longint      fb_log_tick [LOG_SIZE];

  // Reference state
  hist_t       hist [4];
  set_t        set_cur [4];
  set_t        set_next [4];
  set_state_t  set_state [4];
  longint      set_deadline [4];
  defer_t      defer_log [4][$];
  expect_t     exp_q [$];
  int          file_run [4];
  int          file_prev [4];
  bit          hist_clear [4];

  // Block model
  set_t        active_model [4];
  set_t        shadow_model [4];
  set_t        lastgood_model [4];
  logic [7:0]  shadow_written [4];
  bit          shadow_valid [4];
  bit          lastgood_valid [4];
  logic [31:0] reg_model [8];
  bit          upd_running = 1'b0;
  int          upd_probe = 0;

  // Output monitor
  bit          mon_on = 1'b0;
  longint      latency_max = 0;
  longint      samples_out = 0;
  bit          status_open = 1'b0;
  logic [31:0] status_head;
  longint      status_head_edge;
  status_t     reply_q [$];
  status_t     update_q [$];
  longint      status_serial = 0;
  out_kind_t   out_kind [8192];

  // Packets as the block frames them, and the raise order of their replies
  frame_t      frame_state = FRAME_COMMAND;
  logic [31:0] frame_command;
  packet_t     decoder_log [$];
  packet_t     control_log [$];
  packet_t     start_log [$];
  longint      ready_at [longint];
  bit          order_valid = 1'b0;
  longint      order_raised;
  int          order_rank;
  logic [31:0] order_head;
  int          raise_checked = 0;
  int          raise_waited = 0;

  // Commands sent back to back by a process of their own
  logic [31:0] flood [$];
  longint      flood_edge [$];
  bit          flood_stop;
  bit          flood_stopped;

  // Take edge of one chosen sample
  int          watch_probe = -1;
  longint      watch_tick = -1;
  longint      watch_edge = -1;

  // Reset tracking
  bit          core_reset_active = 1'b0;
  longint      rst_fall_edge = -1;
  longint      rst_rise_edge = -1;
  bit          drop_started = 1'b0;
  int          reset_inflight = 0;
  int          reset_dropped = 0;
  int          reset_passed = 0;
  bit          tready_seen = 1'b0;
  longint      quiet_from = -1;
  longint      quiet_to = -1;

  // Reset windows, in edges after rst_fall_edge
  int          ready_low_after = 4;
  int          kept_before = 1;
  int          cleared_from = 5;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s [test %s, cycle %0d, %0t]", message, test_name, cyc, $realtime);
    if (errors >= max_errors && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  // Random numbers (own generator, so the stream does not depend on the simulator)

  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  // Arithmetic of the specification

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint part_i(input logic [31:0] sample);
    return longint'($signed(sample[31:16]));
  endfunction

  function automatic longint part_q(input logic [31:0] sample);
    return longint'($signed(sample[15:0]));
  endfunction

  function automatic logic [31:0] make_sample(input longint i, input longint q);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = i[15:0];
    q16 = q[15:0];
    return {i16, q16};
  endfunction

  function automatic longint coef_re(input logic [27:0] word);
    return longint'($signed(word[27:14]));
  endfunction

  function automatic longint coef_im(input logic [27:0] word);
    return longint'($signed(word[13:0]));
  endfunction

  function automatic logic [27:0] make_coef(input longint re, input longint im);
    logic [13:0] re14;
    logic [13:0] im14;
    re14 = re[13:0];
    im14 = im[13:0];
    return {re14, im14};
  endfunction

  function automatic longint magnitude_abs(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic logic [31:0] cubic(input logic [31:0] sample);
    longint i;
    longint q;
    longint m;
    i = part_i(sample);
    q = part_q(sample);
    m = (i * i + q * q + 16384) >>> 15;
    if (m > 32767) m = 32767;
    return make_sample(sat16((i * m + 16384) >>> 15), sat16((q * m + 16384) >>> 15));
  endfunction

  function automatic logic [31:0] predistort(input hist_t h, input set_t a);
    longint acc_re;
    longint acc_im;
    logic [31:0] c;
    acc_re = 0;
    acc_im = 0;
    for (int k = 0; k < 4; k++) begin
      c = cubic(h[k]);
      acc_re += coef_re(a[k]) * part_i(h[k]) - coef_im(a[k]) * part_q(h[k]);
      acc_im += coef_re(a[k]) * part_q(h[k]) + coef_im(a[k]) * part_i(h[k]);
      acc_re += coef_re(a[4 + k]) * part_i(c) - coef_im(a[4 + k]) * part_q(c);
      acc_im += coef_re(a[4 + k]) * part_q(c) + coef_im(a[4 + k]) * part_i(c);
    end
    return make_sample(sat16((acc_re + 2048) >>> 12), sat16((acc_im + 2048) >>> 12));
  endfunction

  function automatic logic [31:0] amplify(input logic [31:0] z);
    logic [31:0] c;
    longint y_i;
    longint y_q;
    c = cubic(z);
    y_i = (GAIN_LINEAR * part_i(z) + GAIN_CUBIC * part_i(c) + 16384) >>> 15;
    y_q = (GAIN_LINEAR * part_q(z) + GAIN_CUBIC * part_q(c) + 16384) >>> 15;
    return make_sample(sat16(y_i), sat16(y_q));
  endfunction

  function automatic set_t identity_set();
    set_t s;
    s = '0;
    s[0] = COEF_ONE;
    return s;
  endfunction

  function automatic set_t case_set(input int k);
    set_t s;
    for (int j = 0; j < 8; j++) s[j] = case_coefs[8 * k + j][27:0];
    return s;
  endfunction

  function automatic set_t random_set();
    set_t s;
    for (int j = 0; j < 8; j++) s[j] = 28'(random32());
    s[0] = make_coef(2048 + below(4096), longint'(below(2048)) - 1024);
    return s;
  endfunction

  // Case files

  task automatic load_cases();
    for (int i = 0; i < 32; i++) case_coefs[i] = 29'h1000_0000;
    for (int i = 0; i < 4 * FORWARD_LINES; i++) begin
      forward_in[i] = 33'h1_0000_0000;
      forward_out[i] = 33'h1_0000_0000;
    end
    for (int i = 0; i < 3 * STIM_LINES; i++) stim[i] = 33'h1_0000_0000;
    for (int i = 0; i < 24; i++) begin
      bound_lo[i] = 29'h1000_0000;
      bound_hi[i] = 29'h1000_0000;
    end

    $readmemh({cases_dir, "/forward/coefs.hex"}, case_coefs, 0, 31);
    $readmemh({cases_dir, "/forward/p0_in.hex"}, forward_in, 0, FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p1_in.hex"}, forward_in, FORWARD_LINES, 2 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p2_in.hex"}, forward_in, 2 * FORWARD_LINES, 3 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p3_in.hex"}, forward_in, 3 * FORWARD_LINES, 4 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p0_out.hex"}, forward_out, 0, FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p1_out.hex"}, forward_out, FORWARD_LINES, 2 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p2_out.hex"}, forward_out, 2 * FORWARD_LINES, 3 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/forward/p3_out.hex"}, forward_out, 3 * FORWARD_LINES, 4 * FORWARD_LINES - 1);
    $readmemh({cases_dir, "/update/stim_rms25.hex"}, stim, 0, STIM_LINES - 1);
    $readmemh({cases_dir, "/update/stim_rms10.hex"}, stim, STIM_LINES, 2 * STIM_LINES - 1);
    $readmemh({cases_dir, "/update/stim_rms05.hex"}, stim, 2 * STIM_LINES, 3 * STIM_LINES - 1);
    $readmemh({cases_dir, "/update/expect_rms25_lo.hex"}, bound_lo, 0, 7);
    $readmemh({cases_dir, "/update/expect_rms25_hi.hex"}, bound_hi, 0, 7);
    $readmemh({cases_dir, "/update/expect_rms10_lo.hex"}, bound_lo, 8, 15);
    $readmemh({cases_dir, "/update/expect_rms10_hi.hex"}, bound_hi, 8, 15);
    $readmemh({cases_dir, "/update/expect_rms05_lo.hex"}, bound_lo, 16, 23);
    $readmemh({cases_dir, "/update/expect_rms05_hi.hex"}, bound_hi, 16, 23);

    // Refuse short or missing files
    for (int i = 0; i < 32; i++) if (case_coefs[i][28]) fail("tests/cases/forward/coefs.hex is short");
    for (int i = 0; i < 4 * FORWARD_LINES; i++) begin
      if (forward_in[i][32] || forward_out[i][32]) begin
        fail($sformatf("forward case of probe %0d is short at line %0d", i / FORWARD_LINES, i % FORWARD_LINES));
        break;
      end
    end
    for (int i = 0; i < 3 * STIM_LINES; i++) begin
      if (stim[i][32]) begin
        fail($sformatf("stimulus %0d is short at line %0d", i / STIM_LINES, i % STIM_LINES));
        break;
      end
    end
    for (int i = 0; i < 24; i++) begin
      if (bound_lo[i][28] || bound_hi[i][28]) begin
        fail($sformatf("update bounds of level %0d are short", i / 8));
        break;
      end
    end
  endtask

  // Clocks

  function automatic real edge_time(input longint index);
    return period / 2.0 + real'(index) * period;
  endfunction

  function automatic longint edge_at_or_after(input real t);
    longint index;
    index = longint'($ceil((t - period / 2.0) / period));
    if (index < 0) index = 0;
    return index;
  endfunction

  function automatic real predicted_tick_time(input longint t);
    return tick_time[tick % LOG_SIZE] + real'(t - tick) * FB_PERIOD;
  endfunction

  function automatic longint tick_at_or_after(input real t);
    longint index;
    index = tick + longint'($ceil((t - tick_time[tick % LOG_SIZE]) / FB_PERIOD));
    if (index <= tick) index = tick + 1;
    return index;
  endfunction

  // Source

  function automatic beat_t config_beat(input logic [31:0] data, input bit last);
    beat_t b;
    b.data = data;
    b.user = {1'b1, 2'(below(4))};
    b.last = last;
    b.is_config = 1'b1;
    b.id = beat_serial++;
    b.tick = -1;
    b.line = -1;
    b.logged = 1'b0;
    return b;
  endfunction

  function automatic beat_t next_sample(input int p, input longint t, input bit fill);
    beat_t b;
    b.is_config = 1'b0;
    b.id = beat_serial++;
    b.user = {1'b0, 2'(p)};
    b.tick = t;
    b.logged = logged_probe[p] && !fill && t >= 0;
    b.line = src_line[p];
    case (src_kind[p])
      SRC_FILE: begin
        b.data = forward_in[p * FORWARD_LINES + src_line[p]][31:0];
        src_line[p] = (src_line[p] + 1) % FORWARD_LINES;
      end
      SRC_STIM: begin
        b.data = stim[src_level[p] * STIM_LINES + src_line[p]][31:0];
        src_line[p] = (src_line[p] + 1) % STIM_LINES;
      end
      default: begin
        b.data = src_const[p];
        b.line = -1;
      end
    endcase
    frame_count[p]++;
    b.last = (frame_count[p] % frame_length) == 0;
    if (b.logged) begin
      gen_tag[p][t % LOG_SIZE] = t;
      gen_line[p][t % LOG_SIZE] = b.line;
    end
    return b;
  endfunction

  function automatic bit in_window(input longint t);
    return tp_first_tick >= 0 && t >= tp_first_tick && (tp_end_tick < 0 || t < tp_end_tick);
  endfunction

  function automatic void push_sample(input beat_t b);
    smp_q.push_back(b);
    if (in_window(b.tick)) tp_generated++;
    if (smp_q.size() > backlog_max) backlog_max = smp_q.size();
  endfunction

  // One sample of every streaming probe each fb_clk cycle
  function automatic void generate_tick(input longint t);
    int fills;
    int room;
    fills = 0;
    if (core_reset_active) return;
    if (tick_divider > 1 && (t % tick_divider) != 0) return;

    // Leave two slots for a waiting packet, taken from probes outside the loop
    room = (make_room && cfg_q.size() > 0) ? 2 : 0;
    for (int p = 0; p < 4; p++) begin
      if (src_kind[p] == SRC_OFF) continue;
      if (room > 0 && !logged_probe[p]) begin
        room--;
        continue;
      end
      if (t >= gap_from[p] && t < gap_to[p]) begin
        fills++;
        continue;
      end
      if (t == seg_tick[p]) src_line[p] = seg_line[p];
      push_sample(next_sample(p, t, 1'b0));
    end
    for (int i = 0; i < fills; i++) begin
      if (src_kind[fill_probe] != SRC_OFF && !logged_probe[fill_probe]) push_sample(next_sample(fill_probe, t, 1'b1));
    end
    if (smp_q.size() > 400) fail($sformatf("source backlog of %0d samples: the block does not keep up", smp_q.size()));
  endfunction

  // Saturating source, one probe after another
  function automatic void refill_saturated();
    int p;
    while (smp_q.size() < 4) begin
      p = saturate_next;
      saturate_next = (saturate_next + 1) % 4;
      if (src_kind[p] != SRC_OFF) push_sample(next_sample(p, -1, 1'b0));
      else if (src_kind[0] == SRC_OFF && src_kind[1] == SRC_OFF && src_kind[2] == SRC_OFF && src_kind[3] == SRC_OFF) break;
    end
  endfunction

  // Expectations of each taken sample

  function automatic void on_take(input beat_t b);
    expect_t e;
    int p;
    logic [31:0] file_z;

    if (!core_reset_active) frame_beat(b);
    if (b.is_config) begin
      taken_edge[b.id] = cyc;
      last_config_edge = cyc;
      return;
    end

    p = b.user[1:0];
    hist[p] = {hist[p][2:0], b.data};
    samples_taken++;
    if (p == watch_probe && b.tick == watch_tick) watch_edge = cyc;

    e.due = cyc + LATENCY;
    e.taken = cyc;
    e.probe = p;
    e.x = b.data;
    e.last = b.last;
    e.hist = hist[p];
    e.tick = b.tick;
    e.logged = b.logged;
    e.line = b.line;
    e.droppable = 1'b0;
    e.must_drop = core_reset_active && (e.due >= rst_fall_edge + cleared_from);

    // A scheduled set change applies from its first edge on
    if (set_state[p] == SET_SCHEDULED && cyc >= set_deadline[p]) begin
      set_cur[p] = set_next[p];
      set_state[p] = SET_STEADY;
    end

    e.old_z = predistort(hist[p], set_cur[p]);
    e.check = (set_state[p] == SET_DEFER) ? CHECK_DEFER : CHECK_EXACT;

    // Hold the reference model to the case file where the history matches it
    if (src_kind[p] == SRC_FILE && b.line >= 0 && !e.must_drop) begin
      if (b.line == 0 && hist_clear[p]) file_run[p] = 3;
      else if (b.line != 0 && b.line == file_prev[p] + 1) file_run[p]++;
      else file_run[p] = 0;
      file_prev[p] = b.line;
      if (file_run[p] >= 3 && set_state[p] == SET_STEADY && set_cur[p] == case_set(p)) begin
        file_z = forward_out[p * FORWARD_LINES + b.line][31:0];
        if (e.old_z != file_z)
          fail($sformatf("bench model gives %08h for probe %0d line %0d, case file has %08h", e.old_z, p, b.line, file_z));
      end
    end
    hist_clear[p] = 1'b0;

    if (in_window(b.tick)) begin
      tp_taken++;
      tp_last_take = $realtime;
    end
    exp_q.push_back(e);
  endfunction

  function automatic void sample_missing(input expect_t e);
    if (e.droppable || e.must_drop) begin
      drop_started = 1'b1;
      reset_dropped++;
      return;
    end
    fail($sformatf("no output for the probe %0d sample %08h taken at edge %0d (due at edge %0d)", e.probe, e.x, e.taken, e.due));
  endfunction

  function automatic void sample_seen(input expect_t e, input longint out_edge);
    logic [31:0] z;
    z = m_axis_tdata;

    if (e.must_drop) begin
      fail($sformatf("probe %0d sample taken at edge %0d left after the core reset took effect", e.probe, e.taken));
      return;
    end
    if (e.droppable && drop_started) fail("the core reset dropped an earlier sample but passed a later one");
    if (e.droppable) reset_passed++;
    if (m_axis_tuser[1:0] != e.probe[1:0]) fail($sformatf("sample of probe %0d leaves with tuser %0d", e.probe, m_axis_tuser));
    if (m_axis_tlast != e.last) fail($sformatf("tlast of probe %0d sample taken at edge %0d is %0b, expected %0b", e.probe, e.taken, m_axis_tlast, e.last));

    case (e.check)
      CHECK_EXACT: begin
        if (z != e.old_z)
          fail($sformatf("probe %0d sample %08h taken at edge %0d: output %08h, expected %08h", e.probe, e.x, e.taken, z, e.old_z));
      end
      default: begin
        defer_t d;
        d.hist = e.hist;
        d.z = z;
        d.taken = e.taken;
        d.line = e.line;
        defer_log[e.probe].push_back(d);
      end
    endcase

    if (out_edge - e.taken > latency_max) latency_max = out_edge - e.taken;
    samples_out++;
    if (e.logged) begin
      z_log[e.probe][e.tick % LOG_SIZE] = z;
      z_log_tick[e.probe][e.tick % LOG_SIZE] = e.tick;
      z_out_edge[e.probe][e.tick % LOG_SIZE] = out_edge;
    end
  endfunction

  // Packet framing, as the decoder sees the beats
  function automatic void frame_beat(input beat_t b);
    packet_t packet;
    if (!b.is_config) begin
      if (frame_state == FRAME_ARGUMENT) frame_state = FRAME_COMMAND;
      return;
    end
    case (frame_state)
      FRAME_COMMAND: begin
        if (!b.last) begin
          frame_command = b.data;
          frame_state = FRAME_ARGUMENT;
        end
      end
      FRAME_ARGUMENT: begin
        frame_state = b.last ? FRAME_COMMAND : FRAME_DISCARD;
        if (b.last) begin
          packet.word = frame_command;
          packet.arg_edge = cyc;
          packet.ready = -1;
          if (is_control_op(frame_command[31:24])) control_log.push_back(packet);
          else decoder_log.push_back(packet);
        end
      end
      default: if (b.last) frame_state = FRAME_COMMAND;
    endcase
  endfunction

  function automatic bit is_control_op(input logic [7:0] op);
    return op >= OP_COEF_WRITE && op <= OP_ALIGN_CHECK;
  endfunction

  function automatic void forget_packets();
    decoder_log.delete();
    control_log.delete();
    start_log.delete();
    frame_state = FRAME_COMMAND;
    order_valid = 1'b0;
  endfunction

  // Edge r of a command for the update controller: the first edge after its argument beat with tready high again
  function automatic void track_ready();
    foreach (control_log[i]) begin
      if (control_log[i].ready < 0) begin
        if (s_axis_tready && cyc - 1 > control_log[i].arg_edge) begin
          control_log[i].ready = cyc - 1;
          ready_at[control_log[i].arg_edge] = cyc - 1;
        end
        return;
      end
    end
  endfunction

  function automatic bit decoder_match(input packet_t packet, input status_t s);
    logic [7:0] op;
    op = packet.word[31:24];
    if (s.head[31:24] == ST_REG_DATA)
      return op == OP_REG_READ && packet.word[15:0] <= REG_STATE && s.head[23:22] == packet.word[23:22]
             && s.head[15:0] == packet.word[15:0];
    return s.data == packet.word && s.head[15:0] == packet.word[15:0];
  endfunction

  function automatic bit control_match(input packet_t packet, input status_t s);
    logic [7:0] op;
    op = packet.word[31:24];
    if (s.head[23:22] != packet.word[23:22]) return 1'b0;
    case (s.head[31:24])
      ST_CMD_ERROR: return s.data == {packet.word[31:22], 6'd0, packet.word[15:0]} && s.head[15:0] == packet.word[15:0];
      ST_COEF_DATA: return op == OP_COEF_READ && s.head[15:0] == packet.word[15:0];
      default: return (op == OP_COMMIT || op == OP_REVERT) && s.head[15:0] == 16'(op);
    endcase
  endfunction

  // The decoder's packet that a reply answers. Only a valid REG_WRITE has no reply.
  function automatic bit decoder_packet(input status_t s, output packet_t packet);
    logic [7:0] op;
    while (decoder_log.size() > 0) begin
      packet = decoder_log.pop_front();
      if (decoder_match(packet, s)) return 1'b1;
      op = packet.word[31:24];
      if (!(op == OP_REG_WRITE && packet.word[15:0] >= REG_FB_ALIGN && packet.word[15:0] <= REG_TAP0_MAX)) begin
        fail($sformatf("status %08h %08h answers no packet of the decoder in order (the next is %08h at edge %0d)",
                       s.head, s.data, packet.word, packet.arg_edge));
        return 1'b0;
      end
    end
    fail($sformatf("status %08h %08h answers no packet of the decoder", s.head, s.data));
    return 1'b0;
  endfunction

  // The controller's command that a reply answers. An accepted COEF_WRITE, UPDATE or ALIGN_CHECK has none.
  function automatic bit control_packet(input status_t s, output packet_t packet);
    logic [7:0] op;
    while (control_log.size() > 0) begin
      packet = control_log.pop_front();
      if (control_match(packet, s)) return 1'b1;
      op = packet.word[31:24];
      if (op == OP_UPDATE || op == OP_ALIGN_CHECK) start_log.push_back(packet);
      else if (op != OP_COEF_WRITE) begin
        fail($sformatf("status %08h %08h answers no command of the update controller in order (the next is %08h at edge %0d)",
                       s.head, s.data, packet.word, packet.arg_edge));
        return 1'b0;
      end
    end
    fail($sformatf("status %08h %08h answers no command of the update controller", s.head, s.data));
    return 1'b0;
  endfunction

  // The UPDATE or ALIGN_CHECK that an update status ends
  function automatic bit start_packet(input status_t s, output packet_t packet);
    if (start_log.size() == 0) begin
      foreach (control_log[i]) begin
        if (control_log[i].word[31:24] == OP_UPDATE || control_log[i].word[31:24] == OP_ALIGN_CHECK) begin
          start_log.push_back(control_log[i]);
          control_log.delete(i);
          break;
        end
      end
    end
    if (start_log.size() == 0) begin
      fail($sformatf("update status %08h %08h with no UPDATE or ALIGN_CHECK running", s.head, s.data));
      return 1'b0;
    end
    packet = start_log.pop_front();
    if (packet.word[23:22] != s.head[23:22]) fail($sformatf("update status %08h for the command %08h", s.head, packet.word));
    return 1'b1;
  endfunction

  // Hold a status packet to the edge X at which the interface description says it is raised. It leaves in the
  // order raised, the decoder's reply first in a tie, then the controller's, then an UPDATE_FAIL or ALIGN_RESULT,
  // and no output cycle from X + 2 to its head may go unused.
  function automatic void check_raise(input status_t s);
    packet_t packet;
    longint raised;
    int rank;
    logic [5:0] reason;

    raised = -1;
    rank = 1;
    reason = s.head[21:16];
    case (s.head[31:24])
      ST_REG_DATA: begin
        if (decoder_packet(s, packet)) raised = packet.arg_edge + 1;
        rank = 0;
      end
      ST_CMD_ERROR: begin
        if (reason == 6'd1 || reason == 6'd2) return;
        if (reason == 6'd3 && !is_control_op(s.data[31:24])) begin
          if (decoder_packet(s, packet)) raised = packet.arg_edge + 1;
          rank = 0;
        end else if (control_packet(s, packet)) begin
          raised = packet.ready;
        end
      end
      ST_COEF_DATA: if (control_packet(s, packet)) raised = packet.ready + ((s.head[4:3] == 2'd2) ? 0 : 3);
      ST_SET_DONE: if (control_packet(s, packet)) raised = packet.ready + ((s.head[7:0] == OP_REVERT) ? 12 : 20);
      ST_UPDATE_DONE: if (start_packet(s, packet)) raised = packet.ready + longint'(s.data);
      default: begin
        rank = 2;
        if (start_packet(s, packet) && s.head[31:24] == ST_UPDATE_FAIL && reason == 6'd8) raised = packet.ready + CAPTURE_LIMIT;
      end
    endcase
    if (raised < 0) return;
    if (packet.ready < 0 && s.head[31:24] != ST_REG_DATA && rank != 0) begin
      fail($sformatf("status %08h: no edge r seen for its command %08h", s.head, packet.word));
      return;
    end

    if (s.edge_ < raised + 2)
      fail($sformatf("status %08h raised at edge %0d left at edge %0d, before edge %0d", s.head, raised, s.edge_, raised + 2));
    else if (s.edge_ - raised > 4000)
      fail($sformatf("status %08h raised at edge %0d left only at edge %0d", s.head, raised, s.edge_));
    else begin
      for (longint e = raised + 2; e < s.edge_; e++) begin
        if (out_kind[e % 8192] == OUT_IDLE) begin
          fail($sformatf("status %08h raised at edge %0d waited past the idle output cycle of edge %0d to edge %0d",
                         s.head, raised, e, s.edge_));
          break;
        end
      end
    end
    if (order_valid && (raised < order_raised || (raised == order_raised && rank < order_rank)))
      fail($sformatf("status %08h raised at edge %0d left after %08h raised at edge %0d", s.head, raised, order_head, order_raised));
    order_valid = 1'b1;
    order_raised = raised;
    order_rank = rank;
    order_head = s.head;
    raise_checked++;
    if (s.edge_ > raised + 2) raise_waited++;
  endfunction

  function automatic void status_beat(input longint out_edge);
    status_t s;
    if (!status_open) begin
      if (m_axis_tlast) fail($sformatf("status head %08h carries tlast", m_axis_tdata));
      status_head = m_axis_tdata;
      status_head_edge = out_edge;
      status_open = 1'b1;
      return;
    end
    if (!m_axis_tlast) fail($sformatf("status data word %08h (head %08h) has no tlast", m_axis_tdata, status_head));
    for (longint e = status_head_edge + 1; e < out_edge; e++)
      if (out_kind[e % 8192] == OUT_IDLE) fail($sformatf("status data word of head %08h left past an idle output cycle", status_head));
    s.head = status_head;
    s.data = m_axis_tdata;
    s.edge_ = status_head_edge;
    s.serial = status_serial++;
    status_open = 1'b0;
    if (verbose) note($sformatf("status %08h %08h", s.head, s.data));
    if (!core_reset_active) check_raise(s);
    case (s.head[31:24])
      ST_REG_DATA, ST_COEF_DATA, ST_SET_DONE, ST_CMD_ERROR: reply_q.push_back(s);
      ST_UPDATE_DONE, ST_UPDATE_FAIL, ST_ALIGN_RESULT: update_q.push_back(s);
      default: fail($sformatf("unknown status code in head %08h", s.head));
    endcase
  endfunction

  // Output beats seen at this edge were loaded at the previous one
  function automatic void monitor_output(input longint out_edge);
    while (exp_q.size() > 0 && exp_q[0].due < out_edge) sample_missing(exp_q.pop_front());
    out_kind[out_edge % 8192] = !m_axis_tvalid ? OUT_IDLE : m_axis_tuser[2] ? OUT_STATUS : OUT_SAMPLE;

    if (m_axis_tvalid && quiet_from >= 0 && out_edge >= quiet_from && (quiet_to < 0 || out_edge <= quiet_to))
      fail($sformatf("m_axis_tvalid high at edge %0d while the core is in reset", out_edge));

    if (m_axis_tvalid && !m_axis_tuser[2]) begin
      if (exp_q.size() == 0 || exp_q[0].due != out_edge)
        fail($sformatf("unexpected sample %08h probe %0d at edge %0d", m_axis_tdata, m_axis_tuser[1:0], out_edge));
      else
        sample_seen(exp_q.pop_front(), out_edge);
    end else if (exp_q.size() > 0 && exp_q[0].due == out_edge) begin
      sample_missing(exp_q.pop_front());
    end

    if (m_axis_tvalid && m_axis_tuser[2]) status_beat(out_edge);
  endfunction

  // Handshake, pacing checks, output monitor and next beat

  always @(posedge clk) begin
    bit taken;
    bit idle_now;

    taken = s_axis_tvalid && s_axis_tready;
    if (verbose && cyc >= trace_from && cyc <= trace_to)
      note($sformatf("tvalid %0b tready %0b config %0b", s_axis_tvalid, s_axis_tready, s_axis_tuser[2]));

    // Check tready pacing
    if (mon_on && s_axis_tready && last_take_edge == cyc - 1)
      fail("s_axis_tready is high in the cycle after a beat was taken");
    if (mon_on && core_reset_active && cyc >= rst_fall_edge + ready_low_after && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n fell%s", cyc - rst_fall_edge,
                     taken ? ", and a beat was taken into the input register in reset" : ""));
    if (s_axis_tready && rst_rise_edge >= 0 && cyc > rst_rise_edge) tready_seen = 1'b1;
    if (mon_on && !core_reset_active && rst_rise_edge >= 0 && cyc == rst_rise_edge + 5 && !tready_seen)
      fail("s_axis_tready did not rise within 5 cycles of the reset release");

    track_ready();
    if (taken) begin
      if (!showing) fail("handshake on a cycle with no beat offered");
      on_take(shown);
      showing = 1'b0;
      last_take_edge = cyc;
    end

    if (mon_on) monitor_output(cyc - 1);

    if (saturate) refill_saturated();

    // Offer the next beat
    idle_now = idle_percent > 0 && below(100) < idle_percent;
    // While the stream is paced by fb_clk a packet waits for a free slot, so commands never build a backlog
    if (!showing && !idle_now) begin
      if (cfg_q.size() > 0 && cyc + 1 >= cfg_from_edge
          && (packet_open || saturate || !stream_on || hold_samples || smp_q.size() == 0)) begin
        shown = cfg_q.pop_front();
        showing = 1'b1;
        packet_open = shown.is_config && !shown.last;
      end else if (smp_q.size() > 0 && !hold_samples) begin
        shown = smp_q.pop_front();
        showing = 1'b1;
      end
    end
    s_axis_tvalid <= showing;
    s_axis_tdata <= showing ? shown.data : 32'(random32());
    s_axis_tuser <= showing ? shown.user : 3'(random32());
    s_axis_tlast <= showing ? shown.last : 1'(random32());

    cyc <= cyc + 1;
  end

  // Source tick and amplifier loop

  function automatic logic [31:0] z_at(input int p, input longint t);
    if (z_log_tick[p][t % LOG_SIZE] != t) begin
      fail($sformatf("no output of probe %0d logged for tick %0d", p, t));
      return '0;
    end
    return z_log[p][t % LOG_SIZE];
  endfunction

  function automatic logic [31:0] fb_at(input longint t);
    if (fb_log_tick[t % LOG_SIZE] != t) begin
      fail($sformatf("no feedback logged for tick %0d", t));
      return '0;
    end
    return fb_log[t % LOG_SIZE];
  endfunction

  always @(posedge fb_clk) begin
    longint source;
    logic [31:0] y;
    bit valid;

    tick = tick + 1;
    tick_time[tick % LOG_SIZE] = $realtime;
    if (smp_q.size() == 0 && !(showing && !shown.is_config)) begin
      if (tp_arm) begin
        tp_first_tick = tick;
        tp_end_tick = -1;
        tp_generated = 0;
        tp_taken = 0;
        tp_arm = 1'b0;
      end
      if (tp_close && tp_first_tick >= 0) begin
        tp_end_tick = tick;
        tp_close = 1'b0;
      end
    end
    if (stream_on) generate_tick(tick);

    y = '0;
    valid = 1'b1;
    source = tick - LOOP_DELAY - fb_slip;
    case (fb_mode)
      FB_LOOP: begin
        if (source >= 0 && gen_tag[loop_probe][source % LOG_SIZE] == source) begin
          if (z_log_tick[loop_probe][source % LOG_SIZE] == source)
            y = amplify(z_log[loop_probe][source % LOG_SIZE]);
          else if (loop_strict)
            fail($sformatf("amplifier loop underrun: probe %0d output of tick %0d not seen by tick %0d", loop_probe, source, tick));
        end
      end
      FB_NONE: valid = 1'b0;
      default: y = '0;
    endcase
    if (tick == fb_drop_tick) valid = 1'b0;

    fb_data <= y;
    fb_valid <= valid;
    fb_log[tick % LOG_SIZE] = valid ? y : 32'hFFFF_FFFF;
    fb_log_tick[tick % LOG_SIZE] = tick;
  end

  // Waiting

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic until_edge(input longint target);
    while (cyc < target) @(posedge clk);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(posedge fb_clk);
    @(posedge clk);
  endtask

  task automatic wait_taken(input int id, output longint edge_);
    longint waited;
    waited = 0;
    while (!taken_edge.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("a configuration beat was never taken");
        edge_ = cyc;
        return;
      end
    end
    edge_ = taken_edge[id];
    taken_edge.delete(id);
  endtask

  // Configuration packets

  function automatic logic [31:0] command_word(input logic [7:0] op, input int probe, input int addr);
    logic [1:0]  p2;
    logic [15:0] a16;
    p2 = probe[1:0];
    a16 = addr[15:0];
    return {op, p2, 6'b0, a16};
  endfunction

  task automatic send_packet(input logic [31:0] command, input logic [31:0] argument, output longint arg_edge);
    beat_t c;
    beat_t a;
    c = config_beat(command, 1'b0);
    a = config_beat(argument, 1'b1);
    cfg_q.push_back(c);
    cfg_q.push_back(a);
    wait_taken(a.id, arg_edge);
  endtask

  task automatic next_reply(output status_t s, input string what);
    int waited;
    waited = 0;
    while (reply_q.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no reply to %s", what));
        s.head = '0;
        s.data = '0;
        s.edge_ = cyc;
        return;
      end
    end
    s = reply_q.pop_front();
  endtask

  task automatic next_update_status(output status_t s, input int limit, input string what);
    int waited;
    waited = 0;
    while (update_q.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no status from %s within %0d cycles", what, limit));
        s.head = '0;
        s.data = '0;
        s.edge_ = cyc;
        return;
      end
    end
    s = update_q.pop_front();
  endtask

  function automatic void check_status(input status_t s, input logic [7:0] code, input int probe, input int reason,
                                       input int tag, input logic [31:0] data, input logic [31:0] mask, input string what);
    if (s.head[31:24] != code || s.head[23:22] != probe[1:0] || s.head[21:16] != reason[5:0] || s.head[15:0] != tag[15:0]
        || ((s.data ^ data) & mask) != 0)
      fail($sformatf("%s: expected status %02h probe %0d reason %0d tag %04h data %08h (mask %08h), seen head %08h data %08h",
                     what, code, probe, reason, tag, data, mask, s.head, s.data));
  endfunction

  function automatic void check_error(input status_t s, input logic [31:0] command, input int reason, input string what);
    if (s.head[31:24] != ST_CMD_ERROR || s.head[21:16] != reason[5:0] || s.data != command
        || s.head[23:22] != command[23:22] || (s.head[15:0] != command[15:0] && s.head[15:0] != 16'h0))
      fail($sformatf("%s: expected CMD_ERROR reason %0d for command %08h, seen head %08h data %08h",
                     what, reason, command, s.head, s.data));
  endfunction

  task automatic expect_error(input logic [31:0] command, input int reason, input string what);
    status_t s;
    next_reply(s, what);
    check_error(s, command, reason, what);
  endtask

  task automatic no_replies(input int settle, input string what);
    cycles(settle);
    if (reply_q.size() > 0) fail($sformatf("%s: unexpected reply %08h %08h", what, reply_q[0].head, reply_q[0].data));
    if (update_q.size() > 0) fail($sformatf("%s: unexpected update status %08h %08h", what, update_q[0].head, update_q[0].data));
  endtask

  // Registers

  function automatic logic [31:0] reg_mask(input int addr);
    case (addr)
      REG_FB_ALIGN: return 32'h0000_00FF;
      REG_FB_PHASE: return 32'h0000_000F;
      REG_LOADING, REG_TAP0_MIN, REG_TAP0_MAX: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void registers_reset();
    reg_model[REG_ID] = BLOCK_ID;
    reg_model[REG_FB_ALIGN] = 32'd0;
    reg_model[REG_FB_PHASE] = 32'd4;
    reg_model[REG_LOADING] = 32'h0000_0001;
    reg_model[REG_ENERGY_FLOOR] = 32'h0000_0400;
    reg_model[REG_TAP0_MIN] = 32'h0000_0400;
    reg_model[REG_TAP0_MAX] = 32'h0000_4000;
    reg_model[REG_STATE] = 32'd0;
  endfunction

  task automatic reg_write(input int addr, input logic [31:0] value);
    longint e;
    logic [31:0] command;
    command = command_word(OP_REG_WRITE, 0, addr);
    send_packet(command, value, e);
    if (addr >= REG_FB_ALIGN && addr <= REG_TAP0_MAX) reg_model[addr] = value & reg_mask(addr);
    else expect_error(command, 3, $sformatf("REG_WRITE of address %04h", addr));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] value);
    longint e;
    status_t s;
    logic [31:0] command;
    command = command_word(OP_REG_READ, 0, addr);
    send_packet(command, 32'(random32()), e);
    next_reply(s, $sformatf("REG_READ %04h", addr));
    value = s.data;
    if (addr > REG_STATE) begin
      check_error(s, command, 3, $sformatf("REG_READ of unknown address %04h", addr));
      return;
    end
    check_status(s, ST_REG_DATA, 0, 0, addr, 32'h0, 32'h0, $sformatf("REG_READ %04h", addr));
    if (addr != REG_STATE && s.data != reg_model[addr])
      fail($sformatf("register %0d reads %08h, expected %08h", addr, s.data, reg_model[addr]));
    if (addr == REG_STATE && (s.data & 32'hFFFF_0CC0) != 0)
      fail($sformatf("STATE %08h has unused bits set", s.data));
  endtask

  task automatic read_state(output int phase, output int probe, output bit fb_live, output bit dropped, output int result);
    logic [31:0] value;
    reg_read(REG_STATE, value);
    phase = value[3:0];
    probe = value[5:4];
    fb_live = value[8];
    dropped = value[9];
    result = value[15:12];
  endtask

  task automatic wait_fb_live(input int limit, input string what);
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    longint start;
    start = cyc;
    live = 1'b0;
    while (!live) begin
      read_state(phase, probe, live, dropped, result);
      if (cyc - start > limit) begin
        fail($sformatf("STATE.fb_live not set %0d cycles after %s", cyc - start, what));
        return;
      end
    end
  endtask

  // Coefficient sets

  task automatic coef_write(input int p, input int index, input logic [27:0] word);
    longint e;
    logic [31:0] command;
    command = command_word(OP_COEF_WRITE, p, index);
    send_packet(command, {4'(random32()), word}, e);
    if (upd_running && upd_probe == p) begin
      expect_error(command, 4, "COEF_WRITE of the probe under update");
      return;
    end
    shadow_model[p][index] = word;
    shadow_written[p][index] = 1'b1;
    if (shadow_written[p] == 8'hFF) shadow_valid[p] = 1'b1;
  endtask

  task automatic coef_read(input int p, input int sel, input int index, output logic [27:0] word);
    longint e;
    status_t s;
    logic [31:0] command;
    int addr;
    addr = sel * 8 + index;
    command = command_word(OP_COEF_READ, p, addr);
    send_packet(command, 32'(random32()), e);
    next_reply(s, "COEF_READ");
    check_status(s, ST_COEF_DATA, p, 0, addr, 32'h0, 32'hF000_0000, "COEF_READ");
    word = s.data[27:0];
  endtask

  task automatic read_set(input int p, input int sel, output set_t s);
    logic [27:0] word;
    for (int j = 0; j < 8; j++) begin
      coef_read(p, sel, j, word);
      s[j] = word;
    end
  endtask

  function automatic string set_text(input set_t s);
    string text;
    text = "";
    for (int j = 0; j < 8; j++) text = {text, $sformatf(" (%0d,%0d)", coef_re(s[j]), coef_im(s[j]))};
    return text;
  endfunction

  // Compare every valid set of a probe with the model
  task automatic check_sets(input int p, input string what);
    set_t s;
    read_set(p, 2, s);
    if (s != active_model[p]) fail($sformatf("%s: active set of probe %0d is%s, expected%s", what, p, set_text(s), set_text(active_model[p])));
    if (shadow_valid[p]) begin
      read_set(p, 0, s);
      if (s != shadow_model[p]) fail($sformatf("%s: shadow set of probe %0d is%s, expected%s", what, p, set_text(s), set_text(shadow_model[p])));
    end
    if (lastgood_valid[p]) begin
      read_set(p, 1, s);
      if (s != lastgood_model[p]) fail($sformatf("%s: last-good set of probe %0d is%s, expected%s", what, p, set_text(s), set_text(lastgood_model[p])));
    end
  endtask

  task automatic write_set(input int p, input set_t s);
    for (int j = 0; j < 8; j++) coef_write(p, j, s[j]);
  endtask

  // Edge r of the controller command whose argument beat was taken at arg_edge
  task automatic ready_edge(input longint arg_edge, output longint r);
    int waited;
    waited = 0;
    while (!ready_at.exists(arg_edge)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("tready never rose again after the argument beat at edge %0d", arg_edge));
        r = arg_edge + READY_AGAIN;
        return;
      end
    end
    r = ready_at[arg_edge];
  endtask

  // Samples taken at edge L - 5 or later use the set that is loaded at edge L
  task automatic schedule_change(input int p, input set_t next, input longint arg_edge, input int load_after);
    longint r;
    ready_edge(arg_edge, r);
    set_next[p] = next;
    set_deadline[p] = r + load_after - 5;
    set_state[p] = SET_SCHEDULED;
  endtask

  task automatic set_change(input logic [7:0] op, input int p);
    longint e;
    status_t s;
    logic [31:0] command;
    bit valid;
    bit busy;
    set_t next;
    valid = (op == OP_COMMIT) ? shadow_valid[p] : lastgood_valid[p];
    busy = upd_running && upd_probe == p;
    next = (op == OP_COMMIT) ? shadow_model[p] : lastgood_model[p];
    command = command_word(op, p, 0);
    send_packet(command, 32'(random32()), e);
    if (valid && !busy) schedule_change(p, next, e, (op == OP_COMMIT) ? 20 : 12);
    next_reply(s, (op == OP_COMMIT) ? "COMMIT" : "REVERT");
    if (busy) begin
      check_error(s, command, 4, "set change of the probe under update");
      return;
    end
    if (!valid) begin
      check_error(s, command, 5, "set change with no valid set");
      return;
    end
    check_status(s, ST_SET_DONE, p, 0, op, 32'h0, 32'hFFFF_FFFF, (op == OP_COMMIT) ? "COMMIT" : "REVERT");
    set_cur[p] = next;
    set_state[p] = SET_STEADY;
    if (op == OP_COMMIT) begin
      lastgood_model[p] = active_model[p];
      lastgood_valid[p] = 1'b1;
    end
    active_model[p] = next;
  endtask

  task automatic commit(input int p);
    set_change(OP_COMMIT, p);
  endtask

  task automatic revert(input int p);
    set_change(OP_REVERT, p);
  endtask

  task automatic load_case_set(input int p);
    write_set(p, case_set(p));
    commit(p);
  endtask

  // Resets

  function automatic void model_reset();
    for (int p = 0; p < 4; p++) begin
      hist[p] = '0;
      hist_clear[p] = 1'b1;
      file_run[p] = 0;
      file_prev[p] = -2;
      set_cur[p] = identity_set();
      set_next[p] = identity_set();
      set_state[p] = SET_STEADY;
      set_deadline[p] = -1;
      active_model[p] = identity_set();
      shadow_written[p] = '0;
      shadow_valid[p] = 1'b0;
      lastgood_valid[p] = 1'b0;
    end
    registers_reset();
    upd_running = 1'b0;
  endfunction

  // Samples in flight may leave until the reset takes effect, later ones must not
  function automatic void core_reset_fall();
    smp_q.delete();
    forget_packets();
    rst_fall_edge = cyc;
    core_reset_active = 1'b1;
    drop_started = 1'b0;
    quiet_from = rst_fall_edge + cleared_from;
    quiet_to = -1;
    reset_inflight = 0;
    reset_dropped = 0;
    reset_passed = 0;
    for (int i = 0; i < exp_q.size(); i++) begin
      if (exp_q[i].due >= rst_fall_edge + 1) reset_inflight++;
      if (exp_q[i].due >= rst_fall_edge + cleared_from) exp_q[i].must_drop = 1'b1;
      else if (exp_q[i].due >= rst_fall_edge + kept_before) exp_q[i].droppable = 1'b1;
      if (exp_q[i].check == CHECK_DEFER) exp_q[i].check = CHECK_EXACT;
    end
    for (int p = 0; p < 4; p++) begin
      if (set_state[p] == SET_DEFER) begin
        foreach (defer_log[p][i]) begin
          if (defer_log[p][i].z != predistort(defer_log[p][i].hist, set_cur[p]))
            fail($sformatf("probe %0d changed its set during an update that a reset ended", p));
        end
        defer_log[p].delete();
      end
    end
    model_reset();
  endfunction

  function automatic void core_reset_rise();
    rst_rise_edge = cyc;
    core_reset_active = 1'b0;
    quiet_to = cyc + 1;
    tready_seen = 1'b0;
    status_open = 1'b0;
    reply_q.delete();
    update_q.delete();
    forget_packets();
    model_reset();
  endfunction

  // rst_n low for the given number of cycles, falling and rising offset ns after an edge
  task automatic core_reset(input int length, input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    core_reset_fall();
    #(real'(length) * period);
    rst_n = 1'b1;
    core_reset_rise();
  endtask

  // Same, with a sample or a packet waiting at the port when the reset ends
  task automatic core_reset_waiting(input int length, input real offset, input bit packet, input logic [31:0] command,
                                    output int first_id);
    beat_t b;
    @(posedge clk);
    if (packet) begin
      hold_samples = 1'b1;
      while (showing) @(posedge clk);
    end
    #(offset);
    rst_n = 1'b0;
    core_reset_fall();
    cycles(8);
    if (packet) begin
      b = config_beat(command, 1'b0);
      first_id = b.id;
      cfg_q.push_back(b);
      cfg_q.push_back(config_beat(32'h0, 1'b1));
      hold_samples = 1'b0;
    end else if (!showing) begin
      b = next_sample(0, -1, 1'b1);
      first_id = b.id;
      smp_q.push_front(b);
    end else begin
      first_id = shown.id;
    end
    #(real'(length) * period - 8.0 * period);
    rst_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic fb_reset(input int length, input real offset);
    @(posedge fb_clk);
    #(offset);
    fb_rst_n = 1'b0;
    #(real'(length) * FB_PERIOD);
    fb_rst_n = 1'b1;
  endtask

  // Both resets from time zero. The monitor starts once the reset has acted.
  task automatic power_up(input int core_length, input int fb_length);
    model_reset();
    rst_fall_edge = 0;
    core_reset_active = 1'b1;
    quiet_from = 8;
    fork
      begin
        #(real'(fb_length) * FB_PERIOD);
        fb_rst_n = 1'b1;
      end
      begin
        cycles(8);
        mon_on = 1'b1;
      end
    join_none
    #(real'(core_length) * period + 0.3 * period);
    rst_n = 1'b1;
    core_reset_rise();
    cycles(10);
    if (!fb_rst_n) begin
      while (!fb_rst_n) @(posedge clk);
    end
    wait_fb_live(3000, "power-up");
    note("out of reset");
  endtask

  // Streams

  function automatic void stream_probe(input int p, input source_t kind, input int level, input int line);
    src_kind[p] = kind;
    src_level[p] = level;
    src_line[p] = line;
  endfunction

  task automatic start_stream();
    stream_on = 1'b1;
    @(posedge clk);
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    drain(4);
  endtask

  // Open the throughput window at the next tick with nothing queued
  task automatic window_open();
    tp_arm = 1'b1;
    while (tp_arm) @(posedge clk);
  endtask

  // Close it at a later such tick, then wait until its last sample has been taken
  task automatic window_close(output real msps, output longint periods);
    int waited;
    if (tp_end_tick < 0) tp_close = 1'b1;
    waited = 0;
    while (tp_close) begin
      @(posedge clk);
      waited++;
      if (waited == 4000) begin
        tp_end_tick = tick + 1;
        tp_close = 1'b0;
      end
    end
    waited = 0;
    while (tp_taken < tp_generated && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (tp_taken != tp_generated) fail($sformatf("%0d samples generated in the window but %0d taken", tp_generated, tp_taken));
    periods = longint'($ceil((tp_last_take - tick_time[tp_first_tick % LOG_SIZE]) / FB_PERIOD));
    if (periods < tp_end_tick - tp_first_tick) periods = tp_end_tick - tp_first_tick;
    msps = real'(tp_taken) / (real'(periods) * FB_PERIOD) * 1000.0;
    tp_first_tick = -1;
  endtask

  task automatic drain(input int extra);
    while (smp_q.size() > 0 || cfg_q.size() > 0 || showing) @(posedge clk);
    cycles(LATENCY + 2 + extra);
  endtask

  // Alignment

  function automatic void predict_align(input int p, input longint seg, input int e, output int lag, output logic [31:0] metric);
    longint m [3];
    longint c_re;
    longint c_im;
    logic [31:0] z;
    logic [31:0] y;
    for (int k = -1; k <= 1; k++) begin
      c_re = 0;
      c_im = 0;
      for (int n = 3; n <= 258; n++) begin
        z = z_at(p, seg + n);
        y = fb_at(seg + LOOP_DELAY + e + n + k);
        c_re += part_i(z) * part_i(y) + part_q(z) * part_q(y);
        c_im += part_i(z) * part_q(y) - part_q(z) * part_i(y);
      end
      m[k + 1] = magnitude_abs(c_re) + magnitude_abs(c_im);
    end
    if (m[1] >= m[0] && m[1] >= m[2]) lag = 0;
    else if (m[0] > m[2]) lag = -1;
    else lag = 1;
    metric = 32'(m[1] >>> 16);
  endfunction

  function automatic int lag_of(input logic [5:0] reason);
    case (reason)
      6'd0: return 0;
      6'd1: return 1;
      6'd3: return -1;
      default: return 99;
    endcase
  endfunction

  // Keep probe p's samples out of the output around the capture start, so z(0) is known
  function automatic longint place_gap(input int p, input longint arg_edge);
    real start;
    start = edge_time(arg_edge);
    gap_from[p] = tick_at_or_after(start + 990.0 * period);
    gap_to[p] = tick_at_or_after(start + 1030.0 * period);
    return gap_to[p];
  endfunction

  function automatic void check_gap(input int p, input longint seg, input longint arg_edge);
    longint previous;
    longint first;
    previous = z_out_edge[p][(gap_from[p] - 1) % LOG_SIZE];
    first = z_out_edge[p][seg % LOG_SIZE];
    if (z_log_tick[p][(gap_from[p] - 1) % LOG_SIZE] == gap_from[p] - 1 && previous > arg_edge + QUIET_CYCLES - 8)
      fail($sformatf("bench gap too late: probe %0d left at edge %0d, command at %0d", p, previous, arg_edge));
    if (first < arg_edge + QUIET_CYCLES + 8)
      fail($sformatf("bench gap too early: z(0) left at edge %0d, command at %0d", first, arg_edge));
  endfunction

  // Result of a finished ALIGN_CHECK, as the pairing offset e that explains it
  function automatic int explain_align(input int p, input longint seg, input int lag, input logic [31:0] metric, input string what);
    int lag_e;
    logic [31:0] metric_e;
    int found;
    int count;
    string seen;
    found = 99;
    count = 0;
    seen = "";
    for (int e = -8; e <= 8; e++) begin
      predict_align(p, seg, e, lag_e, metric_e);
      seen = {seen, $sformatf(" %0d:%0d/%0h", e, lag_e, metric_e)};
      if (lag_e == lag && metric_e == metric) begin
        found = e;
        count++;
      end
    end
    if (count == 0) fail($sformatf("%s: ALIGN_RESULT lag %0d metric %0h fits no pairing offset (offset:lag/metric%s)", what, lag, metric, seen));
    else if (count > 1) fail($sformatf("%s: ALIGN_RESULT fits %0d pairing offsets", what, count));
    return found;
  endfunction

  // ALIGN_CHECK with a gap before z(0), at a planned argument edge if one is given
  task automatic align_check(input int p, input longint planned, input longint seg_planned,
                             output int lag, output logic [31:0] metric, output longint seg, output longint arg_edge);
    status_t s;
    logic [31:0] command;
    command = command_word(OP_ALIGN_CHECK, p, 0);
    loop_probe = p;
    logged_probe[p] = 1'b1;
    loop_strict = 1'b1;

    if (planned >= 0) begin
      gap_from[p] = seg_planned - 10;
      gap_to[p] = seg_planned;
      seg = seg_planned;
      until_edge(planned - 14);
      trace_from = planned - 8;
      trace_to = planned + 3;
      hold_samples = 1'b1;
      cfg_from_edge = planned - 2;
      send_packet(command, 32'h0, arg_edge);
      hold_samples = 1'b0;
      cfg_from_edge = 0;
    end else begin
      send_packet(command, 32'h0, arg_edge);
      seg = place_gap(p, arg_edge);
    end
    if (drop_pair > -1000) fb_drop_tick = seg + LOOP_DELAY + drop_pair;
    upd_running = 1'b1;
    upd_probe = p;

    next_update_status(s, QUIET_CYCLES + 4000 + 300 * 9, "ALIGN_CHECK");
    upd_running = 1'b0;
    fb_drop_tick = -1;
    align_status = s;
    if (drop_pair > 0 && drop_pair < 260) begin
      lag = 99;
      metric = '0;
      loop_strict = 1'b0;
      return;
    end
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != p[1:0] || s.head[15:0] != 16'h0) begin
      fail($sformatf("ALIGN_CHECK ended with head %08h data %08h", s.head, s.data));
      lag = 99;
      metric = '0;
      return;
    end
    lag = lag_of(s.head[21:16]);
    if (lag == 99) fail($sformatf("ALIGN_RESULT reason %0d is no lag code", s.head[21:16]));
    metric = s.data;
    check_gap(p, seg, arg_edge);
    loop_strict = 1'b0;
  endtask

  // Pairing offset at one FB_PHASE, with FB_ALIGN held
  task automatic measure_offset(input int p, input int phase, input int align, output int e);
    int lag;
    logic [31:0] metric;
    longint seg;
    longint arg_edge;
    reg_write(REG_FB_PHASE, phase);
    reg_write(REG_FB_ALIGN, align);
    align_check(p, -1, -1, lag, metric, seg, arg_edge);
    e = explain_align(p, seg, lag, metric, "calibration");
    note($sformatf("calibration: FB_PHASE %0d FB_ALIGN %0d gives pairing offset %0d (lag %0d, metric %0h)", phase, align, e, lag, metric));
  endtask

  // Find where the feedback entries leave relative to z(0) and set the phase midway
  task automatic calibrate(input int p, output int phase, output int align);
    int base;
    int low;
    int high;
    int middle;
    int e;
    int first;
    first = 4;
    measure_offset(p, 0, first, base);
    low = 0;
    high = 9;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle > 8) break;
      measure_offset(p, middle, first, e);
      if (e > base) high = middle;
      else low = middle;
    end
    phase = high + 4;
    if (phase > 15) phase = 15;
    align = first - base - 1;
    if (align < 0 || align > 255) fail($sformatf("calibration needs FB_ALIGN %0d, outside 0 to 255", align));
    reg_write(REG_FB_PHASE, phase);
    reg_write(REG_FB_ALIGN, align);
    note($sformatf("calibration: FB_PHASE %0d, FB_ALIGN %0d", phase, align));
  endtask

  task automatic aligned_check(input int p, input string what);
    int lag;
    logic [31:0] metric;
    longint seg;
    longint arg_edge;
    int lag_0;
    logic [31:0] metric_0;
    align_check(p, -1, -1, lag, metric, seg, arg_edge);
    predict_align(p, seg, 0, lag_0, metric_0);
    if (lag != 0 || lag_0 != 0 || metric != metric_0)
      fail($sformatf("%s: ALIGN_RESULT lag %0d metric %0h, expected lag 0 metric %0h (lag %0d at the intended pairing)", what, lag, metric, metric_0, lag_0));
    else note($sformatf("%s: ALIGN_RESULT lag 0, metric %0h", what, metric));
  endtask

  // Update

  function automatic bit within_bounds(input int level, input set_t s, output string text);
    longint value;
    longint low;
    longint high;
    bit good;
    good = 1'b1;
    text = "";
    for (int j = 0; j < 8; j++) begin
      for (int part = 0; part < 2; part++) begin
        value = part ? coef_im(s[j]) : coef_re(s[j]);
        low = part ? coef_im(bound_lo[8 * level + j][27:0]) : coef_re(bound_lo[8 * level + j][27:0]);
        high = part ? coef_im(bound_hi[8 * level + j][27:0]) : coef_re(bound_hi[8 * level + j][27:0]);
        if (value < low || value > high) begin
          good = 1'b0;
          text = {text, $sformatf(" a%0d.%s=%0d outside %0d..%0d", j, part ? "im" : "re", value, low, high)};
        end
      end
    end
    return good;
  endfunction

  // Reference of an update, from the pairs that the bench sent

  typedef logic signed [95:0] wide_t;

  localparam wide_t WORD_LOW  = -(96'sd1 <<< 31);
  localparam wide_t WORD_HIGH = (96'sd1 <<< 31) - 96'sd1;

  longint  sum_re [8][8];
  longint  sum_im [8][8];
  longint  vector_re [8];
  longint  vector_im [8];
  bit      solve_overflow;
  longint  post_capture = -1;

  // Registers that the solver took at the start of the solve, where a run writes them during the update
  bit          solver_held = 1'b0;
  logic [31:0] solver_regs [8];

  // Tick of z(0), the first sample of probe p that the output register loads at edge r + 1,024 or later
  function automatic longint capture_tick(input int p, input longint arg_edge);
    longint t;
    t = tick;
    while (t > tick - LOG_SIZE + 2 && t > 0 && tick_time[t % LOG_SIZE] > edge_time(arg_edge)) t--;
    for (longint u = t; u < t + 400; u++) begin
      if (z_log_tick[p][u % LOG_SIZE] == u && z_out_edge[p][u % LOG_SIZE] >= arg_edge + READY_AGAIN + QUIET_CYCLES)
        return u;
    end
    return -1;
  endfunction

  // First core edge after the fb_clk edge that takes y(1023)
  function automatic longint last_pair_edge(input longint t0);
    return edge_at_or_after(tick_time[(t0 + 1023 + LOOP_DELAY + fb_slip + 1) % LOG_SIZE]);
  endfunction

  // Correlation sums over pairs 3 to 1023
  function automatic void reference_sums(input int p, input longint t0);
    logic [31:0] z [1024];
    logic [31:0] y [1024];
    logic [31:0] phi [8];

    for (int n = 0; n < 1024; n++) begin
      z[n] = z_at(p, t0 + n);
      y[n] = fb_at(t0 + n + LOOP_DELAY + fb_slip);
    end
    for (int i = 0; i < 8; i++) begin
      vector_re[i] = 0;
      vector_im[i] = 0;
      for (int j = 0; j < 8; j++) begin
        sum_re[i][j] = 0;
        sum_im[i][j] = 0;
      end
    end

    for (int n = 3; n < 1024; n++) begin
      for (int k = 0; k < 4; k++) begin
        phi[k] = y[n - k];
        phi[4 + k] = cubic(y[n - k]);
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = i; j < 8; j++) begin
          sum_re[i][j] += part_i(phi[i]) * part_i(phi[j]) + part_q(phi[i]) * part_q(phi[j]);
          sum_im[i][j] += part_i(phi[i]) * part_q(phi[j]) - part_q(phi[i]) * part_i(phi[j]);
        end
        vector_re[i] += part_i(phi[i]) * part_i(z[n]) + part_q(phi[i]) * part_q(z[n]);
        vector_im[i] += part_i(phi[i]) * part_q(z[n]) - part_q(phi[i]) * part_i(z[n]);
      end
    end
  endfunction

  function automatic wide_t fit(input wide_t value);
    if (value < WORD_LOW || value > WORD_HIGH) solve_overflow = 1'b1;
    return value;
  endfunction

  function automatic wide_t floor_shift(input wide_t value, input int amount);
    if (amount >= 0) return value >>> amount;
    return value <<< (-amount);
  endfunction

  function automatic int leading_one(input wide_t value);
    int position;
    position = -1;
    for (int b = 0; b < 96; b++) if (value[b]) position = b;
    return position;
  endfunction

  // Solver steps on the sums, giving the UPDATE_FAIL reason (0 on success), its detail and the new set
  function automatic int reference_solve(input logic [15:0] loading, input logic [31:0] energy_floor,
                                         input logic [15:0] tap0_min, input logic [15:0] tap0_max,
                                         output logic [31:0] detail, output set_t coefs);
    wide_t a_re [8][8];
    wide_t a_im [8][8];
    wide_t w_re [8][8];
    wide_t w_im [8][8];
    wide_t u_re [8][8];
    wide_t u_im [8][8];
    wide_t b_re [8];
    wide_t b_im [8];
    wide_t x_re [8];
    wide_t x_im [8];
    wide_t mantissa [8];
    int    exponent [8];
    int    s [8];
    int    top;
    wide_t total;
    wide_t total_im;
    wide_t energy;
    wide_t pivot;
    wide_t half;
    longint part [2];
    longint magnitude;

    detail = '0;
    coefs = '0;
    solve_overflow = 1'b0;

    // Check the energy, then the diagonal
    total = 0;
    for (int i = 0; i < 8; i++) total += wide_t'(sum_re[i][i]);
    energy = total >>> 12;
    if (energy < 0) energy = 0;
    if (energy > 96'sh0_FFFF_FFFF) energy = 96'sh0_FFFF_FFFF;
    if (energy < wide_t'(energy_floor)) begin
      detail = energy[31:0];
      return 4;
    end
    for (int i = 0; i < 8; i++) begin
      if (sum_re[i][i] <= 0) begin
        detail = 32'(i);
        return 2;
      end
    end

    // Column shifts
    top = -14;
    for (int i = 0; i < 8; i++) begin
      s[i] = (leading_one(wide_t'(sum_re[i][i])) >> 1) - 14;
      if (s[i] > top) top = s[i];
    end

    // Scale the columns and the right-hand side
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        a_re[i][j] = fit(floor_shift(wide_t'(sum_re[i][j]), s[i] + s[j]));
        a_im[i][j] = (i == j) ? 96'sd0 : fit(floor_shift(wide_t'(sum_im[i][j]), s[i] + s[j]));
      end
      b_re[i] = fit(floor_shift(wide_t'(vector_re[i]), s[i] + top + 2));
      b_im[i] = fit(floor_shift(wide_t'(vector_im[i]), s[i] + top + 2));
    end
    if (solve_overflow) return 3;

    // Factor column by column
    for (int j = 0; j < 8; j++) begin
      if (j > 0) begin
        w_re[0][j] = a_re[0][j];
        w_im[0][j] = a_im[0][j];
      end
      for (int i = 1; i < j; i++) begin
        total = a_re[i][j] <<< 26;
        total_im = a_im[i][j] <<< 26;
        for (int k = 0; k < i; k++) begin
          total -= u_re[k][i] * w_re[k][j] + u_im[k][i] * w_im[k][j];
          total_im -= u_re[k][i] * w_im[k][j] - u_im[k][i] * w_re[k][j];
        end
        w_re[i][j] = fit(total >>> 26);
        w_im[i][j] = fit(total_im >>> 26);
      end
      for (int i = 0; i < j; i++) begin
        u_re[i][j] = fit(floor_shift(mantissa[i] * w_re[i][j], exponent[i] + 4));
        u_im[i][j] = fit(floor_shift(mantissa[i] * w_im[i][j], exponent[i] + 4));
      end
      if (solve_overflow) return 3;
      total = (a_re[j][j] <<< 26) + (wide_t'(loading) <<< 10) * a_re[j][j];
      for (int k = 0; k < j; k++) total -= u_re[k][j] * w_re[k][j] + u_im[k][j] * w_im[k][j];
      pivot = fit(total >>> 26);
      if (solve_overflow) return 3;
      if (pivot <= 0) begin
        detail = 32'(j);
        return 2;
      end
      exponent[j] = leading_one(pivot);
      mantissa[j] = (96'sd1 <<< (exponent[j] + 30)) / pivot;
    end

    // Substitute forward and divide by the pivots in place, then substitute back
    for (int i = 1; i < 8; i++) begin
      total = b_re[i] <<< 26;
      total_im = b_im[i] <<< 26;
      for (int k = 0; k < i; k++) begin
        total -= u_re[k][i] * b_re[k] + u_im[k][i] * b_im[k];
        total_im -= u_re[k][i] * b_im[k] - u_im[k][i] * b_re[k];
      end
      b_re[i] = fit(total >>> 26);
      b_im[i] = fit(total_im >>> 26);
    end
    for (int i = 0; i < 8; i++) begin
      b_re[i] = fit(floor_shift(mantissa[i] * b_re[i], exponent[i]));
      b_im[i] = fit(floor_shift(mantissa[i] * b_im[i], exponent[i]));
    end
    x_re[7] = b_re[7];
    x_im[7] = b_im[7];
    for (int i = 6; i >= 0; i--) begin
      total = b_re[i] <<< 26;
      total_im = b_im[i] <<< 26;
      for (int k = i + 1; k < 8; k++) begin
        total -= u_re[i][k] * x_re[k] - u_im[i][k] * x_im[k];
        total_im -= u_re[i][k] * x_im[k] + u_im[i][k] * x_re[k];
      end
      x_re[i] = fit(total >>> 26);
      x_im[i] = fit(total_im >>> 26);
    end
    if (solve_overflow) return 3;

    // Undo the scaling and round to Q2.12
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        half = fit(floor_shift(k ? x_im[i] : x_re[i], s[i] + 15 - top));
        if (solve_overflow) return 3;
        part[k] = longint'((half + 96'sd1) >>> 1);
        if (part[k] < -8192 || part[k] > 8191) return 3;
      end
      coefs[i] = make_coef(part[0], part[1]);
    end

    // Check the tap-0 window
    magnitude = (coef_re(coefs[0]) * coef_re(coefs[0]) + coef_im(coefs[0]) * coef_im(coefs[0])) >>> 12;
    if (magnitude < longint'(tap0_min) || magnitude > longint'(tap0_max)) begin
      detail = 32'(magnitude);
      coefs = '0;
      return 5;
    end
    return 0;
  endfunction

  // Hold an update that reached the solver to the reference: the new set exactly, or the reason and detail
  task automatic check_solve(input int p, input longint arg_edge, input status_t s, input set_t new_set);
    longint t0;
    int code;
    logic [31:0] detail;
    set_t coefs;
    bit done;

    done = s.head[31:24] == ST_UPDATE_DONE;
    if (!done && !(s.head[31:24] == ST_UPDATE_FAIL && s.head[21:16] >= 2 && s.head[21:16] <= 5)) return;
    t0 = capture_tick(p, arg_edge);
    if (t0 < 0) begin
      fail($sformatf("no z(0) of probe %0d found after the quiet wait of the UPDATE at edge %0d", p, arg_edge));
      return;
    end
    reference_sums(p, t0);
    if (!solver_held) solver_regs = reg_model;
    code = reference_solve(solver_regs[REG_LOADING][15:0], solver_regs[REG_ENERGY_FLOOR], solver_regs[REG_TAP0_MIN][15:0],
                           solver_regs[REG_TAP0_MAX][15:0], detail, coefs);
    if (done) begin
      if (code != 0) fail($sformatf("UPDATE_DONE, but the reference solve ends with reason %0d, detail %0d", code, detail));
      else if (new_set != coefs) fail($sformatf("new set of probe %0d is%s, the reference solve gives%s", p, set_text(new_set), set_text(coefs)));
      else note($sformatf("new set of probe %0d equals the reference solve", p));
      post_capture = arg_edge + READY_AGAIN + longint'(s.data) - last_pair_edge(t0);
      note($sformatf("UPDATE_DONE raised %0d cycles after y(1023) reached the block", post_capture));
    end else begin
      if (code != int'(s.head[21:16]) || detail != s.data)
        fail($sformatf("UPDATE_FAIL reason %0d detail %0d, the reference solve gives reason %0d detail %0d",
                       s.head[21:16], s.data, code, detail));
      else note($sformatf("UPDATE_FAIL reason %0d detail %0d equals the reference solve", code, detail));
    end
  endtask

  // Every sample of the probe during the update used the old set or the new one whole
  task automatic resolve_update(input int p, input set_t old_set, input set_t new_set, input bit success,
                                input longint arg_edge, input logic [31:0] done_data);
    logic [31:0] old_z;
    logic [31:0] new_z;
    longint last_old;
    longint first_new;
    longint load_edge;
    longint r;
    bit use_new;
    set_cur[p] = success ? new_set : old_set;
    set_state[p] = SET_STEADY;
    cycles(LATENCY + 4);
    last_old = -1;
    first_new = -1;
    load_edge = -1;
    if (success) begin
      ready_edge(arg_edge, r);
      load_edge = r + longint'(done_data);
    end

    // Samples taken from edge r + N - 5 on use the new set, earlier ones the old set
    foreach (defer_log[p][i]) begin
      old_z = predistort(defer_log[p][i].hist, old_set);
      new_z = success ? predistort(defer_log[p][i].hist, new_set) : old_z;
      use_new = success && defer_log[p][i].taken >= load_edge - 5;
      if (defer_log[p][i].z != (use_new ? new_z : old_z))
        fail($sformatf("probe %0d sample taken at edge %0d during the update: output %08h, old set gives %08h, new set %08h, and the %s set is due%s",
                       p, defer_log[p][i].taken, defer_log[p][i].z, old_z, new_z, use_new ? "new" : "old",
                       success ? $sformatf(" (active set loaded at edge %0d)", load_edge) : ""));
      if (old_z != new_z && !use_new) last_old = defer_log[p][i].taken;
      if (old_z != new_z && use_new && first_new < 0) first_new = defer_log[p][i].taken;
    end
    defer_log[p].delete();

    if (success) begin
      note($sformatf("swap of probe %0d: active set loaded at edge r + N = %0d, last old sample taken at edge %0d, first new at %0d",
                     p, load_edge, last_old, first_new));
      if (first_new < 0) fail("no sample of the probe under update used the new set");
    end
  endtask

  // Trace STATE.phase while an update runs
  task automatic trace_update(input int p, input longint arg_edge, input int spacing, input int stop_phase,
                              output int phase_seen);
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    int previous;
    previous = PH_CAPTURE;
    phase_seen = -1;
    until_edge(arg_edge + QUIET_CYCLES + 80);
    while (update_q.size() == 0) begin
      read_state(phase, probe, live, dropped, result);
      if (update_q.size() > 0) break;
      if (phase < previous || phase > PH_SWAP || (phase == PH_IDLE) || probe != p)
        fail($sformatf("STATE during the update of probe %0d: phase %0d probe %0d after phase %0d", p, phase, probe, previous));
      previous = phase;
      phase_seen = phase;
      if (stop_phase >= 0 && phase >= stop_phase) return;
      for (int i = 0; i < spacing && update_q.size() == 0; i++) @(posedge clk);
    end
  endtask

  // Send UPDATE of probe p and hand its samples to the swap check
  task automatic start_update(input int p, output longint arg_edge, output set_t old_set);
    old_set = set_cur[p];
    set_state[p] = SET_DEFER;
    defer_log[p].delete();
    loop_strict = (fb_mode == FB_LOOP);
    send_packet(command_word(OP_UPDATE, p, 0), 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    note($sformatf("UPDATE of probe %0d at edge %0d", p, arg_edge));
  endtask

  // Check an ended update. Reason 0 expects UPDATE_DONE with a set inside the level's bounds.
  task automatic close_update(input int p, input int reason, input int level, input status_t s, input longint arg_edge,
                              input set_t old_set);
    set_t new_set;
    string text;
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;

    if (tp_first_tick >= 0) tp_close = 1'b1;
    upd_running = 1'b0;
    loop_strict = 1'b0;
    note($sformatf("UPDATE of probe %0d ended at edge %0d: %08h %08h", p, s.edge_, s.head, s.data));

    if (reason == 0) begin
      check_status(s, ST_UPDATE_DONE, p, 0, 0, 32'h0, 32'h0, "UPDATE");
      if (s.head[31:24] != ST_UPDATE_DONE) begin
        resolve_update(p, old_set, old_set, 1'b0, arg_edge, s.data);
        return;
      end
      read_set(p, 2, new_set);
      note($sformatf("new set of probe %0d:%s", p, set_text(new_set)));
      if (!within_bounds(level, new_set, text)) fail($sformatf("new set of probe %0d outside the expected bounds:%s", p, text));
      check_solve(p, arg_edge, s, new_set);
      resolve_update(p, old_set, new_set, 1'b1, arg_edge, s.data);
      shadow_model[p] = new_set;
      shadow_valid[p] = 1'b1;
      shadow_written[p] = 8'hFF;
      lastgood_model[p] = active_model[p];
      lastgood_valid[p] = 1'b1;
      active_model[p] = new_set;
      check_sets(p, "after UPDATE_DONE");
    end else begin
      if (s.head[31:24] != ST_UPDATE_FAIL || s.head[23:22] != p[1:0] || s.head[15:0] != 16'h0
          || (reason > 0 && s.head[21:16] != reason[5:0]))
        fail($sformatf("UPDATE expected to fail with reason %0d, ended with head %08h data %08h", reason, s.head, s.data));
      check_solve(p, arg_edge, s, old_set);
      resolve_update(p, old_set, old_set, 1'b0, arg_edge, s.data);
      check_sets(p, "after UPDATE_FAIL");
    end

    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE || probe != p || result != int'(s.head[21:16]) && s.head[31:24] != ST_UPDATE_DONE || (s.head[31:24] == ST_UPDATE_DONE && result != 0))
      fail($sformatf("STATE after the update: phase %0d probe %0d result %0d", phase, probe, result));
  endtask

  task automatic run_update(input int p, input int reason, input int level, input int trace_spacing,
                            output status_t s, output longint arg_edge);
    set_t old_set;
    int phase_seen;
    start_update(p, arg_edge, old_set);
    if (trace_spacing > 0) trace_update(p, arg_edge, trace_spacing, -1, phase_seen);
    next_update_status(s, CAPTURE_LIMIT + 70000, "UPDATE");
    close_update(p, reason, level, s, arg_edge, old_set);
  endtask

  // The stimulus line of z(0), from the capture start after the quiet wait
  function automatic int z0_line(input int p, input longint arg_edge);
    longint t;
    t = tick;
    while (t > tick - LOG_SIZE + 2 && t > 0 && tick_time[t % LOG_SIZE] > edge_time(arg_edge)) t--;
    for (longint u = t; u < t + 400; u++) begin
      if (z_log_tick[p][u % LOG_SIZE] == u && z_out_edge[p][u % LOG_SIZE] >= arg_edge + QUIET_CYCLES)
        return gen_line[p][u % LOG_SIZE];
    end
    return -1;
  endfunction

  // Common set-up

  function automatic void bench_reset();
    for (int p = 0; p < 4; p++) begin
      src_kind[p] = SRC_OFF;
      src_line[p] = 0;
      src_level[p] = 0;
      src_const[p] = '0;
      frame_count[p] = 0;
      gap_from[p] = -1;
      gap_to[p] = -1;
      seg_tick[p] = -1;
      seg_line[p] = 0;
      logged_probe[p] = 1'b0;
      defer_log[p].delete();
      for (int i = 0; i < LOG_SIZE; i++) begin
        z_log_tick[p][i] = -1;
        gen_tag[p][i] = -1;
        z_out_edge[p][i] = -1;
      end
    end
    for (int i = 0; i < LOG_SIZE; i++) begin
      fb_log_tick[i] = -1;
      tick_time[i] = 0.0;
    end
    model_reset();
  endfunction

  task automatic final_checks();
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    drain(20);
    read_state(phase, probe, live, dropped, result);
    if (dropped) fail("STATE.dropped is set: a status packet was lost");
    no_replies(40, "end of run");
    if (exp_q.size() > 0) fail($sformatf("%0d samples still expected at the end", exp_q.size()));
    note($sformatf("%0d status packets held to the edges at which they were raised, %0d of them behind samples or other statuses",
                   raise_checked, raise_waited));
  endtask

  // Run workload

  task automatic test_workload();
    int up;
    int phase;
    int align;
    status_t s;
    longint arg_edge;
    longint periods;
    real throughput;
    int line;

    up = 1;
    power_up(64, 6);

    // Load case sets on the streaming probes, and stream the stimulus on the probe under update
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);
    for (int p = 0; p < 4; p++) if (p != up) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    fb_mode = FB_LOOP;
    make_room = 1'b0;
    start_stream();
    window_open();
    note("workload: four probes at 122.88 Msps each");

    calibrate(up, phase, align);

    // Update with z(0) inside the stimulus window of the bounds
    while (src_line[up] < 1000) @(posedge clk);
    run_update(up, 0, LEVEL_RMS25, 6000, s, arg_edge);
    window_close(throughput, periods);
    make_room = 1'b1;
    line = z0_line(up, arg_edge);
    note($sformatf("z(0) was stimulus line %0d", line));
    if (line < 1100 || line > 8000) fail($sformatf("z(0) at stimulus line %0d, outside 1,100 to 8,000", line));
    $display("FIGURE update_cycles %0d", s.edge_ - arg_edge);
    note($sformatf("UPDATE_DONE reports %0d cycles, the bench saw %0d", s.data, s.edge_ - arg_edge));

    // Stream on with the new set
    ticks(300);
    stop_stream();
    note($sformatf("throughput: %0d samples taken in %0d periods of %0.3f ns, source backlog at most %0d",
                   tp_taken, periods, FB_PERIOD, backlog_max));
    $display("FIGURE throughput_msps %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    final_checks();
  endtask

  // Run config

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] command;
    longint e;
    status_t s;
    set_t a_set;
    set_t b_set;
    logic [27:0] word;
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    longint arg_edge;
    logic [31:0] patterns [4];

    power_up(64, 6);

    // Read the registers at reset
    note("config: registers");
    for (int addr = 0; addr < 7; addr++) reg_read(addr, value);
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE || !live || dropped) fail($sformatf("STATE after reset: phase %0d fb_live %0b dropped %0b", phase, live, dropped));

    // Write every writable register with four patterns
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    patterns[3] = 32'h0000_0000;
    for (int i = 0; i < 4; i++) begin
      for (int addr = REG_FB_ALIGN; addr <= REG_TAP0_MAX; addr++) reg_write(addr, patterns[i] ^ (32'h1 << addr));
      for (int addr = REG_FB_ALIGN; addr <= REG_TAP0_MAX; addr++) reg_read(addr, value);
    end
    registers_reset();
    for (int addr = REG_FB_ALIGN; addr <= REG_TAP0_MAX; addr++) reg_write(addr, reg_model[addr]);

    // Refuse writes to read-only registers
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATE, 32'hFFFF_FFFF);
    reg_read(REG_ID, value);
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE) fail("STATE changed by a refused write");

    // Refuse unknown addresses and operations
    reg_read(8, value);
    reg_read(16'hFFFF, value);
    reg_write(8, 32'h1);
    reg_write(16'h8001, 32'h1);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] op;
      op = (i == 0) ? 8'h00 : (i == 1) ? 8'h09 : (i == 2) ? 8'h7F : 8'hFF;
      command = command_word(op, i, 16'h0003);
      send_packet(command, 32'h0, e);
      expect_error(command, 3, $sformatf("unknown operation %02h", op));
    end

    // Refuse set changes with no valid set
    note("config: coefficient sets");
    for (int p = 0; p < 4; p++) begin
      commit(p);
      revert(p);
    end

    // Write and read every shadow set, with a commit after seven words
    stream_probe(0, SRC_FILE, 0, 0);
    stream_probe(1, SRC_FILE, 0, 0);
    stream_probe(2, SRC_FILE, 0, 0);
    stream_probe(3, SRC_FILE, 0, 0);
    saturate = 1'b1;
    idle_percent = 30;
    for (int p = 0; p < 4; p++) begin
      a_set = random_set();
      for (int j = 0; j < 7; j++) coef_write(p, j, a_set[j]);
      commit(p);
      coef_write(p, 7, a_set[7]);
      for (int j = 0; j < 8; j++) begin
        coef_read(p, 0, j, word);
        if (word != a_set[j]) fail($sformatf("shadow word %0d of probe %0d reads %07h, written %07h", j, p, word, a_set[j]));
        coef_read(p, 2, j, word);
        if (word != identity_set()[j]) fail($sformatf("active word %0d of probe %0d reads %07h before any commit", j, p, word));
      end
    end

    // Change sets while samples stream
    for (int p = 0; p < 4; p++) begin
      commit(p);
      check_sets(p, "after COMMIT");
      b_set = case_set(p);
      write_set(p, b_set);
      commit(p);
      check_sets(p, "after the second COMMIT");
      revert(p);
      check_sets(p, "after REVERT");
      revert(p);
      check_sets(p, "after the second REVERT");
      commit(p);
      check_sets(p, "after the third COMMIT");
    end
    cycles(200);

    // Queue eight commands and check the reply order
    note("config: command order");
    begin
      logic [31:0] commands [8];
      int ids [8];
      beat_t b;
      for (int i = 0; i < 8; i++) begin
        commands[i] = (i % 2 == 0) ? command_word(OP_REG_READ, 0, i % 7) : command_word(OP_COEF_READ, i % 4, 16 + i % 8);
        b = config_beat(commands[i], 1'b0);
        cfg_q.push_back(b);
        b = config_beat(32'(random32()), 1'b1);
        ids[i] = b.id;
        cfg_q.push_back(b);
      end
      for (int i = 0; i < 8; i++) wait_taken(ids[i], e);
      for (int i = 0; i < 8; i++) begin
        next_reply(s, "queued command");
        if (i % 2 == 0) check_status(s, ST_REG_DATA, 0, 0, i % 7, reg_model[i % 7], (i % 7 == REG_STATE) ? 32'h0 : 32'hFFFF_FFFF, "queued REG_READ");
        else check_status(s, ST_COEF_DATA, i % 4, 0, 16 + i % 8, {4'h0, active_model[i % 4][i % 8]}, 32'hFFFF_FFFF, "queued COEF_READ");
      end
    end

    // Send requests during an ALIGN_CHECK and an UPDATE
    note("config: requests during an update");
    saturate = 1'b0;
    idle_percent = 0;
    drain(10);
    loop_probe = 2;
    logged_probe[2] = 1'b1;
    fb_mode = FB_LOOP;
    start_stream();
    command = command_word(OP_ALIGN_CHECK, 2, 0);
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = 2;
    command = command_word(OP_UPDATE, 1, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "UPDATE during ALIGN_CHECK");
    command = command_word(OP_ALIGN_CHECK, 3, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "ALIGN_CHECK during ALIGN_CHECK");
    upd_running = 1'b0;
    next_update_status(s, QUIET_CYCLES + 6000, "ALIGN_CHECK");
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != 2'd2) fail($sformatf("ALIGN_CHECK ended with %08h", s.head));
    check_sets(2, "after ALIGN_CHECK");

    // End an update of probe 2 with a feedback reset in its capture
    set_state[2] = SET_DEFER;
    command = command_word(OP_UPDATE, 2, 0);
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = 2;
    command = command_word(OP_UPDATE, 0, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "UPDATE during UPDATE");
    command = command_word(OP_ALIGN_CHECK, 2, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "ALIGN_CHECK during UPDATE");
    coef_write(2, 3, 28'h1234567);
    commit(2);
    revert(2);
    b_set = random_set();
    write_set(1, b_set);
    commit(1);
    check_sets(1, "other probe during an update");
    coef_read(2, 2, 0, word);
    if (word != active_model[2][0]) fail("COEF_READ of the probe under update returned a changed active set");
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_QUIET || probe != 2) fail($sformatf("STATE in the quiet wait: phase %0d probe %0d", phase, probe));
    cycles(QUIET_CYCLES + 300);
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_CAPTURE) fail($sformatf("STATE in the capture: phase %0d", phase));
    fb_reset(FB_RST_CYCLES, 3.1);
    next_update_status(s, 3000, "UPDATE ended by a feedback reset");
    upd_running = 1'b0;
    check_status(s, ST_UPDATE_FAIL, 2, 6, 0, 32'h0, 32'hFFFF_FFFF, "UPDATE ended by a feedback reset");
    resolve_update(2, active_model[2], active_model[2], 1'b0, arg_edge, s.data);
    check_sets(2, "after UPDATE_FAIL");
    wait_fb_live(3000, "the feedback reset");

    ticks(50);
    stop_stream();
    final_checks();
  endtask

  // Run reset_core

  // One rst_n pulse at the minimum length in mid-traffic, with the source's handshakes counted
  task automatic reset_in_traffic(input string what, input bit command_first);
    logic [31:0] command;
    longint e;
    int first_id;
    status_t s;

    if (command_first) note($sformatf("reset_core: rst_n in %s, with a command waiting", what));
    else note($sformatf("reset_core: rst_n in %s, with a sample waiting", what));
    command = command_word(OP_REG_READ, 0, REG_FB_PHASE);
    core_reset_waiting(RST_CYCLES, 0.37 * period, command_first, command, first_id);
    note($sformatf("reset_core: %0d samples in flight at the falling edge, %0d left before the reset took effect, %0d cleared, %0d taken after it fell",
                   reset_inflight, reset_passed, reset_dropped, reset_dropped + reset_passed - reset_inflight));
    if (reset_inflight < 3) fail($sformatf("only %0d samples in flight when rst_n fell", reset_inflight));

    // Take the waiting beat at the first edge with tready high
    if (command_first) begin
      wait_taken(first_id, e);
      next_reply(s, "REG_READ in the first cycle after reset");
      check_status(s, ST_REG_DATA, 0, 0, REG_FB_PHASE, 32'd4, 32'hFFFF_FFFF, "FB_PHASE in the first cycle after reset");
    end else begin
      while (last_take_edge <= rst_rise_edge) @(posedge clk);
      e = last_take_edge;
    end
    if (e > rst_rise_edge + 5) fail($sformatf("first beat after the reset taken at edge %0d, reset released before edge %0d", e, rst_rise_edge));
    else note($sformatf("reset_core: first beat after the reset taken %0d cycles after the release", e - rst_rise_edge));
  endtask

  task automatic after_core_reset(input int phase_value, input int align_value);
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    wait_fb_live(3000, "rst_n");
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE) fail($sformatf("STATE.phase %0d after reset", phase));
    for (int addr = 0; addr < 7; addr++) begin
      logic [31:0] value;
      reg_read(addr, value);
    end
    commit(0);
    revert(3);
    reg_write(REG_FB_PHASE, phase_value);
    reg_write(REG_FB_ALIGN, align_value);
  endtask

  task automatic update_then_reset(input int p, input int stop_phase, input int spacing, input string what);
    longint arg_edge;
    int phase_seen;
    logic [31:0] command;
    command = command_word(OP_UPDATE, p, 0);
    set_state[p] = SET_DEFER;
    defer_log[p].delete();
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    if (stop_phase == PH_QUIET) begin
      cycles(QUIET_CYCLES / 2 + below(200));
    end else begin
      trace_update(p, arg_edge, spacing, stop_phase, phase_seen);
      if (phase_seen != stop_phase) fail($sformatf("%s: update reached phase %0d, not %0d", what, phase_seen, stop_phase));
      if (update_q.size() > 0) fail($sformatf("%s: the update ended before the reset", what));
    end
    loop_strict = 1'b0;
    note($sformatf("reset_core: rst_n in the %s phase", what));
    core_reset(RST_CYCLES, 0.61 * period);
  endtask

  // rst_n falls a fraction of a period before edge E1 of a saturated stream, on a beat's edge or between beats.
  // No fall is inside a setup window, so the earlier edges of the plan's synchronizer table apply. tready is
  // cleared at E3 and the core enters reset at E4, so beats are taken up to E3 and samples due up to E3 leave.
  task automatic reset_before_edge(input real ahead, input bit on_beat);
    longint beat_edge;
    longint first;
    longint taken_at_fall;
    longint out_at_fall;
    int in_flight;
    int kept;
    int taken_after;
    int left;
    bit offered;
    string where;

    // Find a steady beat grid
    beat_edge = -1;
    while (beat_edge < 0) begin
      @(posedge clk);
      #(0.25 * period);
      if (last_take_edge == cyc - 1) begin
        @(posedge clk);
        @(posedge clk);
        #(0.25 * period);
        if (last_take_edge == cyc - 1) beat_edge = cyc - 1;
      end
    end

    // Fall before the chosen edge
    first = on_beat ? beat_edge + 4 : beat_edge + 3;
    where = on_beat ? "a beat's edge" : "the edge between two beats";
    #(edge_time(first) - ahead * period - $realtime);
    in_flight = exp_q.size();
    kept = 0;
    foreach (exp_q[i]) if (exp_q[i].due < first + 3) kept++;
    taken_at_fall = samples_taken;
    out_at_fall = samples_out;
    ready_low_after = 3;
    kept_before = 3;
    cleared_from = 3;
    rst_n = 1'b0;
    core_reset_fall();
    if (rst_fall_edge != first) fail($sformatf("bench: rst_n fell before edge %0d, not %0d", rst_fall_edge, first));

    // Check a beat offered at E4
    #(edge_time(first + 3) - 0.1 * period - $realtime);
    offered = s_axis_tvalid;
    if (!offered) fail("bench: no beat offered at the fourth edge after rst_n fell");

    // Count handshakes against outputs
    #(edge_time(first) - ahead * period + real'(RST_CYCLES) * period - $realtime);
    taken_after = int'(samples_taken - taken_at_fall);
    left = int'(samples_out - out_at_fall);
    if (exp_q.size() != 0) fail($sformatf("%0d samples unaccounted for at the end of the reset", exp_q.size()));
    if (left != kept || reset_dropped != in_flight + taken_after - kept)
      fail($sformatf("rst_n %0.2f ns before %s: %0d samples left and %0d were cleared, expected %0d and %0d",
                     ahead * period, where, left, reset_dropped, kept, in_flight + taken_after - kept));
    note($sformatf("reset_core: rst_n %0.2f ns before %s: %0d samples in flight, %0d more taken after the fall (the last at E%0d), %0d left, %0d cleared",
                   ahead * period, where, in_flight, taken_after, last_take_edge - first + 1, left, reset_dropped));
    rst_n = 1'b1;
    core_reset_rise();
    ready_low_after = 4;
    kept_before = 1;
    cleared_from = 5;

    // Release and take the waiting beat
    while (last_take_edge <= rst_rise_edge) @(posedge clk);
    cycles(30);
  endtask

  task automatic test_reset_core();
    int up;
    int phase;
    int align;
    int phase_seen;
    longint arg_edge;
    logic [31:0] command;

    up = 1;
    power_up(64, 6);
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);
    for (int p = 0; p < 4; p++) if (p != up) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();
    calibrate(up, phase, align);

    // Reset in mid-traffic with a sample, then a command, waiting
    ticks(20);
    reset_in_traffic("mid-traffic", 1'b0);
    after_core_reset(phase, align);
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);
    ticks(40);
    reset_in_traffic("mid-traffic", 1'b1);
    after_core_reset(phase, align);
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);

    // Reset in each phase of an update
    update_then_reset(up, PH_QUIET, 0, "quiet");
    after_core_reset(phase, align);
    update_then_reset(up, PH_CAPTURE, 400, "capture");
    after_core_reset(phase, align);
    update_then_reset(up, PH_ALIGN, 150, "alignment");
    after_core_reset(phase, align);
    update_then_reset(up, PH_ACCUMULATE, 400, "accumulation");
    after_core_reset(phase, align);
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);
    update_then_reset(up, PH_SOLVE, 300, "solve");
    after_core_reset(phase, align);

    // The swap lasts a few tens of cycles, so STATE is read back to back from the solve on.
    command = command_word(OP_UPDATE, up, 0);
    set_state[up] = SET_DEFER;
    defer_log[up].delete();
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = up;
    trace_update(up, arg_edge, 300, PH_SOLVE, phase_seen);
    tick_divider = 4;
    trace_update(up, arg_edge, 0, PH_SWAP, phase_seen);
    tick_divider = 1;
    if (phase_seen != PH_SWAP) fail($sformatf("swap phase not seen in STATE (last phase %0d)", phase_seen));
    note("reset_core: rst_n in the swap phase");
    core_reset(RST_CYCLES, 0.13 * period);
    after_core_reset(phase, align);
    no_replies(200, "after the reset in the swap");

    // Run the sequencer again
    aligned_check(up, "after the resets");
    ticks(20);
    stop_stream();

    // Reset at sub-cycle offsets
    note("reset_core: rst_n at sub-cycle offsets with tvalid high");
    saturate = 1'b1;
    cycles(40);
    reset_before_edge(0.1, 1'b1);
    reset_before_edge(0.1, 1'b0);
    reset_before_edge(0.4, 1'b1);
    reset_before_edge(0.4, 1'b0);
    reset_before_edge(0.6, 1'b1);
    reset_before_edge(0.6, 1'b0);
    reset_before_edge(0.9, 1'b1);
    reset_before_edge(0.9, 1'b0);
    saturate = 1'b0;
    drain(10);
    final_checks();
  endtask

  // Run reset_fb

  // UPDATE in the first cycle after a reset, before the feedback side can be live
  task automatic update_first_cycle(input int p, input string what);
    logic [31:0] command;
    beat_t b;
    longint e;
    command = command_word(OP_UPDATE, p, 0);
    hold_samples = 1'b1;
    while (showing && !shown.is_config) @(posedge clk);
    b = config_beat(command, 1'b0);
    cfg_q.push_back(b);
    b = config_beat(32'h0, 1'b1);
    cfg_q.push_back(b);
    wait_taken(b.id, e);
    hold_samples = 1'b0;
    expect_error(command, 6, $sformatf("UPDATE in the first cycle after %s", what));
  endtask

  task automatic test_reset_fb();
    int up;
    int phase;
    int align;
    int phase_seen;
    int st_phase;
    int st_probe;
    bit live;
    bit dropped;
    int result;
    longint arg_edge;
    logic [31:0] command;
    status_t s;
    set_t old_set;
    set_t new_set;
    string text;
    logic [27:0] word;
    logic [27:0] previous_word;
    bit changed;

    up = 2;
    power_up(64, 6);
    for (int p = 0; p < 4; p++) if (p != up) load_case_set(p);
    for (int p = 0; p < 4; p++) if (p != up) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();
    calibrate(up, phase, align);

    // End an update with a feedback reset in its capture
    command = command_word(OP_UPDATE, up, 0);
    set_state[up] = SET_DEFER;
    defer_log[up].delete();
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = up;
    trace_update(up, arg_edge, 300, PH_CAPTURE, phase_seen);
    cycles(below(2000));
    loop_strict = 1'b0;
    note("reset_fb: fb_rst_n in the capture");
    fb_reset(FB_RST_CYCLES, 1.3);
    next_update_status(s, 3000, "UPDATE with a feedback reset in its capture");
    upd_running = 1'b0;
    check_status(s, ST_UPDATE_FAIL, up, 6, 0, 32'h0, 32'hFFFF_FFFF, "feedback reset in the capture");
    resolve_update(up, set_cur[up], set_cur[up], 1'b0, arg_edge, s.data);
    update_first_cycle(up, "fb_rst_n");
    wait_fb_live(3000, "fb_rst_n");
    check_sets(up, "after the feedback reset");

    // Reset the feedback side in the later phases, which must not stop the update
    note("reset_fb: fb_rst_n in the alignment, accumulation and solve phases");
    old_set = set_cur[up];
    set_state[up] = SET_DEFER;
    defer_log[up].delete();
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    trace_update(up, arg_edge, 100, PH_ALIGN, phase_seen);
    loop_strict = 1'b0;
    fb_reset(FB_RST_CYCLES, 5.9);
    trace_update(up, arg_edge, 400, PH_ACCUMULATE, phase_seen);
    cycles(5000);
    fb_reset(FB_RST_CYCLES, 2.2);
    trace_update(up, arg_edge, 300, PH_SOLVE, phase_seen);
    fb_reset(FB_RST_CYCLES, 7.3);

    // Read the active a0 across the swap
    previous_word = old_set[0];
    changed = 1'b0;
    while (update_q.size() == 0) begin
      coef_read(up, 2, 0, word);
      if (word != previous_word) begin
        if (changed) fail("COEF_READ of the active set changed twice during the swap");
        changed = 1'b1;
        previous_word = word;
      end
    end
    next_update_status(s, 100, "UPDATE with feedback resets");
    upd_running = 1'b0;
    check_status(s, ST_UPDATE_DONE, up, 0, 0, 32'h0, 32'h0, "UPDATE with feedback resets");
    read_set(up, 2, new_set);
    if (new_set[0] != previous_word && changed) fail("COEF_READ during the swap returned a word of neither set");
    if (!within_bounds(LEVEL_RMS25, new_set, text)) fail($sformatf("new set outside the expected bounds:%s", text));
    check_solve(up, arg_edge, s, new_set);
    resolve_update(up, old_set, new_set, 1'b1, arg_edge, s.data);
    shadow_model[up] = new_set;
    shadow_valid[up] = 1'b1;
    shadow_written[up] = 8'hFF;
    lastgood_model[up] = active_model[up];
    lastgood_valid[up] = 1'b1;
    active_model[up] = new_set;
    check_sets(up, "after the update");
    wait_fb_live(3000, "the last feedback reset");

    // Hold the feedback side in reset while idle
    note("reset_fb: fb_rst_n while idle");
    @(posedge fb_clk);
    #(4.4);
    fb_rst_n = 1'b0;
    cycles(60);
    read_state(st_phase, st_probe, live, dropped, result);
    if (live) fail("STATE.fb_live set while fb_rst_n is low");
    command = command_word(OP_UPDATE, 0, 0);
    send_packet(command, 32'h0, arg_edge);
    expect_error(command, 6, "UPDATE with the feedback side in reset");
    command = command_word(OP_ALIGN_CHECK, 3, 0);
    send_packet(command, 32'h0, arg_edge);
    expect_error(command, 6, "ALIGN_CHECK with the feedback side in reset");
    @(posedge fb_clk);
    #(2.9);
    fb_rst_n = 1'b1;
    @(posedge clk);
    update_first_cycle(up, "fb_rst_n");
    wait_fb_live(3000, "fb_rst_n");
    aligned_check(up, "after the idle feedback reset");

    // Release rst_n just after an fb_clk edge and send UPDATE at once
    note("reset_fb: rst_n, then UPDATE in the first cycle");
    @(posedge clk);
    #(0.4 * period);
    rst_n = 1'b0;
    core_reset_fall();
    #(real'(RST_CYCLES) * period);
    @(posedge fb_clk);
    #(0.3);
    rst_n = 1'b1;
    core_reset_rise();
    while (!s_axis_tready) @(posedge clk);
    update_first_cycle(up, "rst_n");
    wait_fb_live(3000, "rst_n");
    reg_write(REG_FB_PHASE, phase);
    reg_write(REG_FB_ALIGN, align);
    aligned_check(up, "after the core reset");
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Run reset_both

  task automatic test_reset_both();
    int up;
    int phase;
    int align;
    real offset;

    up = 3;
    note("reset_both: both resets at their minimum lengths from the start state");
    power_up(RST_CYCLES, FB_RST_CYCLES);
    for (int p = 0; p < 3; p++) load_case_set(p);
    for (int p = 0; p < 3; p++) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS10, 0);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();
    calibrate(up, phase, align);

    // Reset both sides in mid-traffic
    note("reset_both: both resets together in traffic");
    fork
      core_reset(RST_CYCLES, 0.29 * period);
      begin
        #(0.29 * period + 1.0);
        fb_reset(FB_RST_CYCLES, 0.77);
      end
    join
    while (!fb_rst_n) @(posedge clk);
    wait_fb_live(3000, "both resets");
    reg_write(REG_FB_PHASE, phase);
    reg_write(REG_FB_ALIGN, align);
    for (int p = 0; p < 3; p++) load_case_set(p);
    aligned_check(up, "after both resets");

    // Reset the feedback side at each position of a FIFO transfer
    for (int k = 0; k < 8; k++) begin
      offset = real'(k) * FB_PERIOD / 8.0 + 0.011 * real'(below(40)) + 0.003;
      note($sformatf("reset_both: fb_rst_n %0.3f ns after an fb_clk edge", offset));
      fb_reset(FB_RST_CYCLES, offset);
      wait_fb_live(3000, "fb_rst_n");
      aligned_check(up, $sformatf("fb_rst_n at %0.3f ns", offset));
    end
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Run align

  // Cycles that the oldest waiting sample has spent in the source since its tick
  function automatic int source_wait();
    beat_t b;
    if (showing && !shown.is_config) b = shown;
    else if (smp_q.size() > 0) b = smp_q[0];
    else return 0;
    if (b.tick < 0) return 0;
    return int'(($realtime - tick_time[b.tick % LOG_SIZE]) / period);
  endfunction

  // ALIGN_CHECK of probe p right behind configuration packets, all taken back to back while the samples wait.
  // The other probes give up no slots, so every beat delays the stream by one input slot.
  task automatic burst_align_check(input int p, input int packets, input bit place, output status_t s,
                                   output longint seg, output longint arg_edge);
    logic [31:0] command;
    logic [31:0] argument;
    beat_t b;
    int ids [$];
    int reads [$];
    int addr;
    longint first_edge;
    longint e;
    int waited;
    bit room;
    status_t reply;

    loop_probe = p;
    logged_probe[p] = 1'b1;
    loop_strict = 1'b1;
    room = make_room;
    make_room = 1'b0;
    hold_samples = 1'b1;

    // Queue packets, then the command
    for (int i = 0; i < packets; i++) begin
      case (i % 3)
        0: begin
          command = command_word(OP_REG_WRITE, 0, REG_FB_PHASE);
          argument = reg_model[REG_FB_PHASE];
        end
        1: begin
          addr = (i / 3) % 7;
          command = command_word(OP_REG_READ, 0, addr);
          argument = 32'(random32());
          reads.push_back(addr);
        end
        default: begin
          command = command_word(OP_REG_WRITE, 0, REG_FB_ALIGN);
          argument = reg_model[REG_FB_ALIGN];
        end
      endcase
      b = config_beat(command, 1'b0);
      ids.push_back(b.id);
      cfg_q.push_back(b);
      b = config_beat(argument, 1'b1);
      ids.push_back(b.id);
      cfg_q.push_back(b);
    end
    b = config_beat(command_word(OP_ALIGN_CHECK, p, 0), 1'b0);
    ids.push_back(b.id);
    cfg_q.push_back(b);
    b = config_beat(32'h0, 1'b1);
    ids.push_back(b.id);
    cfg_q.push_back(b);

    foreach (ids[i]) begin
      wait_taken(ids[i], e);
      if (i == 0) first_edge = e;
    end
    arg_edge = e;
    hold_samples = 1'b0;
    waited = source_wait();
    upd_running = 1'b1;
    upd_probe = p;
    seg = -1;
    if (place) seg = place_gap(p, arg_edge);
    note($sformatf("align: %0d configuration beats taken from edge %0d to %0d, the oldest sample waiting %0d cycles",
                   ids.size(), first_edge, arg_edge, waited));
    until_edge(arg_edge + QUIET_CYCLES);
    note($sformatf("align: the oldest sample waiting %0d cycles when the capture starts", source_wait()));

    next_update_status(s, QUIET_CYCLES + 4000 + 300 * 9, "ALIGN_CHECK after a burst");
    upd_running = 1'b0;
    loop_strict = 1'b0;
    make_room = room;

    // Check the replies in order
    foreach (reads[i]) begin
      next_reply(reply, "REG_READ before ALIGN_CHECK");
      check_status(reply, ST_REG_DATA, 0, 0, reads[i], reg_model[reads[i]], 32'hFFFF_FFFF, "REG_READ before ALIGN_CHECK");
    end
  endtask

  task automatic test_align();
    int up;
    int phase;
    int align;
    int lag;
    logic [31:0] metric;
    logic [31:0] metric_first;
    int lag_0;
    logic [31:0] metric_0;
    longint seg;
    longint seg_planned;
    longint arg_edge;
    longint planned;
    longint offsets [16];
    status_t s;
    set_t shadow_set;

    up = 0;
    power_up(64, 6);
    for (int p = 1; p < 4; p++) load_case_set(p);
    for (int p = 1; p < 4; p++) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    fill_probe = 1;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();
    calibrate(up, phase, align);

    // Check one segment at 16 command slots, moving fb_clk a sixteenth of a period each time
    note("align: 16 start cycles and fb_clk phases");
    metric_first = '0;
    for (int i = 0; i < 16; i++) begin
      fb_shift = 0.508;
      ticks(4);
      seg_planned = tick + 160;
      seg_tick[up] = seg_planned;
      seg_line[up] = 3000;
      planned = edge_at_or_after(predicted_tick_time(seg_planned)) - QUIET_CYCLES - 36 + 2 * i;
      align_check(up, planned, seg_planned, lag, metric, seg, arg_edge);
      offsets[i] = edge_at_or_after(tick_time[seg % LOG_SIZE]) - arg_edge;
      predict_align(up, seg, 0, lag_0, metric_0);
      note($sformatf("align: command %0d cycles before the segment, z(0) out %0d cycles after the command, lag %0d, metric %0h",
                     offsets[i], z_out_edge[up][seg % LOG_SIZE] - arg_edge, lag, metric));
      if (lag != 0 || metric != metric_0) fail($sformatf("start offset %0d: lag %0d metric %0h, expected lag 0 metric %0h", i, lag, metric, metric_0));
      if (i == 0) metric_first = metric;
      else if (metric != metric_first) fail($sformatf("start offset %0d: metric %0h differs from the first %0h", i, metric, metric_first));
    end
    seg_tick[up] = -1;

    // The block takes a beat only every other cycle, so 16 consecutive start cycles are 16 of its input slots
    offsets.sort();
    for (int i = 1; i < 16; i++) begin
      if (offsets[i] == offsets[i - 1]) fail($sformatf("two checks started %0d cycles before the segment", offsets[i]));
    end
    if (offsets[15] - offsets[0] < 28) fail($sformatf("start cycles span only %0d cycles", offsets[15] - offsets[0]));

    // Slip the loop by one sample
    note("align: one-sample slip");
    fb_slip = 1;
    ticks(10);
    align_check(up, -1, -1, lag, metric, seg, arg_edge);
    predict_align(up, seg, 0, lag_0, metric_0);
    if (lag != lag_0 || metric != metric_0 || lag == 0)
      fail($sformatf("slipped loop: lag %0d metric %0h, expected lag %0d metric %0h", lag, metric, lag_0, metric_0));
    else note($sformatf("align: slipped loop gives lag %0d", lag));
    shadow_set = random_set();
    write_set(up, shadow_set);
    run_update(up, 1, LEVEL_RMS25, 0, s, arg_edge);
    if (s.data != 32'(lag_0)) fail($sformatf("misaligned UPDATE reports lag %08h, ALIGN_CHECK gave %0d", s.data, lag_0));
    fb_slip = 0;
    ticks(20);

    // Four packets at the limit
    note("align: three packets and ALIGN_CHECK back to back");
    burst_align_check(up, 3, 1'b1, s, seg, arg_edge);
    check_gap(up, seg, arg_edge);
    predict_align(up, seg, 0, lag_0, metric_0);
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != up[1:0] || s.head[15:0] != 16'h0
        || lag_of(s.head[21:16]) != 0 || lag_0 != 0 || s.data != metric_0)
      fail($sformatf("three packets before ALIGN_CHECK: head %08h data %08h, expected lag 0 metric %0h (lag %0d at the intended pairing)",
                     s.head, s.data, metric_0, lag_0));
    else note($sformatf("align: three packets before ALIGN_CHECK give lag 0, metric %0h", s.data));

    // Twenty packets and the command, well beyond the limit. The bench lengthens its loop by eight samples so that
    // every held-back sample still returns in time, and moves FB_ALIGN with it. Only the lag code is promised here.
    note("align: twenty packets and ALIGN_CHECK back to back");
    fb_slip = 8;
    reg_write(REG_FB_ALIGN, align + 8);
    ticks(160);
    burst_align_check(up, 20, 1'b0, s, seg, arg_edge);
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != up[1:0] || s.head[15:0] != 16'h0 || lag_of(s.head[21:16]) == 99)
      fail($sformatf("twenty packets before ALIGN_CHECK: head %08h data %08h, expected ALIGN_RESULT with lag 0, +1 or -1", s.head, s.data));
    else note($sformatf("align: twenty packets before ALIGN_CHECK give lag %0d, metric %0h", lag_of(s.head[21:16]), s.data));

    // Let the held-back samples drain, about 118 cycles for each beat beyond eight
    fb_slip = 0;
    reg_write(REG_FB_ALIGN, align);
    cycles(118 * (42 - 8));
    aligned_check(up, "after the long burst");
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Run faults

  // UPDATE of probe p with fb_valid low for one cycle where y(index) would come
  task automatic update_with_gap(input int p, input int index);
    status_t s;
    longint arg_edge;
    longint seg;
    logic [31:0] command;
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;

    set_state[p] = SET_DEFER;
    defer_log[p].delete();
    command = command_word(OP_UPDATE, p, 0);
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    seg = place_gap(p, arg_edge);
    fb_drop_tick = seg + LOOP_DELAY + index;
    next_update_status(s, CAPTURE_LIMIT + 1000, "UPDATE with a feedback gap");
    upd_running = 1'b0;
    loop_strict = 1'b0;
    fb_drop_tick = -1;
    check_gap(p, seg, arg_edge);
    check_status(s, ST_UPDATE_FAIL, p, 7, 0, index, 32'hFFFF_FFFF, $sformatf("UPDATE with a feedback gap at y(%0d)", index));
    note($sformatf("faults: gap at y(%0d) reported at pair %0d", index, s.data));
    resolve_update(p, set_cur[p], set_cur[p], 1'b0, arg_edge, s.data);
    check_sets(p, "after the gap");
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE || probe != p || result != 7)
      fail($sformatf("STATE after the gap: phase %0d probe %0d result %0d", phase, probe, result));
  endtask

  // UPDATE of probe p whose transmit stream stops after z(pairs - 1), or at the command for no pairs,
  // while the feedback goes on
  task automatic update_stream_stop(input int p, input int pairs);
    status_t s;
    longint arg_edge;
    longint start_edge;
    longint seg;
    logic [31:0] command;
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;

    set_state[p] = SET_DEFER;
    defer_log[p].delete();
    command = command_word(OP_UPDATE, p, 0);
    loop_strict = 1'b1;
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    if (pairs == 0) begin
      gap_from[p] = tick + 1;
      gap_to[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    // Check the command was taken
    no_replies(40, "UPDATE after a capture timeout");
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_QUIET || probe != p) fail($sformatf("UPDATE after a capture timeout: STATE phase %0d probe %0d", phase, probe));

    // The STATE read restarted the quiet wait, so z(0) follows its last beat
    if (pairs > 0) begin
      start_edge = last_config_edge;
      seg = place_gap(p, start_edge);
      while (tick < seg) @(posedge clk);
      gap_from[p] = seg + pairs;
      gap_to[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    next_update_status(s, CAPTURE_LIMIT + 1000, "UPDATE with a stopped transmit stream");
    upd_running = 1'b0;
    loop_strict = 1'b0;
    gap_from[p] = -1;
    gap_to[p] = -1;
    if (pairs > 0) check_gap(p, seg, start_edge);
    check_status(s, ST_UPDATE_FAIL, p, 8, 0, pairs, 32'hFFFF_FFFF, $sformatf("UPDATE with the transmit stream stopped after %0d pairs", pairs));
    if (s.edge_ - arg_edge < CAPTURE_LIMIT - 4 || s.edge_ - arg_edge > CAPTURE_LIMIT + 64)
      fail($sformatf("capture timeout after %0d cycles", s.edge_ - arg_edge));
    note($sformatf("faults: transmit stream stopped after %0d pairs, timeout after %0d cycles with %0d pairs", pairs, s.edge_ - arg_edge, s.data));
    resolve_update(p, set_cur[p], set_cur[p], 1'b0, arg_edge, s.data);
    check_sets(p, "after the capture timeout");
    read_state(phase, probe, live, dropped, result);
    if (phase != PH_IDLE || probe != p || result != 8)
      fail($sformatf("STATE after the capture timeout: phase %0d probe %0d result %0d", phase, probe, result));
  endtask

  task automatic test_faults();
    int up;
    int other;
    int phase;
    int align;
    int index;
    int lag;
    logic [31:0] metric;
    status_t s;
    longint arg_edge;
    longint seg;

    up = 1;
    other = 3;
    power_up(64, 6);
    load_case_set(0);
    load_case_set(2);
    stream_probe(0, SRC_FILE, 0, 0);
    stream_probe(2, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    stream_probe(other, SRC_STIM, LEVEL_RMS25, 4096);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();
    calibrate(up, phase, align);

    // Refuse zero feedback by its energy
    note("faults: zero feedback");
    fb_mode = FB_ZERO;
    run_update(up, 4, LEVEL_RMS25, 0, s, arg_edge);
    if (s.data != 32'h0) fail($sformatf("zero feedback reports energy %08h", s.data));

    // Feed back another probe's stream
    note("faults: feedback from another probe");
    fb_mode = FB_LOOP;
    loop_probe = other;
    logged_probe[other] = 1'b1;
    ticks(10);
    run_update(up, -1, LEVEL_RMS25, 0, s, arg_edge);
    if (s.head[21:16] == 6'd1) begin
      if (s.data != 32'h1 && s.data != 32'hFFFF_FFFF) fail($sformatf("other probe's feedback: misaligned with lag %08h", s.data));
    end else if (s.head[21:16] == 6'd5) begin
      if (s.data > 64) fail($sformatf("other probe's feedback: |a0|^2 %0d, expected 0 to 64", s.data));
    end else begin
      fail($sformatf("other probe's feedback ends with reason %0d, expected 1 or 5", s.head[21:16]));
    end
    note($sformatf("faults: other probe's feedback ends with reason %0d, data %0d", s.head[21:16], $signed(s.data)));
    loop_probe = up;

    // Drop fb_valid for one cycle in the capture of an ALIGN_CHECK, and before its y(0)
    note("faults: fb_valid low for one cycle");
    ticks(10);
    drop_pair = 60 + below(150);
    align_check(up, -1, -1, lag, metric, seg, arg_edge);
    check_status(align_status, ST_UPDATE_FAIL, up, 7, 0, drop_pair, 32'hFFFF_FFFF, "ALIGN_CHECK with a feedback gap");
    if (align < 2) fail($sformatf("FB_ALIGN %0d leaves no feedback sample before y(0) to drop", align));
    drop_pair = 1 - align;
    align_check(up, -1, -1, lag, metric, seg, arg_edge);
    drop_pair = -1000;
    index = explain_align(up, seg, lag, metric, "ALIGN_CHECK with a gap before y(0)");
    if (index != 1) fail($sformatf("a gap before y(0) moved the pairs by %0d samples, not 1", index));
    else note($sformatf("faults: a gap before y(0) gives lag %0d", lag));

    // Drop fb_valid for one cycle in mid-capture of an UPDATE, at a random pair and at y(800)
    update_with_gap(up, 600 + below(400));
    update_with_gap(up, 800);

    // Time out with no feedback at all
    note("faults: no feedback");
    fb_mode = FB_NONE;
    run_update(up, 8, LEVEL_RMS25, 0, s, arg_edge);
    if (s.edge_ - arg_edge < CAPTURE_LIMIT - 4 || s.edge_ - arg_edge > CAPTURE_LIMIT + 64)
      fail($sformatf("capture timeout after %0d cycles", s.edge_ - arg_edge));
    if (s.data != 32'h0) fail($sformatf("timeout reports %0d pairs with no feedback", s.data));

    // Check that the sequencer is free again
    fb_mode = FB_LOOP;
    ticks(10);
    aligned_check(up, "after the timeout");

    // Stop the transmit stream, with the feedback running
    note("faults: transmit stream stopped");
    update_stream_stop(up, 0);
    update_stream_stop(up, 600);
    ticks(10);
    aligned_check(up, "after the transmit timeouts");
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Run extremes

  task automatic test_extremes();
    int up;
    int phase;
    int align;
    longint first_take;
    longint count;
    longint first_post_capture;
    status_t s;
    longint arg_edge;

    power_up(64, 6);

    // Stream the forward cases at the block's limit
    note("extremes: forward cases at one sample every two cycles");
    for (int p = 0; p < 4; p++) load_case_set(p);
    for (int p = 0; p < 4; p++) stream_probe(p, SRC_FILE, 0, 0);
    saturate = 1'b1;
    cycles(40);
    first_take = last_take_edge;
    count = samples_taken;
    cycles(4 * FORWARD_LINES * 2 - 40);
    count = samples_taken - count;
    if (count * 2 != last_take_edge - first_take) fail($sformatf("%0d samples in %0d cycles at full rate", count, last_take_edge - first_take));
    note($sformatf("extremes: %0d samples taken in %0d cycles", count, last_take_edge - first_take));
    saturate = 1'b0;
    drain(10);

    // Make R singular with a constant input and no loading
    note("extremes: singular R");
    up = 2;
    reg_write(REG_LOADING, 0);
    for (int p = 0; p < 4; p++) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_CONST, 0, 0);
    src_const[up] = make_sample(9000, -4000);
    write_set(up, identity_set());
    commit(up);
    loop_probe = up;
    logged_probe[up] = 1'b1;
    fb_mode = FB_LOOP;
    start_stream();
    run_update(up, -1, LEVEL_RMS25, 0, s, arg_edge);
    if (s.head[21:16] != 6'd2 && s.head[21:16] != 6'd3)
      fail($sformatf("singular R ends with reason %0d, not a solver reason (2 or 3)", s.head[21:16]));
    else note($sformatf("extremes: singular R ends with reason %0d, data %0d", s.head[21:16], s.data));
    reg_write(REG_LOADING, 32'h0001);

    // Update at rms 0.05
    note("extremes: update at rms 0.05");
    stream_probe(up, SRC_STIM, LEVEL_RMS05, 0);
    calibrate(up, phase, align);
    while (src_line[up] < 1000) @(posedge clk);
    run_update(up, 0, LEVEL_RMS05, 0, s, arg_edge);
    first_post_capture = post_capture;

    // Update again at rms 0.10 from the identity set. The phases after the capture have fixed lengths.
    note("extremes: second update, at rms 0.10");
    revert(up);
    stream_probe(up, SRC_STIM, LEVEL_RMS10, 900);
    while (src_line[up] < 1000) @(posedge clk);
    run_update(up, 0, LEVEL_RMS10, 0, s, arg_edge);
    if (post_capture < first_post_capture - 1 || post_capture > first_post_capture + 1)
      fail($sformatf("UPDATE_DONE raised %0d cycles after y(1023) in the second update and %0d in the first",
                     post_capture, first_post_capture));
    ticks(100);
    stop_stream();
    final_checks();
  endtask

  // Run pacing

  task automatic test_pacing();
    logic [31:0] command;
    logic [31:0] value;
    beat_t b;
    beat_t sample;
    longint e;
    status_t s;
    int lag;
    logic [31:0] metric;
    longint seg;
    longint arg_edge;
    int found;
    int lag_e;
    logic [31:0] metric_e;

    power_up(64, 6);
    for (int p = 0; p < 4; p++) load_case_set(p);
    for (int p = 0; p < 4; p++) stream_probe(p, SRC_FILE, 0, 0);

    // Stream bursts and idle gaps, with tvalid dropping between beats
    note("pacing: bursts and idle gaps");
    saturate = 1'b1;
    for (int burst = 0; burst < 24; burst++) begin
      idle_percent = (burst % 3 == 0) ? 0 : (burst % 3 == 1) ? 50 : 90;
      frame_length = 1 + below(60);
      cycles(100 + below(300));
      if (burst % 5 == 4) begin
        saturate = 1'b0;
        drain(below(40));
        saturate = 1'b1;
      end
    end
    idle_percent = 0;
    frame_length = 40;

    // Send tlast on a command beat
    note("pacing: malformed and interrupted packets");
    command = command_word(OP_REG_WRITE, 0, REG_FB_ALIGN);
    b = config_beat(command, 1'b1);
    cfg_q.push_back(b);
    wait_taken(b.id, e);
    expect_error(command, 1, "tlast on the command beat");
    reg_read(REG_FB_ALIGN, value);

    // Drop the configuration beats after an argument without tlast
    command = command_word(OP_REG_READ, 0, REG_ID);
    b = config_beat(command, 1'b0);
    cfg_q.push_back(b);
    b = config_beat(32'h0, 1'b0);
    cfg_q.push_back(b);
    b = config_beat(command_word(OP_REG_WRITE, 0, REG_FB_ALIGN), 1'b0);
    cfg_q.push_back(b);
    b = config_beat(32'h55, 1'b1);
    cfg_q.push_back(b);
    wait_taken(b.id, e);
    expect_error(command, 1, "argument without tlast");
    reg_read(REG_FB_ALIGN, value);
    reg_read(REG_ID, value);

    // Put a sample between command and argument
    saturate = 1'b0;
    drain(4);
    command = command_word(OP_REG_WRITE, 0, REG_FB_ALIGN);
    b = config_beat(command, 1'b0);
    cfg_q.push_back(b);
    sample = next_sample(2, -1, 1'b0);
    cfg_q.push_back(sample);
    b = config_beat(command_word(OP_REG_READ, 0, REG_TAP0_MAX), 1'b0);
    cfg_q.push_back(b);
    b = config_beat(32'h77, 1'b1);
    cfg_q.push_back(b);
    wait_taken(b.id, e);
    expect_error(command, 2, "sample between command and argument");
    next_reply(s, "packet after the interrupted one");
    check_status(s, ST_REG_DATA, 0, 0, REG_TAP0_MAX, reg_model[REG_TAP0_MAX], 32'hFFFF_FFFF, "packet after the interrupted one");

    // The argument beat after an interruption starts a new packet, which has tlast on its first beat
    command = command_word(OP_REG_WRITE, 0, REG_FB_PHASE);
    b = config_beat(command, 1'b0);
    cfg_q.push_back(b);
    sample = next_sample(3, -1, 1'b0);
    cfg_q.push_back(sample);
    b = config_beat(command_word(OP_REG_READ, 0, REG_ID), 1'b1);
    cfg_q.push_back(b);
    wait_taken(b.id, e);
    expect_error(command, 2, "interrupted packet");
    expect_error(command_word(OP_REG_READ, 0, REG_ID), 1, "argument beat taken as a command with tlast");
    reg_read(REG_FB_PHASE, value);
    reg_read(REG_FB_ALIGN, value);

    // Restart the quiet wait with a configuration beat
    note("pacing: quiet wait restart");
    stream_probe(1, SRC_STIM, LEVEL_RMS25, 0);
    loop_probe = 1;
    logged_probe[1] = 1'b1;
    fb_mode = FB_LOOP;
    start_stream();
    ticks(20);
    command = command_word(OP_ALIGN_CHECK, 1, 0);
    send_packet(command, 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = 1;
    loop_strict = 1'b1;
    until_edge(arg_edge + QUIET_CYCLES - 300);
    begin
      int st_phase;
      int st_probe;
      bit live;
      bit dropped;
      int result;
      read_state(st_phase, st_probe, live, dropped, result);
      if (st_phase != PH_QUIET) fail($sformatf("STATE.phase %0d in the quiet wait", st_phase));
    end
    until_edge(arg_edge + QUIET_CYCLES - 40);
    reg_write(REG_TAP0_MIN, reg_model[REG_TAP0_MIN]);
    e = last_config_edge;
    seg = place_gap(1, e);
    next_update_status(s, QUIET_CYCLES * 2 + 6000, "ALIGN_CHECK after a restarted wait");
    upd_running = 1'b0;
    loop_strict = 1'b0;
    if (s.head[31:24] != ST_ALIGN_RESULT) fail($sformatf("ALIGN_CHECK ended with %08h", s.head));
    check_gap(1, seg, e);
    lag = lag_of(s.head[21:16]);
    metric = s.data;
    found = 0;
    for (int off = -8; off <= 8; off++) begin
      predict_align(1, seg, off, lag_e, metric_e);
      if (lag_e == lag && metric_e == metric) found = 1;
    end
    if (!found) fail("the ALIGN_CHECK capture did not start after the restarted quiet wait");
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Run meet

  // Queue one packet without waiting for it
  task automatic post_packet(input logic [31:0] command, input logic [31:0] argument, output int arg_id);
    beat_t b;
    cfg_q.push_back(config_beat(command, 1'b0));
    b = config_beat(argument, 1'b1);
    arg_id = b.id;
    cfg_q.push_back(b);
  endtask

  // Send a packet whose argument beat the block takes exactly at edge target
  task automatic packet_at(input logic [31:0] command, input logic [31:0] argument, input longint target, input string what);
    int id;
    longint e;
    if (cyc > target - 4) fail($sformatf("bench: %s planned for edge %0d at edge %0d", what, target, cyc));
    cfg_from_edge = target - 2;
    post_packet(command, argument, id);
    wait_taken(id, e);
    cfg_from_edge = 0;
    if (e != target) fail($sformatf("bench: argument beat of %s taken at edge %0d, planned for %0d", what, e, target));
  endtask

  // A controller command, then a REG_READ whose argument beat comes gap cycles after its own
  task automatic meet_pair(input logic [31:0] command, input logic [7:0] code, input int reason, input int raise_after,
                           input logic [27:0] word, input int read_addr, input int gap, input string what);
    int id;
    longint first_edge;
    longint r;
    longint control_raised;
    longint decoder_raised;
    bit read_first;
    status_t s [2];
    status_t read_reply;
    status_t control_reply;
    logic [31:0] read_command;
    string first_name;
    string tie;

    post_packet(command, 32'(random32()), id);
    wait_taken(id, first_edge);
    read_command = command_word(OP_REG_READ, 0, read_addr);
    packet_at(read_command, 32'(random32()), first_edge + gap, "the REG_READ");
    ready_edge(first_edge, r);
    control_raised = r + raise_after;
    decoder_raised = first_edge + gap + 1;
    read_first = decoder_raised <= control_raised;

    // Take both replies and check which left first
    next_reply(s[0], what);
    next_reply(s[1], what);
    read_reply = (s[0].head[31:24] == ST_REG_DATA || s[0].data == read_command) ? s[0] : s[1];
    control_reply = (read_reply.serial == s[0].serial) ? s[1] : s[0];
    if ((read_reply.serial < control_reply.serial) != read_first)
      fail($sformatf("%s: REG_READ raised at edge %0d and %02h raised at edge %0d left in the other order", what, decoder_raised,
                     code, control_raised));
    if (read_addr <= REG_STATE) check_status(read_reply, ST_REG_DATA, 0, 0, read_addr, reg_model[read_addr], 32'hFFFF_FFFF, what);
    else check_error(read_reply, read_command, 3, what);
    if (code == ST_CMD_ERROR) check_error(control_reply, command, reason, what);
    else check_status(control_reply, code, command[23:22], 0, (code == ST_SET_DONE) ? command[31:24] : command[15:0],
                      {4'h0, word}, (code == ST_SET_DONE || code == ST_COEF_DATA) ? 32'hFFFF_FFFF : 32'h0, what);
    first_name = "controller";
    if (read_first) first_name = "REG_READ";
    tie = "";
    if (decoder_raised == control_raised) tie = ", raised in one cycle";
    note($sformatf("meet: %s, REG_READ %0d cycles after it: raised at edges %0d and %0d, the %s first%s", what, gap,
                   control_raised, decoder_raised, first_name, tie));
  endtask

  // UPDATE without feedback, with replies raised at the edge r + 16,384 of its capture timeout
  task automatic meet_timeout(input int p, input bit three_way);
    longint arg_edge;
    longint r;
    longint raised;
    status_t reply [2];
    status_t s;
    logic [31:0] commit_command;
    logic [31:0] read_command;

    fb_mode = FB_NONE;
    send_packet(command_word(OP_UPDATE, p, 0), 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    ready_edge(arg_edge, r);
    raised = r + CAPTURE_LIMIT;
    until_edge(raised - 40);
    if (three_way) begin
      commit_command = command_word(OP_COMMIT, 0, 0);
      read_command = command_word(OP_REG_READ, 0, REG_LOADING);
      packet_at(commit_command, 32'(random32()), raised - 23, "the COMMIT");
      packet_at(read_command, 32'(random32()), raised - 1, "the REG_READ");
    end else begin
      read_command = command_word(OP_COEF_READ, 0, 16 + 6);
      packet_at(read_command, 32'(random32()), raised - 3, "the COEF_READ");
    end
    next_update_status(s, CAPTURE_LIMIT + 1000, "UPDATE without feedback");
    upd_running = 1'b0;
    fb_mode = FB_LOOP;
    check_status(s, ST_UPDATE_FAIL, p, 8, 0, 32'h0, 32'hFFFF_FFFF, "UPDATE without feedback");
    next_reply(reply[0], "reply at the capture timeout");
    if (three_way) begin
      next_reply(reply[1], "reply at the capture timeout");
      check_status(reply[0], ST_REG_DATA, 0, 0, REG_LOADING, reg_model[REG_LOADING], 32'hFFFF_FFFF, "REG_READ at the capture timeout");
      check_status(reply[1], ST_SET_DONE, 0, 0, OP_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT at the capture timeout");
      if (!(reply[0].serial < reply[1].serial && reply[1].serial < s.serial))
        fail("REG_DATA, SET_DONE and UPDATE_FAIL raised in one cycle left in the wrong order");
      lastgood_model[0] = active_model[0];
      note($sformatf("meet: REG_DATA, SET_DONE and UPDATE_FAIL 8 raised at edge %0d left in that order", raised));
    end else begin
      check_status(reply[0], ST_COEF_DATA, 0, 0, 16 + 6, {4'h0, active_model[0][6]}, 32'hFFFF_FFFF, "COEF_READ at the capture timeout");
      if (reply[0].serial > s.serial) fail("COEF_DATA and UPDATE_FAIL raised in one cycle left in the wrong order");
      note($sformatf("meet: COEF_DATA and UPDATE_FAIL 8 raised at edge %0d left in that order", raised));
    end
  endtask

  // ALIGN_CHECK of probe p with a register write in the quiet wait (0), in the capture (1), just before the
  // edge that loads z(0) (2) or just after it (3). Returns the pairing offset that explains the result.
  task automatic align_with_write(input int p, input int addr, input logic [31:0] value, input int when, output int offset);
    longint arg_edge;
    longint start;
    longint seg;
    longint r;
    longint target;
    status_t s;
    int phase;
    int probe;
    bit live;
    bit dropped;
    int result;
    string where;

    loop_probe = p;
    logged_probe[p] = 1'b1;
    loop_strict = 1'b1;
    send_packet(command_word(OP_ALIGN_CHECK, p, 0), 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = p;
    ready_edge(arg_edge, r);
    start = arg_edge;
    seg = place_gap(p, arg_edge);
    case (when)
      0: begin
        where = "in the quiet wait";
        until_edge(arg_edge + 500);
        reg_write(addr, value);
        start = last_config_edge;
        seg = place_gap(p, start);
      end
      1: begin
        where = "in the capture";
        until_edge(arg_edge + QUIET_CYCLES + 800);
        read_state(phase, probe, live, dropped, result);
        if (phase != PH_CAPTURE) fail($sformatf("bench: STATE.phase %0d where the capture should run", phase));
        reg_write(addr, value);
      end
      default: begin
        where = "just after the edge that loads z(0)";
        if (when == 2) where = "just before the edge that loads z(0)";
        watch_probe = p;
        watch_tick = seg;
        watch_edge = -1;
        while (watch_edge < 0) @(posedge clk);
        hold_samples = 1'b1;
        target = watch_edge + LATENCY + ((when == 2) ? -1 : 1);
        if (target - 2 < r + QUIET_CYCLES) fail($sformatf("bench: write planned for edge %0d, before the capture starts", target));
        packet_at(command_word(OP_REG_WRITE, 0, addr), value, target, "the REG_WRITE");
        hold_samples = 1'b0;
        watch_probe = -1;
        reg_model[addr] = value & reg_mask(addr);
        note($sformatf("meet: REG_WRITE %0d taken at edge %0d, z(0) loaded at edge %0d", addr, target, watch_edge + LATENCY));
      end
    endcase

    next_update_status(s, 2 * QUIET_CYCLES + 6000, "ALIGN_CHECK with a register write");
    upd_running = 1'b0;
    loop_strict = 1'b0;
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != p[1:0]) begin
      fail($sformatf("ALIGN_CHECK with a register write ended with %08h %08h", s.head, s.data));
      offset = 99;
      return;
    end
    check_gap(p, seg, start);
    offset = explain_align(p, seg, lag_of(s.head[21:16]), s.data, $sformatf("ALIGN_CHECK with a write %s", where));
    note($sformatf("meet: register %0d written %s, pairing offset %0d", addr, where, offset));
  endtask

  task automatic expect_offset(input int offset, input int expected, input string what);
    if (offset != expected) fail($sformatf("%s: pairing offset %0d, expected %0d", what, offset, expected));
  endtask

  task automatic test_meet();
    int up;
    int phase;
    int align;
    int offset;
    int shift;
    int lag;
    logic [31:0] metric;
    longint seg;
    int waited;
    int phase_seen;
    int st_phase;
    int st_probe;
    bit live;
    bit dropped;
    int result;
    logic [31:0] value;
    logic [31:0] command;
    logic [27:0] word;
    longint arg_edge;
    longint e;
    longint first_post_capture;
    status_t s;
    set_t old_set;
    set_t sets_before [3];
    set_t sets_after [3];
    set_t other;
    logic [31:0] detail;

    up = 1;
    power_up(64, 6);
    load_case_set(0);
    load_case_set(2);
    for (int p = 0; p < 4; p++) if (p != up) stream_probe(p, SRC_FILE, 0, 0);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 0);
    fill_probe = 0;
    loop_probe = up;
    logged_probe[up] = 1'b1;
    start_stream();

    // Send requests during an ALIGN_CHECK of a probe with no valid set
    note("meet: requests during an ALIGN_CHECK");
    send_packet(command_word(OP_ALIGN_CHECK, up, 0), 32'h0, arg_edge);
    upd_running = 1'b1;
    upd_probe = up;
    commit(up);
    revert(up);
    coef_write(up, 2, 28'h0123456);
    for (int set = 0; set < 3; set++) coef_read(up, set, 5, word);
    if (word != identity_set()[5]) fail($sformatf("COEF_READ of the active set under ALIGN_CHECK returned %07h", word));
    command = command_word(OP_UPDATE, 0, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "UPDATE during ALIGN_CHECK");
    command = command_word(OP_ALIGN_CHECK, 2, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "ALIGN_CHECK during ALIGN_CHECK");
    commit(3);
    commit(0);
    next_update_status(s, 2 * QUIET_CYCLES + 6000, "ALIGN_CHECK with requests");
    upd_running = 1'b0;
    if (s.head[31:24] != ST_ALIGN_RESULT || s.head[23:22] != up[1:0]) fail($sformatf("ALIGN_CHECK with requests ended with %08h", s.head));
    check_sets(up, "after the ALIGN_CHECK with requests");
    calibrate(up, phase, align);

    // Write FB_ALIGN in the quiet wait and in the capture
    note("meet: FB_ALIGN and FB_PHASE written during ALIGN_CHECK");
    align_with_write(up, REG_FB_ALIGN, align + 1, 0, offset);
    expect_offset(offset, 1, "FB_ALIGN written in the quiet wait");
    align_with_write(up, REG_FB_ALIGN, align, 1, offset);
    expect_offset(offset, 1, "FB_ALIGN written in the capture");

    // Write FB_PHASE one cycle after and one cycle before the edge that loads z(0)
    shift = (phase >= 8) ? -8 : 8;
    align_with_write(up, REG_FB_PHASE, phase + shift, 3, offset);
    expect_offset(offset, 0, "FB_PHASE written after z(0)");
    align_check(up, -1, -1, lag, metric, seg, e);
    offset = explain_align(up, seg, lag, metric, "ALIGN_CHECK after the FB_PHASE write");
    expect_offset(offset, (shift > 0) ? 1 : -1, "FB_PHASE written in the last capture");
    align_with_write(up, REG_FB_PHASE, phase, 2, offset);
    expect_offset(offset, 0, "FB_PHASE written before z(0)");

    // Replies and set changes with samples in every other output cycle
    note("meet: replies and set changes at the full sample rate");
    stop_stream();
    saturate = 1'b1;
    idle_percent = 30;
    waited = raise_waited;
    for (int i = 0; i < 8; i++) begin
      reg_read(i % 8, value);
      cycles(below(7));
    end
    for (int i = 0; i < 4; i++) begin
      other = random_set();
      write_set(0, other);
      commit(0);
      cycles(below(9));
      revert(0);
      cycles(below(9));
    end
    if (raise_waited == waited) fail("bench: no reply met a sample at the output");
    saturate = 1'b0;
    idle_percent = 0;
    drain(10);
    write_set(0, case_set(0));
    commit(0);
    commit(0);

    // Send a REG_READ at each distance from a controller command, with the output free of samples
    note("meet: replies of the decoder and the controller");
    cycles(20);
    for (int gap = 6; gap <= 24; gap += 2)
      meet_pair(command_word(OP_COMMIT, 0, 0), ST_SET_DONE, 0, 20, 28'h0, REG_FB_PHASE, gap, "COMMIT");
    for (int gap = 10; gap <= 16; gap += 2)
      meet_pair(command_word(OP_REVERT, 0, 0), ST_SET_DONE, 0, 12, 28'h0, REG_FB_PHASE, gap, "REVERT");
    meet_pair(command_word(OP_COEF_READ, 0, 3), ST_COEF_DATA, 0, 3, shadow_model[0][3], REG_FB_PHASE, 6, "COEF_READ of the shadow set");
    meet_pair(command_word(OP_COEF_READ, 0, 8 + 4), ST_COEF_DATA, 0, 3, lastgood_model[0][4], REG_FB_PHASE, 6, "COEF_READ of the last-good set");
    meet_pair(command_word(OP_COEF_READ, 0, 16 + 5), ST_COEF_DATA, 0, 0, active_model[0][5], REG_FB_PHASE, 6, "COEF_READ of the active set");
    meet_pair(command_word(OP_COMMIT, 3, 0), ST_CMD_ERROR, 5, 0, 28'h0, REG_FB_PHASE, 6, "COMMIT with no valid set");
    meet_pair(command_word(OP_COEF_READ, 2, 24), ST_CMD_ERROR, 3, 0, 28'h0, REG_FB_PHASE, 6, "COEF_READ of set 3");
    meet_pair(command_word(OP_COMMIT, 0, 0), ST_SET_DONE, 0, 20, 28'h0, 8, 22, "COMMIT, then an unknown register");
    lastgood_model[0] = active_model[0];

    // Raise three statuses at the edge of a capture timeout, then two
    note("meet: replies raised at the edge of a capture timeout");
    meet_timeout(up, 1'b1);
    meet_timeout(up, 1'b0);
    check_sets(0, "after the replies");

    // Update with register writes in the accumulation and the solve, and the feedback side reset meanwhile
    note("meet: UPDATE with register writes and a feedback reset");
    start_stream();
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 900);
    while (src_line[up] < 1000) @(posedge clk);
    start_update(up, arg_edge, old_set);
    trace_update(up, arg_edge, 400, PH_ACCUMULATE, phase_seen);
    loop_strict = 1'b0;
    reg_write(REG_LOADING, 32'h0004);
    @(posedge fb_clk);
    #(2.3);
    fb_rst_n = 1'b0;
    cycles(60);
    read_state(st_phase, st_probe, live, dropped, result);
    if (live || st_phase != PH_ACCUMULATE) fail($sformatf("bench: STATE.phase %0d fb_live %0b with fb_rst_n low", st_phase, live));
    command = command_word(OP_UPDATE, 2, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "UPDATE during an UPDATE, with the feedback side in reset");
    command = command_word(OP_ALIGN_CHECK, 0, 0);
    send_packet(command, 32'h0, e);
    expect_error(command, 4, "ALIGN_CHECK during an UPDATE, with the feedback side in reset");
    fb_rst_n = 1'b1;
    trace_update(up, arg_edge, 300, PH_SOLVE, phase_seen);
    solver_regs = reg_model;
    solver_held = 1'b1;
    reg_write(REG_LOADING, 32'h0002);
    reg_write(REG_ENERGY_FLOOR, 32'hFFFF_FFFF);
    reg_write(REG_TAP0_MIN, 32'hFFFF);
    reg_write(REG_TAP0_MAX, 32'h0);

    // Take the probe's samples every other cycle until the swap, so that two adjacent samples fall around it
    for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_OFF;
    saturate = 1'b1;
    next_update_status(s, 20000, "UPDATE with register writes");
    saturate = 1'b0;
    for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_FILE;
    close_update(up, 0, LEVEL_RMS25, s, arg_edge, old_set);
    solver_held = 1'b0;
    first_post_capture = post_capture;
    if (reference_solve(16'h0001, 32'h400, 16'h400, 16'h4000, detail, other) == 0 && other == active_model[up])
      fail("bench: LOADING 0x0004 gives the same set as the reset value");
    reg_write(REG_ENERGY_FLOOR, 32'h0000_0400);
    reg_write(REG_TAP0_MIN, 32'h0400);
    reg_write(REG_TAP0_MAX, 32'h4000);
    wait_fb_live(3000, "the feedback reset");

    // Update again from the identity set, with commands back to back from the solve on
    note("meet: commands back to back across the swap");
    revert(up);
    for (int set = 0; set < 3; set++) read_set(up, set, sets_before[set]);
    stream_probe(up, SRC_STIM, LEVEL_RMS25, 900);
    while (src_line[up] < 1000) @(posedge clk);
    start_update(up, arg_edge, old_set);
    trace_update(up, arg_edge, 300, PH_SOLVE, phase_seen);
    begin
      status_t replies [$];
      longint flood_ready;
      longint longest;
      int after;
      status_t done;
      status_t reply;
      int set;
      int index;
      string when;
      int told_before;
      int told_after;

      // Stop the other probes, so that every command gets the next input slot
      loop_strict = 1'b0;
      for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_OFF;
      saturate = 1'b1;
      flood.delete();
      flood_edge.delete();
      flood_stop = 1'b0;
      flood_stopped = 1'b0;
      fork
        begin
          int k;
          int id;
          int read_addr [5];
          longint taken_at;
          logic [31:0] next;
          read_addr = '{0, 16, 4, 16 + 4, 8};
          k = 0;
          while (!flood_stop) begin
            next = (k % 2 == 0) ? command_word(OP_COMMIT, 0, 0) : command_word(OP_COEF_READ, up, read_addr[(k / 2) % 5]);
            post_packet(next, 32'(random32()), id);
            wait_taken(id, taken_at);
            flood.push_back(next);
            flood_edge.push_back(taken_at);
            k++;
          end
          flood_stopped = 1'b1;
        end
      join_none
      next_update_status(done, 20000, "UPDATE with commands across the swap");
      after = flood.size() + 10;
      while (flood.size() < after) @(posedge clk);
      flood_stop = 1'b1;
      while (!flood_stopped) @(posedge clk);
      saturate = 1'b0;
      for (int p = 0; p < 4; p++) if (p != up) src_kind[p] = SRC_FILE;
      foreach (flood[i]) begin
        next_reply(reply, "command across the swap");
        replies.push_back(reply);
      end
      close_update(up, 0, LEVEL_RMS25, done, arg_edge, old_set);
      note($sformatf("meet: %0d commands sent from the solve on, UPDATE_DONE %0d cycles after y(1023), %0d in the quiet update",
                     flood.size(), post_capture, first_post_capture));
      if (post_capture < first_post_capture - 1 || post_capture > first_post_capture + 22)
        fail($sformatf("the swap started %0d cycles late, more than one command's length", post_capture - first_post_capture));

      // Each COEF_READ returns the set from before the swap if it left before UPDATE_DONE, else the new one
      for (int i = 0; i < 3; i++) read_set(up, i, sets_after[i]);
      longest = 0;
      told_before = 0;
      told_after = 0;
      foreach (flood[i]) begin
        ready_edge(flood_edge[i], flood_ready);
        if (flood_ready - flood_edge[i] > longest) longest = flood_ready - flood_edge[i];
        if (flood[i][31:24] == OP_COMMIT) begin
          check_status(replies[i], ST_SET_DONE, 0, 0, OP_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT across the swap");
          continue;
        end
        set = flood[i][4:3];
        index = flood[i][2:0];
        when = "after";
        word = sets_after[set][index];
        if (replies[i].serial < done.serial) begin
          when = "before";
          word = sets_before[set][index];
        end
        if (sets_before[set][index] != sets_after[set][index]) begin
          if (replies[i].serial < done.serial) told_before++;
          else told_after++;
        end
        check_status(replies[i], ST_COEF_DATA, up, 0, flood[i][15:0], {4'h0, word}, 32'hFFFF_FFFF,
                     $sformatf("COEF_READ of set %0d %s UPDATE_DONE", set, when));
      end
      lastgood_model[0] = active_model[0];
      if (longest < 26) fail($sformatf("bench: no command waited through the swap (longest wait %0d cycles)", longest));
      else note($sformatf("meet: the longest wait for the controller was %0d cycles", longest));
      if (told_before == 0 || told_after == 0)
        fail($sformatf("bench: %0d COEF_READ replies before UPDATE_DONE and %0d after it tell the sets apart", told_before, told_after));
      else note($sformatf("meet: %0d COEF_READ replies before UPDATE_DONE and %0d after it tell the sets apart", told_before, told_after));
    end
    check_sets(0, "after the commands across the swap");
    reg_write(REG_LOADING, 32'h0001);
    ticks(20);
    stop_stream();
    final_checks();
  endtask

  // Start

  initial begin
    real fb_phase_ps;
    longint watchdog;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    verbose = $test$plusargs("verbose");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());

    // Odd picosecond phase, so fb_clk edges never meet clk edges
    fb_phase_ps = 3217.0 + 2.0 * real'(below(1500));
    fb_start = fb_phase_ps / 1000.0;

    bench_reset();
    load_cases();
    $display("testbench: test %s, seed %0d, clk period %0.3f ns, fb_clk period %0.3f ns starting at %0.3f ns",
             test_name, seed, period, FB_PERIOD, fb_start);

    case (test_name)
      "workload":   watchdog = 110000;
      "config":     watchdog = 60000;
      "reset_core": watchdog = 230000;
      "reset_fb":   watchdog = 130000;
      "reset_both": watchdog = 90000;
      "align":      watchdog = 160000;
      "faults":     watchdog = 260000;
      "extremes":   watchdog = 260000;
      "pacing":     watchdog = 50000;
      "meet":       watchdog = 300000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        watchdog = 10;
      end
    endcase

    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
      begin
        #(fb_start);
        forever begin
          fb_clk = 1'b1;
          #(FB_PERIOD / 2.0);
          fb_clk = 1'b0;
          #(FB_PERIOD / 2.0 + fb_shift);
          fb_shift = 0.0;
        end
      end
      begin
        #(real'(watchdog) * period);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
        $finish;
      end
      begin
        case (test_name)
          "workload":   test_workload();
          "config":     test_config();
          "reset_core": test_reset_core();
          "reset_fb":   test_reset_fb();
          "reset_both": test_reset_both();
          "align":      test_align();
          "faults":     test_faults();
          "extremes":   test_extremes();
          "pacing":     test_pacing();
          "meet":       test_meet();
          default: ;
        endcase
        if (!finished) begin
          finished = 1'b1;
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL");
          $finish;
        end
      end
    join_none
  end

endmodule
