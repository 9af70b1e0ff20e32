// Pivot reciprocal

module ldl_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [30:0] pivot,
  output logic        busy,
  output logic        done,
  output logic [4:0]  exponent,
  output logic [30:0] mantissa
);

  logic [4:0]  top_bit;
  logic [31:0] remainder;
  logic [30:0] divisor;
  logic [4:0]  count;
  logic        fits;
  logic [31:0] reduced;

  // Find the leading one of the pivot
  always_comb begin
    top_bit = '0;
    for (int position = 0; position < 31; position++) begin
      if (pivot[position]) begin
        top_bit = 5'(position);
      end
    end
  end

  // Restoring division of 2^(p+30) by the pivot, one bit a cycle
  assign fits = remainder >= {1'b0, divisor};
  assign reduced = fits ? remainder - {1'b0, divisor} : remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & (count == 5'd0);
      if (start) begin
        busy <= 1'b1;
      end else if (count == 5'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exponent <= top_bit;
      divisor <= pivot;
      remainder <= 32'd1 << top_bit;
      count <= 5'd30;
      mantissa <= '0;
    end else if (busy) begin
      remainder <= reduced << 1;
      mantissa <= {mantissa[29:0], fits};
      count <= count - 5'd1;
    end
  end

endmodule
