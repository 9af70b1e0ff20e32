// Update controller

module update_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fb_live,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [7:0]   cmd_op,
  input  logic [1:0]   cmd_probe,
  input  logic [15:0]  cmd_addr,
  // Bits [31:28] of a coefficient argument are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         cfg_beat,

  output logic         upd_stat_valid,
  output logic [31:0]  upd_stat_head,
  output logic [31:0]  upd_stat_data,
  output logic [31:0]  upd_state,

  output logic         cap_run,
  output logic [1:0]   cap_probe,
  output logic         cap_check,
  input  logic         cap_done,
  input  logic         cap_gap,
  input  logic [10:0]  cap_pairs,

  output logic         corr_start,
  output logic         corr_mode,
  input  logic         corr_done,
  input  logic         corr_aligned,
  input  logic [1:0]   corr_lag,
  input  logic [31:0]  corr_metric,

  output logic         sums_to_solver,
  output logic         sol_start,
  input  logic         sol_done,
  input  logic [3:0]   sol_error,
  input  logic [31:0]  sol_detail,
  input  logic         sol_coef_valid,
  input  logic [2:0]   sol_coef_index,
  input  logic [27:0]  sol_coef_data,

  output logic         coef_ce,
  output logic         coef_we,
  output logic [5:0]   coef_addr,
  output logic [27:0]  coef_wdata,
  input  logic [27:0]  coef_rdata,

  output logic         coef_load,
  output logic [1:0]   coef_load_probe,
  output logic [223:0] coef_load_set,
  output logic [1:0]   coef_rd_probe,
  input  logic [223:0] coef_rd_set
);

  localparam logic [7:0] OP_COEF_WRITE = 8'h03;
  localparam logic [7:0] OP_COEF_READ = 8'h04;
  localparam logic [7:0] OP_COMMIT = 8'h05;
  localparam logic [7:0] OP_REVERT = 8'h06;
  localparam logic [7:0] OP_UPDATE = 8'h07;
  localparam logic [7:0] OP_ALIGN_CHECK = 8'h08;

  localparam logic [7:0] CODE_COEF_DATA = 8'h81;
  localparam logic [7:0] CODE_SET_DONE = 8'h82;
  localparam logic [7:0] CODE_UPDATE_DONE = 8'h83;
  localparam logic [7:0] CODE_UPDATE_FAIL = 8'h84;
  localparam logic [7:0] CODE_ALIGN_RESULT = 8'h85;
  localparam logic [7:0] CODE_CMD_ERROR = 8'hc0;

  localparam logic [5:0] ERROR_UNKNOWN = 6'd3;
  localparam logic [5:0] ERROR_BUSY = 6'd4;
  localparam logic [5:0] ERROR_NO_SET = 6'd5;
  localparam logic [5:0] ERROR_FEEDBACK = 6'd6;

  localparam logic [3:0] FAIL_MISALIGNED = 4'd1;
  localparam logic [3:0] FAIL_FEEDBACK_RESET = 4'd6;
  localparam logic [3:0] FAIL_GAP = 4'd7;
  localparam logic [3:0] FAIL_TIMEOUT = 4'd8;

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_QUIET = 3'd1,
    PHASE_CAPTURE = 3'd2,
    PHASE_ALIGN = 3'd3,
    PHASE_ACCUMULATE = 3'd4,
    PHASE_SOLVE = 3'd5,
    PHASE_SWAP = 3'd6
  } phase_t;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_TAKE,
    EXEC_READ,
    EXEC_SOLUTION,
    EXEC_COPY,
    EXEC_LOAD,
    EXEC_APPLY
  } exec_t;

  phase_t      phase;
  logic [1:0]  upd_probe;
  logic        upd_check;
  logic [3:0]  result;
  logic        swap_req;
  logic        swap_taken;
  logic        swap_done;
  logic        upd_go;

  exec_t       exec_state;
  logic [3:0]  exec_step;
  logic [1:0]  job_probe;
  logic [7:0]  job_op;
  logic [15:0] job_addr;
  logic        job_swap;
  logic        job_revert;

  // Set validity
  logic [3:0][7:0] shadow_written;
  logic [3:0]      last_good_valid;

  // Command decode, used in the cycle in which cmd_ready is high
  logic       op_write;
  logic       op_read;
  logic       op_commit;
  logic       op_revert;
  logic       op_start;
  logic       update_running;
  logic       probe_locked;
  logic [1:0] read_set;
  logic [5:0] reject_reason;
  logic       reject;

  assign op_write = (cmd_op == OP_COEF_WRITE);
  assign op_read = (cmd_op == OP_COEF_READ);
  assign op_commit = (cmd_op == OP_COMMIT);
  assign op_revert = (cmd_op == OP_REVERT);
  assign op_start = (cmd_op == OP_UPDATE) | (cmd_op == OP_ALIGN_CHECK);
  assign update_running = (phase != PHASE_IDLE);
  assign probe_locked = update_running & (upd_probe == cmd_probe);
  assign read_set = cmd_addr[4:3];

  always_comb begin
    reject_reason = 6'd0;
    if ((op_write | op_commit | op_revert) & probe_locked) begin
      reject_reason = ERROR_BUSY;
    end else if (op_commit & ~(&shadow_written[cmd_probe])) begin
      reject_reason = ERROR_NO_SET;
    end else if (op_revert & ~last_good_valid[cmd_probe]) begin
      reject_reason = ERROR_NO_SET;
    end else if (op_start & update_running) begin
      reject_reason = ERROR_BUSY;
    end else if (op_start & ~fb_live) begin
      reject_reason = ERROR_FEEDBACK;
    end else if (op_read & (read_set == 2'd3)) begin
      reject_reason = ERROR_UNKNOWN;
    end else if (~(op_write | op_read | op_commit | op_revert | op_start)) begin
      reject_reason = ERROR_UNKNOWN;
    end
  end

  assign reject = (reject_reason != 6'd0);
  assign upd_go = (exec_state == EXEC_TAKE) & op_start & ~reject;
  assign swap_taken = (exec_state == EXEC_IDLE) & swap_req;
  assign swap_done = (exec_state == EXEC_APPLY) & job_swap;

  // Command executor. It owns the coefficient memory and the staging
  // register, and serves the update's swap ahead of a waiting command.
  logic exec_last_step;

  assign exec_last_step = (exec_step == 4'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= EXEC_IDLE;
      exec_step <= 4'd0;
      cmd_ready <= 1'b0;
      job_probe <= 2'd0;
      job_op <= 8'd0;
      job_addr <= 16'd0;
      job_swap <= 1'b0;
      job_revert <= 1'b0;
    end else begin
      exec_step <= exec_step + 4'd1;
      case (exec_state)
        EXEC_IDLE: begin
          exec_step <= 4'd0;
          if (swap_req) begin
            exec_state <= EXEC_SOLUTION;
            job_probe <= upd_probe;
            job_swap <= 1'b1;
            job_revert <= 1'b0;
          end else if (cmd_valid) begin
            exec_state <= EXEC_TAKE;
            cmd_ready <= 1'b1;
            job_probe <= cmd_probe;
            job_op <= cmd_op;
            job_addr <= cmd_addr;
            job_swap <= 1'b0;
            job_revert <= 1'b0;
          end
        end
        EXEC_TAKE: begin
          cmd_ready <= 1'b0;
          exec_step <= 4'd0;
          exec_state <= EXEC_IDLE;
          if (~reject) begin
            if (op_read & ~read_set[1]) begin
              exec_state <= EXEC_READ;
            end else if (op_commit) begin
              exec_state <= EXEC_COPY;
            end else if (op_revert) begin
              exec_state <= EXEC_LOAD;
              job_revert <= 1'b1;
            end
          end
        end
        EXEC_READ: begin
          if (exec_step == 4'd2) begin
            exec_state <= EXEC_IDLE;
          end
        end
        EXEC_SOLUTION: begin
          if (exec_last_step) begin
            exec_state <= EXEC_COPY;
            exec_step <= 4'd0;
          end
        end
        EXEC_COPY: begin
          if (exec_last_step) begin
            exec_state <= EXEC_LOAD;
            exec_step <= 4'd0;
          end
        end
        EXEC_LOAD: begin
          if (exec_step == 4'd10) begin
            exec_state <= EXEC_APPLY;
          end
        end
        default: begin
          exec_state <= EXEC_IDLE;
        end
      endcase
    end
  end

  assign coef_rd_probe = job_probe;
  assign coef_load_probe = job_probe;

  // Active word, from the convolver's registered sets through its probe mux
  logic [2:0]  active_index;
  logic [27:0] active_word;

  assign active_index = (exec_state == EXEC_TAKE) ? cmd_addr[2:0] : exec_step[2:0];
  assign active_word = coef_rd_set[28*active_index +: 28];

  // Solution buffer. The solver's words wait here until the solve ends,
  // because the coefficient memory may be serving a command of another
  // probe when they arrive. They reach the shadow set only after a solve
  // that succeeded.
  logic [223:0] solution;
  logic [27:0]  solution_word;

  for (genvar k = 0; k < 8; k++) begin : g_solution
    logic        solution_clk;
    logic [27:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((sol_coef_valid & (phase == PHASE_SOLVE) & (sol_coef_index == 3'(k))) | rst),
      .test_enable (scan_en),
      .gated_clk   (solution_clk)
    );

    always_ff @(posedge solution_clk) begin
      word <= sol_coef_data;
    end

    assign solution[28*k +: 28] = word;
  end

  assign solution_word = solution[28*exec_step[2:0] +: 28];

  // Coefficient memory port, address {probe, set, index}
  logic        mem_access;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [27:0] mem_data;

  always_comb begin
    mem_access = 1'b0;
    mem_write = 1'b0;
    mem_addr = {job_probe, 1'b0, exec_step[2:0]};
    mem_data = active_word;
    case (exec_state)
      EXEC_TAKE: begin
        mem_addr = {cmd_probe, read_set[0], cmd_addr[2:0]};
        mem_data = cmd_data[27:0];
        if (~reject & op_write) begin
          mem_access = 1'b1;
          mem_write = 1'b1;
          mem_addr = {cmd_probe, 1'b0, cmd_addr[2:0]};
        end else if (~reject & op_read & ~read_set[1]) begin
          mem_access = 1'b1;
        end
      end
      EXEC_SOLUTION: begin
        mem_access = 1'b1;
        mem_write = 1'b1;
        mem_data = solution_word;
      end
      EXEC_COPY: begin
        mem_access = 1'b1;
        mem_write = 1'b1;
        mem_addr = {job_probe, 1'b1, exec_step[2:0]};
      end
      EXEC_LOAD: begin
        mem_access = ~exec_step[3];
        mem_addr = {job_probe, job_revert, exec_step[2:0]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_ce <= mem_access;
      coef_we <= mem_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_access) begin
      coef_addr <= mem_addr;
      coef_wdata <= mem_data;
    end
  end

  // Staging register. Read data returns three cycles after the read is
  // chosen, so word k arrives at load step k + 3.
  for (genvar k = 0; k < 8; k++) begin : g_staging
    logic        staging_clk;
    logic [27:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (((exec_state == EXEC_LOAD) & (exec_step == 4'(k + 3))) | rst),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word <= coef_rdata;
    end

    assign coef_load_set[28*k +: 28] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_load <= 1'b0;
    end else begin
      coef_load <= (exec_state == EXEC_LOAD) & (exec_step == 4'd10);
    end
  end

  // Set validity flags
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_written <= '0;
      last_good_valid <= 4'd0;
    end else begin
      if ((exec_state == EXEC_TAKE) & op_write & ~reject) begin
        shadow_written[cmd_probe][cmd_addr[2:0]] <= 1'b1;
      end
      if ((exec_state == EXEC_SOLUTION) & exec_last_step) begin
        shadow_written[job_probe] <= 8'hff;
      end
      if ((exec_state == EXEC_APPLY) & ~job_revert) begin
        last_good_valid[job_probe] <= 1'b1;
      end
    end
  end

  // Update sequence
  logic [17:0] cycles;
  logic [9:0]  quiet;
  logic        capture_window;
  logic        timeout;
  logic        fail_live;
  logic        fail_gap;
  logic        fail_timeout;
  logic        fail_align;
  logic        fail_solve;
  logic        align_result;
  logic        seq_raise;
  logic        seq_end;
  logic [3:0]  seq_reason;
  logic [31:0] seq_data;
  logic        quiet_done;

  assign capture_window = (phase == PHASE_QUIET) | (phase == PHASE_CAPTURE);
  assign timeout = (cycles[17:14] != 4'd0);
  assign fail_live = capture_window & ~fb_live;
  assign fail_gap = (phase == PHASE_CAPTURE) & fb_live & cap_gap;
  assign fail_timeout = capture_window & fb_live & ~cap_gap & ~cap_done & timeout;
  assign fail_align = (phase == PHASE_ALIGN) & corr_done & ~upd_check & ~corr_aligned;
  assign align_result = (phase == PHASE_ALIGN) & corr_done & upd_check;
  assign fail_solve = (phase == PHASE_SOLVE) & sol_done & (sol_error != 4'd0);
  assign seq_end = fail_live | fail_gap | fail_timeout | fail_align | fail_solve;
  assign seq_raise = seq_end | align_result;
  assign quiet_done = (phase == PHASE_QUIET) & ~cfg_beat & (quiet == 10'd1023);

  always_comb begin
    seq_reason = sol_error;
    seq_data = sol_detail;
    if (fail_live) begin
      seq_reason = FAIL_FEEDBACK_RESET;
      seq_data = 32'd0;
    end else if (fail_gap | fail_timeout) begin
      seq_reason = fail_gap ? FAIL_GAP : FAIL_TIMEOUT;
      seq_data = {21'd0, cap_pairs};
    end else if (fail_align) begin
      seq_reason = FAIL_MISALIGNED;
      seq_data = {{30{corr_lag[1]}}, corr_lag};
    end else if (align_result) begin
      seq_reason = {2'd0, corr_lag};
      seq_data = corr_metric;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      upd_probe <= 2'd0;
      upd_check <= 1'b0;
      result <= 4'd0;
      swap_req <= 1'b0;
      cap_run <= 1'b0;
      corr_start <= 1'b0;
      corr_mode <= 1'b0;
      sums_to_solver <= 1'b0;
      sol_start <= 1'b0;
    end else begin
      corr_start <= 1'b0;
      sol_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (upd_go) begin
            phase <= PHASE_QUIET;
            upd_probe <= cmd_probe;
            upd_check <= (cmd_op == OP_ALIGN_CHECK);
          end
        end
        PHASE_QUIET: begin
          if (seq_end) begin
            phase <= PHASE_IDLE;
          end else if (quiet_done) begin
            phase <= PHASE_CAPTURE;
            cap_run <= 1'b1;
          end
        end
        PHASE_CAPTURE: begin
          if (seq_end) begin
            phase <= PHASE_IDLE;
            cap_run <= 1'b0;
          end else if (cap_done) begin
            phase <= PHASE_ALIGN;
            cap_run <= 1'b0;
            corr_start <= 1'b1;
            corr_mode <= 1'b0;
          end
        end
        PHASE_ALIGN: begin
          if (corr_done) begin
            if (upd_check | ~corr_aligned) begin
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_ACCUMULATE;
              corr_start <= 1'b1;
              corr_mode <= 1'b1;
            end
          end
        end
        PHASE_ACCUMULATE: begin
          if (corr_done) begin
            phase <= PHASE_SOLVE;
            sums_to_solver <= 1'b1;
            sol_start <= 1'b1;
          end
        end
        PHASE_SOLVE: begin
          if (sol_done) begin
            sums_to_solver <= 1'b0;
            if (sol_error != 4'd0) begin
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_SWAP;
              swap_req <= 1'b1;
            end
          end
        end
        PHASE_SWAP: begin
          if (swap_taken) begin
            swap_req <= 1'b0;
          end
          if (swap_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
      if (seq_raise) begin
        result <= seq_end ? seq_reason : 4'd0;
      end else if (swap_done) begin
        result <= 4'd0;
      end
    end
  end

  assign cap_probe = upd_probe;
  assign cap_check = upd_check;

  // Cycles from the command, which dates UPDATE_DONE and times the capture
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= 18'd0;
    end else if (upd_go) begin
      cycles <= 18'd1;
    end else if (update_running & ~(&cycles)) begin
      cycles <= cycles + 18'd1;
    end
  end

  // Quiet wait, restarted by every configuration beat
  always_ff @(posedge clk) begin
    if (rst | upd_go | cfg_beat) begin
      quiet <= 10'd0;
    end else if (phase == PHASE_QUIET) begin
      quiet <= quiet + 10'd1;
    end
  end

  // Executor statuses
  logic        exec_raise;
  logic [31:0] exec_head;
  logic [31:0] exec_data;

  always_comb begin
    exec_raise = 1'b0;
    exec_head = {CODE_COEF_DATA, job_probe, 6'd0, job_addr};
    exec_data = {4'd0, coef_rdata};
    case (exec_state)
      EXEC_TAKE: begin
        if (reject) begin
          exec_raise = 1'b1;
          exec_head = {CODE_CMD_ERROR, cmd_probe, reject_reason, cmd_addr};
          exec_data = {cmd_op, cmd_probe, 6'd0, cmd_addr};
        end else if (op_read & read_set[1]) begin
          exec_raise = 1'b1;
          exec_head = {CODE_COEF_DATA, cmd_probe, 6'd0, cmd_addr};
          exec_data = {4'd0, active_word};
        end
      end
      EXEC_READ: begin
        exec_raise = (exec_step == 4'd2);
      end
      EXEC_APPLY: begin
        exec_raise = 1'b1;
        if (job_swap) begin
          exec_head = {CODE_UPDATE_DONE, job_probe, 6'd0, 16'd0};
          exec_data = {14'd0, cycles};
        end else begin
          exec_head = {CODE_SET_DONE, job_probe, 6'd0, 8'd0, job_op};
          exec_data = 32'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // Status output. A command's reply goes first, and an update status
  // raised in the same cycle waits one cycle in the hold register.
  logic [7:0]  seq_code;
  logic        hold_valid;
  logic        hold_align;
  logic [3:0]  hold_reason;
  logic [31:0] hold_data;
  logic [7:0]  hold_code;

  assign seq_code = align_result ? CODE_ALIGN_RESULT : CODE_UPDATE_FAIL;
  assign hold_code = hold_align ? CODE_ALIGN_RESULT : CODE_UPDATE_FAIL;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_stat_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      upd_stat_valid <= exec_raise | hold_valid | seq_raise;
      if (seq_raise & (exec_raise | hold_valid)) begin
        hold_valid <= 1'b1;
      end else if (~exec_raise) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec_raise) begin
      upd_stat_head <= exec_head;
      upd_stat_data <= exec_data;
    end else if (hold_valid) begin
      upd_stat_head <= {hold_code, upd_probe, 2'd0, hold_reason, 16'd0};
      upd_stat_data <= hold_data;
    end else if (seq_raise) begin
      upd_stat_head <= {seq_code, upd_probe, 2'd0, seq_reason, 16'd0};
      upd_stat_data <= seq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_raise) begin
      hold_align <= align_result;
      hold_reason <= seq_reason;
      hold_data <= seq_data;
    end
  end

  // STATE fields, without the dropped bit that stream_rx adds
  assign upd_state = {16'd0, result, 2'd0, 1'b0, fb_live, 2'd0, upd_probe, 1'b0, phase};

endmodule
