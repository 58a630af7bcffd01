// Slant range bin and incidence bucket of one terrain cell per cycle.
module geometry_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [5:0]  in_col,
  input  logic [4:0]  in_row,
  input  logic [11:0] in_elev,
  input  logic [3:0]  in_class,
  input  logic [15:0] altitude,
  input  logic [9:0]  nadir_x,
  input  logic [8:0]  nadir_y,
  input  logic [16:0] origin,
  input  logic [11:0] step,
  input  logic [7:0]  cell_size,
  output logic        out_valid,
  output logic [8:0]  out_bin,
  output logic [5:0]  out_bucket,
  output logic [3:0]  out_class,
  output logic        busy
);

  // Stages: offsets, scaling, squares, sum, eight of square root, range test,
  // three of division.
  localparam int ROOT_STAGES   = 8;
  localparam int DIVIDE_STAGES = 3;
  localparam int RANGE_STAGE   = 4 + ROOT_STAGES;
  localparam int LATENCY       = RANGE_STAGE + 1 + DIVIDE_STAGES;

  // PIPE CLOCK
  // Gating the whole pipe on advance keeps the stall out of every data path.
  // The clock also runs during reset, so gated registers reset in a simulation
  // that starts with the reset already low and sees no falling edge.
  logic pipe_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // RAMP FIELDS
  // The descriptor registers sit at the far end of the block, so the lane keeps
  // its own copy. The fields change only between ramps, and the copy follows one
  // cycle later, before the first cell of the next ramp can arrive (checked below).
  logic [15:0] altitude_q;
  logic [9:0]  nadir_x_q;
  logic [8:0]  nadir_y_q;
  logic [16:0] origin_q;
  logic [11:0] step_q;
  logic [7:0]  cell_size_q;

  always_ff @(posedge clk) begin
    altitude_q  <= altitude;
    nadir_x_q   <= nadir_x;
    nadir_y_q   <= nadir_y;
    origin_q    <= origin;
    step_q      <= step;
    cell_size_q <= cell_size;
  end

  // VALID AND CLASS PIPES
  logic [LATENCY-1:0] valid_pipe;
  logic [3:0]         class_pipe [LATENCY];
  logic               offsets_keep;
  logic               range_keep;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= in_valid & offsets_keep;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
      valid_pipe[RANGE_STAGE] <= valid_pipe[RANGE_STAGE-1] & range_keep;
    end
  end

  always_ff @(posedge pipe_clk) begin
    class_pipe[0] <= in_class;
    for (int stage = 1; stage < LATENCY; stage++) begin
      class_pipe[stage] <= class_pipe[stage-1];
    end
  end

  // STAGE 1: OFFSETS AND HEIGHT
  logic [10:0] east_offset;
  logic [9:0]  west_offset;
  logic [9:0]  north_offset;
  logic [8:0]  south_offset;
  logic [16:0] height;
  logic [9:0]  across_q;
  logic [8:0]  along_q;
  logic [15:0] height_q1;

  assign east_offset  = {1'b0, in_col, 4'b0000} - {1'b0, nadir_x_q};
  assign west_offset  = nadir_x_q - {in_col, 4'b0000};
  assign north_offset = {1'b0, in_row, 4'b0000} - {1'b0, nadir_y_q};
  assign south_offset = nadir_y_q - {in_row, 4'b0000};
  assign height       = {1'b0, altitude_q} - {2'b00, in_elev, 3'b000};

  // Terrain at or above the aircraft never reaches the dividers
  assign offsets_keep = ~height[16] & (height[15:0] != 16'd0);

  always_ff @(posedge pipe_clk) begin
    across_q  <= east_offset[10] ? west_offset : east_offset[9:0];
    along_q   <= north_offset[9] ? south_offset : north_offset[8:0];
    height_q1 <= height[15:0];
  end

  // STAGE 2: SCALING TO DISTANCE UNITS
  logic [17:0] across_sum;
  logic [17:0] across_carry;
  logic [16:0] along_sum;
  logic [16:0] along_carry;
  logic [17:0] across_scaled;
  logic [16:0] along_scaled;
  logic [13:0] across_distance_q;
  logic [12:0] along_distance_q;
  logic [15:0] height_q2;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (10),
    .MULTIPLIER_WIDTH   (8),
    .PRODUCT_WIDTH      (18)
  ) u_scale_across (
    .multiplicand (across_q),
    .multiplier   (cell_size_q),
    .sum_row      (across_sum),
    .carry_row    (across_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (9),
    .MULTIPLIER_WIDTH   (8),
    .PRODUCT_WIDTH      (17)
  ) u_scale_along (
    .multiplicand (along_q),
    .multiplier   (cell_size_q),
    .sum_row      (along_sum),
    .carry_row    (along_carry)
  );

  assign across_scaled = across_sum + across_carry;
  assign along_scaled  = along_sum + along_carry;

  always_ff @(posedge pipe_clk) begin
    across_distance_q <= across_scaled[17:4];
    along_distance_q  <= along_scaled[16:4];
    height_q2         <= height_q1;
  end

  // STAGE 3: SQUARES
  // A square is 0 or 1 modulo 4, so its bit 1 is never stored, and bit 0 of the
  // height square is bit 0 of the height itself.
  logic [31:0] height_square_sum;
  logic [31:0] height_square_carry;
  logic [27:0] across_square_sum;
  logic [27:0] across_square_carry;
  logic [25:0] along_square_sum;
  logic [25:0] along_square_carry;
  logic [31:0] height_square;
  logic [27:0] across_square;
  logic [25:0] along_square;
  logic [31:2] height_square_q;
  logic [26:0] across_square_q;
  logic [24:0] along_square_q;
  logic [15:0] height_q3;

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (32)
  ) u_square_height (
    .multiplicand (height_q2),
    .multiplier   (height_q2),
    .sum_row      (height_square_sum),
    .carry_row    (height_square_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (14),
    .MULTIPLIER_WIDTH   (14),
    .PRODUCT_WIDTH      (28)
  ) u_square_across (
    .multiplicand (across_distance_q),
    .multiplier   (across_distance_q),
    .sum_row      (across_square_sum),
    .carry_row    (across_square_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (13),
    .MULTIPLIER_WIDTH   (13),
    .PRODUCT_WIDTH      (26)
  ) u_square_along (
    .multiplicand (along_distance_q),
    .multiplier   (along_distance_q),
    .sum_row      (along_square_sum),
    .carry_row    (along_square_carry)
  );

  assign height_square = height_square_sum + height_square_carry;
  assign across_square = across_square_sum + across_square_carry;
  assign along_square  = along_square_sum + along_square_carry;

  always_ff @(posedge pipe_clk) begin
    height_square_q <= height_square[31:2];
    across_square_q <= {across_square[27:2], across_square[0]};
    along_square_q  <= {along_square[25:2], along_square[0]};
    height_q3       <= height_q2;
  end

  // STAGE 4: SUM OF SQUARES
  logic [32:0] height_square_full;
  logic [32:0] across_square_full;
  logic [32:0] along_square_full;
  logic [32:0] range_square_q;
  logic [15:0] height_q4;

  assign height_square_full = {1'b0, height_square_q, 1'b0, height_q3[0]};
  assign across_square_full = {5'b00000, across_square_q[26:1], 1'b0, across_square_q[0]};
  assign along_square_full  = {7'b0000000, along_square_q[24:1], 1'b0, along_square_q[0]};

  always_ff @(posedge pipe_clk) begin
    range_square_q <= height_square_full + across_square_full + along_square_full;
    height_q4      <= height_q3;
  end

  // STAGES 5 TO 12: SLANT RANGE
  logic [16:0] slant_range;
  logic [15:0] height_pipe [ROOT_STAGES];

  square_root #(
    .STAGES (ROOT_STAGES)
  ) u_square_root (
    .clk      (pipe_clk),
    .radicand (range_square_q),
    .root     (slant_range)
  );

  always_ff @(posedge pipe_clk) begin
    height_pipe[0] <= height_q4;
    for (int stage = 1; stage < ROOT_STAGES; stage++) begin
      height_pipe[stage] <= height_pipe[stage-1];
    end
  end

  // STAGE 13: RANGE TEST
  // Q <= 511 is the same test as N < 32 * step. A zero step fails it for every
  // cell, so such a ramp adds nothing to the histogram.
  logic [17:0] range_offset;
  logic [16:0] bin_limit;
  logic [16:0] range_offset_q;
  logic [16:0] slant_range_q;
  logic [15:0] height_q13;

  assign range_offset = {1'b0, slant_range} - {1'b0, origin_q};
  assign bin_limit    = {step_q, 5'b00000};
  assign range_keep   = ~range_offset[17] & (range_offset[16:0] < bin_limit);

  always_ff @(posedge pipe_clk) begin
    range_offset_q <= range_offset[16:0];
    slant_range_q  <= slant_range;
    height_q13     <= height_pipe[ROOT_STAGES-1];
  end

  // STAGES 14 TO 16: RANGE BIN AND INCIDENCE BUCKET
  // height <= slant range, so 64 * height / range is at most 64, and the
  // divider saturates that one case at 63.
  restoring_divider #(
    .NUMERATOR_WIDTH (17),
    .NUMERATOR_SHIFT (4),
    .DIVISOR_WIDTH   (12),
    .QUOTIENT_WIDTH  (9),
    .STAGES          (DIVIDE_STAGES),
    .STATIC_DIVISOR  (1'b1)
  ) u_range_divider (
    .clk       (pipe_clk),
    .numerator (range_offset_q),
    .divisor   (step_q),
    .quotient  (out_bin)
  );

  restoring_divider #(
    .NUMERATOR_WIDTH (16),
    .NUMERATOR_SHIFT (6),
    .DIVISOR_WIDTH   (17),
    .QUOTIENT_WIDTH  (6),
    .STAGES          (DIVIDE_STAGES),
    .STATIC_DIVISOR  (1'b0)
  ) u_incidence_divider (
    .clk       (pipe_clk),
    .numerator (height_q13),
    .divisor   (slant_range_q),
    .quotient  (out_bucket)
  );

  // OUTPUTS
  assign out_valid = valid_pipe[LATENCY-1];
  assign out_class = class_pipe[LATENCY-1];
  assign busy      = |valid_pipe;

  // CHECKS
  ramp_fields_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    (busy || (in_valid && advance)) |-> $stable({altitude, nadir_x, nadir_y, origin, step, cell_size})
  );

endmodule
