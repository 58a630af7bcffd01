// Slant-range histogram in two SRAM banks with queued, merged lane updates.
module histogram #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [LANES-1:0]    upd_valid,
  input  logic [LANES*9-1:0]  upd_bin,
  input  logic [LANES*21-1:0] upd_weight,
  output logic                advance,
  output logic                ready,
  output logic                idle,
  input  logic                rd_valid,
  input  logic [7:0]          rd_row,
  output logic [31:0]         rd_sum_even,
  output logic [31:0]         rd_sum_odd
);

  localparam int MERGED_WIDTH  = (LANES > 2) ? 23 : ((LANES > 1) ? 22 : 21);
  localparam int QUEUE_DEPTH   = 8;
  localparam int POINTER_WIDTH = 3;
  localparam int ENTRY_WIDTH   = 8 + MERGED_WIDTH;

  // INPUT REGISTER
  logic [LANES-1:0]    in_valid;
  logic [LANES*9-1:0]  in_bin;
  logic [LANES*21-1:0] in_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= advance ? upd_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && |upd_valid) begin
      in_bin <= upd_bin;
      in_weight <= upd_weight;
    end
  end

  // POST-RESET CLEAR
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ready = !clearing;

  // DATAPATH CLOCK GATE
  logic datapath_enable;
  logic datapath_clk;
  logic head_valid_even;
  logic head_valid_odd;
  logic busy_even;
  logic busy_odd;
  logic update_busy_even;
  logic update_busy_odd;

  assign datapath_enable = (|in_valid) || head_valid_even || head_valid_odd || busy_even || busy_odd || rd_valid;

  // The clock runs during reset, so gated registers also reset in a simulation
  // that starts with the reset already low and sees no falling edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ROUTER
  logic [1:0]                         push_count_even;
  logic [1:0]                         push_count_odd;
  logic [LANES-1:0][7:0]              push_row_even;
  logic [LANES-1:0][7:0]              push_row_odd;
  logic [LANES-1:0][MERGED_WIDTH-1:0] push_weight_even;
  logic [LANES-1:0][MERGED_WIDTH-1:0] push_weight_odd;
  logic [LANES-1:0][ENTRY_WIDTH-1:0]  push_entry_even;
  logic [LANES-1:0][ENTRY_WIDTH-1:0]  push_entry_odd;

  update_router #(
    .LANES        (LANES),
    .MERGED_WIDTH (MERGED_WIDTH)
  ) u_router (
    .in_valid         (in_valid),
    .in_bin           (in_bin),
    .in_weight        (in_weight),
    .push_count_even  (push_count_even),
    .push_row_even    (push_row_even),
    .push_weight_even (push_weight_even),
    .push_count_odd   (push_count_odd),
    .push_row_odd     (push_row_odd),
    .push_weight_odd  (push_weight_odd)
  );

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      push_entry_even[i] = {push_row_even[i], push_weight_even[i]};
      push_entry_odd[i] = {push_row_odd[i], push_weight_odd[i]};
    end
  end

  // UPDATE QUEUES
  logic [ENTRY_WIDTH-1:0]   head_even;
  logic [ENTRY_WIDTH-1:0]   head_odd;
  logic [POINTER_WIDTH:0]   count_even;
  logic [POINTER_WIDTH:0]   count_odd;

  update_queue #(
    .PUSH_WIDTH    (LANES),
    .DATA_WIDTH    (ENTRY_WIDTH),
    .DEPTH         (QUEUE_DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_queue_even (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .push_count (push_count_even),
    .push_data  (push_entry_even),
    .pop        (1'b1),
    .head_valid (head_valid_even),
    .head_data  (head_even),
    .count      (count_even)
  );

  update_queue #(
    .PUSH_WIDTH    (LANES),
    .DATA_WIDTH    (ENTRY_WIDTH),
    .DEPTH         (QUEUE_DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_queue_odd (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .push_count (push_count_odd),
    .push_data  (push_entry_odd),
    .pop        (1'b1),
    .head_valid (head_valid_odd),
    .head_data  (head_odd),
    .count      (count_odd)
  );

  // ADVANCE
  // Updates taken in the next cycle reach a queue two edges later. By then the queue has retired
  // at least min(2, level) entries, where level counts this cycle's retire and the router's entries.
  localparam int ROOM_WIDTH = POINTER_WIDTH + 3;

  logic [ROOM_WIDTH-1:0] level_even;
  logic [ROOM_WIDTH-1:0] level_odd;
  logic [ROOM_WIDTH-1:0] demand_even;
  logic [ROOM_WIDTH-1:0] demand_odd;
  logic [ROOM_WIDTH-1:0] lanes_in_flight;

  assign level_even = ROOM_WIDTH'(count_even) - ROOM_WIDTH'(head_valid_even) + ROOM_WIDTH'(push_count_even);
  assign level_odd = ROOM_WIDTH'(count_odd) - ROOM_WIDTH'(head_valid_odd) + ROOM_WIDTH'(push_count_odd);
  assign lanes_in_flight = advance ? ROOM_WIDTH'(2 * LANES) : ROOM_WIDTH'(LANES);
  assign demand_even = ((level_even > ROOM_WIDTH'(2)) ? (level_even - ROOM_WIDTH'(2)) : '0) + lanes_in_flight;
  assign demand_odd = ((level_odd > ROOM_WIDTH'(2)) ? (level_odd - ROOM_WIDTH'(2)) : '0) + lanes_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= !clearing && demand_even <= ROOM_WIDTH'(QUEUE_DEPTH) && demand_odd <= ROOM_WIDTH'(QUEUE_DEPTH);
    end
  end

  // BANK PIPELINES AND MACROS
  logic        csb0_even;
  logic        web0_even;
  logic [7:0]  addr0_even;
  logic [31:0] din0_even;
  logic        csb1_even;
  logic [7:0]  addr1_even;
  logic [31:0] dout1_even;
  logic        csb0_odd;
  logic        web0_odd;
  logic [7:0]  addr0_odd;
  logic [31:0] din0_odd;
  logic        csb1_odd;
  logic [7:0]  addr1_odd;
  logic [31:0] dout1_odd;

  histogram_pipeline #(
    .WEIGHT_WIDTH (MERGED_WIDTH)
  ) u_pipeline_even (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid_even),
    .head_row      (head_even[ENTRY_WIDTH-1 -: 8]),
    .head_weight   (head_even[MERGED_WIDTH-1:0]),
    .clear_valid   (clearing),
    .clear_row     (clear_row),
    .readout_valid (rd_valid),
    .readout_row   (rd_row),
    .readout_sum   (rd_sum_even),
    .update_busy   (update_busy_even),
    .busy          (busy_even),
    .csb0          (csb0_even),
    .web0          (web0_even),
    .addr0         (addr0_even),
    .din0          (din0_even),
    .csb1          (csb1_even),
    .addr1         (addr1_even),
    .dout1         (dout1_even)
  );

  histogram_pipeline #(
    .WEIGHT_WIDTH (MERGED_WIDTH)
  ) u_pipeline_odd (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid_odd),
    .head_row      (head_odd[ENTRY_WIDTH-1 -: 8]),
    .head_weight   (head_odd[MERGED_WIDTH-1:0]),
    .clear_valid   (clearing),
    .clear_row     (clear_row),
    .readout_valid (rd_valid),
    .readout_row   (rd_row),
    .readout_sum   (rd_sum_odd),
    .update_busy   (update_busy_odd),
    .busy          (busy_odd),
    .csb0          (csb0_odd),
    .web0          (web0_odd),
    .addr0         (addr0_odd),
    .din0          (din0_odd),
    .csb1          (csb1_odd),
    .addr1         (addr1_odd),
    .dout1         (dout1_odd)
  );

  sram_256x32 u_bank_even (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (csb0_even),
    .web0      (web0_even),
    .wmask0    (4'hF),
    .addr0     (addr0_even),
    .din0      (din0_even),
    .dout0     (),
    .csb1      (csb1_even),
    .addr1     (addr1_even),
    .dout1     (dout1_even)
  );

  sram_256x32 u_bank_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (csb0_odd),
    .web0      (web0_odd),
    .wmask0    (4'hF),
    .addr0     (addr0_odd),
    .din0      (din0_odd),
    .dout0     (),
    .csb1      (csb1_odd),
    .addr1     (addr1_odd),
    .dout1     (dout1_odd)
  );

  // STATUS
  assign idle = !(|in_valid) && !head_valid_even && !head_valid_odd && !update_busy_even && !update_busy_odd;

  // MEMORY TIMING CHECKS
  same_address_even: assert property (@(posedge clk) disable iff (!rst_n)
    !(!csb0_even && !csb1_even && addr0_even == addr1_even));
  same_address_odd: assert property (@(posedge clk) disable iff (!rst_n)
    !(!csb0_odd && !csb1_odd && addr0_odd == addr1_odd));
  read_to_write_even: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!csb1_even && !rd_valid, 3) |-> !csb0_even && addr0_even == $past(addr1_even, 3));
  read_to_write_odd: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!csb1_odd && !rd_valid, 3) |-> !csb0_odd && addr0_odd == $past(addr1_odd, 3));
  capture_clocked_even: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!csb1_even) |-> datapath_enable && $past(datapath_enable));
  capture_clocked_odd: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!csb1_odd) |-> datapath_enable && $past(datapath_enable));
  readout_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> idle && ready);

endmodule
