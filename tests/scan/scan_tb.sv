// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFT = 1024;
  localparam real HALF_PERIOD = 5.0;

  logic        clk = 1'b0;
  logic        fb_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [2:0]  m_axis_tuser;
  logic [31:0] m_axis_tdata;
  logic        s_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;

  int          length [CHAINS];
  bit          on_feedback [CHAINS];
  bit          sent [CHAINS][MAX_SHIFT];
  int          errors [CHAINS];
  int          first_known [CHAINS];
  int          edges [CHAINS];
  bit          four_state;

  feldspar_dpd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tuser  (3'b000),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .fb_clk        (fb_clk),
    .fb_rst_n      (1'b1),
    .fb_data       (32'h0),
    .fb_valid      (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Read the chain lengths and clocks
  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int count;
    string clock_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(file, "%d %d %s\n", chain, flops, clock_name);
      if (count != 3 || chain != c || flops < 1 || flops + 192 > MAX_SHIFT) begin
        $fatal(1, "scan: line %0d of %s is not a chain of this design", c + 1, path);
      end
      if (clock_name != "clk" && clock_name != "fb_clk") begin
        $fatal(1, "scan: chain %0d has clock %s", c, clock_name);
      end
      length[c] = flops;
      on_feedback[c] = (clock_name == "fb_clk");
    end
    $fclose(file);
  endtask

  // Draw a pattern of its own for each chain
  task automatic draw_patterns();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      for (int k = 0; k < MAX_SHIFT; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[c][k] = state[0];
      end
    end
  endtask

  // Shift for count cycles with the chosen clocks running
  task automatic shift(input bit run_core, input bit run_feedback, input int count);
    bit runs;
    for (int k = 0; k <= count; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        runs = on_feedback[c] ? run_feedback : run_core;
        scan_in[c] = runs ? sent[c][edges[c]] : ~scan_in[c];
      end
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        check_output(c);
      end
      #(HALF_PERIOD / 2);
      if (k == count) begin
        break;
      end
      clk = run_core;
      fb_clk = run_feedback;
      for (int c = 0; c < CHAINS; c++) begin
        if (on_feedback[c] ? run_feedback : run_core) begin
          edges[c]++;
        end
      end
      #HALF_PERIOD;
      clk = 1'b0;
      fb_clk = 1'b0;
    end
  endtask

  // Compare one scan output with the bit shifted in as many edges ago as the chain is long
  task automatic check_output(input int c);
    logic expected;
    if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
      first_known[c] = edges[c];
    end
    if (edges[c] < length[c]) begin
      if (four_state && !$isunknown(scan_out[c])) begin
        note_error(c, $sformatf("known after %0d edges, before the pattern can arrive", edges[c]));
      end
      return;
    end
    expected = sent[c][edges[c] - length[c]];
    if (scan_out[c] !== expected) begin
      note_error(c, $sformatf("%b after %0d edges, %b was shifted in %0d edges before", scan_out[c], edges[c],
                              expected, length[c]));
    end
  endtask

  task automatic note_error(input int c, input string text);
    errors[c]++;
    if (errors[c] <= 3) begin
      $display("scan: chain %0d: %s", c, text);
    end
  endtask

  initial begin
    string path;
    int longest;
    int shift_count;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: give the chain list as +chains=FILE");
    end
    read_chains(path);
    draw_patterns();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      edges[c] = 0;
      first_known[c] = -1;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    shift_count = longest + 64;

    // Settle the inputs with both clocks low
    #(HALF_PERIOD);
    four_state = $isunknown(scan_out);
    $display("scan: %0d chains, longest %0d flops, %s", CHAINS, longest,
             four_state ? "flops start unknown" : "flops start at random values");

    // Shift on both clocks, then on each alone to hold the other domain's chains
    $display("scan: shifting %0d cycles on clk and fb_clk", shift_count);
    shift(1'b1, 1'b1, shift_count);
    $display("scan: shifting 64 cycles on clk with fb_clk stopped");
    shift(1'b1, 1'b0, 64);
    $display("scan: shifting 64 cycles on fb_clk with clk stopped");
    shift(1'b0, 1'b1, 64);

    // Report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (four_state && first_known[c] != length[c]) begin
        note_error(c, $sformatf("first known output after %0d edges", first_known[c]));
      end
      $display("scan: chain %2d, %3d flops on %s, %s", c, length[c], on_feedback[c] ? "fb_clk" : "clk",
               errors[c] == 0 ? "pass" : $sformatf("FAIL, %0d errors", errors[c]));
      if (errors[c] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
