// Tile loader from the tile FIFO into the terrain buffer, with the tile-complete flag.
module terrain_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,          // crossing clear, core side

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,

  input  logic        scan_active,
  input  logic        scan_start,

  output logic        wr_valid,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic        tile_complete,
  output logic        tile_error
);

  localparam logic [10:0] LAST_WORD = 11'd1023;

  logic [10:0] word_count;            // 1024 and above: words beyond the tile, dropped
  logic        tile_used;
  logic        complete_pending;      // word 1023 with tile_last is in the write stage
  logic        take;
  logic        first_word;
  logic        last_word_ok;

  // WORD ACCEPTANCE
  // A complete tile that no scan has read yet must survive, so the FIFO is
  // held until a scan marks it used. The pending flag covers the write stage.
  assign take = fifo_valid
             && !clear
             && !scan_active
             && !scan_start
             && !complete_pending
             && !(tile_complete && !tile_used);

  assign fifo_pop     = take;
  assign first_word   = take && word_count == 11'd0;
  assign last_word_ok = fifo_last && word_count == LAST_WORD;

  // WORD COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (clear) begin
      word_count <= '0;
    end else if (take) begin
      if (fifo_last) begin
        word_count <= '0;
      end else if (!word_count[10]) begin
        word_count <= word_count + 11'd1;
      end
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid         <= 1'b0;
      complete_pending <= 1'b0;
      tile_error       <= 1'b0;
    end else begin
      wr_valid         <= take && !word_count[10];
      complete_pending <= take && last_word_ok;
      tile_error       <= take && fifo_last && !last_word_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_addr <= word_count[9:0];
      wr_data <= fifo_data;
    end
  end

  // TILE FLAGS
  // The flag is set only after word 1023 has been written, so a scan started
  // on it never meets the write on port 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_complete <= 1'b0;
      tile_used     <= 1'b0;
    end else begin
      if (complete_pending) begin
        tile_complete <= 1'b1;
      end else if (first_word) begin
        tile_complete <= 1'b0;
      end

      if (complete_pending) begin
        tile_used <= 1'b0;
      end else if (scan_start) begin
        tile_used <= 1'b1;
      end
    end
  end

endmodule
