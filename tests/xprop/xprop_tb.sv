// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  logic        clk = 1'b0;
  logic        fb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic [31:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic [15:0] scan_out;
  int          errors = 0;
  int          checked = 0;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;
  always #4.069 fb_clk = ~fb_clk;

  // Check the control outputs once the reset has acted
  task automatic check_controls(input string phase);
    checked++;
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
      errors++;
      $display("xprop: %s: tready %b tvalid %b at %0t", phase, s_axis_tready, m_axis_tvalid, $time);
    end
    if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))) begin
      errors++;
      $display("xprop: %s: tuser %b tlast %b at %0t", phase, m_axis_tuser, m_axis_tlast, $time);
    end
    // Skip scan_out on a layout netlist: there the chains end on it, so in
    // functional mode it shows the last flop of each chain, which may be a
    // data register without reset.
    if (!$test$plusargs("stitched_scan") && $isunknown(scan_out)) begin
      errors++;
      $display("xprop: %s: scan_out %h at %0t", phase, scan_out, $time);
    end
  endtask

  initial begin
    // Hold both resets with unknown data on every bus
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'b0;
    fb_data = 'x;
    fb_valid = 1'b0;
    $display("xprop: resets held for 48 core cycles");
    repeat (48) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    fb_rst_n = 1'b1;

    // Watch the idle block, then offer samples whose data is unknown
    $display("xprop: checking idle outputs after the reset");
    repeat (8) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      check_controls("idle");
    end
    $display("xprop: offering samples with known control and unknown data");
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 3'b001;
    s_axis_tlast = 1'b0;
    repeat (100) begin
      @(negedge clk);
      check_controls("traffic");
    end
    s_axis_tvalid = 1'b0;
    repeat (40) begin
      @(negedge clk);
      check_controls("drain");
    end

    $display("xprop: %0d checks, %0d errors", checked, errors);
    if (errors != 0) begin
      $error("xprop: a control output is unknown after reset");
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
