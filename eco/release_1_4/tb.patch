--- a/tb/echo_synthesizer_tb.sv
+++ b/tb/echo_synthesizer_tb.sv
@@ -3459,6 +3459,268 @@
              cut_writes_dropped);
   endtask
 
+  // SEED RELOAD
+  // Each trial writes SPECKLE_SEED well before the spectrum pass of a ramp with no cell in
+  // range, and again at a chosen lead after that ramp's acceptance. The empty ramp's echo is
+  // zero whatever its speckle, so the speckle of the ramp after it shows which pass took the
+  // second seed. The lead is bisected until a write that the empty ramp's pass took and one
+  // that it left lie less than a core period apart. The later write of that pair is then
+  // performed at the edge that starts the pass, because the bridge moves a write by at most
+  // one core edge when its start moves by less than a core period. Every trial starts with the
+  // pipeline idle, so the pass starts at the same edge after acceptance, and the empty ramp's
+  // echo latency is checked to be the same in every trial.
+  localparam bit [15:0] SEED_FIRST = 16'h7021;
+  localparam bit [15:0] SEED_SECOND = 16'h14C5;
+  localparam int SEED_LEAD_LOW = 8;              // core cycles, inside the scan
+  localparam int SEED_LEAD_HIGH = 2048;          // core cycles, after the pass
+  localparam int SEED_TRIALS_MAX = 18;
+  localparam longint SEED_PLACE_PS = 500;        // planned write start to the nearest fabric edge
+
+  typedef enum int {SEED_TAKEN_EMPTY, SEED_TAKEN_NEXT, SEED_NEVER_TAKEN, SEED_UNKNOWN} seed_outcome_t;
+
+  class seed_trial;
+    int number;
+    longint lead_ps;                   // address phase of the second write after the acceptance edge
+    seed_outcome_t outcome;
+    longint empty_latency;             // acceptance to the empty ramp's first echo sample
+    int empty_ramp;
+    int shown_ramp;
+  endclass
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  function automatic bit [15:0] speckle_after_pass(bit [15:0] state);
+    for (int b = 0; b < 512; b++) begin
+      state = state[0] ? ((state >> 1) ^ 16'hB400) : (state >> 1);
+    end
+    return state;
+  endfunction
+
+  // Echo of a ramp whose speckle starts from `state`. The model's speckle state is left as it was.
+  function automatic void speckle_echo(bit [63:0] value, tile_t words, bit [15:0] state,
+                                       output bit [31:0] samples[512]);
+    bit [15:0] saved_lfsr;
+    bit saved_pending;
+    int exponent;
+    bit step_error;
+    saved_lfsr = model.lfsr;
+    saved_pending = model.seed_pending;
+    model.lfsr = state;
+    model.seed_pending = 1'b0;
+    model.load_tile(words);
+    model.run_ramp(value, samples, exponent, step_error);
+    model.lfsr = saved_lfsr;
+    model.seed_pending = saved_pending;
+  endfunction
+
+  function automatic string seed_outcome_name(seed_outcome_t outcome);
+    case (outcome)
+      SEED_TAKEN_EMPTY: return "taken by the pass of the empty ramp";
+      SEED_TAKEN_NEXT:  return "taken by the pass after it";
+      SEED_NEVER_TAKEN: return "never taken";
+      default:          return "speckle start unknown";
+    endcase
+  endfunction
+
+  task automatic seed_reload_trial(seed_trial t, longint lead_ps, bit [63:0] empty, bit [63:0] shown,
+                                   tile_t words);
+    longint core_ps;
+    longint fabric_ps;
+    longint fabric_edge_ps;
+    longint accept_ps;
+    longint write_ps;
+    longint taken_ps;
+    longint offset;
+    longint planned_cycle;
+    longint shown_accepted;
+    bit placed;
+    bit waited;
+    ramp_record held;
+    ramp_record after;
+    ahb_response_t response;
+    bit [31:0] echo_early [512];
+    bit [31:0] echo_next [512];
+    bit [31:0] echo_stale [512];
+    bit [31:0] first;
+
+    core_ps = 2 * core_half_ps;
+    fabric_ps = 2 * fabric_half_ps;
+    set_seed(SEED_FIRST);
+
+    // acceptance edge
+    // The write can start only on a fabric edge, so the acceptance edge is chosen to put a
+    // fabric edge at the planned lead after it.
+    @(posedge fabric_clk);
+    #(1ns);
+    fabric_edge_ps = now_ps() - 1000;
+    placed = 1'b0;
+    offset = 0;
+    accept_ps = 0;
+    for (int n = 0; n < 2000 && !placed; n++) begin
+      @(posedge core_clk);
+      #(1ns);
+      accept_ps = now_ps() - 1000 + core_ps;
+      offset = (accept_ps + lead_ps - fabric_edge_ps) % fabric_ps;
+      placed = offset <= SEED_PLACE_PS || offset >= fabric_ps - SEED_PLACE_PS;
+    end
+    check(placed, $sformatf("seed trial %0d: no core edge %0d ps before a fabric edge", t.number, lead_ps));
+    write_ps = accept_ps + lead_ps + ((offset <= SEED_PLACE_PS) ? -offset : fabric_ps - offset);
+    planned_cycle = core_cycle + 1;
+    start_ramp(empty, words, held);
+    check(!held.waited && held.accept_cycle == planned_cycle,
+          $sformatf("seed trial %0d: empty ramp accepted at cycle %0d, planned for %0d", t.number,
+                    held.accept_cycle, planned_cycle));
+    check(model.cells_in_range == 0, $sformatf("seed trial %0d: empty ramp has cells in range", t.number));
+
+    // second write
+    while (now_ps() - 1000 < write_ps - fabric_ps) begin
+      @(posedge fabric_clk);
+      #(1ns);
+    end
+    check(now_ps() - 1000 == write_ps - fabric_ps && !ahb_busy,
+          $sformatf("seed trial %0d: bus not free one fabric edge before the second write", t.number));
+    fork
+      ahb_single(request(ADDRESS_SPECKLE_SEED, 1'b1, {16'd0, SEED_SECOND}), response);
+      begin
+        @(posedge fabric_clk);
+        taken_ps = now_ps();
+      end
+    join
+    check(okay(response), $sformatf("seed trial %0d: second write without an OKAY response", t.number));
+    check(taken_ps == write_ps, $sformatf("seed trial %0d: second write started at %0d ps, planned for %0d ps",
+                                          t.number, taken_ps, write_ps));
+    model.write_seed(SEED_SECOND);
+    t.lead_ps = taken_ps - accept_ps;
+
+    // ramp after
+    wait_until_core_cycle(held.accept_cycle + SLOT_CYCLES);
+    send_ramp(shown, shown_accepted, waited);
+    check(!waited, $sformatf("seed trial %0d: descriptor after the empty ramp waited", t.number));
+    speckle_echo(shown, words, speckle_after_pass(SEED_SECOND), echo_early);
+    speckle_echo(shown, words, SEED_SECOND, echo_next);
+    speckle_echo(shown, words, speckle_after_pass(SEED_FIRST), echo_stale);
+    check(echo_early[0] != echo_next[0] && echo_early[0] != echo_stale[0] && echo_next[0] != echo_stale[0],
+          "speckle starts not told apart by the first echo sample");
+
+    // first sample held for the speckle start
+    for (int n = 0; n < 20000 && !held.done; n++) begin
+      @(negedge core_clk);
+    end
+    echo_mode = ECHO_STOPPED;
+    // The last sample of the empty ramp may still be shown at the negedge that ends it
+    do begin
+      @(negedge core_clk);
+    end while (echo_valid !== 1'b1 && core_cycle < held.accept_cycle + 3 * SLOT_CYCLES);
+    first = echo_data;
+    if (first == echo_early[0]) begin
+      t.outcome = SEED_TAKEN_EMPTY;
+    end
+    else if (first == echo_next[0]) begin
+      t.outcome = SEED_TAKEN_NEXT;
+    end
+    else if (first == echo_stale[0]) begin
+      t.outcome = SEED_NEVER_TAKEN;
+    end
+    else begin
+      t.outcome = SEED_UNKNOWN;
+    end
+
+    // A pass that did not take the second seed leaves it to the next pass
+    if (t.outcome == SEED_TAKEN_EMPTY) begin
+      model.lfsr = speckle_after_pass(SEED_SECOND);
+      model.seed_pending = 1'b0;
+    end
+    after = predict(shown, words, shown_accepted);
+    t.empty_ramp = held.number;
+    t.shown_ramp = after.number;
+    $display("[%0t] seed trial %0d: second write %0.3f ns after the acceptance of ramp %0d, %s",
+             $time, t.number, real'(t.lead_ps) / 1000.0, held.number, seed_outcome_name(t.outcome));
+    if (t.outcome == SEED_NEVER_TAKEN) begin
+      fail($sformatf("seed trial %0d: ramp %0d starts its speckle from %04h, the state after a pass from %04h, so the write of %04h was never loaded",
+                     t.number, after.number, speckle_after_pass(SEED_FIRST), SEED_FIRST, SEED_SECOND));
+    end
+    if (t.outcome == SEED_UNKNOWN) begin
+      fail($sformatf("seed trial %0d: first echo sample %08h of ramp %0d fits no speckle start (%08h from %04h, %08h from %04h)",
+                     t.number, first, after.number, echo_next[0], SEED_SECOND, echo_early[0],
+                     speckle_after_pass(SEED_SECOND)));
+    end
+    echo_mode = ECHO_ALWAYS;
+    wait_echo_drained();
+    t.empty_latency = held.first_present - held.accept_cycle;
+  endtask
+
+  task automatic test_seed_reload();
+    terrain_tile tile;
+    tile_t words;
+    bit [63:0] empty;
+    bit [63:0] shown;
+    seed_trial early_side;
+    seed_trial late_side;
+    seed_trial t;
+    longint core_ps;
+    longint latency;
+    int count;
+
+    tile = flat_tile(2);
+    words = tile.words();
+    empty = descriptor(8 * (GROUND + 300), 520, 251, 17'h1FFFF, 16);
+    shown = scene(tile, 300, 80);
+    core_ps = 2 * core_half_ps;
+    echo_mode = ECHO_ALWAYS;
+    load_tables();
+    load_tile(words);
+
+    // bracket
+    early_side = new();
+    early_side.number = 0;
+    seed_reload_trial(early_side, SEED_LEAD_LOW * core_ps, empty, shown, words);
+    late_side = new();
+    late_side.number = 1;
+    seed_reload_trial(late_side, SEED_LEAD_HIGH * core_ps, empty, shown, words);
+    check(early_side.outcome == SEED_TAKEN_EMPTY,
+          $sformatf("seed trial 0: a write %0d core cycles after the acceptance was not taken by that ramp's pass",
+                    SEED_LEAD_LOW));
+    check(late_side.outcome != SEED_TAKEN_EMPTY,
+          $sformatf("seed trial 1: a write %0d core cycles after the acceptance was taken by that ramp's pass",
+                    SEED_LEAD_HIGH));
+    latency = early_side.empty_latency;
+    check(late_side.empty_latency == latency,
+          $sformatf("seed trial 1: empty ramp's echo latency %0d cycles, %0d in trial 0", late_side.empty_latency,
+                    latency));
+
+    // bisection
+    count = 2;
+    while (early_side.outcome == SEED_TAKEN_EMPTY && late_side.outcome != SEED_TAKEN_EMPTY
+           && late_side.lead_ps - early_side.lead_ps >= core_ps && count < SEED_TRIALS_MAX) begin
+      t = new();
+      t.number = count;
+      seed_reload_trial(t, (early_side.lead_ps + late_side.lead_ps) / 2, empty, shown, words);
+      check(t.lead_ps > early_side.lead_ps && t.lead_ps < late_side.lead_ps,
+            $sformatf("seed trial %0d: write outside the bracket", t.number));
+      check(t.empty_latency == latency,
+            $sformatf("seed trial %0d: empty ramp's echo latency %0d cycles, %0d in trial 0", t.number,
+                      t.empty_latency, latency));
+      if (t.outcome == SEED_TAKEN_EMPTY) begin
+        early_side = t;
+      end
+      else begin
+        late_side = t;
+      end
+      count++;
+    end
+
+    check(late_side.lead_ps - early_side.lead_ps < core_ps,
+          $sformatf("seed reload: bracket still %0d ps wide after %0d trials, core period %0d ps",
+                    late_side.lead_ps - early_side.lead_ps, count, core_ps));
+    $display("seed reload: %0d trials, writes up to %0.3f ns after the acceptance taken by the pass of the empty ramp, from %0.3f ns left to the next pass (core period %0.3f ns)",
+             count, real'(early_side.lead_ps) / 1000.0, real'(late_side.lead_ps) / 1000.0,
+             real'(core_ps) / 1000.0);
+    $display("seed reload: the write of trial %0d was performed at the edge that starts the pass of ramp %0d, and ramp %0d shows it %s",
+             late_side.number, late_side.empty_ramp, late_side.shown_ramp, seed_outcome_name(late_side.outcome));
+  endtask
+
   // Each test runs in a process of its own, which keeps every compiled process small
   event run_started;
   event run_finished;
@@ -3551,6 +3813,14 @@
     end
   end
 
+  initial begin
+    @(run_started);
+    if (test_name == "seed_reload") begin
+      test_seed_reload();
+      ->run_finished;
+    end
+  end
+
   // RUN SELECTION
   initial begin
     int unsigned seed;
@@ -3574,6 +3844,7 @@
       "echo_backpressure": watchdog_cycles = 70_000;
       "table_flag":        watchdog_cycles = 200_000;
       "transfer_cut":      watchdog_cycles = 120_000;
+      "seed_reload":       watchdog_cycles = 180_000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
