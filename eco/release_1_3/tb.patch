--- a/tb/echo_synthesizer_tb.sv
+++ b/tb/echo_synthesizer_tb.sv
@@ -17,7 +17,8 @@
   localparam bit [11:0] ADDRESS_STALL_COUNT   = 12'h02C;
   localparam bit [11:0] ADDRESS_REFLECTIVITY  = 12'h100;
   localparam bit [11:0] ADDRESS_GAIN          = 12'h200;
-  localparam bit [31:0] ID_VALUE              = 32'h4543_4832;
+  localparam bit [31:0] ID_VALUE              = 32'h4543_4833;
+  localparam bit [31:0] FABRIC_STATUS_CUT     = 32'h0000_0004;  // transfer_cut
   localparam bit [31:0] STATUS_TILE_ERROR     = 32'h0000_0002;
   localparam bit [31:0] STATUS_STEP_ERROR     = 32'h0000_0004;
   localparam bit [31:0] STATUS_BUSY           = 32'h0000_0010;
@@ -281,6 +282,7 @@
     bit        aborted;      // the master's own reset cut the transfer
     bit        shape_ok;     // OKAY throughout, or exactly the two-cycle ERROR at the end
     int        waits;
+    longint    start_cycle;  // edge of the address phase
     longint    end_cycle;
   } ahb_response_t;
 
@@ -347,6 +349,10 @@
     ahb_request_t requests[$];
     ahb_response_t responses[$];
     bit done = 1'b0;
+    bit keep_running = 1'b0;           // master outside the fabric reset
+    int tail = 0;
+    bit [11:0] probes[$];
+    longint first_edge = 0;
   endclass
 
   ahb_job ahb_jobs[$];
@@ -408,6 +414,7 @@
           data_active = 1'b1;
           history = {};
           current = empty;
+          current.start_cycle = sample_cycle + 1;
           hwdata = job.requests[issued].wdata;
           issued++;
           if (issued < job.requests.size()) begin
@@ -425,6 +432,125 @@
     end
   endtask
 
