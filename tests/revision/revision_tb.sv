// ID read on a netlist

`timescale 1ns/1ps

module revision_tb;

  localparam logic [7:0]  OP_REG_READ = 8'h02;
  localparam logic [7:0]  ST_REG_DATA = 8'h80;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam int          CORE_RESET_CYCLES = 48;
  localparam int          FEEDBACK_RESET_CYCLES = 6;
  localparam int          READY_LIMIT = 64;
  localparam int          REPLY_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        fb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [15:0] scan_out;

  logic [31:0] expected;
  logic [31:0] head;
  logic [31:0] data;
  bit          have_head = 1'b0;
  bit          done = 1'b0;
  string       failure = "";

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
    .fb_data       (32'h0),
    .fb_valid      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;
  always #4.069 fb_clk = ~fb_clk;

  function automatic string hex(input logic [31:0] value);
    string digits;
    digits = $sformatf("%08h", value);
    return {"0x", digits.toupper()};
  endfunction

  // Keep the first failure and stop waiting
  task automatic stop(input string reason);
    if (failure == "") failure = reason;
    done = 1'b1;
  endtask

  // Offer one configuration beat until the block takes it. The inputs
  // change and tready is read at the falling edge, away from the rising
  // edge at which the netlist's registers load.
  task automatic send_beat(input logic [31:0] word, input logic last, input string name);
    int waited;
    @(negedge clk);
    s_axis_tdata = word;
    s_axis_tuser = 3'b100;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      if (s_axis_tready !== 1'b0) begin
        stop($sformatf("s_axis_tready is %b while the %s beat is offered", s_axis_tready, name));
        return;
      end
      waited++;
      if (waited > READY_LIMIT) begin
        stop($sformatf("the %s beat was not taken within %0d cycles", name, READY_LIMIT));
        return;
      end
      @(negedge clk);
    end
    @(posedge clk);
    $display("revision: %s beat %s taken at %0t", name, hex(word), $time);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 3'b000;
    s_axis_tdata = '0;
  endtask

  // Watch the output for status beats
  always @(negedge clk) begin
    if (rst_n && !done) begin
      if ($isunknown(m_axis_tvalid)) begin
        stop($sformatf("m_axis_tvalid is %b at %0t", m_axis_tvalid, $time));
      end else if (m_axis_tvalid && m_axis_tuser[2] !== 1'b0) begin
        if (!have_head) begin
          head = m_axis_tdata;
          have_head = 1'b1;
          $display("revision: status head %s at %0t", hex(head), $time);
          if (m_axis_tlast !== 1'b0) stop($sformatf("the status head has tlast %b", m_axis_tlast));
        end else begin
          data = m_axis_tdata;
          $display("revision: status data %s at %0t", hex(data), $time);
          if (m_axis_tlast !== 1'b1) stop($sformatf("the status data word has tlast %b", m_axis_tlast));
          done = 1'b1;
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Take the expected ID in hex, without 0x
    if (!$value$plusargs("expect_id=%h", expected) || $isunknown(expected)) begin
      stop("no +expect_id=HEX given, or not in plain hex");
    end

    // Hold each reset for its minimum length in whole cycles from its
    // first clock edge
    if (failure == "") begin
      fork
        begin
          @(posedge clk);
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #0.2;
          rst_n = 1'b1;
          $display("revision: rst_n released at %0t after %0d clk cycles", $time, CORE_RESET_CYCLES);
        end
        begin
          @(posedge fb_clk);
          repeat (FEEDBACK_RESET_CYCLES) @(posedge fb_clk);
          #0.2;
          fb_rst_n = 1'b1;
          $display("revision: fb_rst_n released at %0t after %0d fb_clk cycles", $time, FEEDBACK_RESET_CYCLES);
        end
      join
      repeat (8) @(posedge clk);
    end

    // Send REG_READ of the ID register
    if (failure == "") begin
      $display("revision: sending REG_READ of address 0x%04h", ADDR_ID);
      send_beat({OP_REG_READ, 2'b00, 6'b0, ADDR_ID}, 1'b0, "command");
    end
    if (!done) send_beat(32'h0, 1'b1, "argument");

    // Wait for the REG_DATA status
    fork
      begin
        wait (done);
      end
      begin
        repeat (REPLY_LIMIT) @(posedge clk);
        stop($sformatf("no REG_DATA status within %0d cycles of the argument beat", REPLY_LIMIT));
      end
    join_any
    disable fork;

    // Check the reply
    if (failure == "" && head !== {ST_REG_DATA, 2'b00, 6'b0, ADDR_ID}) begin
      failure = $sformatf("status head %s is not REG_DATA of address 0x%04h", hex(head), ADDR_ID);
    end
    if (failure == "") begin
      $display("revision: ID read %s, expected %s", hex(data), hex(expected));
      if (data !== expected) failure = $sformatf("ID read %s expected %s", hex(data), hex(expected));
    end
    if (failure == "") begin
      $display("revision: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("revision: FAIL: %s", failure);
      $display("0 passed, 1 failed");
      $error("revision: the ID read failed");
    end
    $finish;
  end

endmodule
