// Domain resets and the crossing clears for both clocks.
module reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n_raw,      // core_rst_n port
  input  logic fabric_rst_n_raw,    // fabric_rst_n port
  input  logic test_mode,
  output logic core_rst_n,
  output logic fabric_rst_n,
  output logic core_xclear,
  output logic core_xclear_late,
  output logic fabric_xclear,
  output logic fabric_xclear_late,
  output logic core_ready_fabric    // fabric view, core side usable
);

  // DOMAIN RESETS
  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // RESET LEVELS SEEN IN EACH DOMAIN
  // These chains carry no reset, so the clear is asserted and released on the
  // own clock and never changes the crossing flops at an arbitrary time.
  logic [1:0] core_run;     // {fabric, core} raw reset released
  logic [1:0] fabric_run;   // {core, fabric} raw reset released

  synchronizer #(.WIDTH(2), .STAGES(2)) u_core_run (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({fabric_rst_n_raw, core_rst_n_raw}),
    .q     (core_run)
  );

  synchronizer #(.WIDTH(2), .STAGES(2)) u_fabric_run (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     ({core_rst_n_raw, fabric_rst_n_raw}),
    .q     (fabric_run)
  );

  // CORE CLEARS
  logic       core_clear_next;
  logic       core_clear;
  logic       core_clear_late;
  logic [2:0] core_clear_delay;

  assign core_clear_next = ~&core_run;

  // The late clear rises four cycles after the clear and falls with it.
  always_ff @(posedge core_clk) begin
    core_clear <= core_clear_next;
    core_clear_delay <= {core_clear_delay[1:0], core_clear};
    core_clear_late <= core_clear_next & core_clear_delay[2];
  end

  // FABRIC CLEARS
  logic       fabric_clear_next;
  logic       fabric_clear;
  logic       fabric_clear_late;
  logic [2:0] fabric_clear_delay;

  assign fabric_clear_next = ~&fabric_run;

  always_ff @(posedge fabric_clk) begin
    fabric_clear <= fabric_clear_next;
    fabric_clear_delay <= {fabric_clear_delay[1:0], fabric_clear};
    fabric_clear_late <= fabric_clear_next & fabric_clear_delay[2];
  end

  // TEST MODE BYPASS
  // In test mode each domain's clears follow its own reset port, like the
  // bypassed reset synchronizers, so no path joins the two domains.
  assign core_xclear = test_mode ? ~core_rst_n_raw : core_clear;
  assign core_xclear_late = test_mode ? ~core_rst_n_raw : core_clear_late;
  assign fabric_xclear = test_mode ? ~fabric_rst_n_raw : fabric_clear;
  assign fabric_xclear_late = test_mode ? ~fabric_rst_n_raw : fabric_clear_late;

  assign core_ready_fabric = ~fabric_xclear;

  // CHECKS
  // The late clear changes the toggles and Gray pointers, so it must never rise with the clear.
  assert property (@(posedge core_clk) disable iff (test_mode !== 1'b0 || core_rst_n !== 1'b1)
                   $rose(core_clear_late) |-> $past(core_clear, 4));
  assert property (@(posedge fabric_clk) disable iff (test_mode !== 1'b0 || fabric_rst_n !== 1'b1)
                   $rose(fabric_clear_late) |-> $past(fabric_clear, 4));

endmodule
