// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic rst_meta;
  logic rst_sync;
  logic rst_late;

  // Both edges of the reset pass the two-flop synchronizer, so the
  // domain enters and leaves reset on a clock edge of its own.
  always_ff @(posedge clk) begin
    rst_meta <= ~rst_n_in;
    rst_sync <= rst_meta;
    rst_late <= rst_sync;
  end

  // Let the tester drive the reset directly
  assign rst_early = test_mode ? ~rst_n_in : rst_sync;
  assign rst = test_mode ? ~rst_n_in : rst_late;

endmodule
