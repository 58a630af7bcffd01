// Pipelined restoring divider for a quotient known to fit its width.
module restoring_divider #(
  parameter int NUMERATOR_WIDTH = 17,
  parameter int NUMERATOR_SHIFT = 4,     // zeros below the numerator
  parameter int DIVISOR_WIDTH   = 12,
  parameter int QUOTIENT_WIDTH  = 9,
  parameter int STAGES          = 3,
  parameter bit STATIC_DIVISOR  = 1'b0   // divisor holds for the whole pass and is not piped
) (
  input  logic                       clk,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [QUOTIENT_WIDTH-1:0]  quotient
);

  // The dividend is the numerator shifted up by NUMERATOR_SHIFT and must not
  // exceed divisor * 2^QUOTIENT_WIDTH. At equality every trial succeeds and the
  // quotient saturates at all ones, which the incidence bucket relies on. The
  // remainder stays at or below the divisor, and the dividend bits that are
  // still to come are stored only where they are not the shifted-in zeros.

  localparam int TOTAL_WIDTH = NUMERATOR_WIDTH + NUMERATOR_SHIFT;
  localparam int BASE        = QUOTIENT_WIDTH / STAGES;
  localparam int EXTRA       = QUOTIENT_WIDTH % STAGES;

  function automatic int done_before(input int stage);
    return stage * BASE + ((stage < EXTRA) ? stage : EXTRA);
  endfunction

  logic [TOTAL_WIDTH-1:0] dividend;

  assign dividend = {numerator, {NUMERATOR_SHIFT{1'b0}}};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DONE    = done_before(stage);
    localparam int AFTER   = done_before(stage + 1);
    localparam int PENDING = QUOTIENT_WIDTH - AFTER - NUMERATOR_SHIFT;

    logic [DIVISOR_WIDTH:0]    remainder_start;
    logic [DIVISOR_WIDTH-1:0]  divisor_start;
    logic [QUOTIENT_WIDTH-1:0] quotient_start;
    logic [QUOTIENT_WIDTH-1:0] pending_start;
    logic [DIVISOR_WIDTH:0]    remainder_work;
    logic [QUOTIENT_WIDTH-1:0] quotient_work;
    logic [QUOTIENT_WIDTH-1:0] pending_work;

    // STAGE INPUT
    if (stage == 0) begin : g_load
      assign remainder_start = (DIVISOR_WIDTH + 1)'(dividend >> QUOTIENT_WIDTH);
      assign pending_start   = dividend[QUOTIENT_WIDTH-1:0];
      assign divisor_start   = divisor;
      assign quotient_start  = '0;
    end else begin : g_chain
      assign remainder_start = (DIVISOR_WIDTH + 1)'(g_stage[stage-1].g_more.remainder_stage);
      assign quotient_start  = QUOTIENT_WIDTH'(g_stage[stage-1].quotient_stage);
      if (QUOTIENT_WIDTH - DONE - NUMERATOR_SHIFT > 0) begin : g_pending
        assign pending_start = {g_stage[stage-1].g_more.g_pending.pending_stage, {(DONE + NUMERATOR_SHIFT){1'b0}}};
      end else begin : g_zeros
        assign pending_start = '0;
      end
      if (STATIC_DIVISOR) begin : g_static
        assign divisor_start = divisor;
      end else begin : g_piped
        assign divisor_start = g_stage[stage-1].g_more.g_divisor.divisor_stage;
      end
    end

    // ITERATIONS
    always_comb begin
      remainder_work = remainder_start;
      quotient_work  = quotient_start;
      pending_work   = pending_start;
      for (int i = DONE; i < AFTER; i++) begin
        logic [DIVISOR_WIDTH:0]   shifted;
        logic [DIVISOR_WIDTH+1:0] trial;

        shifted      = {remainder_work[DIVISOR_WIDTH-1:0], pending_work[QUOTIENT_WIDTH-1]};
        pending_work = pending_work << 1;
        trial        = {1'b0, shifted} - {2'b00, divisor_start};
        quotient_work = {quotient_work[QUOTIENT_WIDTH-2:0], ~trial[DIVISOR_WIDTH+1]};
        if (!trial[DIVISOR_WIDTH+1]) begin
          remainder_work = trial[DIVISOR_WIDTH:0];
        end else begin
          remainder_work = shifted;
        end
      end
    end

    // STAGE REGISTERS
    logic [AFTER-1:0] quotient_stage;

    always_ff @(posedge clk) begin
      quotient_stage <= quotient_work[AFTER-1:0];
    end

    if (AFTER < QUOTIENT_WIDTH) begin : g_more
      logic [DIVISOR_WIDTH-1:0] remainder_stage;

      always_ff @(posedge clk) begin
        remainder_stage <= remainder_work[DIVISOR_WIDTH-1:0];
      end

      if (PENDING > 0) begin : g_pending
        logic [PENDING-1:0] pending_stage;

        always_ff @(posedge clk) begin
          pending_stage <= pending_work[QUOTIENT_WIDTH-1 -: PENDING];
        end
      end

      if (!STATIC_DIVISOR) begin : g_divisor
        logic [DIVISOR_WIDTH-1:0] divisor_stage;

        always_ff @(posedge clk) begin
          divisor_stage <= divisor_start;
        end
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_stage;

endmodule
