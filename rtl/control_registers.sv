// Core-side register file and table access behind the register bridge.
module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  // register bus
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  // settings
  output logic [7:0]  cell_size,
  output logic [4:0]  amp_shift,
  output logic [15:0] seed,
  output logic        seed_pending,
  input  logic        seed_taken,
  // status sources
  input  logic        tile_complete,
  input  logic        tile_error_event,
  input  logic        step_error_event,
  input  logic        skip_event,
  input  logic        busy,
  input  logic [3:0]  last_exponent,
  input  logic [15:0] ramp_count,
  input  logic [9:0]  last_skip,
  input  logic [15:0] skip_total,
  input  logic [15:0] stall_count,
  // weight tables
  output logic        wr_en,
  output logic        wr_gain,          // 0 reflectivity, 1 gain
  output logic [5:0]  wr_index,
  output logic [15:0] wr_data,
  output logic        rd_gain,
  output logic [5:0]  rd_index,
  input  logic [15:0] rd_data
);

  // ADDRESS DECODE
  logic hit_cell_size;
  logic hit_amp_shift;
  logic hit_seed;
  logic hit_status;
  logic hit_ramp_count;
  logic hit_last_skip;
  logic hit_stall_count;
  logic hit_reflectivity;
  logic hit_gain;
  logic hit_any;
  logic write;

  assign hit_cell_size = req_addr == 12'h010;
  assign hit_amp_shift = req_addr == 12'h014;
  assign hit_seed = req_addr == 12'h018;
  assign hit_status = req_addr == 12'h020;
  assign hit_ramp_count = req_addr == 12'h024;
  assign hit_last_skip = req_addr == 12'h028;
  assign hit_stall_count = req_addr == 12'h02C;
  assign hit_reflectivity = (req_addr[11:6] == 6'b0001_00) & (req_addr[1:0] == 2'b00);
  assign hit_gain = (req_addr[11:8] == 4'h2) & (req_addr[1:0] == 2'b00);

  assign hit_any = hit_cell_size | hit_amp_shift | hit_seed | hit_status | hit_ramp_count
                 | hit_last_skip | hit_stall_count | hit_reflectivity | hit_gain;
  assign write = req_valid & req_write;

  // TABLE PORT
  assign rd_gain = hit_gain;
  assign rd_index = hit_gain ? req_addr[7:2] : {2'b00, req_addr[5:2]};
  assign wr_en = write & (hit_reflectivity | hit_gain);
  assign wr_gain = hit_gain;
  assign wr_index = rd_index;
  assign wr_data = req_wdata[15:0];

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_size <= 8'd80;
      amp_shift <= 5'd8;
      seed <= 16'hACE1;
    end else begin
      if (write & hit_cell_size) begin
        cell_size <= req_wdata[7:0];
      end
      if (write & hit_amp_shift) begin
        amp_shift <= req_wdata[4:0];
      end
      if (write & hit_seed) begin
        seed <= req_wdata[15:0];
      end
    end
  end

  // A new seed write wins over a reload taken in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 1'b0;
    end else if (write & hit_seed) begin
      seed_pending <= 1'b1;
    end else if (seed_taken) begin
      seed_pending <= 1'b0;
    end
  end

  // STICKY STATUS
  logic tile_error;
  logic step_error;
  logic skip;
  logic clear_tile_error;
  logic clear_step_error;
  logic clear_skip;

  assign clear_tile_error = write & hit_status & req_wdata[1];
  assign clear_step_error = write & hit_status & req_wdata[2];
  assign clear_skip = write & hit_status & req_wdata[3];

  // An event in the cycle of a clearing write leaves the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_error <= 1'b0;
      step_error <= 1'b0;
      skip <= 1'b0;
    end else begin
      tile_error <= tile_error_event | (tile_error & ~clear_tile_error);
      step_error <= step_error_event | (step_error & ~clear_step_error);
      skip <= skip_event | (skip & ~clear_skip);
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_cell_size) begin
      read_value[7:0] = cell_size;
    end
    if (hit_amp_shift) begin
      read_value[4:0] = amp_shift;
    end
    if (hit_seed) begin
      read_value[15:0] = seed;
    end
    if (hit_status) begin
      read_value[0] = tile_complete;
      read_value[1] = tile_error;
      read_value[2] = step_error;
      read_value[3] = skip;
      read_value[4] = busy;
      read_value[11:8] = last_exponent;
    end
    if (hit_ramp_count) begin
      read_value[15:0] = ramp_count;
    end
    if (hit_last_skip) begin
      read_value[9:0] = last_skip;
      read_value[31:16] = skip_total;
    end
    if (hit_stall_count) begin
      read_value[15:0] = stall_count;
    end
    if (hit_reflectivity | hit_gain) begin
      read_value[15:0] = rd_data;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= req_valid;
      if (req_valid) begin
        resp_error <= ~hit_any;
        resp_rdata <= read_value;
      end
    end
  end

endmodule
