// Asynchronous 16-word FIFO carrying terrain tile words from the fabric clock to the core clock.
module tile_fifo (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_xclear,
  input  logic        fabric_xclear_late,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [31:0] tile_data,
  input  logic        tile_last,
  output logic        fifo_empty,      // write pointer equals synchronized read pointer
  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,      // checks only
  input  logic        core_xclear,
  input  logic        core_xclear_late,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_pop
);

  // STORAGE AND CROSSING POINTERS
  logic [32:0] storage [16];
  logic [4:0]  write_gray;         // sampled by the core clock
  logic [4:0]  read_gray;          // sampled by the fabric clock

  // WRITE SIDE
  logic [4:0] write_bin;
  logic [4:0] write_bin_next;
  logic [4:0] read_gray_sync;
  logic       full;
  logic       push;

  synchronizer #(.WIDTH(5), .STAGES(2)) u_read_gray_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (read_gray & {5{~fabric_xclear}}),
    .q     (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign fifo_empty = write_gray == read_gray_sync;

  // The asynchronous reset term keeps the port closed in the first cycles of a
  // fabric reset, before the synchronous clear arrives.
  assign tile_ready = fabric_rst_n & ~fabric_xclear & ~full;
  assign push = tile_valid & tile_ready;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge fabric_clk) begin
    if (fabric_xclear) begin
      write_bin <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_xclear_late) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (push) begin
      storage[write_bin[3:0]] <= {tile_last, tile_data};
    end
  end

  // READ SIDE
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_bin_sync;
  logic [4:0]  head;               // oldest word not yet popped
  logic [4:0]  head_next;
  logic        out_valid;
  logic [32:0] out_word;
  logic        pop;
  logic        fill;
  logic        available;

  synchronizer #(.WIDTH(5), .STAGES(2)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray & {5{~core_xclear}}),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_bin_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign rd_valid = out_valid & ~core_xclear;
  assign pop = rd_valid & rd_pop;
  assign head_next = head + {4'd0, pop};
  assign fill = pop | ~out_valid;
  assign available = head_next != write_bin_sync;

  always_ff @(posedge core_clk) begin
    if (core_xclear) begin
      head <= '0;
      out_valid <= 1'b0;
    end else begin
      head <= head_next;
      if (fill) begin
        out_valid <= available;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_xclear_late) begin
      read_gray <= '0;
    end else if (pop) begin
      read_gray <= head_next ^ (head_next >> 1);
    end
  end

  // A word is copied only once the synchronized write pointer shows it written.
  always_ff @(posedge core_clk) begin
    if (fill & available) begin
      out_word <= storage[head_next[3:0]];
    end
  end

  assign rd_data = out_word[31:0];
  assign rd_last = out_word[32];

  // CHECKS
  // Each Gray pointer moves by exactly one bit per transfer and holds otherwise.
  assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1 || fabric_xclear_late !== 1'b0)
                   push & ~fabric_xclear_late |=> $countones(write_gray ^ $past(write_gray)) == 1);
  assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1 || fabric_xclear_late !== 1'b0)
                   ~push & ~fabric_xclear_late |=> $stable(write_gray));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_xclear_late !== 1'b0)
                   pop & ~core_xclear_late |=> $countones(read_gray ^ $past(read_gray)) == 1);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_xclear_late !== 1'b0)
                   ~pop & ~core_xclear_late |=> $stable(read_gray));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   core_xclear === 1'b1 |-> !rd_valid);

endmodule
