// Carry-save reduction of several rows to fewer rows with layers of full adders.
module carry_save_tree #(
  parameter int ROWS     = 19,
  parameter int WIDTH    = 34,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // Each layer turns every group of three rows into a sum row and a carry row, as in a Wallace
  // tree ("Chap. 8 Datapath Units: Multiplier Design"). Constant zero bits fall away in synthesis.
  function automatic int rows_after(int layers);
    int count;
    count = ROWS;
    for (int l = 0; l < layers; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layers_needed();
    int layers;
    layers = 0;
    while (rows_after(layers) > OUT_ROWS) begin
      layers = layers + 1;
    end
    return layers;
  endfunction

  localparam int LAYERS = layers_needed();

  logic [LAYERS:0][ROWS-1:0][WIDTH-1:0] layer;

  assign layer[0] = rows;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = layer[l][3*g];
      assign b = layer[l][3*g+1];
      assign c = layer[l][3*g+2];
      assign layer[l+1][2*g] = a ^ b ^ c;
      assign layer[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      if (r < COUNT) begin : g_row
        assign layer[l+1][r-GROUPS] = layer[l][r];
      end else begin : g_unused
        assign layer[l+1][r-GROUPS] = '0;
      end
    end

    for (genvar r = ROWS - GROUPS; r < ROWS; r++) begin : g_top
      assign layer[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    if (r < rows_after(LAYERS)) begin : g_row
      assign reduced[r] = layer[LAYERS][r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
