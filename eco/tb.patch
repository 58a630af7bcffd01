--- a/tb/echo_synthesizer_tb.sv
+++ b/tb/echo_synthesizer_tb.sv
@@ -17,7 +17,12 @@
   localparam bit [11:0] ADDRESS_STALL_COUNT   = 12'h02C;
   localparam bit [11:0] ADDRESS_REFLECTIVITY  = 12'h100;
   localparam bit [11:0] ADDRESS_GAIN          = 12'h200;
-  localparam bit [31:0] ID_VALUE              = 32'h4543_4831;
+  localparam bit [31:0] ID_VALUE              = 32'h4543_4832;
+  localparam bit [31:0] STATUS_TILE_ERROR     = 32'h0000_0002;
+  localparam bit [31:0] STATUS_STEP_ERROR     = 32'h0000_0004;
+  localparam bit [31:0] STATUS_BUSY           = 32'h0000_0010;
+  localparam bit [31:0] STATUS_TABLE_WRITE    = 32'h0000_0020;  // table_write_busy
+  localparam bit [31:0] STATUS_UNUSED         = 32'hFFFF_F0C0;
 
   localparam bit [1:0] HTRANS_IDLE   = 2'b00;
   localparam bit [1:0] HTRANS_BUSY   = 2'b01;
@@ -723,12 +728,18 @@
   endtask
 
   // ECHO CONSUMER
-  typedef enum int {ECHO_EVERY_8, ECHO_ALWAYS, ECHO_RANDOM, ECHO_STOPPED} echo_mode_t;
+  typedef enum int {ECHO_EVERY_8, ECHO_ALWAYS, ECHO_RANDOM, ECHO_STOPPED, ECHO_HOLD_LAST} echo_mode_t;
   echo_mode_t echo_mode = ECHO_EVERY_8;
   int echo_ready_percent = 50;
   int echo_phase = 0;
   int unsigned echo_random = 32'h1357_9BDF;
 
+  // The next sample to arrive is the last one of the ramp being played out
+  function automatic bit last_sample_next();
+    return current_ramp != null && candidate_skips.size() > 0
+           && candidate_skips[0] + current_ramp.received == 511;
+  endfunction
+
   always @(posedge core_clk) begin
     echo_phase = (echo_phase + 1) % 8;
     echo_random = echo_random ^ (echo_random << 13);
@@ -738,6 +749,7 @@
       ECHO_EVERY_8: echo_ready <= (echo_phase == 0);
       ECHO_ALWAYS:  echo_ready <= 1'b1;
       ECHO_RANDOM:  echo_ready <= int'(echo_random % 100) < echo_ready_percent;
+      ECHO_HOLD_LAST: echo_ready <= !last_sample_next();
       default:      echo_ready <= 1'b0;
     endcase
   end
@@ -2231,6 +2243,362 @@
     end
   endtask
 
