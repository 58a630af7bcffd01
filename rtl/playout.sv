// Echo playout from a finished transform buffer, in time order, with late-start skipping.
module playout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [13:0] ramp_age,

  output logic        rd_valid,
  output logic [8:0]  rd_index,
  input  logic [31:0] rd_data,

  output logic        echo_valid,
  input  logic        echo_ready,
  output logic [31:0] echo_data,

  output logic        done,
  output logic [9:0]  skip,
  output logic        first
);

  localparam int SLOT_CYCLES   = 4096;
  localparam int DEPTH         = 4;

  logic              running;
  logic [9:0]        issue_sample;        // next sample to read, 512 when all are issued
  logic [2:0]        outstanding;         // reads issued and not yet moved to the output
  logic [1:0]        returning;           // read data arrives in two cycles
  logic              first_pending;

  logic signed [15:0] lateness;
  logic [12:0]        late_slots;
  logic [9:0]         skip_next;

  logic [32:0]       fifo [DEPTH];        // {last, sample}
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  logic              echo_last;

  logic              issue;
  logic              load;
  logic              pop;
  logic              handshake;

  // LATENESS AT START
  // The buffer is taken at the edge that samples start, and ramp_age is the
  // count of cycles from the handshake edge to that edge, so s - D = age - 4096.
  assign lateness   = 16'(ramp_age) - 16'(SLOT_CYCLES);
  assign late_slots = 13'((lateness + 16'sd7) >>> 3);

  always_comb begin
    if (lateness <= 0) begin
      skip_next = '0;
    end else if (late_slots >= 13'd512) begin
      skip_next = 10'd512;
    end else begin
      skip_next = late_slots[9:0];
    end
  end

  // READ ISSUE
  assign issue    = running && !issue_sample[9] && outstanding < 3'(DEPTH);
  assign rd_valid = issue;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rd_index[i] = issue_sample[8 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      issue_sample  <= '0;
      skip          <= '0;
      first_pending <= 1'b0;
    end else if (start) begin
      running       <= skip_next != 10'd512;
      issue_sample  <= skip_next;
      skip          <= skip_next;
      first_pending <= skip_next != 10'd512;
    end else begin
      if (issue) begin
        issue_sample <= issue_sample + 10'd1;
      end
      if (handshake && echo_last) begin
        running <= 1'b0;
      end
      if (handshake) begin
        first_pending <= 1'b0;
      end
    end
  end

  // PREFETCH QUEUE
  // Every read in flight has a queue entry reserved, so the queue never
  // overflows while the echo port is stalled.
  assign load = !echo_valid || echo_ready;
  assign pop  = load && fifo_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning   <= '0;
      outstanding <= '0;
      fifo_write  <= '0;
      fifo_read   <= '0;
      fifo_count  <= '0;
    end else begin
      returning   <= {returning[0], issue};
      outstanding <= outstanding + 3'(issue) - 3'(pop);
      fifo_count  <= fifo_count + 3'(returning[1]) - 3'(pop);
      if (returning[1]) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  logic [1:0] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[0], issue && issue_sample == 10'd511};
    end
  end

  always_ff @(posedge clk) begin
    if (returning[1]) begin
      fifo[fifo_write] <= {last_pipe[1], rd_data};
    end
  end

  // ECHO PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      echo_last  <= 1'b0;
    end else if (load) begin
      echo_valid <= fifo_count != 3'd0;
      echo_last  <= fifo_count != 3'd0 && fifo[fifo_read][32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      echo_data <= fifo[fifo_read][31:0];
    end
  end

  assign handshake = echo_valid && echo_ready;
  assign first     = handshake && first_pending;

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (start && skip_next == 10'd512) || (handshake && echo_last);
    end
  end

endmodule
