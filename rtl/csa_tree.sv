// Carry-save adder tree

module csa_tree #(
  parameter int ROWS = 8,
  parameter int W    = 34
) (
  input  logic [ROWS*W-1:0] rows,
  output logic [W-1:0]      sum,
  output logic [W-1:0]      carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [COUNT*W-1:0] level_rows;

    if (l == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      // Compress three rows into two, the carries moving up one bit
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [W-1:0] in_a;
        logic [W-1:0] in_b;
        logic [W-1:0] in_c;
        logic [W-1:0] majority;

        assign in_a = g_level[l-1].level_rows[3*g*W +: W];
        assign in_b = g_level[l-1].level_rows[(3*g+1)*W +: W];
        assign in_c = g_level[l-1].level_rows[(3*g+2)*W +: W];
        assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
        assign level_rows[2*g*W +: W] = in_a ^ in_b ^ in_c;
        assign level_rows[(2*g+1)*W +: W] = majority << 1;
      end

      if (ABOVE > 3 * GROUPS) begin : g_pass
        assign level_rows[COUNT*W-1:2*GROUPS*W] = g_level[l-1].level_rows[ABOVE*W-1:3*GROUPS*W];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[W-1:0];
  assign carry = g_level[LEVELS].level_rows[2*W-1:W];

endmodule
