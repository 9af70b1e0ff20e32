// Two-flop synchronizer

module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] sync_meta;

  always_ff @(posedge clk) begin
    sync_meta <= din;
    dout <= sync_meta;
  end

endmodule
