// Backscatter weight of one cell from its class reflectivity and incidence gain.
module weight_unit #(
  localparam int GAIN_CODE_BITS = 17     // eight NR4SD- digits and the final carry
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic                         in_valid,
  input  logic [8:0]                   in_bin,
  input  logic [5:0]                   in_bucket,
  input  logic [3:0]                   in_class,
  input  logic [255:0]                 reflectivity,
  input  logic [64*GAIN_CODE_BITS-1:0] gain_code,
  output logic                         out_valid,
  output logic [8:0]                   out_bin,
  output logic [20:0]                  out_weight,
  output logic                         busy
);

  localparam int DIGITS         = 9;
  localparam int LATENCY        = 2;

  // PIPE CLOCK
  // The clock also runs during reset, so gated registers reset in a simulation
  // that starts with the reset already low and sees no falling edge.
  logic pipe_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // VALID AND BIN PIPES
  logic [LATENCY-1:0] valid_pipe;
  logic [8:0]         bin_pipe [LATENCY];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    bin_pipe[0] <= in_bin;
    for (int stage = 1; stage < LATENCY; stage++) begin
      bin_pipe[stage] <= bin_pipe[stage-1];
    end
  end

  // STAGE 1: TABLE READ
  logic [15:0]               reflectivity_q;
  logic [GAIN_CODE_BITS-1:0] gain_code_q;

  always_ff @(posedge pipe_clk) begin
    reflectivity_q <= reflectivity[in_class*16 +: 16];
    gain_code_q    <= gain_code[in_bucket*GAIN_CODE_BITS +: GAIN_CODE_BITS];
  end

  // STAGE 2: PRE-ENCODED MULTIPLY AND SCALING
  // The gain arrives already recoded, so the digits drive the partial products
  // with no recoder in the path ("Implementation of Parallel MAC Unit in 8*8
  // Pre-Encoded NR4SD Multipliers", section II.B). Digit j is
  // code[2j] - 2 * code[2j+1], and code[16] is a ninth digit of 0 or +1.
  logic [DIGITS-2:0]           digit_negative;
  logic [DIGITS-1:0]           digit_one;
  logic [DIGITS-1:0]           digit_two;
  logic [DIGITS-1:0][31:0]     product_rows;
  logic [31:0]                 product_sum;
  logic [31:0]                 product_carry;
  logic [31:0]                 product;
  logic [20:0]                 weight_q;

  always_comb begin
    for (int j = 0; j < DIGITS - 1; j++) begin
      digit_negative[j] = gain_code_q[2*j+1];
      digit_one[j]      = gain_code_q[2*j];
      digit_two[j]      = gain_code_q[2*j+1] & ~gain_code_q[2*j];
    end
    digit_one[DIGITS-1] = gain_code_q[2*DIGITS-2];
    digit_two[DIGITS-1] = 1'b0;
  end

  radix4_partial_products #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (DIGITS),
    .PRODUCT_WIDTH      (32)
  ) u_partial_products (
    .multiplicand (reflectivity_q),
    .negative     (digit_negative),
    .one          (digit_one),
    .two          (digit_two),
    .rows         (product_rows)
  );

  wallace_tree #(
    .ROWS  (DIGITS),
    .WIDTH (32)
  ) u_tree (
    .rows      (product_rows),
    .sum_row   (product_sum),
    .carry_row (product_carry)
  );

  assign product = product_sum + product_carry;

  always_ff @(posedge pipe_clk) begin
    weight_q <= product[31:11];
  end

  // OUTPUTS
  assign out_valid  = valid_pipe[LATENCY-1];
  assign out_bin    = bin_pipe[LATENCY-1];
  assign out_weight = weight_q;
  assign busy       = |valid_pipe;

endmodule
