// One beat-frequency line: amplitude times cosine and sine of its phase, rounded to 16 bits.
module spectral_line (
  input  logic        clk,
  input  logic [14:0] amplitude,
  input  logic [16:0] cos_digits,      // pre-encoded table entries
  input  logic        cos_negative,
  input  logic [16:0] sin_digits,
  input  logic        sin_negative,
  output logic [31:0] sample           // {I, Q}, two cycles after the inputs
);

  // PARTIAL PRODUCTS
  logic [8:0][30:0]  rows_cos;
  logic [8:0][30:0]  rows_sin;
  logic [9:0][30:0]  rows_i;
  logic [9:0][30:0]  rows_q;
  logic [1:0][30:0]  reduced_i;
  logic [1:0][30:0]  reduced_q;

  partial_products #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (31)
  ) u_cos (
    .multiplicand ({1'b0, amplitude}),
    .digits       (cos_digits),
    .negate       (cos_negative),
    .rows         (rows_cos)
  );

  partial_products #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (31)
  ) u_sin (
    .multiplicand ({1'b0, amplitude}),
    .digits       (sin_digits),
    .negate       (sin_negative),
    .rows         (rows_sin)
  );

  assign rows_i = {31'h0000_4000, rows_cos};
  assign rows_q = {31'h0000_4000, rows_sin};

  // REDUCTION
  carry_save_tree #(
    .ROWS     (10),
    .WIDTH    (31),
    .OUT_ROWS (2)
  ) u_tree_i (
    .rows    (rows_i),
    .reduced (reduced_i)
  );

  carry_save_tree #(
    .ROWS     (10),
    .WIDTH    (31),
    .OUT_ROWS (2)
  ) u_tree_q (
    .rows    (rows_q),
    .reduced (reduced_q)
  );

  logic [1:0][30:0] partial_i;
  logic [1:0][30:0] partial_q;

  always_ff @(posedge clk) begin
    partial_i <= reduced_i;
    partial_q <= reduced_q;
  end

  // FINAL ADDITION
  // The product with its rounding term lies in [-2^30, 2^30), so bits 30:15 are the rounded result.
  logic [30:0] product_i;
  logic [30:0] product_q;

  assign product_i = partial_i[0] + partial_i[1];
  assign product_q = partial_q[0] + partial_q[1];

  always_ff @(posedge clk) begin
    sample <= {product_i[30:15], product_q[30:15]};
  end

endmodule
