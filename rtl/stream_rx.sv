// Transmit input and configuration decoder

module stream_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        smp_valid,
  output logic [31:0] smp_data,
  output logic [1:0]  smp_probe,
  output logic        smp_last,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [7:0]  cmd_op,
  output logic [1:0]  cmd_probe,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_data,
  output logic        cfg_beat,

  output logic        rx_stat_valid,
  output logic [31:0] rx_stat_head,
  output logic [31:0] rx_stat_data,

  output logic [7:0]  fb_align,
  output logic [3:0]  fb_phase,
  output logic [15:0] loading,
  output logic [31:0] energy_floor,
  output logic [15:0] tap0_min,
  output logic [15:0] tap0_max,
  input  logic [31:0] upd_state,
  input  logic        stat_dropped
);

  localparam logic [31:0] BLOCK_ID = 32'hFD500001;

  localparam logic [7:0] OP_REG_WRITE   = 8'h01;
  localparam logic [7:0] OP_REG_READ    = 8'h02;
  localparam logic [7:0] OP_COEF_WRITE  = 8'h03;
  localparam logic [7:0] OP_ALIGN_CHECK = 8'h08;

  localparam logic [7:0] STAT_REG_DATA  = 8'h80;
  localparam logic [7:0] STAT_CMD_ERROR = 8'hC0;

  localparam logic [5:0] REASON_MALFORMED   = 6'd1;
  localparam logic [5:0] REASON_INTERRUPTED = 6'd2;
  localparam logic [5:0] REASON_UNKNOWN     = 6'd3;

  localparam logic [15:0] ADDR_FB_ALIGN     = 16'h0001;
  localparam logic [15:0] ADDR_FB_PHASE     = 16'h0002;
  localparam logic [15:0] ADDR_LOADING      = 16'h0003;
  localparam logic [15:0] ADDR_ENERGY_FLOOR = 16'h0004;
  localparam logic [15:0] ADDR_TAP0_MIN     = 16'h0005;
  localparam logic [15:0] ADDR_TAP0_MAX     = 16'h0006;
  localparam logic [15:0] ADDR_STATE        = 16'h0007;

  // Pace tready, one beat in two cycles at most. It toggles without looking
  // at tvalid, so the port input reaches only the input register.
  logic cmd_valid_next;
  logic ready_next;

  assign ready_next = ~s_axis_tready & ~cmd_valid_next & ~rst_early & ~rst;

  always_ff @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

  // Stage 0, input register
  logic        input_enable;
  logic        input_clk;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [2:0]  in_user;
  logic        in_last;

  assign input_enable = s_axis_tready | rst;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_valid <= s_axis_tvalid;
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  // Mark the cycle after each edge at which tready was high
  always_ff @(posedge clk) begin
    in_ready <= s_axis_tready;
  end

  // Split samples from configuration beats
  logic beat;
  logic config_beat;
  logic sample_beat;

  assign beat = in_valid & in_ready;
  assign config_beat = beat & in_user[2];
  assign sample_beat = beat & ~in_user[2];

  assign smp_valid = sample_beat;
  assign smp_data = in_data;
  assign smp_probe = in_user[1:0];
  assign smp_last = in_last;
  assign cfg_beat = config_beat;

  // Packet decoder
  typedef enum logic [1:0] {
    WAIT_COMMAND,
    WAIT_ARGUMENT,
    DISCARD
  } decode_state_t;

  decode_state_t state;
  decode_state_t state_next;

  logic [31:0] command;
  logic        take_command;
  logic        packet_done;
  logic        error_valid;
  logic [5:0]  error_reason;
  logic        error_on_beat;

  always_comb begin
    state_next = state;
    take_command = 1'b0;
    packet_done = 1'b0;
    error_valid = 1'b0;
    error_reason = REASON_MALFORMED;
    error_on_beat = 1'b0;
    case (state)
      WAIT_COMMAND: begin
        if (config_beat & in_last) begin
          error_valid = 1'b1;
          error_on_beat = 1'b1;
        end else if (config_beat) begin
          take_command = 1'b1;
          state_next = WAIT_ARGUMENT;
        end
      end
      WAIT_ARGUMENT: begin
        if (sample_beat) begin
          error_valid = 1'b1;
          error_reason = REASON_INTERRUPTED;
          state_next = WAIT_COMMAND;
        end else if (config_beat & in_last) begin
          packet_done = 1'b1;
          state_next = WAIT_COMMAND;
        end else if (config_beat) begin
          error_valid = 1'b1;
          state_next = DISCARD;
        end
      end
      default: begin
        if (config_beat & in_last) begin
          state_next = WAIT_COMMAND;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_COMMAND;
    end else begin
      state <= state_next;
    end
  end

  // Command word, kept until the packet is served
  logic command_enable;
  logic command_clk;

  assign command_enable = take_command | rst;

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= in_data;
  end

  assign cmd_op = command[31:24];
  assign cmd_probe = command[23:22];
  assign cmd_addr = command[15:0];

  // Decode the finished packet
  logic register_known;
  logic register_writable;
  logic reg_write;
  logic reg_read;
  logic hand_over;
  logic rejected;

  assign register_known = (cmd_addr <= ADDR_STATE);
  assign register_writable = (cmd_addr >= ADDR_FB_ALIGN) & (cmd_addr <= ADDR_TAP0_MAX);

  assign reg_write = packet_done & (cmd_op == OP_REG_WRITE) & register_writable;
  assign reg_read = packet_done & (cmd_op == OP_REG_READ) & register_known;
  assign hand_over = packet_done & (cmd_op >= OP_COEF_WRITE) & (cmd_op <= OP_ALIGN_CHECK);
  assign rejected = packet_done & ~reg_write & ~reg_read & ~hand_over;

  // Hand the other operations to the update controller
  assign cmd_valid_next = hand_over | (cmd_valid & ~cmd_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_valid_next;
    end
  end

  logic argument_enable;
  logic argument_clk;

  assign argument_enable = hand_over | rst;

  clock_gate u_gate_argument (
    .clk         (clk),
    .enable      (argument_enable),
    .test_enable (scan_en),
    .gated_clk   (argument_clk)
  );

  always_ff @(posedge argument_clk) begin
    cmd_data <= in_data;
  end

  // Configuration registers, each written from the argument beat
  logic [5:0] write_select;

  assign write_select[0] = reg_write & (cmd_addr == ADDR_FB_ALIGN);
  assign write_select[1] = reg_write & (cmd_addr == ADDR_FB_PHASE);
  assign write_select[2] = reg_write & (cmd_addr == ADDR_LOADING);
  assign write_select[3] = reg_write & (cmd_addr == ADDR_ENERGY_FLOOR);
  assign write_select[4] = reg_write & (cmd_addr == ADDR_TAP0_MIN);
  assign write_select[5] = reg_write & (cmd_addr == ADDR_TAP0_MAX);

  logic [5:0] write_clk;

  for (genvar r = 0; r < 6; r++) begin : g_write_gate
    clock_gate u_gate_register (
      .clk         (clk),
      .enable      (write_select[r] | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk[r])
    );
  end

  always_ff @(posedge write_clk[0]) begin
    if (rst) begin
      fb_align <= 8'd0;
    end else begin
      fb_align <= in_data[7:0];
    end
  end

  always_ff @(posedge write_clk[1]) begin
    if (rst) begin
      fb_phase <= 4'd4;
    end else begin
      fb_phase <= in_data[3:0];
    end
  end

  always_ff @(posedge write_clk[2]) begin
    if (rst) begin
      loading <= 16'h0001;
    end else begin
      loading <= in_data[15:0];
    end
  end

  always_ff @(posedge write_clk[3]) begin
    if (rst) begin
      energy_floor <= 32'h00000400;
    end else begin
      energy_floor <= in_data;
    end
  end

  always_ff @(posedge write_clk[4]) begin
    if (rst) begin
      tap0_min <= 16'h0400;
    end else begin
      tap0_min <= in_data[15:0];
    end
  end

  always_ff @(posedge write_clk[5]) begin
    if (rst) begin
      tap0_max <= 16'h4000;
    end else begin
      tap0_max <= in_data[15:0];
    end
  end

  // Read a register
  logic [31:0] read_value;

  always_comb begin
    case (cmd_addr[2:0])
      3'd0: read_value = BLOCK_ID;
      3'd1: read_value = {24'd0, fb_align};
      3'd2: read_value = {28'd0, fb_phase};
      3'd3: read_value = {16'd0, loading};
      3'd4: read_value = energy_floor;
      3'd5: read_value = {16'd0, tap0_min};
      3'd6: read_value = {16'd0, tap0_max};
      default: read_value = upd_state | {22'd0, stat_dropped, 9'd0};
    endcase
  end

  // Raise replies and errors. An error on a command beat reports the beat
  // itself, since it was never stored.
  logic        status_raise;
  logic [31:0] status_command;
  logic [31:0] status_head;
  logic [31:0] status_data;

  assign status_raise = error_valid | rejected | reg_read;
  assign status_command = error_on_beat ? in_data : command;

  always_comb begin
    if (reg_read) begin
      status_head = {STAT_REG_DATA, command[23:22], 6'd0, command[15:0]};
      status_data = read_value;
    end else if (rejected) begin
      status_head = {STAT_CMD_ERROR, command[23:22], REASON_UNKNOWN, command[15:0]};
      status_data = command;
    end else begin
      status_head = {STAT_CMD_ERROR, status_command[23:22], error_reason, status_command[15:0]};
      status_data = status_command;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_stat_valid <= 1'b0;
    end else begin
      rx_stat_valid <= status_raise;
    end
  end

  logic status_enable;
  logic status_clk;

  assign status_enable = status_raise | rst;

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    rx_stat_head <= status_head;
    rx_stat_data <= status_data;
  end

endmodule
