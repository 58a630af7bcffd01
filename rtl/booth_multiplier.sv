// Unsigned radix-4 Booth multiplier that leaves its product in carry-save form.
module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int PRODUCT_WIDTH      = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]      sum_row,
  output logic [PRODUCT_WIDTH-1:0]      carry_row
);

  // One extra digit covers the zero above an unsigned multiplier, so the top
  // digit is 0, +1 or +2. sum_row + carry_row equals the product modulo
  // 2^PRODUCT_WIDTH.
  localparam int DIGITS = MULTIPLIER_WIDTH / 2 + 1;

  logic [2*DIGITS:0]                    padded;
  logic [DIGITS-1:0]                    negative;
  logic [DIGITS-1:0]                    one;
  logic [DIGITS-1:0]                    two;
  logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows;

  assign padded = {{(2 * DIGITS - MULTIPLIER_WIDTH){1'b0}}, multiplier, 1'b0};

  // MODIFIED BOOTH RECODING
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic high;
      logic middle;
      logic low;

      high   = padded[2*j+2];
      middle = padded[2*j+1];
      low    = padded[2*j];
      negative[j] = high;
      one[j]      = middle ^ low;
      two[j]      = (high & ~middle & ~low) | (~high & middle & low);
    end
  end

  // PARTIAL PRODUCTS AND TREE
  radix4_partial_products #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .DIGITS             (DIGITS),
    .PRODUCT_WIDTH      (PRODUCT_WIDTH)
  ) u_partial_products (
    .multiplicand (multiplicand),
    .negative     (negative[DIGITS-2:0]),
    .one          (one),
    .two          (two),
    .rows         (rows)
  );

  wallace_tree #(
    .ROWS  (DIGITS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
