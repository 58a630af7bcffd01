// In-place 512-point inverse transform, one radix-2 butterfly per cycle, with block scaling.
module transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        scale_in,
  output logic        done,
  output logic [3:0]  exponent,
  output logic        fb_rd_valid,
  output logic [8:0]  fb_rd_a,
  output logic [8:0]  fb_rd_b,
  input  logic [31:0] fb_rd_data_a,
  input  logic [31:0] fb_rd_data_b,
  output logic        fb_wr_valid,
  output logic [8:0]  fb_wr_a,
  output logic [8:0]  fb_wr_b,
  output logic [31:0] fb_wr_data_a,
  output logic [31:0] fb_wr_data_b
);

  // Cycles from a read request to its data at the buffer port.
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

  // STAGE SEQUENCE
  logic       issuing;
  logic       draining;
  logic [3:0] stage;
  logic [7:0] count;
  logic       stage_scaled;
  logic       output_scale;      // an output of the stage in progress needs the next stage scaled
  logic       pipeline_empty;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      draining <= 1'b0;
      stage <= 4'd0;
      count <= 8'd0;
      stage_scaled <= 1'b0;
      exponent <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        issuing <= 1'b1;
        stage <= 4'd0;
        count <= 8'd0;
        stage_scaled <= scale_in;
        exponent <= {3'd0, scale_in};
      end else if (issuing) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          issuing <= 1'b0;
          draining <= 1'b1;
        end
      end else if (draining && pipeline_empty) begin
        draining <= 1'b0;
        if (stage == 4'd8) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          issuing <= 1'b1;
          stage <= stage + 4'd1;
          stage_scaled <= output_scale;
          exponent <= exponent + {3'd0, output_scale};
        end
      end
    end
  end

  // READ ADDRESSES
  // Point a is the butterfly count with a zero inserted at the span bit, point b sets that bit.
  function automatic logic [8:0] insert_zero(input logic [7:0] value, input logic [3:0] stage_number);
    logic [8:0] index;
    logic [3:0] zero_position;
    zero_position = 4'd8 - stage_number;
    for (int bit_position = 0; bit_position < 9; bit_position++) begin
      if (4'(bit_position) > zero_position) begin
        index[bit_position] = value[bit_position-1];
      end else if (4'(bit_position) == zero_position) begin
        index[bit_position] = 1'b0;
      end else begin
        index[bit_position] = value[bit_position];
      end
    end
    return index;
  endfunction

  function automatic logic [8:0] span(input logic [3:0] stage_number);
    return 9'd256 >> stage_number;
  endfunction

  logic       read_scaled;
  logic [7:0] read_twiddle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_valid <= 1'b0;
    end else begin
      fb_rd_valid <= issuing;
    end
  end

  always_ff @(posedge gated_clk) begin
    fb_rd_a <= insert_zero(count, stage);
    fb_rd_b <= insert_zero(count, stage) | span(stage);
    read_twiddle <= 8'((count & 8'(span(stage) - 9'd1)) << stage);
    read_scaled <= stage_scaled;
  end

  // DATA ALIGNMENT
  logic [READ_CYCLES-1:0]      data_valid;
  logic [READ_CYCLES-1:0]      data_scaled;
  logic [READ_CYCLES-1:0][7:0] data_twiddle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[READ_CYCLES-2:0], fb_rd_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    data_scaled <= {data_scaled[READ_CYCLES-2:0], read_scaled};
    data_twiddle <= {data_twiddle[READ_CYCLES-2:0], read_twiddle};
  end

  // BUTTERFLY
  logic        result_valid;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic        butterfly_busy;

  butterfly u_butterfly (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (data_valid[READ_CYCLES-1]),
    .in_scaled  (data_scaled[READ_CYCLES-1]),
    .in_twiddle (data_twiddle[READ_CYCLES-1]),
    .in_a       (fb_rd_data_a),
    .in_b       (fb_rd_data_b),
    .out_valid  (result_valid),
    .out_a      (result_a),
    .out_b      (result_b),
    .busy       (butterfly_busy)
  );

  // WRITE ADDRESSES
  // Results leave in issue order, so a second counter rebuilds their point indices.
  logic [3:0] write_stage;
  logic [7:0] write_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= 4'd0;
      write_count <= 8'd0;
    end else if (start && !running) begin
      write_stage <= 4'd0;
      write_count <= 8'd0;
    end else if (result_valid) begin
      write_count <= write_count + 8'd1;
      if (write_count == 8'd255) begin
        write_stage <= write_stage + 4'd1;
      end
    end
  end

  assign fb_wr_valid = result_valid;
  assign fb_wr_a = insert_zero(write_count, write_stage);
  assign fb_wr_b = insert_zero(write_count, write_stage) | span(write_stage);
  assign fb_wr_data_a = result_a;
  assign fb_wr_data_b = result_b;

  // NEXT STAGE SCALE
  function automatic logic outside_quarter(input logic [15:0] value);
    return !(value[15:13] == 3'b000 || value[15:13] == 3'b111);
  endfunction

  logic result_large;

  assign result_large = outside_quarter(result_a[31:16]) || outside_quarter(result_a[15:0])
                     || outside_quarter(result_b[31:16]) || outside_quarter(result_b[15:0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_scale <= 1'b0;
    end else if (issuing && count == 8'd0) begin
      output_scale <= 1'b0;
    end else if (result_valid && result_large) begin
      output_scale <= 1'b1;
    end
  end

  assign pipeline_empty = !fb_rd_valid && !(|data_valid) && !butterfly_busy && !result_valid;

endmodule
