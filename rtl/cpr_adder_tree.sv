// Louvar-CPR carry-save adder tree
module cpr_adder_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // rows left after so many levels of 3:2 compressors
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT = rows_after(LEVELS);

  logic [WIDTH-1:0] level [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_after(l);
    localparam int GROUPS = IN / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level[l][3*g];
      assign y = level[l][3*g+1];
      assign z = level[l][3*g+2];
      assign level[l+1][2*g] = x ^ y ^ z;
      assign level[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign level[l+1][r-GROUPS] = level[l][r];
    end

    for (genvar r = IN - GROUPS; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < LEFT) begin : g_row
      assign reduced[r] = level[LEVELS][r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
