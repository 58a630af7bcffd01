// Radix-2 decimation-in-frequency butterfly with twiddle multiply, rounding and saturation.
module butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_scaled,
  input  logic [7:0]  in_twiddle,
  input  logic [31:0] in_a,          // {I, Q}
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic        busy
);

  // SUM AND DIFFERENCE
  logic               stage1_valid;
  logic               stage1_scaled;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic [16:0]        cos_digits;
  logic               cos_negative;
  logic [16:0]        sin_digits;
  logic               sin_negative;
  logic [16:0]        lookup_cos_digits;
  logic               lookup_cos_negative;
  logic [16:0]        lookup_sin_digits;
  logic               lookup_sin_negative;

  cos_table u_twiddle_table (
    .phase        ({1'b0, in_twiddle}),
    .cos_digits   (lookup_cos_digits),
    .cos_negative (lookup_cos_negative),
    .sin_digits   (lookup_sin_digits),
    .sin_negative (lookup_sin_negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_scaled <= in_scaled;
    sum_i <= 17'(signed'(in_a[31:16])) + 17'(signed'(in_b[31:16]));
    sum_q <= 17'(signed'(in_a[15:0])) + 17'(signed'(in_b[15:0]));
    diff_i <= 17'(signed'(in_a[31:16])) - 17'(signed'(in_b[31:16]));
    diff_q <= 17'(signed'(in_a[15:0])) - 17'(signed'(in_b[15:0]));
    cos_digits <= lookup_cos_digits;
    cos_negative <= lookup_cos_negative;
    sin_digits <= lookup_sin_digits;
    sin_negative <= lookup_sin_negative;
  end

  // PARTIAL PRODUCTS
  // real = diff_i * cos - diff_q * sin, imaginary = diff_i * sin + diff_q * cos
  logic [8:0][33:0]  rows_i_cos;
  logic [8:0][33:0]  rows_q_sin;
  logic [8:0][33:0]  rows_i_sin;
  logic [8:0][33:0]  rows_q_cos;
  logic [33:0]       rounding;
  logic [18:0][33:0] rows_real;
  logic [18:0][33:0] rows_imaginary;
  logic [2:0][33:0]  reduced_real;
  logic [2:0][33:0]  reduced_imaginary;

  partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (34)
  ) u_i_cos (
    .multiplicand (diff_i),
    .digits       (cos_digits),
    .negate       (cos_negative),
    .rows         (rows_i_cos)
  );

  partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (34)
  ) u_q_sin (
    .multiplicand (diff_q),
    .digits       (sin_digits),
    .negate       (!sin_negative),
    .rows         (rows_q_sin)
  );

  partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (34)
  ) u_i_sin (
    .multiplicand (diff_i),
    .digits       (sin_digits),
    .negate       (sin_negative),
    .rows         (rows_i_sin)
  );

  partial_products #(
    .MULTIPLICAND_WIDTH (17),
    .WIDTH              (34)
  ) u_q_cos (
    .multiplicand (diff_q),
    .digits       (cos_digits),
    .negate       (cos_negative),
    .rows         (rows_q_cos)
  );

  assign rounding = stage1_scaled ? 34'h0_0000_8000 : 34'h0_0000_4000;
  assign rows_real = {rounding, rows_q_sin, rows_i_cos};
  assign rows_imaginary = {rounding, rows_q_cos, rows_i_sin};

  // FIRST REDUCTION
  carry_save_tree #(
    .ROWS     (19),
    .WIDTH    (34),
    .OUT_ROWS (3)
  ) u_tree_real (
    .rows    (rows_real),
    .reduced (reduced_real)
  );

  carry_save_tree #(
    .ROWS     (19),
    .WIDTH    (34),
    .OUT_ROWS (3)
  ) u_tree_imaginary (
    .rows    (rows_imaginary),
    .reduced (reduced_imaginary)
  );

  // Inputs of an unscaled stage lie in [-8192, 8191], so the sum needs no saturation in either case.
  logic        stage2_valid;
  logic        stage2_scaled;
  logic [2:0][33:0] partial_real;
  logic [2:0][33:0] partial_imaginary;
  logic [31:0] stage2_a;
  logic [15:0] halved_i;
  logic [15:0] halved_q;

  assign halved_i = 16'((sum_i + 17'sd1) >>> 1);
  assign halved_q = 16'((sum_q + 17'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_scaled <= stage1_scaled;
    partial_real <= reduced_real;
    partial_imaginary <= reduced_imaginary;
    stage2_a <= stage1_scaled ? {halved_i, halved_q} : {sum_i[15:0], sum_q[15:0]};
  end

  // FINAL ADDITION
  logic [1:0][33:0] final_real;
  logic [1:0][33:0] final_imaginary;
  logic [33:0]      product_real;
  logic [33:0]      product_imaginary;

  carry_save_tree #(
    .ROWS     (3),
    .WIDTH    (34),
    .OUT_ROWS (2)
  ) u_final_real (
    .rows    (partial_real),
    .reduced (final_real)
  );

  carry_save_tree #(
    .ROWS     (3),
    .WIDTH    (34),
    .OUT_ROWS (2)
  ) u_final_imaginary (
    .rows    (partial_imaginary),
    .reduced (final_imaginary)
  );

  assign product_real = final_real[0] + final_real[1];
  assign product_imaginary = final_imaginary[0] + final_imaginary[1];

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic [33:0] product, input logic scaled);
    logic signed [18:0] shifted;
    shifted = scaled ? 19'(signed'(product[33:16])) : signed'(product[33:15]);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_a <= stage2_a;
    out_b <= {saturate(product_real, stage2_scaled), saturate(product_imaginary, stage2_scaled)};
  end

  assign busy = stage1_valid || stage2_valid;

endmodule
