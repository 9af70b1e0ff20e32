// Solver unit testbench

`timescale 1ns / 1ps

module tb_ldl_solver;

  localparam int CASE_WORDS = 102;
  localparam int INPUT_WORDS = 88;
  localparam int CYCLE_LIMIT = 3000;
  localparam int TIMEOUT = 6000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Solver
  logic        sol_start = 1'b0;
  logic [15:0] loading = '0;
  logic [31:0] energy_floor = '0;
  logic [15:0] tap0_min = '0;
  logic [15:0] tap0_max = '0;
  logic        sol_done;
  logic [3:0]  sol_error;
  logic [31:0] sol_detail;
  logic        ssum_ce;
  logic        ssum_we;
  logic [6:0]  ssum_addr;
  logic [63:0] ssum_wdata;
  logic [63:0] sums_rdata;
  logic        sol_coef_valid;
  logic [2:0]  sol_coef_index;
  logic [27:0] sol_coef_data;

  ldl_solver dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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

  // Sums memory, loaded by the bench as the correlator would
  logic        bench_owns = 1'b1;
  logic        bench_ce = 1'b0;
  logic        bench_we = 1'b0;
  logic [6:0]  bench_addr = '0;
  logic [63:0] bench_wdata = '0;

  sram_128x64 sums (
    .clk   (clk),
    .ce    (bench_owns ? bench_ce : ssum_ce),
    .we    (bench_owns ? bench_we : ssum_we),
    .addr  (bench_owns ? bench_addr : ssum_addr),
    .wdata (bench_owns ? bench_wdata : ssum_wdata),
    .rdata (sums_rdata)
  );

  // Drive and sample on the falling edge. The solver runs on a gated clock,
  // and a bench process that wakes on the rising edge can race it.
  int          coef_count;
  int          coef_order_errors;
  logic [27:0] coef_seen [0:7];

  always @(negedge clk) begin
    if (sol_coef_valid) begin
      if (sol_coef_index != coef_count[2:0]) begin
        coef_order_errors++;
      end
      coef_seen[sol_coef_index] = sol_coef_data;
      coef_count++;
    end
  end

  // The solver never touches the port before its start or after its finish
  always @(negedge clk) begin
    if (bench_owns & ssum_ce & ~rst) begin
      $error("solver accessed the sums memory while the bench owned it");
    end
  end

  logic [63:0] case_words [0:CASE_WORDS - 1];
  logic [63:0] index_words [0:0];
  string       case_dir;
  int          case_count;
  int          passed;
  int          failed;
  int          cycles;
  int          worst_cycles;
  bit          ok;

  task automatic load_sums();
    bench_owns <= 1'b1;
    for (int addr = 0; addr < 128; addr++) begin
      @(negedge clk);
      bench_ce <= 1'b1;
      bench_we <= 1'b1;
      bench_addr <= 7'(addr);
      bench_wdata <= (addr < INPUT_WORDS) ? case_words[addr] : {$urandom, $urandom};
    end
    @(negedge clk);
    bench_ce <= 1'b0;
    bench_we <= 1'b0;
    @(negedge clk);
    bench_owns <= 1'b0;
  endtask

  // Mode 1 pulses sol_start again during the solve, mode 2 resets it
  task automatic run_case(input int number, input int mode);
    string       path;
    string       note;
    logic [3:0]  want_error;
    logic [31:0] want_detail;

    path = $sformatf("%s/case_%03d.hex", case_dir, number);
    $readmemh(path, case_words);
    load_sums();
    want_error = case_words[INPUT_WORDS + 4][3:0];
    want_detail = case_words[INPUT_WORDS + 5][31:0];

    // Start one solve
    @(negedge clk);
    loading <= case_words[INPUT_WORDS][15:0];
    energy_floor <= case_words[INPUT_WORDS + 1][31:0];
    tap0_min <= case_words[INPUT_WORDS + 2][15:0];
    tap0_max <= case_words[INPUT_WORDS + 3][15:0];
    sol_start <= 1'b1;
    coef_count = 0;
    coef_order_errors = 0;
    @(negedge clk);
    sol_start <= 1'b0;
    loading <= ~loading;
    cycles = 1;
    while (!sol_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
      sol_start <= (mode == 1) && (cycles == 500);
      rst <= (mode == 2) && (cycles >= 900) && (cycles < 904);
      if ((mode == 2) && (cycles == 930)) begin
        break;
      end
    end

    // A reset solve must end silently
    if (mode == 2) begin
      ok = !sol_done && (coef_count == 0);
      if (ok) begin
        passed++;
        $display("case %03d pass  reset in the solve at cycle 900", number);
      end else begin
        failed++;
        $display("case %03d FAIL  reset in the solve at cycle 900: done %0d, coefficients %0d", number, sol_done, coef_count);
      end
      bench_owns <= 1'b1;
      return;
    end

    // Compare with the model
    ok = sol_done && (sol_error == want_error) && (sol_detail == want_detail) && (cycles <= CYCLE_LIMIT);
    if (want_error == 4'd0) begin
      ok &= (coef_count == 8) && (coef_order_errors == 0);
      for (int index = 0; index < 8; index++) begin
        ok &= coef_seen[index] === case_words[INPUT_WORDS + 6 + index][27:0];
      end
    end else begin
      ok &= coef_count == 0;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (ok) begin
      passed++;
      note = (mode == 1) ? "  second start ignored" : "";
      $display("case %03d pass  error %0d  detail %0d  cycles %0d%s", number, sol_error, sol_detail, cycles, note);
    end else begin
      failed++;
      $display("case %03d FAIL  error %0d (want %0d)  detail %0d (want %0d)  coefficients %0d  cycles %0d",
               number, sol_error, want_error, sol_detail, want_detail, coef_count, cycles);
      for (int index = 0; index < 8; index++) begin
        $display("  coef %0d  got %07h  want %07h", index, coef_seen[index], case_words[INPUT_WORDS + 6 + index][27:0]);
      end
    end
    bench_owns <= 1'b1;
  endtask

  initial begin
    string wave;
    if ($value$plusargs("wave=%s", wave)) begin
      $dumpfile(wave);
      $dumpvars(0, tb_ldl_solver);
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $fatal(1, "no +cases=DIR given");
    end
    $readmemh({case_dir, "/index.hex"}, index_words);
    case_count = int'(index_words[0]);
    if (case_count <= 0) begin
      $fatal(1, "no cases in %s", case_dir);
    end
    passed = 0;
    failed = 0;
    worst_cycles = 0;
    repeat (8) @(negedge clk);
    rst <= 1'b0;
    for (int number = 0; number < case_count; number++) begin
      run_case(number, 0);
    end
    run_case(0, 1);
    run_case(0, 2);
    run_case(0, 0);
    $display("longest solve: %0d cycles", worst_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver mismatches");
    end
    $finish;
  end

endmodule
