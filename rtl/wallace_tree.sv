// Wallace reduction of partial-product rows to one sum row and one carry row.
module wallace_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // Every level turns each group of three rows into two with a row of full adders
  // ("Chap. 8 Datapath Units: Multiplier Design", Wallace tree). Rows are kept at
  // full width and the carry out of the top bit is dropped, so the pair adds up to
  // the row total modulo 2^WIDTH.

  // LEVEL SIZES
  function automatic int rows_at_level(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int i = 0; i < 64; i++) begin
      if (count > 2) begin
        count = count - count / 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  // REDUCTION LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at_level(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = COUNT - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = level_rows[level][3*group];
      assign second   = level_rows[level][3*group+1];
      assign third    = level_rows[level][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign level_rows[level+1][2*group]   = first ^ second ^ third;
      assign level_rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum_row   = level_rows[LEVELS][0];
  assign carry_row = level_rows[LEVELS][1];

endmodule
