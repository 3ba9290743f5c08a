// Carry-save tree of full-adder rows that reduces any number of rows to two.
module dfe_csa_tree #(
  parameter int ROWS = 3,
  parameter int W = 40
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [W-1:0]           sum,
  output logic [W-1:0]           carry
);

  // Each level turns every group of three rows into two and passes the rest on.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < ROWS; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [W-1:0] stage [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[r];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-1:0] majority;

      assign a = stage[level][3*g];
      assign b = stage[level][3*g+1];
      assign c = stage[level][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stage[level+1][2*g] = a ^ b ^ c;
      assign stage[level+1][2*g+1] = {majority[W-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign stage[level+1][2*GROUPS+r-3*GROUPS] = stage[level][r];
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = stage[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];
  end

endmodule
