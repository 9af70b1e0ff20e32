// Transmit output and status queue

module stream_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        conv_valid,
  input  logic [1:0]  conv_probe,
  input  logic        conv_last,
  input  logic [31:0] conv_data,

  input  logic        rx_stat_valid,
  input  logic [31:0] rx_stat_head,
  input  logic [31:0] rx_stat_data,
  input  logic        upd_stat_valid,
  input  logic [31:0] upd_stat_head,
  input  logic [31:0] upd_stat_data,
  output logic        stat_dropped,

  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid
);

  // Queue occupancy, four packets
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] count;
  logic       full;
  logic       empty;

  assign count = write_ptr - read_ptr;
  assign full = count[2];
  assign empty = (count == 3'd0);

  // Take the decoder's packet first, then the update controller's
  logic       rx_push;
  logic       upd_push;
  logic [1:0] rx_slot;
  logic [1:0] upd_slot;

  assign rx_push = rx_stat_valid & ~full;
  assign upd_push = upd_stat_valid & ~full & ~(rx_push & (count == 3'd3));
  assign rx_slot = write_ptr[1:0];
  assign upd_slot = write_ptr[1:0] + 2'(rx_push);

  // Packet storage
  logic [255:0] entries;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic from_rx;
    logic from_upd;
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry;

    assign from_rx = rx_push & (rx_slot == 2'(k));
    assign from_upd = upd_push & (upd_slot == 2'(k));
    assign entry_enable = from_rx | from_upd | rst;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (from_rx) begin
        entry <= {rx_stat_head, rx_stat_data};
      end else begin
        entry <= {upd_stat_head, upd_stat_data};
      end
    end

    assign entries[64*k +: 64] = entry;
  end

  // Send a status word in each cycle with no sample
  logic        send_status;
  logic        second_word;
  logic [63:0] packet;
  logic [31:0] status_word;

  assign send_status = ~conv_valid & ~empty;
  assign packet = entries[64*read_ptr[1:0] +: 64];
  assign status_word = second_word ? packet[31:0] : packet[63:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      second_word <= 1'b0;
      stat_dropped <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(rx_push) + 3'(upd_push);
      if (send_status) begin
        read_ptr <= read_ptr + 3'(second_word);
        second_word <= ~second_word;
      end
      if ((rx_stat_valid & ~rx_push) | (upd_stat_valid & ~upd_push)) begin
        stat_dropped <= 1'b1;
      end
    end
  end

  // Stage 13, output register
  logic output_enable;
  logic output_clk;

  assign output_enable = conv_valid | send_status | rst;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= conv_valid | send_status;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_axis_tdata <= 32'd0;
      m_axis_tuser <= 3'd0;
      m_axis_tlast <= 1'b0;
    end else if (conv_valid) begin
      m_axis_tdata <= conv_data;
      m_axis_tuser <= {1'b0, conv_probe};
      m_axis_tlast <= conv_last;
    end else begin
      m_axis_tdata <= status_word;
      m_axis_tuser <= {1'b1, packet[55:54]};
      m_axis_tlast <= second_word;
    end
  end

endmodule
