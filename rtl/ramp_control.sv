// Ramp sequencing from descriptor acceptance through scan, spectrum, transform and playout.
module ramp_control (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor port
  input  logic        ramp_valid,
  output logic        ramp_ready,
  input  logic [63:0] ramp_data,

  // registers sampled at acceptance
  input  logic [7:0]  cell_size_reg,
  input  logic [4:0]  amp_shift_reg,

  // ramp snapshot
  output logic [15:0] altitude,
  output logic [9:0]  nadir_x,
  output logic [8:0]  nadir_y,
  output logic [16:0] origin,
  output logic [11:0] step,
  output logic [7:0]  cell_size,
  output logic [4:0]  amp_shift,

  // terrain and front end
  input  logic        tile_complete,
  output logic        scan_start,
  output logic        scan_active,
  input  logic        scan_busy,
  input  logic        scan_done,
  input  logic        lanes_busy,
  input  logic        advance,
  input  logic        hist_ready,
  input  logic        hist_idle,

  // spectrum
  output logic        spec_start,
  output logic        spec_sel,
  input  logic        spec_done,
  input  logic        spec_scale,

  // transform
  output logic        xf_start,
  output logic        xf_sel,
  output logic        xf_scale,
  input  logic        xf_done,
  input  logic [3:0]  xf_exponent,

  // playout
  output logic        play_start,
  output logic        play_sel,
  output logic [13:0] play_age,
  input  logic        play_done,
  input  logic [9:0]  play_skip,

  // status
  output logic        step_error,
  output logic        skip_event,
  output logic        busy,
  output logic [15:0] ramp_count,
  output logic [9:0]  last_skip,
  output logic [15:0] skip_total,
  output logic [15:0] stall_count,
  output logic [3:0]  last_exponent
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_WAIT_TILE,
    FRONT_SCAN,
    FRONT_DRAIN,
    FRONT_WAIT_BUFFER,
    FRONT_SPECTRUM
  } front_state_t;

  localparam logic [13:0] AGE_MAX     = 14'h3FFF;
  localparam logic [13:0] AGE_AT_LOAD = 14'd2;
  localparam logic [2:0]  DRAIN_QUIET = 3'd4;

  front_state_t front_state;

  // DESCRIPTOR PORT REGISTERS
  // ramp_data goes straight into flops and ramp_ready comes from one. The
  // transfer is acted on a cycle late, so ramp_ready drops for the two cycles
  // in which the accepted descriptor is still on its way to the front end.
  logic        ramp_valid_q;
  logic [63:0] ramp_data_q;
  logic        ready_seen;
  logic        accept;
  logic        can_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_valid_q <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      ramp_valid_q <= ramp_valid;
      ready_seen   <= ramp_ready;
    end
  end

  always_ff @(posedge clk) begin
    ramp_data_q <= ramp_data;
  end

  assign accept = ramp_valid_q && ready_seen;

  // RAMP SLOTS
  // At most three ramps are in flight: one in the front end, and the two
  // whose transform buffers are in use.
  logic [1:0]  front_slot;
  logic [1:0]  transform_slot;
  logic [1:0]  playout_slot;
  logic [2:0]  slot_busy;
  logic [2:0]  slot_buffer;
  logic [2:0]  slot_scale;
  logic [3:0]  slot_exponent [3];
  logic [13:0] slot_age [3];
  logic        next_buffer;
  logic [1:0]  buffer_busy;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Slot code 3 never occurs, but mapping it onto entry 2 keeps every array
  // read defined, so the netlist and the RTL agree from any state.
  function automatic logic [1:0] entry(input logic [1:0] slot);
    return (slot == 2'd3) ? 2'd2 : slot;
  endfunction

  assign can_accept = front_state == FRONT_IDLE && hist_ready && !slot_busy[entry(front_slot)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_ready <= 1'b0;
    end else begin
      ramp_ready <= can_accept && !(ramp_valid && ramp_ready) && !accept;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (accept) begin
      altitude  <= ramp_data_q[15:0];
      nadir_x   <= ramp_data_q[25:16];
      nadir_y   <= ramp_data_q[34:26];
      origin    <= ramp_data_q[51:35];
      step      <= ramp_data_q[63:52];
      cell_size <= cell_size_reg;
      amp_shift <= amp_shift_reg;
    end
  end

  // FRONT END SEQUENCE
  logic       drained;
  logic [2:0] quiet_cycles;
  logic       stall;
  logic [15:0] stall_cycles;
  logic       front_buffer;

  assign front_buffer = slot_buffer[entry(front_slot)];
  assign scan_start   = front_state == FRONT_WAIT_TILE && tile_complete;
  assign scan_active  = front_state == FRONT_SCAN;
  assign drained      = !scan_busy && !lanes_busy && hist_idle;
  assign stall        = !advance && (scan_busy || lanes_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state  <= FRONT_IDLE;
      quiet_cycles <= '0;
      stall_cycles <= '0;
      stall_count  <= '0;
      spec_start   <= 1'b0;
      spec_sel     <= 1'b0;
    end else begin
      spec_start <= 1'b0;
      case (front_state)
        FRONT_IDLE: begin
          if (accept) begin
            front_state <= FRONT_WAIT_TILE;
          end
        end
        FRONT_WAIT_TILE: begin
          if (scan_start) begin
            front_state  <= FRONT_SCAN;
            stall_cycles <= '0;
          end
        end
        FRONT_SCAN: begin
          if (scan_done) begin
            front_state <= FRONT_DRAIN;
          end
        end
        // The lane, weight and histogram flags can each lag a cell by a cycle,
        // so the front end counts as drained only after four quiet cycles.
        FRONT_DRAIN: begin
          if (!drained) begin
            quiet_cycles <= '0;
          end else if (quiet_cycles == DRAIN_QUIET - 3'd1) begin
            quiet_cycles <= '0;
            stall_count  <= stall_cycles;
            front_state  <= FRONT_WAIT_BUFFER;
          end else begin
            quiet_cycles <= quiet_cycles + 3'd1;
          end
        end
        FRONT_WAIT_BUFFER: begin
          if (!buffer_busy[front_buffer]) begin
            spec_start  <= 1'b1;
            spec_sel    <= front_buffer;
            front_state <= FRONT_SPECTRUM;
          end
        end
        FRONT_SPECTRUM: begin
          if (spec_done) begin
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase

      if ((front_state == FRONT_SCAN || front_state == FRONT_DRAIN) && stall && stall_cycles != 16'hFFFF) begin
        stall_cycles <= stall_cycles + 16'd1;
      end
    end
  end

  // TRANSFORM AND PLAYOUT ORDER
  logic [1:0] transform_waiting;
  logic [1:0] playout_waiting;
  logic       transform_busy;
  logic       playout_busy;
  logic       play_started;
  logic       transform_go;
  logic       playout_go;

  assign transform_go = transform_waiting != 2'd0 && !transform_busy;
  assign playout_go   = playout_waiting != 2'd0 && !playout_busy;
  assign xf_sel       = slot_buffer[entry(transform_slot)];
  assign xf_scale     = slot_scale[entry(transform_slot)];
  assign play_sel     = slot_buffer[entry(playout_slot)];
  assign play_age     = slot_age[entry(playout_slot)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_slot        <= '0;
      transform_slot    <= '0;
      playout_slot      <= '0;
      slot_busy         <= '0;
      slot_buffer       <= '0;
      slot_scale        <= '0;
      next_buffer       <= 1'b0;
      buffer_busy       <= '0;
      transform_waiting <= '0;
      playout_waiting   <= '0;
      transform_busy    <= 1'b0;
      playout_busy      <= 1'b0;
      xf_start          <= 1'b0;
      play_start        <= 1'b0;
      last_exponent     <= '0;
      for (int s = 0; s < 3; s++) begin
        slot_exponent[s] <= '0;
      end
    end else begin
      xf_start   <= 1'b0;
      play_start <= 1'b0;

      if (accept) begin
        slot_busy[entry(front_slot)]   <= 1'b1;
        slot_buffer[entry(front_slot)] <= next_buffer;
        next_buffer             <= !next_buffer;
      end

      if (front_state == FRONT_WAIT_BUFFER && !buffer_busy[front_buffer]) begin
        buffer_busy[front_buffer] <= 1'b1;
      end

      if (front_state == FRONT_SPECTRUM && spec_done) begin
        slot_scale[entry(front_slot)] <= spec_scale;
        front_slot             <= next_slot(front_slot);
      end

      transform_waiting <= transform_waiting
                         + 2'(front_state == FRONT_SPECTRUM && spec_done)
                         - 2'(transform_go);

      if (transform_go) begin
        xf_start       <= 1'b1;
        transform_busy <= 1'b1;
      end

      if (transform_busy && xf_done) begin
        slot_exponent[entry(transform_slot)] <= xf_exponent;
        transform_slot                <= next_slot(transform_slot);
        transform_busy                <= 1'b0;
      end

      playout_waiting <= playout_waiting
                       + 2'(transform_busy && xf_done)
                       - 2'(playout_go);

      if (playout_go) begin
        play_start    <= 1'b1;
        playout_busy  <= 1'b1;
        last_exponent <= slot_exponent[entry(playout_slot)];
      end

      if (playout_busy && play_done) begin
        buffer_busy[play_sel]   <= 1'b0;
        slot_busy[entry(playout_slot)] <= 1'b0;
        playout_slot            <= next_slot(playout_slot);
        playout_busy            <= 1'b0;
      end
    end
  end

  // RAMP AGES
  // Each count holds the age at the next edge, where playout samples it. It
  // loads at the first edge after the handshake edge, so it starts at 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        slot_age[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (accept && front_slot == 2'(s)) begin
          slot_age[s] <= AGE_AT_LOAD;
        end else if (slot_busy[s] && slot_age[s] != AGE_MAX) begin
          slot_age[s] <= slot_age[s] + 14'd1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_error   <= 1'b0;
      skip_event   <= 1'b0;
      play_started <= 1'b0;
      ramp_count   <= '0;
      last_skip    <= '0;
      skip_total   <= '0;
    end else begin
      step_error   <= accept && ramp_data_q[63:52] == 12'd0;
      play_started <= play_start;
      skip_event   <= play_started && play_skip != 10'd0;
      if (accept) begin
        ramp_count <= ramp_count + 16'd1;
      end
      if (play_started) begin
        last_skip <= play_skip;
        if (17'(skip_total) + 17'(play_skip) > 17'h0FFFF) begin
          skip_total <= 16'hFFFF;
        end else begin
          skip_total <= skip_total + 16'(play_skip);
        end
      end
    end
  end

  assign busy = slot_busy != 3'b000;

endmodule
