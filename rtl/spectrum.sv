// Turns the histogram into beat-frequency lines with speckle phase, two bins per cycle.
module spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  amp_shift,
  input  logic [15:0] seed,
  input  logic        seed_pending,
  output logic        seed_taken,
  output logic        hist_rd_valid,
  output logic [7:0]  hist_rd_row,
  input  logic [31:0] hist_sum_even,
  input  logic [31:0] hist_sum_odd,
  output logic        fb_wr_valid,
  output logic [7:0]  fb_wr_row,
  output logic [31:0] fb_wr_even,
  output logic [31:0] fb_wr_odd,
  output logic        done,
  output logic        scale
);

  // Cycles from a histogram read request to its sums.
  localparam int READ_CYCLES = 2;

  // CLOCK GATE
  logic running;
  logic gated_clk;

  // The clock runs during reset, so gated registers also reset in a simulation
  // that starts with the reset already low and sees no falling edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || running || done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // READ SEQUENCE
  logic [4:0] shift;
  logic       last_write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      hist_rd_valid <= 1'b0;
      hist_rd_row <= 8'd0;
      shift <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= last_write;
      if (start && !running) begin
        running <= 1'b1;
        hist_rd_valid <= 1'b1;
        hist_rd_row <= 8'd0;
        shift <= amp_shift;
      end else if (hist_rd_valid) begin
        hist_rd_row <= hist_rd_row + 8'd1;
        if (hist_rd_row == 8'd255) begin
          hist_rd_valid <= 1'b0;
        end
      end
      if (last_write) begin
        running <= 1'b0;
      end
    end
  end

  // SUM ALIGNMENT
  logic [READ_CYCLES-1:0] read_valid;
  logic [READ_CYCLES-1:0] read_last;
  logic                   sum_valid;
  logic                   sum_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_last <= '0;
    end else begin
      read_valid <= {read_valid[READ_CYCLES-2:0], hist_rd_valid};
      read_last <= {read_last[READ_CYCLES-2:0], hist_rd_valid && hist_rd_row == 8'd255};
    end
  end

  assign sum_valid = read_valid[READ_CYCLES-1];
  assign sum_last = read_last[READ_CYCLES-1];

  // SPECKLE LFSR
  // Bin 2m takes the phase after the first step of a cycle and bin 2m+1 the phase after the second.
  logic [15:0] lfsr;
  logic [15:0] lfsr_even;
  logic [15:0] lfsr_odd;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
  endfunction

  assign lfsr_even = lfsr_step(lfsr);
  assign lfsr_odd = lfsr_step(lfsr_even);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      seed_taken <= 1'b0;
    end else begin
      seed_taken <= 1'b0;
      if (start && !running && seed_pending) begin
        lfsr <= (seed == 16'd0) ? 16'h0001 : seed;
        seed_taken <= 1'b1;
      end else if (sum_valid) begin
        lfsr <= lfsr_odd;
      end
    end
  end

  // AMPLITUDE AND TABLE LOOKUP
  logic [31:0] shifted_even;
  logic [31:0] shifted_odd;
  logic [16:0] lookup_cos_even;
  logic [16:0] lookup_sin_even;
  logic [16:0] lookup_cos_odd;
  logic [16:0] lookup_sin_odd;
  logic        lookup_cos_negative_even;
  logic        lookup_sin_negative_even;
  logic        lookup_cos_negative_odd;
  logic        lookup_sin_negative_odd;

  assign shifted_even = hist_sum_even >> shift;
  assign shifted_odd = hist_sum_odd >> shift;

  cos_table u_table_even (
    .phase        (lfsr_even[8:0]),
    .cos_digits   (lookup_cos_even),
    .cos_negative (lookup_cos_negative_even),
    .sin_digits   (lookup_sin_even),
    .sin_negative (lookup_sin_negative_even)
  );

  cos_table u_table_odd (
    .phase        (lfsr_odd[8:0]),
    .cos_digits   (lookup_cos_odd),
    .cos_negative (lookup_cos_negative_odd),
    .sin_digits   (lookup_sin_odd),
    .sin_negative (lookup_sin_negative_odd)
  );

  logic        line_valid;
  logic        line_last;
  logic [14:0] amplitude_even;
  logic [14:0] amplitude_odd;
  logic [16:0] cos_even;
  logic [16:0] sin_even;
  logic [16:0] cos_odd;
  logic [16:0] sin_odd;
  logic        cos_negative_even;
  logic        sin_negative_even;
  logic        cos_negative_odd;
  logic        sin_negative_odd;

  always_ff @(posedge gated_clk) begin
    amplitude_even <= (|shifted_even[31:15]) ? 15'h7FFF : shifted_even[14:0];
    amplitude_odd <= (|shifted_odd[31:15]) ? 15'h7FFF : shifted_odd[14:0];
    cos_even <= lookup_cos_even;
    sin_even <= lookup_sin_even;
    cos_odd <= lookup_cos_odd;
    sin_odd <= lookup_sin_odd;
    cos_negative_even <= lookup_cos_negative_even;
    sin_negative_even <= lookup_sin_negative_even;
    cos_negative_odd <= lookup_cos_negative_odd;
    sin_negative_odd <= lookup_sin_negative_odd;
  end

  // LINES
  spectral_line u_line_even (
    .clk          (gated_clk),
    .amplitude    (amplitude_even),
    .cos_digits   (cos_even),
    .cos_negative (cos_negative_even),
    .sin_digits   (sin_even),
    .sin_negative (sin_negative_even),
    .sample       (fb_wr_even)
  );

  spectral_line u_line_odd (
    .clk          (gated_clk),
    .amplitude    (amplitude_odd),
    .cos_digits   (cos_odd),
    .cos_negative (cos_negative_odd),
    .sin_digits   (sin_odd),
    .sin_negative (sin_negative_odd),
    .sample       (fb_wr_odd)
  );

  // WRITE SEQUENCE
  logic [1:0] product_valid;
  logic [1:0] product_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_last <= 1'b0;
      product_valid <= 2'b00;
      product_last <= 2'b00;
      fb_wr_row <= 8'd0;
    end else begin
      line_valid <= sum_valid;
      line_last <= sum_last;
      product_valid <= {product_valid[0], line_valid};
      product_last <= {product_last[0], line_last};
      if (start && !running) begin
        fb_wr_row <= 8'd0;
      end else if (fb_wr_valid) begin
        fb_wr_row <= fb_wr_row + 8'd1;
      end
    end
  end

  assign fb_wr_valid = product_valid[1];
  assign last_write = product_last[1];

  // STAGE-0 SCALE FLAG
  function automatic logic outside_quarter(input logic [15:0] value);
    return !(value[15:13] == 3'b000 || value[15:13] == 3'b111);
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 1'b0;
    end else if (start && !running) begin
      scale <= 1'b0;
    end else if (fb_wr_valid) begin
      scale <= scale || outside_quarter(fb_wr_even[31:16]) || outside_quarter(fb_wr_even[15:0])
                     || outside_quarter(fb_wr_odd[31:16]) || outside_quarter(fb_wr_odd[15:0]);
    end
  end

endmodule