+  // TABLE WRITE FLAG
+  // Core cycles by which each table write of the busy sweep starts ahead of the descriptor, or
+  // ahead of the release of the last echo sample. A negative lead starts the write later.
+  localparam int FLAG_LEADS [14] = '{-6, -3, -1, 0, 2, 4, 5, 6, 7, 8, 10, 13, 18, 24};
+
+  int flag_points = 14;
+  realtime echo_transfer_at = 0;       // edge of the latest echo transfer
+  int rise_decided [2] = '{0, 0};      // points the ports decide, by expected flag
+  int fall_decided [2] = '{0, 0};
+
+  always @(negedge core_clk) begin
+    if (echo_valid === 1'b1 && echo_ready === 1'b1) begin
+      echo_transfer_at = $realtime + core_half_ps * 1ps;
+    end
+  end
+
+  function automatic void model_table_write(bit [11:0] address, bit [15:0] data);
+    if (address[9]) begin
+      model.write_gain(int'(address[7:2]), data);
+    end
+    else begin
+      model.write_reflectivity(int'(address[5:2]), data);
+    end
+  endfunction
+
+  // Checks the unused bits and the bits under `mask` of STATUS
+  task automatic expect_status(bit [31:0] mask, bit [31:0] expected, string when);
+    bit [31:0] status;
+    read_status(status);
+    check((status & STATUS_UNUSED) == 32'd0, $sformatf("STATUS %08h %s: unused bits set", status, when));
+    check((status & mask) == expected,
+          $sformatf("STATUS %08h %s: bits %08h read %08h, expected %08h (table_write_busy %0b, expected %0b)",
+                    status, when, mask, status & mask, expected, status[5], expected[5]));
+  endtask
+
+  task automatic write_table_entry(bit [11:0] address, bit [15:0] data);
+    write_register(address, {16'd0, data});
+    model_table_write(address, data);
+  endtask
+
+  // The bus is idle when this is called, so the address phase is the next fabric edge. The
+  // return comes one nanosecond after the transfer's last edge, so done_at is late rather than
+  // early, as the decisions below need.
+  task automatic write_table_timed(bit [11:0] address, bit [15:0] data, output realtime taken_at,
+                                   output realtime done_at);
+    ahb_response_t response;
+    check(!ahb_busy, "timed table write started on a busy bus");
+    fork
+      ahb_single(request(address, 1'b1, {16'd0, data}), response);
+      begin
+        @(posedge fabric_clk);
+        taken_at = $realtime;
+      end
+    join
+    done_at = $realtime;
+    check(okay(response), $sformatf("timed table write %03h: no OKAY response", address));
+    model_table_write(address, data);
+  endtask
+
+  function automatic bit [63:0] step_zero_descriptor();
+    return descriptor(8 * (GROUND + 150), 512, 256, 8 * 150, 0);
+  endfunction
+
+  // The core cycle in which the bridge presents a write is not visible at the ports. A write
+  // that ended before the descriptor was offered was performed before busy rose, so it must
+  // leave the flag clear. One whose address phase follows the acceptance edge reaches the
+  // core through the bridge's synchronizers several core cycles after busy rose, so it must
+  // set the flag. Between the two either outcome is allowed and is only reported.
+  task automatic busy_rise_point(int lead, bit [11:0] address, bit [15:0] data, tile_t words,
+                                 output ramp_record r);
+    realtime taken_at;
+    realtime done_at;
+    realtime offered_at;
+    realtime accepted_at;
+    bit [31:0] status;
+    int expected;
+
+    fork
+      begin
+        if (lead < 0) begin
+          wait_core_cycles(-lead);
+        end
+        write_table_timed(address, data, taken_at, done_at);
+      end
+      begin
+        if (lead > 0) begin
+          wait_core_cycles(lead);
+        end
+        offered_at = $realtime;
+        start_ramp(step_zero_descriptor(), words, r);
+        accepted_at = $realtime;
+      end
+    join
+
+    expected = -1;
+    if (done_at < offered_at) begin
+      expected = 0;
+    end
+    else if (taken_at > accepted_at) begin
+      expected = 1;
+    end
+    read_status(status);
+    check((status & STATUS_UNUSED) == 32'd0, $sformatf("STATUS %08h as busy rose: unused bits set", status));
+    check(status[4] == 1'b1, $sformatf("STATUS %08h: busy low after the descriptor was accepted", status));
+    if (expected >= 0) begin
+      rise_decided[expected]++;
+      check(status[5] == expected[0],
+            $sformatf("table_write_busy %0b for a write %s the descriptor (lead %0d): expected %0d",
+                      status[5], expected ? "taken after the acceptance of" : "done before the offer of", lead,
+                      expected));
+    end
+    $display("busy rising, lead %0d: write taken %0.3f ns, done %0.3f ns; descriptor offered %0.3f ns, accepted by %0.3f ns; table_write_busy %0b (%s)",
+             lead, taken_at, done_at, offered_at, accepted_at, status[5],
+             (expected < 0) ? "either allowed" : "decided");
+    expect_register(address, {16'd0, data}, $sformatf("table entry written as busy rose (lead %0d)", lead));
+  endtask
+
+  // The last echo sample is held until the write is under way. busy is read high while the
+  // sample waits, so a write done before the sample is taken must set the flag. One whose
+  // address phase follows the transfer must leave it clear. Between the two either outcome is
+  // allowed and is only reported.
+  task automatic busy_fall_point(int lead, bit [11:0] address, bit [15:0] data, ramp_record r);
+    realtime taken_at;
+    realtime done_at;
+    realtime transfer_at;
+    bit [31:0] status;
+    int expected;
+
+    for (int n = 0; n < 20000; n++) begin
+      @(negedge core_clk);
+      if (r.done || (current_ramp == r && r.received == 511 && echo_valid === 1'b1)) begin
+        break;
+      end
+    end
+    check(!r.done && echo_valid === 1'b1 && echo_ready === 1'b0,
+          $sformatf("ramp %0d: last echo sample not held", r.number));
+    write_register(ADDRESS_STATUS, STATUS_TABLE_WRITE);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_BUSY, "while the last echo sample waits");
+
+    fork
+      begin
+        if (lead < 0) begin
+          wait_core_cycles(-lead);
+        end
+        write_table_timed(address, data, taken_at, done_at);
+      end
+      begin
+        if (lead > 0) begin
+          wait_core_cycles(lead);
+        end
+        echo_mode = ECHO_ALWAYS;
+        while (!r.done) begin
+          @(negedge core_clk);
+        end
+      end
+    join
+    wait_core_cycles(2);
+    echo_mode = ECHO_HOLD_LAST;
+    transfer_at = echo_transfer_at;
+
+    expected = -1;
+    if (done_at < transfer_at) begin
+      expected = 1;
+    end
+    else if (taken_at > transfer_at) begin
+      expected = 0;
+    end
+    read_status(status);
+    check((status & STATUS_UNUSED) == 32'd0, $sformatf("STATUS %08h as busy fell: unused bits set", status));
+    check(status[4] == 1'b0, $sformatf("STATUS %08h: busy high after the last echo sample", status));
+    if (expected >= 0) begin
+      fall_decided[expected]++;
+      check(status[5] == expected[0],
+            $sformatf("table_write_busy %0b for a write %s the last echo sample (lead %0d): expected %0d",
+                      status[5], expected ? "done before" : "taken after", lead, expected));
+    end
+    $display("busy falling, lead %0d: write taken %0.3f ns, done %0.3f ns; last sample taken %0.3f ns; table_write_busy %0b (%s)",
+             lead, taken_at, done_at, transfer_at, status[5], (expected < 0) ? "either allowed" : "decided");
+    expect_register(address, {16'd0, data}, $sformatf("table entry written as busy fell (lead %0d)", lead));
+  endtask
+
+  task automatic test_table_flag();
+    terrain_tile tile;
+    tile_t words;
+    ramp_record r;
+    ahb_request_t requests[$];
+    ahb_response_t responses[$];
+    bit [11:0] rise_address;
+    bit [11:0] fall_address;
+
+    tile = flat_tile(3);
+    words = tile.words();
+    echo_mode = ECHO_EVERY_8;
+
+    // identification and reset state
+    expect_register(ADDRESS_ID, ID_VALUE, "ID of release 1.1");
+    expect_status(32'hFFFF_FFFF, 32'd0, "after reset");
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    expect_status(32'hFFFF_FFFF, 32'd0, "after a write of ones");
+
+    // table writes between ramps
+    load_tables();
+    write_table_entry(ADDRESS_REFLECTIVITY + 12'h03C, 16'h5A5A);
+    write_table_entry(ADDRESS_GAIN + 12'h0FC, 16'hA5A5);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, 32'd0, "after table writes between ramps");
+    expect_tables();
+
+    // tile_error and step_error as neighbours
+    stream_tile(words, 20);
+    wait_fabric_cycles(40);
+    load_tile(words);
+    expect_status(32'h0000_00FF, STATUS_TILE_ERROR | 32'h1, "after a short tile and a full one");
+    start_ramp(step_zero_descriptor(), words, r);
+    expect_status(32'h0000_00FF, STATUS_BUSY | STATUS_STEP_ERROR | STATUS_TILE_ERROR | 32'h1,
+                  "after a descriptor with step 0");
+
+    // accesses during a ramp that are no table writes
+    requests = {};
+    requests.push_back(request(ADDRESS_GAIN + 12'h014, 1'b0));
+    requests.push_back(request(ADDRESS_REFLECTIVITY + 12'h00C, 1'b0));
+    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, {24'd0, model.cell_size}));
+    requests.push_back(request(ADDRESS_SPECKLE_SEED, 1'b0));
+    requests.push_back(request(ADDRESS_GAIN + 12'h008, 1'b1, 32'h1111, HSIZE_HALF));
+    requests.push_back(request(ADDRESS_GAIN + 12'h00A, 1'b1, 32'h2222));
+    requests.push_back(request(12'h140, 1'b1, 32'h3333));
+    requests.push_back(request(12'h300, 1'b1, 32'h4444));
+    ahb_run(requests, responses);
+    for (int n = 0; n < 4; n++) begin
+      check(okay(responses[n]), $sformatf("access %0d during a ramp: no OKAY response", n));
+    end
+    for (int n = 4; n < 8; n++) begin
+      check(responses[n].error && responses[n].shape_ok,
+            $sformatf("refused table write %03h during a ramp: no ERROR response", requests[n].address));
+    end
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_BUSY, "after reads, a register write and refused writes during a ramp");
+
+    // REFLECTIVITY during a ramp
+    write_table_entry(ADDRESS_REFLECTIVITY + 12'h03C, 16'h1357);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE | STATUS_BUSY,
+                  "after a REFLECTIVITY write during a ramp");
+    expect_register(ADDRESS_REFLECTIVITY + 12'h03C, 32'h1357, "REFLECTIVITY[15] written during a ramp");
+
+    // writes of 0 and of 1 to bit 5
+    write_register(ADDRESS_STATUS, 32'd0);
+    expect_status(32'h0000_003E, STATUS_TABLE_WRITE | STATUS_BUSY | STATUS_STEP_ERROR | STATUS_TILE_ERROR,
+                  "after a write of 0");
+    write_register(ADDRESS_STATUS, STATUS_TABLE_WRITE);
+    expect_status(32'h0000_003E, STATUS_BUSY | STATUS_STEP_ERROR | STATUS_TILE_ERROR,
+                  "after a write of 1 to bit 5 alone");
+
+    // GAIN during a ramp
+    write_table_entry(ADDRESS_GAIN, 16'hC0DE);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE | STATUS_BUSY,
+                  "after a GAIN write during a ramp");
+    expect_register(ADDRESS_GAIN, 32'hC0DE, "GAIN[0] written during a ramp");
+
+    // clearing the other sticky bits
+    write_register(ADDRESS_STATUS, ~STATUS_TABLE_WRITE);
+    expect_status(32'h0000_003E, STATUS_TABLE_WRITE | STATUS_BUSY,
+                  "after a write of ones to every bit but bit 5");
+
+    // clear and table write back to back
+    requests = {};
+    requests.push_back(request(ADDRESS_STATUS, 1'b1, STATUS_TABLE_WRITE));
+    requests.push_back(request(ADDRESS_GAIN + 12'h004, 1'b1, 32'h0000_2468));
+    requests.push_back(request(ADDRESS_STATUS, 1'b0));
+    requests.push_back(request(ADDRESS_STATUS, 1'b1, STATUS_TABLE_WRITE));
+    requests.push_back(request(ADDRESS_REFLECTIVITY + 12'h038, 1'b1, 32'h0000_1A2B));
+    requests.push_back(request(ADDRESS_STATUS, 1'b0));
+    requests.push_back(request(ADDRESS_GAIN + 12'h008, 1'b1, 32'h0000_3579));
+    requests.push_back(request(ADDRESS_STATUS, 1'b1, STATUS_TABLE_WRITE));
+    requests.push_back(request(ADDRESS_STATUS, 1'b0));
+    ahb_run(requests, responses);
+    model.write_gain(1, 16'h2468);
+    model.write_reflectivity(14, 16'h1A2B);
+    model.write_gain(2, 16'h3579);
+    foreach (responses[n]) begin
+      check(okay(responses[n]), $sformatf("back-to-back access %0d during a ramp: no OKAY response", n));
+    end
+    check(responses[2].rdata[5] == 1'b1,
+          $sformatf("STATUS %08h: a GAIN write right after a clear left table_write_busy clear", responses[2].rdata));
+    check(responses[5].rdata[5] == 1'b1,
+          $sformatf("STATUS %08h: a REFLECTIVITY write right after a clear left table_write_busy clear",
+                    responses[5].rdata));
+    check(responses[8].rdata[5] == 1'b0,
+          $sformatf("STATUS %08h: a clear right after a GAIN write left table_write_busy set", responses[8].rdata));
+    foreach (responses[n]) begin
+      if (!requests[n].write) begin
+        check((responses[n].rdata & STATUS_UNUSED) == 32'd0,
+              $sformatf("STATUS %08h in a back-to-back sequence: unused bits set", responses[n].rdata));
+        check(responses[n].rdata[4] == 1'b1, "back-to-back sequence outlasted the ramp");
+      end
+    end
+    expect_tables();
+    check(!r.done, "ramp with step 0 ended before its table writes were checked");
+    wait_echo_drained();
+
+    // table writes after a ramp
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, 32'd0, "after the ramp with step 0");
+    load_tables();
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, 32'd0, "after table writes following a ramp");
+
+    // tables rewritten during a ramp of real terrain
+    // The values written are those already held, so the ramp's echo still matches the model.
+    start_ramp(scene(tile, 250, 80), words, r);
+    write_tables(model.reflectivity, model.gain);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE | STATUS_BUSY,
+                  "after the tables were rewritten during a ramp");
+    check(!r.done, "ramp ended before the tables were rewritten");
+    wait_echo_drained();
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE, "after the ramp ended");
+
+    // fabric reset alone
+    pulse_fabric_reset();
+    wait_core_ready();
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE, "after a fabric reset alone");
+    expect_tables();
+
+    // core reset
+    pulse_core_reset();
+    wait_core_ready();
+    wait_until_ramp_ready();
+    expect_reset_state("after a core reset with table_write_busy set");
+
+    // edges of busy
+    // Each ramp has step 0, so its echo is zero whatever the tables hold.
+    load_tables();
+    load_tile(words);
+    echo_mode = ECHO_HOLD_LAST;
+    for (int n = 0; n < flag_points; n++) begin
+      write_register(ADDRESS_STATUS, STATUS_TABLE_WRITE | STATUS_STEP_ERROR);
+      expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, 32'd0, "between ramps of the busy sweep");
+      rise_address = n[0] ? ADDRESS_REFLECTIVITY + 12'(4 * (n % 16)) : ADDRESS_GAIN + 12'(4 * n);
+      fall_address = n[0] ? ADDRESS_GAIN + 12'(4 * (63 - n)) : ADDRESS_REFLECTIVITY + 12'(4 * (15 - n % 16));
+      busy_rise_point(FLAG_LEADS[n], rise_address, 16'(random_word()), words, r);
+      busy_fall_point(FLAG_LEADS[n], fall_address, 16'(random_word()), r);
+    end
+    echo_mode = ECHO_EVERY_8;
+    $display("busy sweep: rising edge decided %0d clear and %0d set, falling edge decided %0d clear and %0d set",
+             rise_decided[0], rise_decided[1], fall_decided[0], fall_decided[1]);
+    check(rise_decided[0] > 0 && rise_decided[1] > 0, "the busy-rising sweep did not reach both decided sides");
+    check(fall_decided[0] > 0 && fall_decided[1] > 0, "the busy-falling sweep did not reach both decided sides");
+    expect_tables();
+
+    // core reset during a ramp
+    write_register(ADDRESS_STATUS, STATUS_TABLE_WRITE | STATUS_STEP_ERROR);
+    start_ramp(scene(tile, 300, 80), words, r);
+    write_table_entry(ADDRESS_GAIN + 12'h0F8, model.gain[62]);
+    expect_status(STATUS_TABLE_WRITE | STATUS_BUSY, STATUS_TABLE_WRITE | STATUS_BUSY,
+                  "after a GAIN write during the last ramp");
+    pulse_core_reset();
+    wait_core_ready();
+    wait_until_ramp_ready();
+    expect_reset_state("after a core reset during a ramp with table_write_busy set");
+  endtask
+
   // Each test runs in a process of its own, which keeps every compiled process small
   event run_started;
   event run_finished;
@@ -2307,6 +2675,14 @@
     end
   end
 
+  initial begin
+    @(run_started);
+    if (test_name == "table_flag") begin
+      test_table_flag();
+      ->run_finished;
+    end
+  end
+
   // RUN SELECTION
   initial begin
     int unsigned seed;
@@ -2328,6 +2704,7 @@
       "resets":            watchdog_cycles = 90_000;
       "reset_both":        watchdog_cycles = 30_000;
       "echo_backpressure": watchdog_cycles = 70_000;
+      "table_flag":        watchdog_cycles = 200_000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
