// Toggle handshake that carries one register access from the fabric clock to the core clock.
module register_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_xclear,
  input  logic        fabric_xclear_late,
  input  logic        acc_start,        // one cycle, address and write data valid
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,         // one cycle, error and read data valid
  output logic        acc_error,
  output logic [31:0] acc_rdata,
  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_xclear,
  input  logic        core_xclear_late,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  // CROSSING FLOPS
  logic        request_toggle;     // fabric, sampled by the core clock
  logic        acknowledge_toggle; // core, sampled by the fabric clock
  logic        held_write;         // fabric, read by the core clock
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;         // core, read by the fabric clock
  logic        held_error;

  // FABRIC SIDE
  logic start_ok;
  logic launch;
  logic busy;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic acknowledge_edge;

  assign start_ok = acc_start & ~fabric_xclear;

  // Held request, no reset
  always_ff @(posedge fabric_clk) begin
    if (start_ok) begin
      held_write <= acc_write;
      held_addr <= acc_addr;
      held_wdata <= acc_wdata;
    end
  end

  // The toggle moves one cycle after the held request is loaded, from a flop
  // that the fabric reset holds low. A reset that cuts the load therefore
  // never launches a partly loaded request.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= acc_start;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_xclear_late) begin
      request_toggle <= 1'b0;
    end else if (launch & ~fabric_xclear) begin
      request_toggle <= ~request_toggle;
    end
  end

  synchronizer #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (acknowledge_toggle & ~fabric_xclear),
    .q     (acknowledge_sync)
  );

  assign acknowledge_edge = (acknowledge_sync ^ acknowledge_seen) & ~fabric_xclear;

  always_ff @(posedge fabric_clk) begin
    if (fabric_xclear) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // Completion, or abort on a clear
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      busy <= 1'b0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      if (acc_start & fabric_xclear) begin
        acc_done <= 1'b1;
        acc_error <= 1'b1;
      end else if (busy & fabric_xclear) begin
        busy <= 1'b0;
        acc_done <= 1'b1;
        acc_error <= 1'b1;
      end else if (busy & acknowledge_edge) begin
        busy <= 1'b0;
        acc_done <= 1'b1;
        acc_error <= held_error;
      end else if (start_ok) begin
        busy <= 1'b1;
      end
    end
  end

  // Read data is taken only on the synchronized acknowledge.
  always_ff @(posedge fabric_clk) begin
    if (busy & acknowledge_edge) begin
      acc_rdata <= held_rdata;
    end
  end

  // CORE SIDE
  logic request_sync;
  logic request_seen;
  logic request_edge;
  logic respond;

  synchronizer #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_toggle & ~core_xclear),
    .q     (request_sync)
  );

  assign request_edge = (request_sync ^ request_seen) & ~core_xclear;

  always_ff @(posedge core_clk) begin
    if (core_xclear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // Held request is copied only on the synchronized request edge.
  always_ff @(posedge core_clk) begin
    if (request_edge) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_edge;
    end
  end

  // Held response, no reset
  always_ff @(posedge core_clk) begin
    if (resp_valid) begin
      held_rdata <= resp_rdata;
      held_error <= resp_error;
    end
  end

  // Same one-cycle step as the launch, against a core reset that cuts the response.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      respond <= 1'b0;
    end else begin
      respond <= resp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_xclear_late) begin
      acknowledge_toggle <= 1'b0;
    end else if (respond & ~core_xclear) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n) core_xclear |=> !req_valid);
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n) fabric_xclear |=> !(acc_done & !acc_error));
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n) acknowledge_edge |-> busy);

endmodule
