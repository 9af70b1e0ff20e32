// Feedback FIFO

module fb_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [32:0] rd_data
);

  // Write pointer, binary and Gray
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_sync;
  logic       wr_push;

  assign wr_full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_push = wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage, one gated word per entry
  logic [263:0] entries;

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [32:0] word;

    assign entry_enable = (wr_push & (wr_bin[2:0] == 3'(k))) | wr_rst;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[33*k +: 33] = word;
  end

  // Pass the pointers across
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_gray;

  sync_bits #(.WIDTH(4)) u_wr_sync (
    .clk  (rd_clk),
    .din  (wr_gray),
    .dout (wr_gray_sync)
  );

  sync_bits #(.WIDTH(4)) u_rd_sync (
    .clk  (wr_clk),
    .din  (rd_gray),
    .dout (rd_gray_sync)
  );

  // Pop one entry in every cycle in which the FIFO holds one. An entry is
  // read only once the synchronized write pointer has passed it, so the
  // storage has been stable for at least two read clock edges.
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic       rd_pop;

  assign rd_pop = (rd_gray != wr_gray_sync);
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_pop;
      if (rd_pop) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // Registered read output
  logic read_enable;
  logic read_clk;

  assign read_enable = rd_pop | rd_rst;

  clock_gate u_gate_read (
    .clk         (rd_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= entries[33*rd_bin[2:0] +: 33];
  end

endmodule
