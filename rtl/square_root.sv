// Pipelined floor square root of a 33-bit radicand by the restoring digit recurrence.
module square_root #(
  parameter int STAGES = 8
) (
  input  logic        clk,
  input  logic [32:0] radicand,
  output logic [16:0] root
);

  // One root bit per iteration, from the top pair of radicand bits down. The
  // remainder never exceeds twice the partial root, so each stage keeps only the
  // bits it can hold. The iterations left over by an even split go to the first
  // stages, where the words are narrow.

  localparam int ROOT_WIDTH = 17;
  localparam int WORK_WIDTH = ROOT_WIDTH + 3;
  localparam int BASE       = ROOT_WIDTH / STAGES;
  localparam int EXTRA      = ROOT_WIDTH % STAGES;

  function automatic int done_before(input int stage);
    return stage * BASE + ((stage < EXTRA) ? stage : EXTRA);
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DONE  = done_before(stage);
    localparam int AFTER = done_before(stage + 1);

    logic [WORK_WIDTH-1:0]   root_start;
    logic [WORK_WIDTH-1:0]   remainder_start;
    logic [2*ROOT_WIDTH-1:0] rest_start;
    logic [WORK_WIDTH-1:0]   root_work;
    logic [WORK_WIDTH-1:0]   remainder_work;
    logic [2*ROOT_WIDTH-1:0] rest_work;

    // STAGE INPUT
    if (stage == 0) begin : g_load
      assign root_start      = '0;
      assign remainder_start = '0;
      assign rest_start      = {1'b0, radicand};
    end else begin : g_chain
      assign root_start      = WORK_WIDTH'(g_stage[stage-1].root_stage);
      assign remainder_start = WORK_WIDTH'(g_stage[stage-1].g_more.remainder_stage);
      assign rest_start      = {g_stage[stage-1].g_more.rest_stage, {(2*DONE){1'b0}}};
    end

    // ITERATIONS
    always_comb begin
      root_work      = root_start;
      remainder_work = remainder_start;
      rest_work      = rest_start;
      for (int i = DONE; i < AFTER; i++) begin
        logic [WORK_WIDTH-1:0] shifted;
        logic [WORK_WIDTH-1:0] subtrahend;
        logic [WORK_WIDTH:0]   trial;

        shifted    = {remainder_work[WORK_WIDTH-3:0], rest_work[2*ROOT_WIDTH-1 -: 2]};
        subtrahend = {root_work[WORK_WIDTH-3:0], 2'b01};
        trial      = {1'b0, shifted} - {1'b0, subtrahend};
        rest_work  = {rest_work[2*ROOT_WIDTH-3:0], 2'b00};
        if (!trial[WORK_WIDTH]) begin
          remainder_work = trial[WORK_WIDTH-1:0];
          root_work      = {root_work[WORK_WIDTH-2:0], 1'b1};
        end else begin
          remainder_work = shifted;
          root_work      = {root_work[WORK_WIDTH-2:0], 1'b0};
        end
      end
    end

    // STAGE REGISTERS
    logic [AFTER-1:0] root_stage;

    always_ff @(posedge clk) begin
      root_stage <= root_work[AFTER-1:0];
    end

    if (AFTER < ROOT_WIDTH) begin : g_more
      logic [AFTER:0]                      remainder_stage;
      logic [2*(ROOT_WIDTH-AFTER)-1:0]     rest_stage;

      always_ff @(posedge clk) begin
        remainder_stage <= remainder_work[AFTER:0];
        rest_stage      <= rest_work[2*ROOT_WIDTH-1 -: 2*(ROOT_WIDTH-AFTER)];
      end
    end
  end

  assign root = g_stage[STAGES-1].root_stage;

endmodule
