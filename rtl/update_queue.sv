// Update queue for one histogram bank that takes several entries a cycle and retires one.
module update_queue #(
  parameter int PUSH_WIDTH    = 2,
  parameter int DATA_WIDTH    = 30,
  parameter int DEPTH         = 8,
  parameter int POINTER_WIDTH = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [1:0]                           push_count,
  input  logic [PUSH_WIDTH-1:0][DATA_WIDTH-1:0] push_data,
  input  logic                                 pop,
  output logic                                 head_valid,
  output logic [DATA_WIDTH-1:0]                head_data,
  output logic [POINTER_WIDTH:0]               count
);

  logic [DEPTH-1:0][DATA_WIDTH-1:0] storage;
  logic [POINTER_WIDTH-1:0]         write_pointer;
  logic [POINTER_WIDTH-1:0]         read_pointer;
  logic [POINTER_WIDTH:0]           pop_count;

  assign head_valid = (count != '0);
  assign head_data = storage[read_pointer];
  assign pop_count = (pop && head_valid) ? (POINTER_WIDTH+1)'(1) : '0;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int k = 0; k < PUSH_WIDTH; k++) begin
      if (k < push_count) begin
        storage[write_pointer + POINTER_WIDTH'(k)] <= push_data[k];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_count);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop_count);
      count <= count + (POINTER_WIDTH+1)'(push_count) - pop_count;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (count + (POINTER_WIDTH+1)'(push_count) - pop_count) <= (POINTER_WIDTH+1)'(DEPTH));

endmodule
