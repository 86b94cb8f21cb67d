module tbf_fft_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     in_rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++)
      if (rows_after(level) > OUT_ROWS)
        levels = level + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] rows;

  assign rows[0] = in_rows;

  // each 3:2 level turns every three rows into a sum row and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[level][3 * group];
      assign b = rows[level][3 * group + 1];
      assign c = rows[level][3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign rows[level + 1][2 * group] = a ^ b ^ c;
      assign rows[level + 1][2 * group + 1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign rows[level + 1][row - GROUPS] = rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_empty
      assign rows[level + 1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_row
      assign out_rows[row] = rows[LEVELS][row];
    end else begin : g_zero
      assign out_rows[row] = '0;
    end
  end

endmodule