+  // MASTER OUTSIDE THE FABRIC RESET
+  // A job with keep_running set goes on through a fabric reset. It samples the slave just
+  // before each rising edge, so a reset that falls late in a cycle counts at the next edge.
+  localparam int LATE_SAMPLE_PS = 200;
+  localparam int TAIL_NONE = 0;
+  localparam int TAIL_POLL = 1;        // FABRIC_STATUS polls from the end of the requests
+  localparam int TAIL_QUIET = 2;       // unselected up to the first edge of the reset, then polls
+
+  int cut_state = 0;                   // 0 before fabric_rst_n falls, 1 while low, 2 after
+  longint cut_reset_ps = RESET_NS * 1000;
+  longint cut_fall_cycle = 0;          // fabric edges before the fall
+  longint cut_rise_cycle = 0;          // fabric edges before the rise
+
+  function automatic bit probe_answered(ahb_job job, bit [11:0] address);
+    foreach (job.responses[n]) begin
+      if (job.requests[n].select && !job.requests[n].write && job.requests[n].address == address
+          && job.responses[n].start_cycle > cut_rise_cycle && !job.responses[n].error) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // After its own requests a job polls FABRIC_STATUS through the reset, and the first probe
+  // address from three cycles before the release. After the release it reads each probe
+  // address, and FABRIC_STATUS last, until each has answered OKAY.
+  function automatic bit next_tail_request(ahb_job job, output ahb_request_t next);
+    if (job.tail == TAIL_NONE || job.requests.size() >= 300) begin
+      return 1'b0;
+    end
+    if (cut_state < 2) begin
+      if (cut_state == 1 && job.probes.size() > 0
+          && (fabric_cycle + 3 - cut_fall_cycle) * 2 * fabric_half_ps >= cut_reset_ps) begin
+        next = request(job.probes[0], 1'b0);
+      end
+      else begin
+        next = request(ADDRESS_FABRIC_STATUS, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ,
+                       job.tail == TAIL_POLL || cut_state == 1);
+      end
+      return 1'b1;
+    end
+    foreach (job.probes[n]) begin
+      if (!probe_answered(job, job.probes[n])) begin
+        next = request(job.probes[n], 1'b0);
+        return 1'b1;
+      end
+    end
+    if (!probe_answered(job, ADDRESS_FABRIC_STATUS)) begin
+      next = request(ADDRESS_FABRIC_STATUS, 1'b0);
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic ahb_execute_through_reset(ahb_job job);
+    int issued;
+    bit data_active;
+    bit ready;
+    bit response;
+    bit [31:0] read_data;
+    longint sample_cycle;
+    bit [1:0] history[$];
+    ahb_request_t next;
+    ahb_response_t current;
+    ahb_response_t empty;
+
+    empty = '{default: 0};
+    current = empty;
+    issued = 0;
+    data_active = 1'b0;
+    @(posedge fabric_clk);
+    #(1ns);
+    drive_address(job.requests[0]);
+    job.first_edge = fabric_cycle + 1;
+    forever begin
+      #((2 * fabric_half_ps - 1000 - LATE_SAMPLE_PS) * 1ps);
+      ready = (hready === 1'b1);
+      response = (hresp === 1'b1);
+      read_data = hrdata;
+      sample_cycle = fabric_cycle;
+      if (data_active) begin
+        history.push_back({ready, response});
+      end
+      @(posedge fabric_clk);
+      #(1ns);
+      if (ready) begin
+        if (data_active) begin
+          current.rdata = read_data;
+          current.error = response;
+          current.waits = history.size() - 1;
+          current.shape_ok = response_shape(history);
+          current.end_cycle = sample_cycle + 1;
+          job.responses.push_back(current);
+          data_active = 1'b0;
+        end
+        if (issued < job.requests.size()) begin
+          data_active = 1'b1;
+          history = {};
+          current = empty;
+          current.start_cycle = sample_cycle + 1;
+          hwdata = job.requests[issued].wdata;
+          issued++;
+          if (issued == job.requests.size() && next_tail_request(job, next)) begin
+            job.requests.push_back(next);
+          end
+          if (issued < job.requests.size()) begin
+            drive_address(job.requests[issued]);
+          end
+          else begin
+            drive_idle();
+          end
+        end
+        else begin
+          break;
+        end
+      end
+    end
+  endtask
+
   initial begin
     ahb_job job;
     forever begin
@@ -433,7 +559,12 @@
       end
       job = ahb_jobs.pop_front();
       ahb_busy = 1'b1;
-      ahb_execute(job);
+      if (job.keep_running) begin
+        ahb_execute_through_reset(job);
+      end
+      else begin
+        ahb_execute(job);
+      end
       ahb_busy = 1'b0;
       job.done = 1'b1;
       ->ahb_job_finished;
@@ -452,6 +583,14 @@
     responses = job.responses;
   endtask
 
+  task automatic ahb_run_job(ahb_job job);
+    ahb_jobs.push_back(job);
+    ->ahb_job_added;
+    while (!job.done) begin
+      @(ahb_job_finished);
+    end
+  endtask
+
   task automatic ahb_single(ahb_request_t r, output ahb_response_t response);
     ahb_request_t requests[$];
     ahb_response_t responses[$];
@@ -1895,6 +2034,17 @@
     model.write_cell_size(value[7:0]);
     $display("fabric reset %0d cycles into a write: response %s, first access %s, CELL_SIZE %0d", delay,
              sweep_response.aborted ? "cut" : "OKAY", first_response.error ? "ERROR" : "OKAY", value);
+
+    // The master dropped a write still in its data phase, but the slave ended that data phase
+    // with OKAY in its reset, which sets transfer_cut.
+    read_register(ADDRESS_FABRIC_STATUS, value);
+    check(value[2] == sweep_response.aborted,
+          $sformatf("fabric reset at %0d: FABRIC_STATUS %08h, transfer_cut expected %0b", delay, value,
+                    sweep_response.aborted));
+    if (value[2]) begin
+      write_register(ADDRESS_FABRIC_STATUS, FABRIC_STATUS_CUT);
+      expect_register(ADDRESS_FABRIC_STATUS, 32'h3, "FABRIC_STATUS after clearing transfer_cut");
+    end
     expect_register(ADDRESS_AMP_SHIFT, {27'd0, model.amp_shift}, "AMP_SHIFT after a fabric reset");
     expect_register(ADDRESS_SPECKLE_SEED, {16'd0, model.speckle_seed}, "SPECKLE_SEED after a fabric reset");
     expect_register(ADDRESS_GAIN + 12'(4 * delay), {16'd0, model.gain[delay]}, "GAIN after a fabric reset");
@@ -1967,7 +2117,8 @@
           $sformatf("core-side write during a core reset: error %0b, %0d wait states", responses[1].error,
                     responses[1].waits));
     check(okay(responses[2]) && responses[2].rdata == ID_VALUE, "ID read during a core reset");
-    check(okay(responses[3]) && responses[3].rdata[0] == 1'b0,
+    check(okay(responses[3]) && responses[3].rdata[0] == 1'b0 && responses[3].rdata[2] == 1'b0
+          && responses[3].rdata[31:3] == 29'd0,
           $sformatf("FABRIC_STATUS %08h during a core reset", responses[3].rdata));
   endtask
 
@@ -2146,6 +2297,7 @@
     longint accepted_at;
     bit waited;
     bit [63:0] value_descriptor;
+    bit [31:0] value;
 
     tile = oblique_tile(12, -18);
     words = tile.words();
@@ -2154,6 +2306,7 @@
     echo_mode = ECHO_EVERY_8;
 
     expect_reset_state("after both resets from a random start");
+    expect_register(ADDRESS_FABRIC_STATUS, 32'h3, "FABRIC_STATUS after both resets from a random start");
     load_tables();
     load_tile(words);
     start_ramp(scene(tile, 300, 80), words, r);
@@ -2173,6 +2326,9 @@
       ahb_single(request(ADDRESS_CELL_SIZE, 1'b0), first_response);
     join
     wait_core_ready();
+    read_register(ADDRESS_FABRIC_STATUS, value);
+    check(value[2] == 1'b0 && value[31:3] == 29'd0,
+          $sformatf("FABRIC_STATUS %08h after both resets in mid-traffic", value));
     expect_core_registers("after both resets in mid-traffic");
     expect_tables();
     expect_register(ADDRESS_RAMP_COUNT, 32'd1, "RAMP_COUNT after both resets and one descriptor");
@@ -2438,7 +2594,7 @@
     echo_mode = ECHO_EVERY_8;
 
     // identification and reset state
-    expect_register(ADDRESS_ID, ID_VALUE, "ID of release 1.1");
+    expect_register(ADDRESS_ID, ID_VALUE, "ID of release 1.3");
     expect_status(32'hFFFF_FFFF, 32'd0, "after reset");
     write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
     expect_status(32'hFFFF_FFFF, 32'd0, "after a write of ones");
@@ -2599,6 +2755,710 @@
     expect_reset_state("after a core reset during a ramp with table_write_busy set");
   endtask
 
+  // TRANSFERS CUT BY A FABRIC RESET
+  localparam bit [31:0] STATUS_W1C_BITS = 32'h0000_002E;
+  localparam int CUT_PHASES [4] = '{10, 35, 60, 90};  // per cent of the fabric period after the edge
+  // A core-side transfer may be refused up to this many edges after fabric_rst_n rises
+  localparam longint CROSSING_OPEN_EDGES = 4;
+
+  int cut_phase_count = 4;
+  bit cut_flag = 1'b0;                 // expected FABRIC_STATUS.transfer_cut
+  bit cut_flag_previous = 1'b0;
+  longint cut_flag_edge = -1;          // edge of the last clear
+  bit [31:0] status_model = 32'd0;     // expected STATUS
+  int cut_events = 0;
+  int cut_writes_performed = 0;
+  int cut_writes_dropped = 0;
+  int cut_flag_clear = 0;              // resets after which transfer_cut stayed clear
+  int cut_by_error = 0;                // resets whose only cut was an ERROR response
+  longint latest_refusal = 0;          // core-side, in edges after fabric_rst_n rose
+  longint earliest_answer = 1000;
+
+  // Core-side write cut in its data phase, until a read shows how it settled
+  bit pending_cut = 1'b0;
+  bit [11:0] pending_address;
+  bit [31:0] pending_old;
+  bit [31:0] pending_new;
+
+  function automatic bit listed_word(ahb_request_t r);
+    bit [11:0] a;
+    a = r.address;
+    if (r.size != HSIZE_WORD || a[1:0] != 2'b00) begin
+      return 1'b0;
+    end
+    return a == ADDRESS_ID || a == ADDRESS_FABRIC_STATUS
+           || (a >= ADDRESS_CELL_SIZE && a <= ADDRESS_SPECKLE_SEED)
+           || (a >= ADDRESS_STATUS && a <= ADDRESS_STALL_COUNT)
+           || (a >= ADDRESS_REFLECTIVITY && a <= ADDRESS_REFLECTIVITY + 12'h03C)
+           || (a >= ADDRESS_GAIN && a <= ADDRESS_GAIN + 12'h0FC);
+  endfunction
+
+  function automatic bit core_side(ahb_request_t r);
+    return listed_word(r) && r.address != ADDRESS_ID && r.address != ADDRESS_FABRIC_STATUS;
+  endfunction
+
+  function automatic bit [31:0] core_register_value(bit [11:0] address);
+    if (address == ADDRESS_CELL_SIZE) begin
+      return {24'd0, model.cell_size};
+    end
+    if (address == ADDRESS_AMP_SHIFT) begin
+      return {27'd0, model.amp_shift};
+    end
+    if (address == ADDRESS_SPECKLE_SEED) begin
+      return {16'd0, model.speckle_seed};
+    end
+    if (address == ADDRESS_STATUS) begin
+      return status_model;
+    end
+    if (address[9]) begin
+      return {16'd0, model.gain[address[7:2]]};
+    end
+    return {16'd0, model.reflectivity[address[5:2]]};
+  endfunction
+
+  // Value a performed write leaves in the register
+  function automatic bit [31:0] written_value(bit [11:0] address, bit [31:0] data);
+    if (address == ADDRESS_CELL_SIZE) begin
+      return {24'd0, data[7:0]};
+    end
+    if (address == ADDRESS_AMP_SHIFT) begin
+      return {27'd0, data[4:0]};
+    end
+    if (address == ADDRESS_STATUS) begin
+      return status_model & ~(data & STATUS_W1C_BITS);
+    end
+    return {16'd0, data[15:0]};
+  endfunction
+
+  function automatic void model_register(bit [11:0] address, bit [31:0] value);
+    if (address == ADDRESS_CELL_SIZE) begin
+      model.write_cell_size(value[7:0]);
+    end
+    else if (address == ADDRESS_AMP_SHIFT) begin
+      model.write_amp_shift(value[4:0]);
+    end
+    else if (address == ADDRESS_SPECKLE_SEED) begin
+      model.write_seed(value[15:0]);
+    end
+    else if (address == ADDRESS_STATUS) begin
+      status_model = value;
+    end
+    else begin
+      model_table_write(address, value[15:0]);
+    end
+  endfunction
+
+  // The first read of a cut write's register fixes its outcome, old or new value
+  function automatic void check_core_read(bit [11:0] address, bit [31:0] data, string label);
+    if (pending_cut && address == pending_address) begin
+      check(data == pending_old || data == pending_new,
+            $sformatf("%s: reads %08h after a cut write of %08h over %08h", label, data, pending_new,
+                      pending_old));
+      if (data == pending_new && data != pending_old) begin
+        cut_writes_performed++;
+      end
+      else begin
+        cut_writes_dropped++;
+      end
+      model_register(address, data);
+      pending_cut = 1'b0;
+    end
+    else begin
+      check(data == core_register_value(address),
+            $sformatf("%s: reads %08h, expected %08h", label, data, core_register_value(address)));
+    end
+  endfunction
+
+  // A transfer that the reset does not touch
+  function automatic void check_plain_transfer(ahb_request_t r, ahb_response_t s, string label,
+                                               bit before_reset, bit apply_model);
+    if (!listed_word(r)) begin
+      check(s.error && s.waits == 1,
+            $sformatf("%s: expected the two-cycle ERROR, got error %0b after %0d wait states", label, s.error,
+                      s.waits));
+    end
+    else if (!core_side(r)) begin
+      check(!s.error && s.waits == 0,
+            $sformatf("%s: expected a zero-wait OKAY, got error %0b after %0d wait states", label, s.error,
+                      s.waits));
+      if (!r.write && r.address == ADDRESS_ID) begin
+        check(s.rdata == ID_VALUE, $sformatf("%s: ID reads %08h", label, s.rdata));
+      end
+      if (!r.write && r.address == ADDRESS_FABRIC_STATUS) begin
+        check(s.rdata[31:3] == 29'd0 && s.rdata[1] == 1'b1 && (s.rdata[0] == 1'b1 || !before_reset),
+              $sformatf("%s: FABRIC_STATUS reads %08h", label, s.rdata));
+        check(s.rdata[2] == cut_flag || (s.start_cycle == cut_flag_edge && s.rdata[2] == cut_flag_previous),
+              $sformatf("%s: FABRIC_STATUS reads %08h, transfer_cut expected %0b", label, s.rdata, cut_flag));
+      end
+      if (r.write && r.address == ADDRESS_FABRIC_STATUS && r.wdata[2]) begin
+        cut_flag_previous = cut_flag;
+        cut_flag = 1'b0;
+        cut_flag_edge = s.end_cycle;
+      end
+    end
+    else begin
+      check(!s.error && s.waits > 0, $sformatf("%s: expected OKAY after wait states, got error %0b after %0d",
+                                               label, s.error, s.waits));
+      if (apply_model && !s.error) begin
+        if (r.write) begin
+          model_register(r.address, written_value(r.address, r.wdata));
+        end
+        else begin
+          check_core_read(r.address, s.rdata, label);
+        end
+      end
+    end
+  endfunction
+
+  // transfer_cut from the transfers of a job, edge by edge. The slave is in reset at edges
+  // fall + 1 to rise + 2. A data phase opens at an address phase with htrans[1] high and,
+  // while the slave is in reset, stays open past the edge at which it ends.
+  function automatic bit cut_by_rule(ahb_job job, longint fall, longint rise);
+    bit open;
+    bit ready;
+    bit error;
+    bit take;
+    bit in_reset;
+    bit cut;
+    longint last;
+
+    last = job.first_edge;
+    foreach (job.responses[n]) begin
+      last = (job.responses[n].end_cycle > last) ? job.responses[n].end_cycle : last;
+    end
+    open = 1'b0;
+    cut = 1'b0;
+    for (longint at = job.first_edge; at <= last; at++) begin
+      ready = 1'b1;
+      error = 1'b0;
+      take = 1'b0;
+      foreach (job.responses[n]) begin
+        if (at > job.responses[n].start_cycle && at < job.responses[n].end_cycle) begin
+          ready = 1'b0;
+        end
+        if (at == job.responses[n].end_cycle) begin
+          error = job.responses[n].error;
+        end
+        if (at == job.responses[n].start_cycle && job.requests[n].select && job.requests[n].trans[1]) begin
+          take = 1'b1;
+        end
+      end
+      in_reset = at > fall && at <= rise + 2;
+      if (open && ready && !error && in_reset) begin
+        cut = 1'b1;
+      end
+      open = take || (open && !(ready && !in_reset));
+    end
+    return cut;
+  endfunction
+
+  // Checks each transfer of a job that ran through a fabric reset, and brings the expected
+  // registers and transfer_cut up to date. With core_reset_too the core reset was asserted
+  // over the fabric reset, so it wins over every cut and the core-side registers are reset.
+  function automatic void check_cut_job(ahb_job job, string where, bit reset_applied = 1'b1,
+                                        bit core_reset_too = 1'b0);
+    longint fall;
+    longint rise;
+    bit reached;
+    bit cut;
+    bit okay_in_reset;
+    ahb_request_t r;
+    ahb_response_t s;
+    string label;
+
+    fall = reset_applied ? cut_fall_cycle : 64'h3FFF_FFFF_FFFF_FFFF;
+    rise = reset_applied ? cut_rise_cycle : 64'h3FFF_FFFF_FFFF_FFFF;
+    reached = 1'b0;
+    cut = cut_by_rule(job, fall, rise);
+    okay_in_reset = 1'b0;
+    pending_cut = 1'b0;
+    check(job.responses.size() == job.requests.size(),
+          $sformatf("%s: %0d responses to %0d transfers", where, job.responses.size(), job.requests.size()));
+    foreach (job.responses[n]) begin
+      r = job.requests[n];
+      s = job.responses[n];
+      label = $sformatf("%s: transfer %0d (%s %03h%s, address phase at edge %0d of the reset)", where, n,
+                        r.write ? "write" : "read", r.address, r.size == HSIZE_WORD ? "" : " not a word",
+                        s.start_cycle - fall);
+      // A cut ends with OKAY even in the first cycle of an ERROR response, so its shape is
+      // checked only by the edge at which it ends.
+      check(!s.aborted && (s.shape_ok || (s.start_cycle <= fall && s.end_cycle > fall)),
+            {label, ": malformed response"});
+      if (s.end_cycle > fall && !reached) begin
+        reached = 1'b1;
+        if (core_reset_too) begin
+          cut_flag = 1'b0;
+        end
+        else if (cut) begin
+          cut_flag = 1'b1;
+        end
+      end
+      if (r.select && r.trans[1] && !s.error && s.end_cycle > fall && s.end_cycle <= rise + 2) begin
+        okay_in_reset = 1'b1;
+      end
+      if (!r.select || r.trans != HTRANS_NONSEQ) begin
+        check(!s.error && s.waits == 0, {label, ": unselected transfer without a zero-wait OKAY"});
+      end
+      else if (s.end_cycle <= fall) begin
+        check_plain_transfer(r, s, label, 1'b1, !core_reset_too);
+      end
+      else if (s.start_cycle <= fall) begin
+        // in its data phase at the fall
+        check(!s.error && s.end_cycle == fall + 1,
+              $sformatf("%s: error %0b ending %0d edges after the fall, expected OKAY at the first edge",
+                        label, s.error, s.end_cycle - fall));
+        check(r.write || s.rdata == 32'd0, $sformatf("%s: cut read returns %08h", label, s.rdata));
+        cut_events++;
+        if (r.write && core_side(r) && !core_reset_too) begin
+          pending_cut = 1'b1;
+          pending_address = r.address;
+          pending_old = core_register_value(r.address);
+          pending_new = written_value(r.address, r.wdata);
+        end
+      end
+      else if (s.start_cycle == fall + 1) begin
+        // taken at the first edge of the reset, not performed
+        check(!s.error && s.waits == 0,
+              $sformatf("%s: error %0b after %0d wait states, expected a zero-wait OKAY", label, s.error,
+                        s.waits));
+        check(r.write || s.rdata == 32'd0, $sformatf("%s: read returns %08h", label, s.rdata));
+        cut_events++;
+      end
+      else if (s.start_cycle <= rise + 2) begin
+        check(s.error && s.waits == 1,
+              $sformatf("%s: error %0b after %0d wait states, expected the two-cycle ERROR", label, s.error,
+                        s.waits));
+      end
+      else if (s.error && core_side(r) && s.start_cycle <= rise + CROSSING_OPEN_EDGES) begin
+        check(s.waits == 1, $sformatf("%s: refused with %0d wait states", label, s.waits));
+        latest_refusal = (s.start_cycle - rise > latest_refusal) ? s.start_cycle - rise : latest_refusal;
+      end
+      else begin
+        check_plain_transfer(r, s, label, 1'b0, !core_reset_too);
+        if (core_side(r) && !s.error) begin
+          earliest_answer = (s.start_cycle - rise < earliest_answer) ? s.start_cycle - rise : earliest_answer;
+        end
+      end
+    end
+    if (reset_applied && !cut_flag) begin
+      cut_flag_clear++;
+    end
+    if (reset_applied && cut && !okay_in_reset) begin
+      cut_by_error++;
+    end
+    check(!pending_cut, $sformatf("%s: no read after the release showed the cut write to %03h", where,
+                                  pending_address));
+    pending_cut = 1'b0;
+  endfunction
+
+  // Runs a job with fabric_rst_n falling `phase` per cent into cycle `cycle` of it, cycle 0
+  // being the data phase of its first transfer. The reset is held `quarters` quarter periods
+  // past the minimum, so that the release meets the traffic at other edges and phases.
+  task automatic run_cut_job(ahb_job job, int cycle, int phase, bit both_resets = 1'b0,
+                             int quarters = 0);
+    longint delay_ps;
+    delay_ps = (longint'(cycle) + 1) * 2 * fabric_half_ps + 2 * fabric_half_ps * phase / 100;
+    cut_reset_ps = RESET_NS * 1000 + quarters * fabric_half_ps / 2;
+    cut_state = 0;
+    job.keep_running = 1'b1;
+    fork
+      ahb_run_job(job);
+      begin
+        @(posedge fabric_clk);
+        #(delay_ps * 1ps);
+        cut_fall_cycle = fabric_cycle;
+        cut_state = 1;
+        if (both_resets) begin
+          cut_reset_ps = RESET_NS * 1000;
+          assert_both_resets();
+        end
+        else begin
+          fabric_rst_n = 1'b0;
+          tile_abort = 1'b1;
+          #(cut_reset_ps * 1ps);
+          fabric_rst_n = 1'b1;
+          tile_abort = 1'b0;
+        end
+        cut_rise_cycle = fabric_cycle;
+        cut_state = 2;
+      end
+    join
+    check(cut_fall_cycle == job.first_edge + longint'(cycle),
+          $sformatf("fabric reset placed in cycle %0d of the job, meant for cycle %0d",
+                    cut_fall_cycle - job.first_edge, cycle));
+  endtask
+
+  function automatic ahb_job new_cut_job(int tail = TAIL_POLL);
+    ahb_job job;
+    job = new();
+    job.keep_running = 1'b1;
+    job.tail = tail;
+    return job;
+  endfunction
+
+  // Registers after the release, read by the master that shares the reset
+  task automatic expect_registers_after_cut(int gain_index, string where);
+    ahb_request_t requests[$];
+    ahb_response_t responses[$];
+    string label;
+    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b0));
+    requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b0));
+    requests.push_back(request(ADDRESS_SPECKLE_SEED, 1'b0));
+    requests.push_back(request(ADDRESS_GAIN + 12'(4 * gain_index), 1'b0));
+    requests.push_back(request(ADDRESS_STATUS, 1'b0));
+    requests.push_back(request(ADDRESS_ID, 1'b0));
+    requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    ahb_run(requests, responses);
+    foreach (responses[n]) begin
+      label = $sformatf("%s: %03h after the release", where, requests[n].address);
+      check_plain_transfer(requests[n], responses[n], label, 1'b1, 1'b1);
+    end
+  endtask
+
+  task automatic clear_transfer_cut(string where);
+    write_register(ADDRESS_FABRIC_STATUS, FABRIC_STATUS_CUT);
+    cut_flag = 1'b0;
+    expect_register(ADDRESS_FABRIC_STATUS, 32'h3, {"FABRIC_STATUS after clearing transfer_cut, ", where});
+  endtask
+
+  task automatic expect_transfer_cut(bit expected, string where);
+    bit [31:0] value;
+    read_register(ADDRESS_FABRIC_STATUS, value);
+    check(value[31:1] == {29'd0, expected, 1'b1},
+          $sformatf("FABRIC_STATUS %08h %s, expected transfer_cut %0b", value, where, expected));
+  endtask
+
+  // Back-to-back traffic of every kind the slave answers
+  task automatic cut_script(ahb_job job, int gain_index);
+    bit [7:0] cell_value;
+    bit [15:0] gain_value;
+    cell_value = model.cell_size + 8'd37;
+    gain_value = model.gain[gain_index] + 16'd97;
+    job.requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, {24'hFFFF_FF, cell_value}));
+    job.requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b0));
+    job.requests.push_back(request(ADDRESS_GAIN + 12'(4 * gain_index), 1'b1, {16'd0, gain_value}));
+    job.requests.push_back(request(ADDRESS_ID, 1'b0));
+    job.requests.push_back(request(12'h008, 1'b0));
+    job.requests.push_back(request(ADDRESS_SPECKLE_SEED, 1'b1, 32'h0000_1357, HSIZE_HALF));
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b1, FABRIC_STATUS_CUT));
+    job.requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h0000_0011, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
+    job.requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
+    job.requests.push_back(request(ADDRESS_SPECKLE_SEED, 1'b0));
+    job.probes.push_back(ADDRESS_CELL_SIZE);
+    job.probes.push_back(ADDRESS_GAIN + 12'(4 * gain_index));
+  endtask
+
+  // Sets transfer_cut with a fabric-side read cut by a fabric reset
+  task automatic cut_one_read(string where);
+    ahb_job job;
+    job = new_cut_job(TAIL_QUIET);
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    run_cut_job(job, 0, 35);
+    check_cut_job(job, where);
+    check(cut_flag, {where, ": read not taken as a cut"});
+  endtask
+
+  // A reset with the bus idle at its fall and first edge, so the polls after it are refused
+  task automatic quiet_fabric_reset(string where);
+    ahb_job job;
+    job = new_cut_job(TAIL_QUIET);
+    job.requests.push_back(request(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
+    run_cut_job(job, 2, 60);
+    check_cut_job(job, where);
+  endtask
+
+  // One transfer taken `offset` edges after the last edge before fabric_rst_n rises, with the
+  // bus unselected before and after it and FABRIC_STATUS read once the slave is out of reset
+  task automatic cut_single_transfer(ahb_request_t r, int offset, bit expected, string where);
+    ahb_job job;
+    int phase;
+    int index;
+
+    phase = 35;
+    index = 2 + (2 * fabric_half_ps * phase / 100 + RESET_NS * 1000) / (2 * fabric_half_ps) + offset;
+    job = new_cut_job(TAIL_NONE);
+    for (int n = 0; n < index; n++) begin
+      job.requests.push_back(request(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
+    end
+    job.requests.push_back(r);
+    for (int n = 0; n < 4 - offset; n++) begin
+      job.requests.push_back(request(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
+    end
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    run_cut_job(job, 2, phase);
+    check_cut_job(job, where);
+    check(job.responses[index].start_cycle - cut_rise_cycle == offset,
+          $sformatf("%s: address phase %0d edges after the port rose, meant for %0d", where,
+                    job.responses[index].start_cycle - cut_rise_cycle, offset));
+    check(cut_flag == expected, $sformatf("%s: transfer_cut expected %0b by the rule", where, expected));
+    expect_transfer_cut(expected, {"after a ", where});
+    if (expected) begin
+      wait_core_ready();
+      clear_transfer_cut(where);
+    end
+  endtask
+
+  // FABRIC_STATUS write of `data` with the reset falling in `cycle`, the bus quiet after it
+  task automatic cut_status_write(bit [31:0] data, int cycle, int phase, string where);
+    ahb_job job;
+    job = new_cut_job(TAIL_QUIET);
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b1, data));
+    run_cut_job(job, cycle, phase);
+    check_cut_job(job, where);
+  endtask
+
+  task automatic set_tile_error(tile_t words);
+    bit [31:0] value;
+    stream_tile(words, 20);
+    wait_fabric_cycles(40);
+    read_status(value);
+    check(value[1] == 1'b1, $sformatf("STATUS %08h after a 20-word tile: tile_error clear", value));
+    status_model = value;
+  endtask
+
+  // FABRIC_STATUS polled through a core reset. The reset clears transfer_cut from the third
+  // or fourth edge after its fall, and a read shows the flag of the edge before its address
+  // phase.
+  function automatic void check_core_reset_poll(ahb_response_t s, longint fall, longint rise, int n);
+    string label;
+    label = $sformatf("FABRIC_STATUS poll %0d, address phase %0d edges after core_rst_n fell", n,
+                      s.start_cycle - fall);
+    check(okay(s) && s.waits == 0 && s.rdata[31:3] == 29'd0,
+          $sformatf("%s: OKAY %0b, %0d wait states, %08h", label, okay(s), s.waits, s.rdata));
+    if (s.start_cycle <= fall + 3) begin
+      check(s.rdata[2] == 1'b1, $sformatf("%s: %08h, transfer_cut cleared before the core reset acts", label,
+                                          s.rdata));
+    end
+    if (s.start_cycle >= fall + 5) begin
+      check(s.rdata[2] == 1'b0, $sformatf("%s: %08h, transfer_cut set", label, s.rdata));
+    end
+    if (s.start_cycle >= fall + 4 && s.start_cycle <= rise) begin
+      check(s.rdata[0] == 1'b0, $sformatf("%s: %08h, core_ready in the core reset", label, s.rdata));
+    end
+  endfunction
+
+  task automatic test_transfer_cut();
+    ahb_job job;
+    ahb_request_t requests[$];
+    ahb_response_t responses[$];
+    terrain_tile tile;
+    tile_t words;
+    ramp_record r;
+    string where;
+    int script_cycles;
+    int write_cycles;
+    int iteration;
+    longint core_fall;
+    longint core_rise;
+
+    tile = flat_tile(4);
+    words = tile.words();
+
+    // power-up
+    expect_register(ADDRESS_ID, ID_VALUE, "ID after power-up");
+    expect_register(ADDRESS_FABRIC_STATUS, 32'h3, "FABRIC_STATUS after power-up");
+    read_status(status_model);
+    load_tables();
+
+    // script without a reset
+    job = new_cut_job(TAIL_NONE);
+    cut_script(job, 0);
+    ahb_run_job(job);
+    check_cut_job(job, "traffic without a reset", 1'b0);
+    script_cycles = int'(job.responses[job.responses.size() - 1].end_cycle - job.first_edge);
+    $display("[%0t] fabric reset in each of %0d cycles of back-to-back traffic, %0d phases", $time,
+             script_cycles + 2, cut_phase_count);
+
+    // reset in each cycle and phase
+    iteration = 0;
+    for (int cycle = -1; cycle <= script_cycles; cycle++) begin
+      for (int p = 0; p < cut_phase_count; p++) begin
+        where = $sformatf("reset %0d%% into cycle %0d", CUT_PHASES[p], cycle);
+        job = new_cut_job(TAIL_POLL);
+        cut_script(job, iteration % 64);
+        run_cut_job(job, cycle, CUT_PHASES[p], 1'b0, 5 * ((cycle + 1) % 4));
+        check_cut_job(job, where);
+        expect_registers_after_cut(iteration % 64, where);
+        if (cut_flag) begin
+          clear_transfer_cut(where);
+        end
+        iteration++;
+      end
+    end
+    $display("[%0t] %0d cut transfers, cut writes %0d performed and %0d dropped, transfer_cut clear after %0d resets",
+             $time, cut_events, cut_writes_performed, cut_writes_dropped, cut_flag_clear);
+    $display("[%0t] transfer_cut set by an ERROR response alone after %0d resets", $time, cut_by_error);
+    $display("[%0t] core-side transfers refused up to edge %0d after the release, answered from edge %0d",
+             $time, latest_refusal, earliest_answer);
+
+    // tables and registers as a ramp reads them
+    expect_tables();
+    expect_register(ADDRESS_RAMP_COUNT, 32'd0, "RAMP_COUNT after the cuts");
+    set_cell_size(80);
+    load_tile(words);
+    start_ramp(scene(tile, 300, 80), words, r);
+    wait_echo_drained();
+    wait_core_cycles(20);
+    read_status(status_model);
+
+    // clearing write cut by a reset
+    $display("[%0t] transfer_cut against clearing writes and further resets", $time);
+    cut_one_read("first cut");
+    for (int p = 0; p < cut_phase_count; p++) begin
+      cut_status_write(FABRIC_STATUS_CUT, 0, CUT_PHASES[p],
+                       $sformatf("clearing write cut %0d%% into its data phase", CUT_PHASES[p]));
+      check(cut_flag, "clearing write cut by a reset not taken as a cut");
+      expect_transfer_cut(1'b1, "after a clearing write cut by a reset");
+    end
+    cut_status_write(FABRIC_STATUS_CUT, -1, 90, "clearing write at the first edge of the reset");
+    expect_transfer_cut(1'b1, "after a clearing write at the first edge of a reset");
+    clear_transfer_cut("after a clearing write at the first edge");
+    cut_status_write(FABRIC_STATUS_CUT, -1, 35, "clearing write at the first edge, flag clear before");
+    expect_transfer_cut(1'b1, "after a clearing write at the first edge of a reset, flag clear before");
+
+    // clear one edge before a reset with the bus quiet
+    cut_status_write(FABRIC_STATUS_CUT, 1, 10, "clearing write ended one edge before the reset");
+    check(!cut_flag, "clearing write before a quiet reset taken as a cut");
+    expect_transfer_cut(1'b0, "after a clearing write that ended before a reset");
+
+    // resets that cut nothing
+    quiet_fabric_reset("reset with the bus quiet, flag clear");
+    expect_transfer_cut(1'b0, "after a reset with the bus quiet");
+    cut_one_read("cut before a second reset");
+    quiet_fabric_reset("second reset with the bus quiet, flag set");
+    expect_transfer_cut(1'b1, "after a second reset with the flag already set");
+    cut_one_read("second cut with the flag already set");
+    expect_transfer_cut(1'b1, "after a second cut with the flag already set");
+
+    // software access to the flag
+    wait_core_ready();
+    write_register(ADDRESS_FABRIC_STATUS, 32'hFFFF_FFFB);
+    expect_transfer_cut(1'b1, "after a write of 0 to bit 2");
+    requests = {};
+    for (int n = 0; n < 4; n++) begin
+      requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    end
+    ahb_run(requests, responses);
+    foreach (responses[n]) begin
+      check(okay(responses[n]) && responses[n].rdata == 32'h7,
+            $sformatf("back-to-back FABRIC_STATUS read %0d: %08h, expected 00000007", n, responses[n].rdata));
+    end
+    clear_transfer_cut("by software");
+
+    // single transfers in the reset
+    $display("[%0t] single transfers in a reset with the bus otherwise unselected", $time);
+    cut_single_transfer(request(ADDRESS_ID, 1'b0), -10, 1'b1, "read with its ERROR response in mid-reset");
+    cut_single_transfer(request(ADDRESS_ID, 1'b0), -1, 1'b1,
+                        "read with its ERROR response ending one edge before the slave leaves reset");
+    cut_single_transfer(request(ADDRESS_FABRIC_STATUS, 1'b0), 0, 1'b0,
+                        "read with its ERROR response ending in the last cycle of the reset");
+    cut_single_transfer(request(ADDRESS_CELL_SIZE, 1'b1, 32'h0000_0033), 1, 1'b0,
+                        "write taken one edge after the port rose");
+    cut_single_transfer(request(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, HTRANS_IDLE), -10, 1'b0,
+                        "selected IDLE transfer in mid-reset");
+    cut_single_transfer(request(ADDRESS_ID, 1'b0, 32'd0, HSIZE_WORD, HTRANS_BUSY), -1, 1'b0,
+                        "selected BUSY transfer late in the reset");
+
+    // recovery with its clearing write cut by a second reset
+    $display("[%0t] recovery from a cut write, its clearing write cut by a second reset", $time);
+    job = new_cut_job(TAIL_POLL);
+    job.requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h0000_0060));
+    job.probes.push_back(ADDRESS_CELL_SIZE);
+    run_cut_job(job, 4, 60);
+    check_cut_job(job, "write cut before the recovery");
+    expect_transfer_cut(1'b1, "at the start of the recovery");
+    wait_core_ready();
+    cut_status_write(FABRIC_STATUS_CUT, 0, 90, "clearing write of the recovery");
+    expect_transfer_cut(1'b1, "after the recovery's clearing write was cut");
+    wait_core_ready();
+    clear_transfer_cut("in the repeated recovery");
+    set_cell_size(80);
+    expect_transfer_cut(1'b0, "at the end of the recovery");
+
+    // core reset
+    $display("[%0t] transfer_cut and the core reset", $time);
+    cut_one_read("cut before a core reset");
+    requests = {};
+    for (int n = 0; n < 32; n++) begin
+      requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    end
+    fork
+      ahb_run(requests, responses);
+      begin
+        wait_fabric_cycles(4);
+        #(3ns);
+        core_fall = fabric_cycle;
+        pulse_core_reset();
+        core_rise = fabric_cycle;
+      end
+    join
+    foreach (responses[n]) begin
+      check_core_reset_poll(responses[n], core_fall, core_rise, n);
+    end
+    cut_flag = 1'b0;
+    status_model = 32'd0;
+    wait_core_ready();
+    expect_transfer_cut(1'b0, "after a core reset");
+
+    // fabric reset inside a core reset
+    core_rst_n = 1'b0;
+    core_reset_flush();
+    wait_fabric_cycles(4);
+    job = new_cut_job(TAIL_POLL);
+    job.requests.push_back(request(ADDRESS_ID, 1'b0));
+    run_cut_job(job, 0, 60);
+    check_cut_job(job, "fabric reset inside a core reset", 1'b1, 1'b1);
+    core_rst_n = 1'b1;
+    wait_core_ready();
+    expect_transfer_cut(1'b0, "after a fabric reset inside a core reset");
+
+    // both resets, as at power-up, with a write in flight
+    job = new_cut_job(TAIL_POLL);
+    job.requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h0000_0042));
+    job.requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
+    run_cut_job(job, 3, 35, 1'b1);
+    check_cut_job(job, "both resets with a write in flight", 1'b1, 1'b1);
+    wait_core_ready();
+    wait_until_ramp_ready();
+    expect_transfer_cut(1'b0, "after both resets");
+    expect_register(ADDRESS_CELL_SIZE, 32'd80, "CELL_SIZE after both resets with a write in flight");
+
+    // STATUS write-one-to-clear cut
+    $display("[%0t] STATUS write-one-to-clear cut by a fabric reset", $time);
+    set_tile_error(words);
+    job = new_cut_job(TAIL_NONE);
+    job.requests.push_back(request(ADDRESS_STATUS, 1'b1, 32'd0));
+    ahb_run_job(job);
+    check_cut_job(job, "STATUS write of 0", 1'b0);
+    write_cycles = int'(job.responses[0].end_cycle - job.first_edge);
+    cut_writes_performed = 0;
+    cut_writes_dropped = 0;
+    for (int cycle = -1; cycle <= write_cycles; cycle++) begin
+      for (int p = 0; p < cut_phase_count; p++) begin
+        where = $sformatf("STATUS clear, reset %0d%% into cycle %0d", CUT_PHASES[p], cycle);
+        if (!status_model[1]) begin
+          set_tile_error(words);
+        end
+        job = new_cut_job(TAIL_POLL);
+        job.requests.push_back(request(ADDRESS_STATUS, 1'b1, STATUS_TILE_ERROR));
+        job.probes.push_back(ADDRESS_STATUS);
+        run_cut_job(job, cycle, CUT_PHASES[p], 1'b0, 5 * ((cycle + 1) % 4));
+        check_cut_job(job, where);
+
+        // recovery without a second clear
+        expect_transfer_cut(cut_flag, {"at the recovery from a ", where});
+        wait_core_ready();
+        if (cut_flag) begin
+          clear_transfer_cut(where);
+        end
+        expect_register(ADDRESS_STATUS, status_model, {"STATUS later in the recovery from a ", where});
+      end
+    end
+    $display("[%0t] cut STATUS clears: %0d performed, %0d dropped", $time, cut_writes_performed,
+             cut_writes_dropped);
+  endtask
+
   // Each test runs in a process of its own, which keeps every compiled process small
   event run_started;
   event run_finished;
@@ -2683,6 +3543,14 @@
     end
   end
 
+  initial begin
+    @(run_started);
+    if (test_name == "transfer_cut") begin
+      test_transfer_cut();
+      ->run_finished;
+    end
+  end
+
   // RUN SELECTION
   initial begin
     int unsigned seed;
@@ -2705,6 +3573,7 @@
       "reset_both":        watchdog_cycles = 30_000;
       "echo_backpressure": watchdog_cycles = 70_000;
       "table_flag":        watchdog_cycles = 200_000;
+      "transfer_cut":      watchdog_cycles = 120_000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
