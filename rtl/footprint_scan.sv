// Terrain walk that hands the tile's cells to the geometry lanes in cell order.
module footprint_scan #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                advance,
  output logic                busy,
  output logic                done,
  output logic                rd_valid,
  output logic [9:0]          rd_addr,
  input  logic [31:0]         rd_data,
  output logic [LANES-1:0]    cell_valid,
  output logic [LANES*6-1:0]  cell_col,
  output logic [LANES*5-1:0]  cell_row,
  output logic [LANES*12-1:0] cell_elev,
  output logic [LANES*4-1:0]  cell_class
);

  // The terrain port returns a word two cycles after its request whether or not
  // the lanes advance. A read is issued only when the buffer has room for every
  // word already in flight, and a word stays four cycles from request to
  // hand-off, so four words of buffer keep one read a cycle going at two lanes.
  // At three lanes the port still brings only two cells a cycle, so the lanes
  // are then fed two cells a cycle on average, three whenever the buffer has them.
  localparam int CELLS    = 2048;
  localparam int WORDS    = 1024;
  localparam int CAPACITY = 8;                   // cells, four words

  // With an even lane count the cells move in pairs, so bit 0 of the counts is
  // always zero and has no flip-flop.
  localparam int PAIRED     = (LANES % 2 == 0) ? 1 : 0;
  localparam int COUNT_BITS = 4 - PAIRED;
  localparam int HEAD_BITS  = 12 - PAIRED;

  logic                  running;
  logic [10:0]           next_word;
  logic [1:0]            returning;                 // requests one and two cycles old
  logic [1:0]            write_slot;
  logic [COUNT_BITS-1:0] count_units;
  logic [HEAD_BITS-1:0]  head_units;
  logic [3:0]            cell_count;
  logic [11:0]           head_cell;
  logic                  done_q;
  logic [31:0]           buffer [CAPACITY/2];
  logic [1:0]            in_flight;
  logic [3:0]            pop_count;
  logic [3:0]            push_count;
  logic [11:0]           head_next;
  logic                  last_pop;

  // READ REQUESTS
  assign in_flight = {1'b0, returning[0]} + {1'b0, returning[1]};
  assign rd_valid  = running & (next_word < 11'(WORDS)) & ((cell_count + {1'b0, in_flight, 1'b0}) <= 4'(CAPACITY - 2));
  assign rd_addr   = next_word[9:0];

  // HAND-OFF COUNT
  always_comb begin
    pop_count = '0;
    if (advance) begin
      pop_count = (cell_count < 4'(LANES)) ? cell_count : 4'(LANES);
    end
  end

  assign cell_count = 4'(count_units) << PAIRED;
  assign head_cell  = 12'(head_units) << PAIRED;
  assign push_count = returning[1] ? 4'd2 : 4'd0;
  assign head_next  = head_cell + 12'(pop_count);
  assign last_pop   = running & (head_next == 12'(CELLS));

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      next_word   <= '0;
      returning   <= '0;
      write_slot  <= '0;
      count_units <= '0;
      head_units  <= '0;
      done_q      <= 1'b0;
    end else begin
      returning   <= {returning[0], rd_valid};
      count_units <= COUNT_BITS'(4'(cell_count + push_count - pop_count) >> PAIRED);
      head_units  <= HEAD_BITS'(head_next >> PAIRED);
      done_q      <= last_pop;
      if (rd_valid) begin
        next_word <= next_word + 11'd1;
      end
      if (returning[1]) begin
        write_slot <= write_slot + 2'd1;
      end
      if (last_pop) begin
        running <= 1'b0;
      end
      if (start) begin
        running    <= 1'b1;
        next_word  <= '0;
        write_slot <= '0;
        head_units <= '0;
      end
    end
  end

  // WORD BUFFER
  always_ff @(posedge clk) begin
    if (returning[1]) begin
      buffer[write_slot] <= rd_data;
    end
  end

  // LANE OUTPUTS
  // Cell c sits at buffer position c mod 8, so the head cell also addresses the buffer.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  position;
      logic [10:0] index;
      logic [31:0] word;
      logic [15:0] terrain_cell;

      position = head_cell[2:0] + 3'(lane);
      index    = head_cell[10:0] + 11'(lane);
      word     = buffer[position[2:1]];
      terrain_cell = position[0] ? word[31:16] : word[15:0];

      cell_valid[lane]          = cell_count > 4'(lane);
      cell_col[lane*6 +: 6]     = index[5:0];
      cell_row[lane*5 +: 5]     = index[10:6];
      cell_elev[lane*12 +: 12]  = terrain_cell[11:0];
      cell_class[lane*4 +: 4]   = terrain_cell[15:12];
    end
  end

  assign busy = running;
  assign done = done_q;

  // CHECKS
  buffer_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    (cell_count + push_count) <= 4'(CAPACITY)
  );

  start_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> !running
  );

  drained_at_done : assert property (
    @(posedge clk) disable iff (!rst_n)
    done |-> (cell_count == 4'd0) && (returning == 2'b00)
  );

endmodule
