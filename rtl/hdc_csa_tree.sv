// ============================================================================
// hdc_csa_tree.sv : Carry-save adder tree, rows to sum and carry
// ============================================================================

module hdc_csa_tree #(
  parameter int ROWS = 11,
  parameter int W    = 20
) (
  input  logic [ROWS*W-1:0]  rows,
  output logic [W-1:0]       sum,
  output logic [W-1:0]       carry
);

  // Every level turns each group of three rows into two and passes the
  // remainder on, until two rows are left.
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [W-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r*W +: W];
      end
    end else begin : g_reduce
      localparam int ABOVE  = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;

        assign x            = g_level[level-1].row[3*g];
        assign y            = g_level[level-1].row[3*g+1];
        assign z            = g_level[level-1].row[3*g+2];
        assign row[2*g]     = x ^ y ^ z;
        assign row[2*g+1]   = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[level-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
