// Terrain-profile radio-altimeter echo synthesizer.
module echo_synthesizer #(
  parameter int LANES = 2
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // terrain stream
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [31:0] tile_data,
  input  logic        tile_last,

  // ramp descriptor
  input  logic        ramp_valid,
  output logic        ramp_ready,
  input  logic [63:0] ramp_data,

  // echo stream
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic [31:0] echo_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int GAIN_CODE_BITS = 17;   // must match the weight tables

  // RESETS AND CROSSING CLEARS
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_xclear;
  logic core_xclear_late;
  logic fabric_xclear;
  logic fabric_xclear_late;
  logic core_ready_fabric;

  reset_control u_reset_control (
    .core_clk           (core_clk),
    .fabric_clk         (fabric_clk),
    .core_rst_n_raw     (core_rst_n),
    .fabric_rst_n_raw   (fabric_rst_n),
    .test_mode          (test_mode),
    .core_rst_n         (core_reset_n),
    .fabric_rst_n       (fabric_reset_n),
    .core_xclear        (core_xclear),
    .core_xclear_late   (core_xclear_late),
    .fabric_xclear      (fabric_xclear),
    .fabric_xclear_late (fabric_xclear_late),
    .core_ready_fabric  (core_ready_fabric)
  );

  // REGISTER ACCESS
  logic        acc_start;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;
  logic        fifo_empty;

  ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst_n         (fabric_reset_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .fabric_xclear (fabric_xclear),
    .core_ready    (core_ready_fabric),
    .fifo_empty    (fifo_empty),
    .acc_start     (acc_start),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_error     (acc_error),
    .acc_rdata     (acc_rdata)
  );

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;

  register_bridge u_register_bridge (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_reset_n),
    .fabric_xclear      (fabric_xclear),
    .fabric_xclear_late (fabric_xclear_late),
    .acc_start          (acc_start),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_error          (acc_error),
    .acc_rdata          (acc_rdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .core_xclear        (core_xclear),
    .core_xclear_late   (core_xclear_late),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .resp_valid         (resp_valid),
    .resp_rdata         (resp_rdata),
    .resp_error         (resp_error)
  );

  // CORE REGISTERS
  logic [7:0]  cell_size_reg;
  logic [4:0]  amp_shift_reg;
  logic [15:0] seed;
  logic        seed_pending;
  logic        seed_taken;
  logic        tile_complete;
  logic        tile_error;
  logic        step_error;
  logic        skip_event;
  logic        ramp_busy;
  logic [3:0]  last_exponent;
  logic [15:0] ramp_count;
  logic [9:0]  last_skip;
  logic [15:0] skip_total;
  logic [15:0] stall_count;
  logic        table_wr_en;
  logic        table_wr_gain;
  logic [5:0]  table_wr_index;
  logic [15:0] table_wr_data;
  logic        table_rd_gain;
  logic [5:0]  table_rd_index;
  logic [15:0] table_rd_data;

  control_registers u_control_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .resp_valid       (resp_valid),
    .resp_rdata       (resp_rdata),
    .resp_error       (resp_error),
    .cell_size        (cell_size_reg),
    .amp_shift        (amp_shift_reg),
    .seed             (seed),
    .seed_pending     (seed_pending),
    .seed_taken       (seed_taken),
    .tile_complete    (tile_complete),
    .tile_error_event (tile_error),
    .step_error_event (step_error),
    .skip_event       (skip_event),
    .busy             (ramp_busy),
    .last_exponent    (last_exponent),
    .ramp_count       (ramp_count),
    .last_skip        (last_skip),
    .skip_total       (skip_total),
    .stall_count      (stall_count),
    .wr_en            (table_wr_en),
    .wr_gain          (table_wr_gain),
    .wr_index         (table_wr_index),
    .wr_data          (table_wr_data),
    .rd_gain          (table_rd_gain),
    .rd_index         (table_rd_index),
    .rd_data          (table_rd_data)
  );

  // TERRAIN PATH
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        scan_start;
  logic        scan_active;
  logic        terrain_wr_valid;
  logic [9:0]  terrain_wr_addr;
  logic [31:0] terrain_wr_data;
  logic        terrain_rd_valid;
  logic [9:0]  terrain_rd_addr;
  logic [31:0] terrain_rd_data;

  tile_fifo u_tile_fifo (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_reset_n),
    .fabric_xclear      (fabric_xclear),
    .fabric_xclear_late (fabric_xclear_late),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_data          (tile_data),
    .tile_last          (tile_last),
    .fifo_empty         (fifo_empty),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .core_xclear        (core_xclear),
    .core_xclear_late   (core_xclear_late),
    .rd_valid           (fifo_valid),
    .rd_data            (fifo_data),
    .rd_last            (fifo_last),
    .rd_pop             (fifo_pop)
  );

  terrain_writer u_terrain_writer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .clear         (core_xclear),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop),
    .scan_active   (scan_active),
    .scan_start    (scan_start),
    .wr_valid      (terrain_wr_valid),
    .wr_addr       (terrain_wr_addr),
    .wr_data       (terrain_wr_data),
    .tile_complete (tile_complete),
    .tile_error    (tile_error)
  );

  terrain_buffer u_terrain_buffer (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .wr_valid  (terrain_wr_valid),
    .wr_addr   (terrain_wr_addr),
    .wr_data   (terrain_wr_data),
    .rd_valid  (terrain_rd_valid),
    .rd_addr   (terrain_rd_addr),
    .rd_data   (terrain_rd_data)
  );

  // FOOTPRINT SCAN
  logic                advance;
  logic                scan_busy;
  logic                scan_done;
  logic [LANES-1:0]    cell_valid;
  logic [LANES*6-1:0]  cell_col;
  logic [LANES*5-1:0]  cell_row;
  logic [LANES*12-1:0] cell_elev;
  logic [LANES*4-1:0]  cell_class;

  footprint_scan #(
    .LANES (LANES)
  ) u_footprint_scan (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .start      (scan_start),
    .advance    (advance),
    .busy       (scan_busy),
    .done       (scan_done),
    .rd_valid   (terrain_rd_valid),
    .rd_addr    (terrain_rd_addr),
    .rd_data    (terrain_rd_data),
    .cell_valid (cell_valid),
    .cell_col   (cell_col),
    .cell_row   (cell_row),
    .cell_elev  (cell_elev),
    .cell_class (cell_class)
  );

  // GEOMETRY AND WEIGHT LANES
  logic [15:0]                  altitude;
  logic [9:0]                   nadir_x;
  logic [8:0]                   nadir_y;
  logic [16:0]                  origin;
  logic [11:0]                  step;
  logic [7:0]                   cell_size;
  logic [4:0]                   amp_shift;
  logic [255:0]                 reflectivity;
  logic [64*GAIN_CODE_BITS-1:0] gain_code;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             weight_busy;
  logic [LANES-1:0]             upd_valid;
  logic [LANES*9-1:0]           upd_bin;
  logic [LANES*21-1:0]          upd_weight;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic       lane_valid;
    logic [8:0] lane_bin;
    logic [5:0] lane_bucket;
    logic [3:0] lane_class;

    geometry_lane u_geometry_lane (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .in_valid   (cell_valid[i]),
      .in_col     (cell_col[i*6 +: 6]),
      .in_row     (cell_row[i*5 +: 5]),
      .in_elev    (cell_elev[i*12 +: 12]),
      .in_class   (cell_class[i*4 +: 4]),
      .altitude   (altitude),
      .nadir_x    (nadir_x),
      .nadir_y    (nadir_y),
      .origin     (origin),
      .step       (step),
      .cell_size  (cell_size),
      .out_valid  (lane_valid),
      .out_bin    (lane_bin),
      .out_bucket (lane_bucket),
      .out_class  (lane_class),
      .busy       (lane_busy[i])
    );

    weight_unit u_weight_unit (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .advance      (advance),
      .in_valid     (lane_valid),
      .in_bin       (lane_bin),
      .in_bucket    (lane_bucket),
      .in_class     (lane_class),
      .reflectivity (reflectivity),
      .gain_code    (gain_code),
      .out_valid    (upd_valid[i]),
      .out_bin      (upd_bin[i*9 +: 9]),
      .out_weight   (upd_weight[i*21 +: 21]),
      .busy         (weight_busy[i])
    );
  end

  weight_tables u_weight_tables (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .wr_en        (table_wr_en),
    .wr_gain      (table_wr_gain),
    .wr_index     (table_wr_index),
    .wr_data      (table_wr_data),
    .rd_gain      (table_rd_gain),
    .rd_index     (table_rd_index),
    .rd_data      (table_rd_data),
    .reflectivity (reflectivity),
    .gain_code    (gain_code)
  );

  // HISTOGRAM
  logic        hist_ready;
  logic        hist_idle;
  logic        hist_rd_valid;
  logic [7:0]  hist_rd_row;
  logic [31:0] hist_sum_even;
  logic [31:0] hist_sum_odd;

  histogram #(
    .LANES (LANES)
  ) u_histogram (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .upd_valid   (upd_valid),
    .upd_bin     (upd_bin),
    .upd_weight  (upd_weight),
    .advance     (advance),
    .ready       (hist_ready),
    .idle        (hist_idle),
    .rd_valid    (hist_rd_valid),
    .rd_row      (hist_rd_row),
    .rd_sum_even (hist_sum_even),
    .rd_sum_odd  (hist_sum_odd)
  );

  // SPECTRUM
  logic        spec_start;
  logic        spec_sel;
  logic        spec_done;
  logic        spec_scale;
  logic        spec_wr_valid;
  logic [7:0]  spec_wr_row;
  logic [31:0] spec_wr_even;
  logic [31:0] spec_wr_odd;

  spectrum u_spectrum (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (spec_start),
    .amp_shift     (amp_shift),
    .seed          (seed),
    .seed_pending  (seed_pending),
    .seed_taken    (seed_taken),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_row   (hist_rd_row),
    .hist_sum_even (hist_sum_even),
    .hist_sum_odd  (hist_sum_odd),
    .fb_wr_valid   (spec_wr_valid),
    .fb_wr_row     (spec_wr_row),
    .fb_wr_even    (spec_wr_even),
    .fb_wr_odd     (spec_wr_odd),
    .done          (spec_done),
    .scale         (spec_scale)
  );

  // TRANSFORM
  logic        xf_start;
  logic        xf_sel;
  logic        xf_scale;
  logic        xf_done;
  logic [3:0]  xf_exponent;
  logic        xf_rd_valid;
  logic [8:0]  xf_rd_a;
  logic [8:0]  xf_rd_b;
  logic [31:0] xf_rd_data_a;
  logic [31:0] xf_rd_data_b;
  logic        xf_wr_valid;
  logic [8:0]  xf_wr_a;
  logic [8:0]  xf_wr_b;
  logic [31:0] xf_wr_data_a;
  logic [31:0] xf_wr_data_b;

  transform u_transform (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (xf_start),
    .scale_in     (xf_scale),
    .done         (xf_done),
    .exponent     (xf_exponent),
    .fb_rd_valid  (xf_rd_valid),
    .fb_rd_a      (xf_rd_a),
    .fb_rd_b      (xf_rd_b),
    .fb_rd_data_a (xf_rd_data_a),
    .fb_rd_data_b (xf_rd_data_b),
    .fb_wr_valid  (xf_wr_valid),
    .fb_wr_a      (xf_wr_a),
    .fb_wr_b      (xf_wr_b),
    .fb_wr_data_a (xf_wr_data_a),
    .fb_wr_data_b (xf_wr_data_b)
  );

  // TRANSFORM BUFFERS
  logic        play_sel;
  logic        play_rd_valid;
  logic [8:0]  play_rd_index;
  logic [31:0] play_rd_data;

  transform_buffer u_transform_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .spec_sel      (spec_sel),
    .spec_wr_valid (spec_wr_valid),
    .spec_wr_row   (spec_wr_row),
    .spec_wr_even  (spec_wr_even),
    .spec_wr_odd   (spec_wr_odd),
    .xf_sel        (xf_sel),
    .xf_rd_valid   (xf_rd_valid),
    .xf_rd_a       (xf_rd_a),
    .xf_rd_b       (xf_rd_b),
    .xf_rd_data_a  (xf_rd_data_a),
    .xf_rd_data_b  (xf_rd_data_b),
    .xf_wr_valid   (xf_wr_valid),
    .xf_wr_a       (xf_wr_a),
    .xf_wr_b       (xf_wr_b),
    .xf_wr_data_a  (xf_wr_data_a),
    .xf_wr_data_b  (xf_wr_data_b),
    .play_sel      (play_sel),
    .pl_rd_valid   (play_rd_valid),
    .pl_rd_index   (play_rd_index),
    .pl_rd_data    (play_rd_data)
  );

  // PLAYOUT
  // The echo port registers sit in the playout, which is placed at the east edge.
  logic        play_start;
  logic [13:0] play_age;
  logic        play_done;
  logic [9:0]  play_skip;
  logic        unused_play_first;

  playout u_playout (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .start      (play_start),
    .ramp_age   (play_age),
    .rd_valid   (play_rd_valid),
    .rd_index   (play_rd_index),
    .rd_data    (play_rd_data),
    .echo_valid (echo_valid),
    .echo_ready (echo_ready),
    .echo_data  (echo_data),
    .done       (play_done),
    .skip       (play_skip),
    .first      (unused_play_first)
  );

  // RAMP CONTROL
  // The descriptor port registers sit in the ramp control, also at the east edge.
  logic lanes_busy;

  assign lanes_busy = (|lane_busy) || (|weight_busy);

  ramp_control u_ramp_control (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ramp_valid    (ramp_valid),
    .ramp_ready    (ramp_ready),
    .ramp_data     (ramp_data),
    .cell_size_reg (cell_size_reg),
    .amp_shift_reg (amp_shift_reg),
    .altitude      (altitude),
    .nadir_x       (nadir_x),
    .nadir_y       (nadir_y),
    .origin        (origin),
    .step          (step),
    .cell_size     (cell_size),
    .amp_shift     (amp_shift),
    .tile_complete (tile_complete),
    .scan_start    (scan_start),
    .scan_active   (scan_active),
    .scan_busy     (scan_busy),
    .scan_done     (scan_done),
    .lanes_busy    (lanes_busy),
    .advance       (advance),
    .hist_ready    (hist_ready),
    .hist_idle     (hist_idle),
    .spec_start    (spec_start),
    .spec_sel      (spec_sel),
    .spec_done     (spec_done),
    .spec_scale    (spec_scale),
    .xf_start      (xf_start),
    .xf_sel        (xf_sel),
    .xf_scale      (xf_scale),
    .xf_done       (xf_done),
    .xf_exponent   (xf_exponent),
    .play_start    (play_start),
    .play_sel      (play_sel),
    .play_age      (play_age),
    .play_done     (play_done),
    .play_skip     (play_skip),
    .step_error    (step_error),
    .skip_event    (skip_event),
    .busy          (ramp_busy),
    .ramp_count    (ramp_count),
    .last_skip     (last_skip),
    .skip_total    (skip_total),
    .stall_count   (stall_count),
    .last_exponent (last_exponent)
  );

  // SCAN PORTS
  // Chains are stitched after placement, so the RTL leaves them open.
  logic [9:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
