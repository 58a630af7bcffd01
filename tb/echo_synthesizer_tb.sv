`timescale 1ns / 1ps

module echo_synthesizer_tb;

  import echo_tile_pkg::*;
  import echo_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ADDRESS_ID            = 12'h000;
  localparam bit [11:0] ADDRESS_FABRIC_STATUS = 12'h004;
  localparam bit [11:0] ADDRESS_CELL_SIZE     = 12'h010;
  localparam bit [11:0] ADDRESS_AMP_SHIFT     = 12'h014;
  localparam bit [11:0] ADDRESS_SPECKLE_SEED  = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS        = 12'h020;
  localparam bit [11:0] ADDRESS_RAMP_COUNT    = 12'h024;
  localparam bit [11:0] ADDRESS_LAST_SKIP     = 12'h028;
  localparam bit [11:0] ADDRESS_STALL_COUNT   = 12'h02C;
  localparam bit [11:0] ADDRESS_REFLECTIVITY  = 12'h100;
  localparam bit [11:0] ADDRESS_GAIN          = 12'h200;
  localparam bit [31:0] ID_VALUE              = 32'h4543_4831;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [2:0] HSIZE_BYTE    = 3'b000;
  localparam bit [2:0] HSIZE_HALF    = 3'b001;
  localparam bit [2:0] HSIZE_WORD    = 3'b010;
  localparam bit [2:0] HSIZE_DOUBLE  = 3'b011;

  localparam int RESET_NS = 256;                // the specification's minimum reset length
  localparam int SLOT_CYCLES = 4096;
  localparam int CONTENTION_FREE_BOUND = 2048 / 2 + 3000;
  localparam int FIFO_SLACK_WORDS = 20;         // 16 FIFO entries and the writer's own registers
  localparam int OVERDUE_CYCLES = 16384 + 600;  // beyond a 14-bit count of core cycles

  // CLOCKS
  // Core edges fall on even picoseconds and fabric edges on odd ones, so an event placed one
  // nanosecond after an edge of one clock never meets an edge of the other.
  int core_half_ps;
  int fabric_half_ps;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  bit clocks_held = 1'b0;

  initial begin
    real period;
    string run_name;
    // The random-start run keeps the clocks still until its first reset, so the design meets
    // that reset in the state the simulator gave it rather than after running from it
    if ($value$plusargs("test=%s", run_name) && run_name == "reset_both") begin
      clocks_held = 1'b1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 12.207;
    end
    core_half_ps = 2 * int'(period * 1000.0 / 4.0);
    if (!$value$plusargs("fabric_period_ns=%f", period)) begin
      period = 16.0;
    end
    fabric_half_ps = 2 * int'(period * 1000.0 / 4.0);
    wait (!clocks_held);
    fork
      forever begin
        #(core_half_ps * 1ps);
        core_clk = ~core_clk;
      end
      begin
        #(3001ps);
        forever begin
          #(fabric_half_ps * 1ps);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none
  end

  // DESIGN
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready_override = 1'b0;
  logic        hready_forced = 1'b1;

  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [31:0] tile_data = '0;
  logic        tile_last = 1'b0;

  logic        ramp_valid = 1'b0;
  logic        ramp_ready;
  logic [63:0] ramp_data = '0;

  logic        echo_valid;
  logic        echo_ready = 1'b0;
  logic [31:0] echo_data;

  logic [9:0]  scan_out;

  // The bench is the only master, so the slave's own hreadyout returns as hready except
  // where a test stands in for another slave's wait states.
  assign hready = hready_override ? hready_forced : hreadyout;

  echo_synthesizer dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_data    (tile_data),
    .tile_last    (tile_last),
    .ramp_valid   (ramp_valid),
    .ramp_ready   (ramp_ready),
    .ramp_data    (ramp_data),
    .echo_valid   (echo_valid),
    .echo_ready   (echo_ready),
    .echo_data    (echo_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // Loop bounds held in variables keep the simulator from unrolling whole test sequences
  int workload_ramps = 8;
  int backpressure_ramps = 7;
  int fabric_sweep_last = 11;
  int core_sweep_last = 15;
  int tile_sweep_count = 4;

  // RESULTS
  int error_count = 0;
  string test_name;
  longint watchdog_cycles = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 200) begin
      $display("[%0t] CHECK FAILED: %s", $time, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d checks failed in %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // CYCLE COUNTERS AND WATCHDOG
  int core_release_cycles = 0;         // core cycles since core_rst_n last rose
  int core_reset_fabric_edges = 0;     // fabric edges since core_rst_n fell, while low

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_rst_n !== 1'b1) begin
      core_release_cycles = 0;
    end
    else if (core_release_cycles < 1_000_000) begin
      core_release_cycles++;
    end
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    core_reset_fabric_edges = (core_rst_n === 1'b0) ? core_reset_fabric_edges + 1 : 0;
  end

  task automatic core_sample_point();
    if (core_clk === 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  task automatic fabric_sample_point();
    if (fabric_clk === 1'b1) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Returns in the second half of the cycle before posedge number `target`, so a transfer
  // offered now completes at that posedge
  task automatic wait_until_core_cycle(longint target);
    @(negedge core_clk);
    while (core_cycle < target - 1) begin
      @(negedge core_clk);
    end
  endtask

  // PORTS IN RESET
  always @(negedge core_clk) begin
    if (checks_on) begin
      if (core_rst_n === 1'b0) begin
        check(ramp_ready === 1'b0, "ramp_ready high while the core is in reset");
        check(echo_valid === 1'b0, "echo_valid high while the core is in reset");
      end
      else if (core_release_cycles < 256) begin
        check(ramp_ready === 1'b0,
              $sformatf("ramp_ready high %0d core cycles after the core reset, before the histogram clear",
                        core_release_cycles));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checks_on) begin
      if (fabric_rst_n === 1'b0) begin
        check(tile_ready === 1'b0, "tile_ready high while the fabric side is in reset");
      end
      if (core_reset_fabric_edges >= 4) begin
        check(tile_ready === 1'b0, "tile_ready high while the core is in reset");
      end
      if (fabric_rst_n === 1'b1) begin
        check(!$isunknown({hreadyout, hresp}), "hreadyout or hresp unknown");
      end
    end
  end

  // AHB-LITE MASTER
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit [11:0] address;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        aborted;      // the master's own reset cut the transfer
    bit        shape_ok;     // OKAY throughout, or exactly the two-cycle ERROR at the end
    int        waits;
    longint    end_cycle;
  } ahb_response_t;

  bit ahb_busy = 1'b0;

  function automatic ahb_request_t request(bit [11:0] address, bit write, bit [31:0] wdata = 0,
                                           bit [2:0] size = HSIZE_WORD,
                                           bit [1:0] trans = HTRANS_NONSEQ, bit select = 1'b1);
    ahb_request_t r;
    r.select = select;
    r.trans = trans;
    r.address = address;
    r.write = write;
    r.size = size;
    r.wdata = wdata;
    return r;
  endfunction

  function automatic bit response_shape(bit [1:0] history[$]);
    int n;
    n = history.size();
    if (n == 0 || history[n - 1][1] != 1'b1) begin
      return 1'b0;
    end
    if (history[n - 1][0] == 1'b0) begin
      foreach (history[i]) begin
        if (history[i][0]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    if (n < 2 || history[n - 2] != 2'b01) begin
      return 1'b0;
    end
    for (int i = 0; i < n - 2; i++) begin
      if (history[i][0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_address(ahb_request_t r);
    hsel = r.select;
    htrans = r.trans;
    haddr = r.address;
    hwrite = r.write;
    hsize = r.size;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
  endtask

  // Transfers are pipelined: the address phase of each request overlaps the data phase of the
  // one before. One process owns the bus and starts each job at once, so a test can place an
  // access in a given cycle.
  class ahb_job;
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    bit done = 1'b0;
  endclass

  ahb_job ahb_jobs[$];
  event ahb_job_added;
  event ahb_job_finished;

  task automatic ahb_execute(ahb_job job);
    int issued;
    bit data_active;
    bit ready;
    bit response;
    bit [31:0] read_data;
    longint sample_cycle;
    bit [1:0] history[$];
    ahb_response_t current;
    ahb_response_t empty;

    empty = '{default: 0};
    current = empty;
    issued = 0;
    data_active = 1'b0;
    if (fabric_clk === 1'b1) begin
      #(1ns);
    end
    drive_address(job.requests[0]);
    fabric_sample_point();
    forever begin
      if (fabric_rst_n !== 1'b1) begin
        // The master shares the fabric reset and drops whatever it had on the bus
        while (job.responses.size() < job.requests.size()) begin
          current = empty;
          current.aborted = 1'b1;
          job.responses.push_back(current);
        end
        drive_idle();
        hwdata = '0;
        break;
      end
      ready = (hready === 1'b1);
      response = (hresp === 1'b1);
      read_data = hrdata;
      sample_cycle = fabric_cycle;
      if (data_active) begin
        history.push_back({ready, response});
      end
      @(posedge fabric_clk);
      #(1ns);
      if (ready) begin
        if (data_active) begin
          current.rdata = read_data;
          current.error = response;
          current.waits = history.size() - 1;
          current.shape_ok = response_shape(history);
          current.end_cycle = sample_cycle + 1;
          job.responses.push_back(current);
          data_active = 1'b0;
        end
        if (issued < job.requests.size()) begin
          data_active = 1'b1;
          history = {};
          current = empty;
          hwdata = job.requests[issued].wdata;
          issued++;
          if (issued < job.requests.size()) begin
            drive_address(job.requests[issued]);
          end
          else begin
            drive_idle();
          end
        end
        else begin
          break;
        end
      end
      @(negedge fabric_clk);
    end
  endtask

  initial begin
    ahb_job job;
    forever begin
      while (ahb_jobs.size() == 0) begin
        @(ahb_job_added);
      end
      job = ahb_jobs.pop_front();
      ahb_busy = 1'b1;
      ahb_execute(job);
      ahb_busy = 1'b0;
      job.done = 1'b1;
      ->ahb_job_finished;
    end
  end

  task automatic ahb_run(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    ahb_job job;
    job = new();
    job.requests = requests;
    ahb_jobs.push_back(job);
    ->ahb_job_added;
    while (!job.done) begin
      @(ahb_job_finished);
    end
    responses = job.responses;
  endtask

  task automatic ahb_single(ahb_request_t r, output ahb_response_t response);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(r);
    ahb_run(requests, responses);
    response = responses[0];
  endtask

  function automatic bit okay(ahb_response_t response);
    return !response.error && !response.aborted && response.shape_ok;
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    ahb_response_t response;
    ahb_single(request(address, 1'b1, data), response);
    check(okay(response), $sformatf("write of %03h: no OKAY response (error %0b, aborted %0b, shape %0b)",
                                    address, response.error, response.aborted, response.shape_ok));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    ahb_response_t response;
    ahb_single(request(address, 1'b0), response);
    check(okay(response), $sformatf("read of %03h: no OKAY response (error %0b, aborted %0b, shape %0b)",
                                    address, response.error, response.aborted, response.shape_ok));
    data = response.rdata;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s (%03h) reads %08h, expected %08h", what, address, value,
                                        expected));
  endtask

  // Polls FABRIC_STATUS.core_ready. A poll in the cycles just after a reset may be refused,
  // which is allowed while the slave's own reset is still being released.
  task automatic wait_core_ready();
    ahb_response_t response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_single(request(ADDRESS_FABRIC_STATUS, 1'b0), response);
      check(response.shape_ok && !response.aborted, "FABRIC_STATUS poll: malformed response");
      if (okay(response) && response.rdata[0]) begin
        return;
      end
    end
    fail("FABRIC_STATUS.core_ready did not rise");
  endtask

  // TERRAIN STREAM
  bit tile_abort = 1'b0;

  // One process stands for the DMA and streams tiles in the order they are asked for.
  // Words past 1,023 repeat the tile; tile_last goes with word `length` - 1.
  class tile_job;
    tile_t words;
    int length;
    int gap_percent;
    int accepted = 0;
    bit done = 1'b0;
  endclass

  tile_job tile_jobs[$];
  event tile_job_added;
  event tile_job_finished;

  task automatic tile_execute(tile_job job);
    int n;
    bit accepted;
    n = 0;
    if (fabric_clk === 1'b1) begin
      #(1ns);
    end
    while (n < job.length && !tile_abort) begin
      tile_valid = 1'b1;
      tile_data = job.words[n % 1024];
      tile_last = (n == job.length - 1);
      fabric_sample_point();
      accepted = (tile_ready === 1'b1) && (fabric_rst_n === 1'b1);
      @(posedge fabric_clk);
      #(1ns);
      if (accepted) begin
        n++;
        job.accepted = n;
        if (job.gap_percent > 0 && random_percent(job.gap_percent)) begin
          tile_valid = 1'b0;
          tile_last = 1'b0;
          repeat (random_range(1, 4)) @(posedge fabric_clk);
          #(1ns);
        end
      end
    end
    tile_valid = 1'b0;
    tile_last = 1'b0;
  endtask

  initial begin
    tile_job job;
    forever begin
      while (tile_jobs.size() == 0) begin
        @(tile_job_added);
      end
      job = tile_jobs.pop_front();
      tile_execute(job);
      job.done = 1'b1;
      ->tile_job_finished;
    end
  end

  task automatic queue_tile(tile_t words, output tile_job job, input int length = 1024,
                            input int gap_percent = 0);
    job = new();
    job.words = words;
    job.length = length;
    job.gap_percent = gap_percent;
    tile_jobs.push_back(job);
    ->tile_job_added;
  endtask

  task automatic wait_tile_job(tile_job job);
    while (!job.done) begin
      @(tile_job_finished);
    end
  endtask

  task automatic wait_tile_words(tile_job job, int count);
    for (int n = 0; n < 20000; n++) begin
      if (job.accepted >= count || job.done) begin
        return;
      end
      @(posedge fabric_clk);
    end
    fail($sformatf("tile stream stalled at word %0d, waiting for word %0d", job.accepted, count));
  endtask

  task automatic stream_tile(tile_t words, int length = 1024, int gap_percent = 0);
    tile_job job;
    queue_tile(words, job, length, gap_percent);
    wait_tile_job(job);
  endtask

  task automatic wait_tile_complete();
    bit [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[0]) begin
        return;
      end
      wait_fabric_cycles(8);
    end
    fail("STATUS.tile_complete did not rise after a full tile");
  endtask

  task automatic load_tile(tile_t words, int gap_percent = 0);
    stream_tile(words, 1024, gap_percent);
    wait_tile_complete();
  endtask

  // REFERENCE MODEL AND EXPECTED RAMPS
  class ramp_record;
    int number;
    longint accept_cycle;
    bit [63:0] descriptor;
    bit [31:0] samples [512];
    int exponent;
    bit step_error;
    int updates_even;
    int updates_odd;
    bit waited;
    bit measured;
    int skip = -1;
    longint first_present = 0;
    longint first_handshake = 0;
    int received = 0;
    int mismatches = 0;
    bit done = 1'b0;
  endclass

  echo_model model;
  ramp_record expected_ramps[$];
  ramp_record finished_ramps[$];
  ramp_record current_ramp;
  int candidate_skips[$];
  int ramps_predicted = 0;
  int ramps_checked = 0;
  longint samples_checked = 0;
  longint max_ramp_cycles = 0;

  function automatic ramp_record predict(bit [63:0] value, tile_t words, longint accepted_at);
    ramp_record r;
    r = new();
    model.load_tile(words);
    model.run_ramp(value, r.samples, r.exponent, r.step_error);
    r.number = ramps_predicted;
    ramps_predicted++;
    r.accept_cycle = accepted_at;
    r.descriptor = value;
    r.updates_even = model.updates_even;
    r.updates_odd = model.updates_odd;
    expected_ramps.push_back(r);
    return r;
  endfunction

  // Everything in flight dies with a core reset
  function automatic void core_reset_flush();
    expected_ramps.delete();
    current_ramp = null;
    candidate_skips.delete();
    model.core_reset();
  endfunction

  // DESCRIPTOR PORT
  // Between transfers ramp_data carries unrelated values, so a descriptor taken at any edge
  // but its handshake shows in the echo. The values come from a generator of their own and
  // leave the stimulus of every test as it was.
  int unsigned idle_descriptor_state = 32'h6A09_E667;

  function automatic bit [31:0] idle_descriptor_word();
    idle_descriptor_state = idle_descriptor_state ^ (idle_descriptor_state << 13);
    idle_descriptor_state = idle_descriptor_state ^ (idle_descriptor_state >> 17);
    idle_descriptor_state = idle_descriptor_state ^ (idle_descriptor_state << 5);
    return idle_descriptor_state;
  endfunction

  always @(negedge core_clk) begin
    if (ramp_valid !== 1'b1) begin
      ramp_data = {idle_descriptor_word(), idle_descriptor_word()};
    end
  end

  task automatic send_ramp(bit [63:0] value, output longint accepted_at, output bit waited);
    if (core_clk === 1'b1) begin
      #(1ns);
    end
    ramp_data = value;
    ramp_valid = 1'b1;
    core_sample_point();
    waited = (ramp_ready !== 1'b1);
    while (ramp_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    accepted_at = core_cycle + 1;
    @(posedge core_clk);
    #(1ns);
    ramp_valid = 1'b0;
  endtask

  task automatic start_ramp(bit [63:0] value, tile_t words, output ramp_record r);
    longint accepted_at;
    bit waited;
    send_ramp(value, accepted_at, waited);
    r = predict(value, words, accepted_at);
    r.waited = waited;
  endtask

  task automatic wait_echo_drained(int limit = 40000);
    for (int n = 0; n < limit; n++) begin
      @(negedge core_clk);
      if (expected_ramps.size() == 0 && current_ramp == null) begin
        return;
      end
    end
    fail($sformatf("echo not drained: %0d ramps still expected", expected_ramps.size()
                   + (current_ramp != null)));
  endtask

  task automatic wait_ramp_started(ramp_record r, int limit = 40000);
    for (int n = 0; n < limit; n++) begin
      @(negedge core_clk);
      if (r.first_handshake > 0 || r.done) begin
        return;
      end
    end
    fail($sformatf("ramp %0d: no echo sample within %0d cycles", r.number, limit));
  endtask

  // ECHO CONSUMER
  typedef enum int {ECHO_EVERY_8, ECHO_ALWAYS, ECHO_RANDOM, ECHO_STOPPED} echo_mode_t;
  echo_mode_t echo_mode = ECHO_EVERY_8;
  int echo_ready_percent = 50;
  int echo_phase = 0;
  int unsigned echo_random = 32'h1357_9BDF;

  always @(posedge core_clk) begin
    echo_phase = (echo_phase + 1) % 8;
    echo_random = echo_random ^ (echo_random << 13);
    echo_random = echo_random ^ (echo_random >> 17);
    echo_random = echo_random ^ (echo_random << 5);
    case (echo_mode)
      ECHO_EVERY_8: echo_ready <= (echo_phase == 0);
      ECHO_ALWAYS:  echo_ready <= 1'b1;
      ECHO_RANDOM:  echo_ready <= int'(echo_random % 100) < echo_ready_percent;
      default:      echo_ready <= 1'b0;
    endcase
  end

  // ECHO CHECKER
  // The first presented sample of a ramp fixes its skip count k. The cycle s in which playout
  // takes the buffer is not visible at the ports, so it is taken as 0 to 6 cycles before the
  // sample first shows, and every k that the slot rule allows for those s is tried.
  localparam int TAKE_LATENCY_MAX = 6;

  bit echo_pending = 1'b0;
  bit [31:0] echo_pending_data;
  longint echo_present_cycle = 0;

  function automatic int skip_for(longint lateness);
    if (lateness <= 0) begin
      return 0;
    end
    if (lateness >= 8 * 512) begin
      return 512;
    end
    return int'((lateness + 7) / 8);
  endfunction

  function automatic void finish_ramp(ramp_record r, int k);
    r.skip = k;
    r.done = 1'b1;
    finished_ramps.push_back(r);
    ramps_checked++;
    if (r.measured && r.first_handshake > 0 && r.first_handshake - r.accept_cycle > max_ramp_cycles) begin
      max_ramp_cycles = r.first_handshake - r.accept_cycle;
    end
    $display("[%0t] ramp %0d: skip %0d, first sample %0d cycles after acceptance, exponent %0d, updates %0d/%0d, %0d samples wrong",
             $time, r.number, k, (r.first_handshake > 0) ? r.first_handshake - r.accept_cycle : -1,
             r.exponent, r.updates_even, r.updates_odd, r.mismatches);
  endfunction

  function automatic void start_next_ramp(bit [31:0] data, longint presented, longint handshake);
    while (expected_ramps.size() > 0) begin
      ramp_record r;
      longint deadline;
      int low;
      int high;
      r = expected_ramps[0];
      deadline = r.accept_cycle + SLOT_CYCLES;
      low = skip_for(presented - TAKE_LATENCY_MAX - deadline);
      high = skip_for(presented - deadline);
      candidate_skips.delete();
      for (int k = low; k <= high && k < 512; k++) begin
        if (r.samples[k] == data) begin
          candidate_skips.push_back(k);
        end
      end
      // Outside the allowed skips, look for the sample anywhere in the ramp, so that a wrong
      // skip is reported as such and the ramps after it stay aligned
      if (candidate_skips.size() == 0) begin
        for (int k = 0; k < 512; k++) begin
          if (r.samples[k] == data) begin
            candidate_skips.push_back(k);
            break;
          end
        end
        if (candidate_skips.size() == 0 && high == 512) begin
          void'(expected_ramps.pop_front());
          finish_ramp(r, 512);
          continue;
        end
        if (candidate_skips.size() > 0) begin
          fail($sformatf("ramp %0d: playout skipped %0d samples, the slot rule allows %0d to %0d (first sample shown %0d cycles after the deadline)",
                         r.number, candidate_skips[0], low, high, presented - deadline));
        end
        else begin
          fail($sformatf("ramp %0d: first echo sample %08h is no sample of the ramp (skip %0d..%0d, sample %0d expected %08h)",
                         r.number, data, low, high, low, r.samples[low < 512 ? low : 511]));
          candidate_skips.push_back(low < 512 ? low : 511);
        end
      end
      void'(expected_ramps.pop_front());
      current_ramp = r;
      r.first_present = presented;
      r.first_handshake = handshake;
      return;
    end
    fail($sformatf("echo sample %08h with no ramp outstanding", data));
  endfunction

  function automatic void echo_handshake(bit [31:0] data, longint presented, longint handshake);
    int index;
    int kept[$];
    if (current_ramp == null) begin
      start_next_ramp(data, presented, handshake);
      if (current_ramp == null) begin
        return;
      end
    end
    index = current_ramp.received;
    foreach (candidate_skips[i]) begin
      if (current_ramp.samples[candidate_skips[i] + index] == data) begin
        kept.push_back(candidate_skips[i]);
      end
    end
    if (kept.size() == 0) begin
      // a few samples of a wrong ramp are enough to read
      current_ramp.mismatches++;
      if (current_ramp.mismatches <= 4) begin
        fail($sformatf("ramp %0d: echo sample %0d is %08h, expected %08h", current_ramp.number,
                       candidate_skips[0] + index, data, current_ramp.samples[candidate_skips[0] + index]));
      end
      else begin
        error_count++;
      end
      kept.push_back(candidate_skips[0]);
    end
    candidate_skips = kept;
    current_ramp.received++;
    samples_checked++;
    foreach (candidate_skips[i]) begin
      if (candidate_skips[i] + current_ramp.received == 512) begin
        if (candidate_skips.size() > 1) begin
          fail($sformatf("ramp %0d: skip count ambiguous between %0d values", current_ramp.number,
                         candidate_skips.size()));
        end
        finish_ramp(current_ramp, candidate_skips[i]);
        current_ramp = null;
        candidate_skips.delete();
        break;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checks_on && core_rst_n === 1'b1) begin
      if (echo_pending) begin
        check(echo_valid === 1'b1 && echo_data === echo_pending_data,
              "echo sample withdrawn or changed while echo_ready was low");
      end
      if (echo_valid === 1'b1) begin
        if (!echo_pending) begin
          echo_present_cycle = core_cycle;
        end
        if (echo_ready === 1'b1) begin
          echo_handshake(echo_data, echo_present_cycle, core_cycle + 1);
          echo_pending = 1'b0;
        end
        else begin
          echo_pending = 1'b1;
          echo_pending_data = echo_data;
        end
      end
      else begin
        check(echo_valid === 1'b0, "echo_valid unknown");
        echo_pending = 1'b0;
      end
    end
    else begin
      echo_pending = 1'b0;
    end
  end

  // RESETS
  task automatic assert_both_resets();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    tile_abort = 1'b1;
    core_reset_flush();
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    tile_abort = 1'b0;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    core_reset_flush();
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
  endtask

  // The bench's DMA and AHB master share the fabric reset, so both drop their transfers
  task automatic pulse_fabric_reset();
    fabric_rst_n = 1'b0;
    tile_abort = 1'b1;
    #(RESET_NS * 1ns);
    fabric_rst_n = 1'b1;
    tile_abort = 1'b0;
  endtask

  // The resets are held from time 0 and then pulsed a second time. A reset held from time 0
  // has no falling edge in a two-state simulator, and flip-flops behind a clock gate that is
  // off in reset take their reset value only from the falling edge of the synchronized reset.
  task automatic power_on_reset();
    drive_idle();
    #(RESET_NS * 1ns);
    @(posedge fabric_clk);
    #(1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric_cycles(4);
    #(1ns);
    assert_both_resets();
    checks_on = 1'b1;
    wait_core_ready();
    wait_until_ramp_ready();
  endtask

  task automatic wait_until_ramp_ready();
    for (int n = 0; n < 2000; n++) begin
      @(negedge core_clk);
      if (ramp_ready === 1'b1) begin
        return;
      end
    end
    fail("ramp_ready did not rise after reset");
  endtask

  // REGISTER AND TABLE HELPERS
  task automatic set_cell_size(int value);
    write_register(ADDRESS_CELL_SIZE, value);
    model.write_cell_size(value[7:0]);
  endtask

  task automatic set_amp_shift(int value);
    write_register(ADDRESS_AMP_SHIFT, value);
    model.write_amp_shift(value[4:0]);
  endtask

  task automatic set_seed(int value);
    write_register(ADDRESS_SPECKLE_SEED, value);
    model.write_seed(value[15:0]);
  endtask

  task automatic write_tables(bit [15:0] reflectivity[16], bit [15:0] gain[64]);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    for (int c = 0; c < 16; c++) begin
      requests.push_back(request(ADDRESS_REFLECTIVITY + 12'(4 * c), 1'b1, {16'd0, reflectivity[c]}));
      model.write_reflectivity(c, reflectivity[c]);
    end
    for (int i = 0; i < 64; i++) begin
      requests.push_back(request(ADDRESS_GAIN + 12'(4 * i), 1'b1, {16'd0, gain[i]}));
      model.write_gain(i, gain[i]);
    end
    ahb_run(requests, responses);
    foreach (responses[n]) begin
      check(okay(responses[n]), $sformatf("table write %03h: no OKAY response", requests[n].address));
    end
  endtask

  // Reflectivity and gain spread over most of their range, so every table entry shows
  task automatic load_tables();
    bit [15:0] reflectivity [16];
    bit [15:0] gain [64];
    for (int c = 0; c < 16; c++) begin
      reflectivity[c] = 16'(1500 + 4000 * c + random_range(0, 1499));
    end
    for (int i = 0; i < 64; i++) begin
      gain[i] = 16'(3000 + 950 * i + random_range(0, 499));
    end
    write_tables(reflectivity, gain);
  endtask

  task automatic expect_tables();
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    for (int c = 0; c < 16; c++) begin
      requests.push_back(request(ADDRESS_REFLECTIVITY + 12'(4 * c), 1'b0));
    end
    for (int i = 0; i < 64; i++) begin
      requests.push_back(request(ADDRESS_GAIN + 12'(4 * i), 1'b0));
    end
    ahb_run(requests, responses);
    foreach (responses[n]) begin
      bit [31:0] expected;
      expected = (n < 16) ? {16'd0, model.reflectivity[n]} : {16'd0, model.gain[n - 16]};
      check(okay(responses[n]) && responses[n].rdata === expected,
            $sformatf("table entry %03h reads %08h, expected %08h", requests[n].address,
                      responses[n].rdata, expected));
    end
  endtask

  task automatic expect_core_registers(string when);
    expect_register(ADDRESS_CELL_SIZE, {24'd0, model.cell_size}, {"CELL_SIZE ", when});
    expect_register(ADDRESS_AMP_SHIFT, {27'd0, model.amp_shift}, {"AMP_SHIFT ", when});
    expect_register(ADDRESS_SPECKLE_SEED, {16'd0, model.speckle_seed}, {"SPECKLE_SEED ", when});
  endtask

  task automatic expect_reset_state(string when);
    expect_register(ADDRESS_ID, ID_VALUE, {"ID ", when});
    expect_register(ADDRESS_CELL_SIZE, 32'd80, {"CELL_SIZE ", when});
    expect_register(ADDRESS_AMP_SHIFT, 32'd8, {"AMP_SHIFT ", when});
    expect_register(ADDRESS_SPECKLE_SEED, 32'h0000_ACE1, {"SPECKLE_SEED ", when});
    expect_register(ADDRESS_STATUS, 32'd0, {"STATUS ", when});
    expect_register(ADDRESS_RAMP_COUNT, 32'd0, {"RAMP_COUNT ", when});
    expect_register(ADDRESS_LAST_SKIP, 32'd0, {"LAST_SKIP ", when});
    expect_register(ADDRESS_STALL_COUNT, 32'd0, {"STALL_COUNT ", when});
    expect_tables();
  endtask

  task automatic read_status(output bit [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  // TERRAIN SCENES
  // Terrain datum 120 m; altitudes are given above it
  localparam int GROUND = 120;

  function automatic terrain_tile flat_tile(int roughness);
    terrain_tile tile;
    tile = new();
    tile.plane(GROUND, 0, 0, roughness);
    tile.patch_classes();
    return tile;
  endfunction

  function automatic terrain_tile oblique_tile(int slope_x, int slope_y);
    terrain_tile tile;
    tile = new();
    tile.plane(GROUND, slope_x, slope_y, 1);
    tile.patch_classes();
    return tile;
  endfunction

  function automatic bit [63:0] scene(terrain_tile tile, int metres_above, int cell_size,
                                      int nadir_x = 520, int nadir_y = 251);
    return tile.covering_descriptor(8 * (GROUND + metres_above), nadir_x, nadir_y, cell_size);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    terrain_tile tiles [8];
    tile_t words [8];
    bit [63:0] descriptors [8];
    int sizes [8];
    ramp_record ramps [8];
    tile_job job;
    longint first_accept;
    bit [31:0] value;
    int minimum;
    int maximum;

    // A flat tile whose bins are wider than a cell puts the two cells of a word in the same
    // or adjacent bins, so the first ramp meets no bank contention.
    tiles[0] = flat_tile(0);
    sizes[0] = 80;
    tiles[0].range_span(8 * (GROUND + 100), 520, 251, 80, minimum, maximum);
    descriptors[0] = descriptor(8 * (GROUND + 100), 520, 251, minimum, 16 * 96);
    tiles[1] = flat_tile(0);
    sizes[1] = 80;
    descriptors[1] = scene(tiles[1], 100, 80);
    tiles[2] = oblique_tile(40, 0);
    sizes[2] = 240;
    descriptors[2] = scene(tiles[2], 400, 240, 509, 262);
    tiles[3] = flat_tile(1);
    sizes[3] = 80;
    descriptors[3] = scene(tiles[3], 1000, 80, 516, 255);
    tiles[4] = oblique_tile(0, 60);
    sizes[4] = 80;
    descriptors[4] = scene(tiles[4], 400, 80, 527, 243);
    tiles[5] = flat_tile(6);
    sizes[5] = 240;
    descriptors[5] = scene(tiles[5], 1000, 240, 505, 258);
    tiles[6] = flat_tile(0);
    sizes[6] = 240;
    descriptors[6] = scene(tiles[6], 100, 240, 512, 256);
    tiles[7] = oblique_tile(25, -30);
    sizes[7] = 80;
    descriptors[7] = scene(tiles[7], 100, 80, 499, 266);
    foreach (tiles[n]) begin
      words[n] = tiles[n].words();
    end

    echo_mode = ECHO_EVERY_8;
    load_tables();
    set_cell_size(sizes[0]);
    load_tile(words[0]);
    first_accept = 0;
    for (int n = 0; n < workload_ramps; n++) begin
      if (n > 0) begin
        if (sizes[n] != sizes[n - 1]) begin
          set_cell_size(sizes[n]);
        end
        wait_until_core_cycle(first_accept + SLOT_CYCLES * n);
      end
      start_ramp(descriptors[n], words[n], ramps[n]);
      ramps[n].measured = 1'b1;
      if (n == 0) begin
        first_accept = ramps[0].accept_cycle;
      end
      else begin
        check(!ramps[n].waited, $sformatf("workload descriptor %0d waited for ramp_ready", n));
        check(ramps[n].accept_cycle == first_accept + SLOT_CYCLES * n,
              $sformatf("workload descriptor %0d accepted at cycle %0d, not on its slot", n,
                        ramps[n].accept_cycle));
      end
      if (n < workload_ramps - 1) begin
        queue_tile(words[n + 1], job);
      end
    end
    wait_echo_drained();

    for (int n = 0; n < workload_ramps; n++) begin
      check(ramps[n].skip == 0, $sformatf("workload ramp %0d skipped %0d samples", n, ramps[n].skip));
      check(ramps[n].first_handshake - ramps[n].accept_cycle <= SLOT_CYCLES,
            $sformatf("workload ramp %0d took %0d cycles to its first sample", n,
                      ramps[n].first_handshake - ramps[n].accept_cycle));
    end
    check(ramps[0].updates_even + ramps[0].updates_odd > 1000, "contention-free ramp has too few cells in range");
    check(ramps[0].first_handshake - ramps[0].accept_cycle <= CONTENTION_FREE_BOUND,
          $sformatf("contention-free ramp took %0d cycles, bound %0d",
                    ramps[0].first_handshake - ramps[0].accept_cycle, CONTENTION_FREE_BOUND));
    $display("contention-free ramp: %0d cycles from acceptance to first echo sample (bound %0d)",
             ramps[0].first_handshake - ramps[0].accept_cycle, CONTENTION_FREE_BOUND);
    expect_register(ADDRESS_LAST_SKIP, 32'd0, "LAST_SKIP after the workload");
    read_status(value);
    check(value[3] == 1'b0, "STATUS.skip set after the workload");
    expect_register(ADDRESS_RAMP_COUNT, 32'd8, "RAMP_COUNT after the workload");
    $display("FIGURE ramp_cycles %0d", max_ramp_cycles);
  endtask

  // REGISTERS
  task automatic other_slave_wait_case();
    bit ready;
    int waits;
    while (ahb_busy) begin
      @(posedge fabric_clk);
      #(1ns);
    end
    ahb_busy = 1'b1;
    @(posedge fabric_clk);
    #(1ns);

    // another slave's address phase
    hsel = 1'b0;
    htrans = HTRANS_NONSEQ;
    haddr = ADDRESS_CELL_SIZE;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    @(posedge fabric_clk);
    #(1ns);

    // our address phase behind its wait states
    hready_override = 1'b1;
    hready_forced = 1'b0;
    hwdata = 32'h0000_00A5;
    hsel = 1'b1;
    repeat (3) @(posedge fabric_clk);
    #(1ns);
    hready_forced = 1'b1;
    @(posedge fabric_clk);
    #(1ns);

    // our data phase
    hready_override = 1'b0;
    hwdata = 32'h0000_003C;
    drive_idle();
    waits = 0;
    do begin
      @(negedge fabric_clk);
      ready = (hreadyout === 1'b1);
      check(hresp === 1'b0, "ERROR response to a write held behind another slave's wait states");
      @(posedge fabric_clk);
      #(1ns);
      waits++;
    end while (!ready && waits < 100);
    ahb_busy = 1'b0;
    model.write_cell_size(8'h3C);
    expect_register(ADDRESS_CELL_SIZE, 32'h3C, "CELL_SIZE after a write held behind another slave");
  endtask

  task automatic test_registers();
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    ahb_response_t response;
    bit [31:0] value;
    bit [15:0] reflectivity [16];
    bit [15:0] gain [64];
    terrain_tile tile;
    tile_t words;
    ramp_record r;

    // reset values
    expect_reset_state("after reset");
    expect_register(ADDRESS_FABRIC_STATUS, 32'h3, "FABRIC_STATUS after reset");

    // wait states
    ahb_single(request(ADDRESS_ID, 1'b0), response);
    check(okay(response) && response.waits == 0, $sformatf("ID read took %0d wait states", response.waits));
    ahb_single(request(ADDRESS_FABRIC_STATUS, 1'b0), response);
    check(okay(response) && response.waits == 0,
          $sformatf("FABRIC_STATUS read took %0d wait states", response.waits));
    ahb_single(request(ADDRESS_CELL_SIZE, 1'b0), response);
    check(okay(response) && response.waits > 0, "CELL_SIZE read took no wait state");
    $display("core-side read: %0d wait states", response.waits);
    ahb_single(request(ADDRESS_GAIN + 12'h0FC, 1'b1, 32'h1234), response);
    check(okay(response) && response.waits > 0, "GAIN write took no wait state");
    model.write_gain(63, 16'h1234);

    // field widths
    write_register(ADDRESS_CELL_SIZE, 32'hFFFF_FF5A);
    model.write_cell_size(8'h5A);
    write_register(ADDRESS_AMP_SHIFT, 32'hFFFF_FFF3);
    model.write_amp_shift(5'h13);
    write_register(ADDRESS_SPECKLE_SEED, 32'hDEAD_BEEF);
    model.write_seed(16'hBEEF);
    expect_core_registers("after writes of all ones above the field");

    // read-only registers
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_FABRIC_STATUS, 32'h0);
    write_register(ADDRESS_RAMP_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_LAST_SKIP, 32'hFFFF_FFFF);
    write_register(ADDRESS_STALL_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_FABRIC_STATUS, 32'h3, "FABRIC_STATUS after a write");
    expect_register(ADDRESS_RAMP_COUNT, 32'd0, "RAMP_COUNT after a write");
    expect_register(ADDRESS_LAST_SKIP, 32'd0, "LAST_SKIP after a write");
    expect_register(ADDRESS_STALL_COUNT, 32'd0, "STALL_COUNT after a write");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write of ones");

    // tables with ones above the field
    requests = {};
    for (int c = 0; c < 16; c++) begin
      reflectivity[c] = 16'(random_word());
      requests.push_back(request(ADDRESS_REFLECTIVITY + 12'(4 * c), 1'b1,
                                 {16'(random_word()), reflectivity[c]}));
      model.write_reflectivity(c, reflectivity[c]);
    end
    for (int i = 0; i < 64; i++) begin
      gain[i] = 16'(random_word());
      requests.push_back(request(ADDRESS_GAIN + 12'(4 * i), 1'b1, {16'hFFFF, gain[i]}));
      model.write_gain(i, gain[i]);
    end
    ahb_run(requests, responses);
    foreach (responses[n]) begin
      check(okay(responses[n]), $sformatf("table write %03h: no OKAY response", requests[n].address));
    end
    expect_tables();

    // ERROR responses
    requests = {};
    requests.push_back(request(12'h008, 1'b0));
    requests.push_back(request(12'h00C, 1'b1, 32'h1));
    requests.push_back(request(12'h01C, 1'b0));
    requests.push_back(request(12'h030, 1'b1, 32'h1));
    requests.push_back(request(12'h0FC, 1'b0));
    requests.push_back(request(12'h140, 1'b1, 32'h1));
    requests.push_back(request(12'h1FC, 1'b0));
    requests.push_back(request(12'h300, 1'b1, 32'h1));
    requests.push_back(request(12'h800, 1'b0));
    requests.push_back(request(12'hFFC, 1'b1, 32'h1));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h11, HSIZE_BYTE));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b0, 32'h0, HSIZE_BYTE));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h12, HSIZE_HALF));
    requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b0, 32'h0, HSIZE_HALF));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h13, HSIZE_DOUBLE));
    requests.push_back(request(ADDRESS_ID, 1'b0, 32'h0, HSIZE_BYTE));
    requests.push_back(request(ADDRESS_CELL_SIZE + 12'h1, 1'b1, 32'h14));
    requests.push_back(request(ADDRESS_CELL_SIZE + 12'h2, 1'b0));
    requests.push_back(request(ADDRESS_GAIN + 12'h3, 1'b1, 32'h15));
    requests.push_back(request(ADDRESS_ID + 12'h2, 1'b0));
    foreach (requests[n]) begin
      ahb_single(requests[n], response);
      check(response.error && response.shape_ok && response.waits == 1,
            $sformatf("transfer %03h size %0d write %0b: expected the two-cycle ERROR, got error %0b shape %0b waits %0d",
                      requests[n].address, requests[n].size, requests[n].write, response.error,
                      response.shape_ok, response.waits));
    end
    ahb_run(requests, responses);
    foreach (responses[n]) begin
      check(responses[n].error && responses[n].shape_ok,
            $sformatf("pipelined transfer %03h: expected ERROR", requests[n].address));
    end
    expect_core_registers("after refused transfers");
    expect_tables();

    // IDLE, BUSY and unselected transfers
    requests = {};
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h21, HSIZE_WORD, HTRANS_IDLE));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h22, HSIZE_WORD, HTRANS_BUSY));
    requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b1, 32'h3, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    requests.push_back(request(12'h008, 1'b0, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    requests.push_back(request(12'h008, 1'b0, 32'h0, HSIZE_BYTE, HTRANS_BUSY));
    ahb_run(requests, responses);
    foreach (responses[n]) begin
      check(okay(responses[n]) && responses[n].waits == 0,
            $sformatf("IDLE, BUSY or unselected transfer %0d: expected a zero-wait OKAY", n));
    end
    expect_core_registers("after IDLE, BUSY and unselected transfers");

    // back-to-back transfers
    requests = {};
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h33));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b0));
    requests.push_back(request(ADDRESS_ID, 1'b0));
    requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b1, 32'h5));
    requests.push_back(request(ADDRESS_AMP_SHIFT, 1'b0));
    requests.push_back(request(12'h034, 1'b0));
    requests.push_back(request(ADDRESS_SPECKLE_SEED, 1'b0));
    requests.push_back(request(ADDRESS_GAIN + 12'h01C, 1'b1, 32'h7777));
    requests.push_back(request(ADDRESS_GAIN + 12'h01C, 1'b0));
    requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
    requests.push_back(request(ADDRESS_REFLECTIVITY + 12'h008, 1'b0));
    ahb_run(requests, responses);
    model.write_cell_size(8'h33);
    model.write_amp_shift(5'h5);
    model.write_gain(7, 16'h7777);
    check(okay(responses[0]), "back-to-back: CELL_SIZE write");
    check(okay(responses[1]) && responses[1].rdata == 32'h33, "back-to-back: CELL_SIZE read after write");
    check(okay(responses[2]) && responses[2].rdata == ID_VALUE, "back-to-back: ID read");
    check(okay(responses[3]), "back-to-back: AMP_SHIFT write");
    check(okay(responses[4]) && responses[4].rdata == 32'h5, "back-to-back: AMP_SHIFT read after write");
    check(responses[5].error && responses[5].shape_ok, "back-to-back: unmapped read not refused");
    check(okay(responses[6]) && responses[6].rdata == {16'd0, model.speckle_seed},
          "back-to-back: SPECKLE_SEED read after an ERROR");
    check(okay(responses[7]), "back-to-back: GAIN write");
    check(okay(responses[8]) && responses[8].rdata == 32'h7777, "back-to-back: GAIN read after write");
    check(okay(responses[9]) && responses[9].waits == 0 && responses[9].rdata == 32'h3,
          "back-to-back: FABRIC_STATUS read");
    check(okay(responses[10]) && responses[10].rdata == {16'd0, model.reflectivity[2]},
          "back-to-back: REFLECTIVITY read");

    // address phase behind another slave
    other_slave_wait_case();

    // tile_error, write one to clear
    tile = flat_tile(3);
    words = tile.words();
    stream_tile(words, 20);
    wait_fabric_cycles(40);
    read_status(value);
    check(value[1:0] == 2'b10, $sformatf("STATUS %08h after a 20-word tile: expected tile_error alone", value));
    write_register(ADDRESS_STATUS, 32'h0000_0FF9);
    read_status(value);
    check(value[1] == 1'b1, "STATUS.tile_error cleared by a write of 0 to its bit");
    write_register(ADDRESS_STATUS, 32'h0000_0002);
    read_status(value);
    check(value[1] == 1'b0, "STATUS.tile_error not cleared by a write of 1");

    // tile_complete is read-only
    load_tile(words);
    write_register(ADDRESS_STATUS, 32'h0000_0001);
    read_status(value);
    check(value[0] == 1'b1, "STATUS.tile_complete cleared by a write");
    check(value[1] == 1'b0, "STATUS.tile_error set by a full tile");

    // ramp with step 0
    load_tables();
    set_amp_shift(6);
    start_ramp(descriptor(8 * (GROUND + 150), 512, 256, 8 * 150, 0), words, r);
    read_status(value);
    check(value[2] == 1'b1, "STATUS.step_error not set by a descriptor with step 0");
    check(value[4] == 1'b1, "STATUS.busy low with a ramp in flight");
    expect_register(ADDRESS_RAMP_COUNT, 32'd1, "RAMP_COUNT after one descriptor");
    wait_echo_drained();
    check(r.step_error, "model did not flag step 0");
    wait_core_cycles(20);
    read_status(value);
    check(value[4] == 1'b0, "STATUS.busy high after the last sample");
    check(value[11:8] == 4'(r.exponent), $sformatf("STATUS.last_exponent %0d, expected %0d", value[11:8], r.exponent));
    write_register(ADDRESS_STATUS, 32'h0000_0004);
    read_status(value);
    check(value[2] == 1'b0, "STATUS.step_error not cleared by a write of 1");

    // ordinary ramp
    start_ramp(scene(tile, 200, 80), words, r);
    wait_echo_drained();
    wait_core_cycles(20);
    read_status(value);
    check(value[11:8] == 4'(r.exponent), $sformatf("STATUS.last_exponent %0d, expected %0d", value[11:8], r.exponent));
    expect_register(ADDRESS_RAMP_COUNT, 32'd2, "RAMP_COUNT after two descriptors");
    read_register(ADDRESS_STALL_COUNT, value);
    $display("STALL_COUNT after an ordinary flat tile: %0d", value);
  endtask

  // TILES
  task automatic test_tiles();
    terrain_tile tile_a;
    terrain_tile tile_b;
    terrain_tile tile_c;
    terrain_tile tile_d;
    terrain_tile tile_e;
    tile_t words_a;
    tile_t words_b;
    tile_t words_c;
    tile_t words_d;
    tile_t words_e;
    ramp_record r;
    ramp_record r1;
    ramp_record r2;
    ramp_record r3;
    bit [31:0] value;
    int accepted_in_scan;
    tile_job job;
    tile_job second_job;

    tile_a = flat_tile(8);
    tile_b = oblique_tile(30, 10);
    tile_c = oblique_tile(-20, 40);
    tile_d = flat_tile(2);
    tile_e = oblique_tile(10, -10);
    words_a = tile_a.words();
    words_b = tile_b.words();
    words_c = tile_c.words();
    words_d = tile_d.words();
    words_e = tile_e.words();
    echo_mode = ECHO_EVERY_8;
    load_tables();

    // first tile after reset, with gaps
    load_tile(words_a, 35);
    start_ramp(scene(tile_a, 300, 80), words_a, r);
    wait_echo_drained();

    // tile starting during a scan
    // The stream starts once the scan has surely begun: a word taken between acceptance and
    // the scan's start would legally hand the ramp the new tile instead.
    start_ramp(scene(tile_a, 500, 80, 480, 270), words_a, r);
    wait_core_cycles(100);
    queue_tile(words_b, job);
    wait_until_core_cycle(r.accept_cycle + 900);
    accepted_in_scan = job.accepted;
    $display("words taken during the first 900 cycles of a scan: %0d", accepted_in_scan);
    check(accepted_in_scan > 0 && accepted_in_scan <= FIFO_SLACK_WORDS,
          $sformatf("%0d tile words taken while a scan ran", accepted_in_scan));
    wait_echo_drained();
    wait_tile_complete();
    start_ramp(scene(tile_b, 300, 80), words_b, r);
    wait_echo_drained();

    // descriptor during a partial tile
    queue_tile(words_c, job, 1024, 50);
    wait_tile_words(job, 400);
    start_ramp(scene(tile_c, 300, 80), words_c, r);
    check(!job.done, "tile C finished before its descriptor");
    wait_echo_drained();

    // tiles queued behind an unused tile
    load_tile(words_b);
    queue_tile(words_c, job);
    queue_tile(words_d, second_job);
    wait_fabric_cycles(1500);
    $display("words of the next tile taken while an unused tile is stored: %0d", job.accepted);
    check(job.accepted <= FIFO_SLACK_WORDS,
          $sformatf("%0d words of the next tile taken over an unused complete tile", job.accepted));
    start_ramp(scene(tile_b, 600, 80), words_b, r1);
    wait_until_core_cycle(r1.accept_cycle + SLOT_CYCLES);
    start_ramp(scene(tile_c, 600, 80), words_c, r2);
    wait_until_core_cycle(r2.accept_cycle + SLOT_CYCLES);
    start_ramp(scene(tile_d, 600, 80), words_d, r3);
    wait_echo_drained();

    // short and over-long tiles
    stream_tile(words_e, 300);
    wait_fabric_cycles(40);
    read_status(value);
    check(value[1:0] == 2'b10, $sformatf("STATUS %08h after a 300-word tile", value));
    write_register(ADDRESS_STATUS, 32'h2);
    stream_tile(words_e, 1030);
    wait_fabric_cycles(40);
    read_status(value);
    check(value[1:0] == 2'b10, $sformatf("STATUS %08h after a 1,030-word tile", value));
    write_register(ADDRESS_STATUS, 32'h2);

    // descriptor before its tile
    fork
      begin
        wait_fabric_cycles(300);
        queue_tile(words_e, second_job);
      end
    join_none
    start_ramp(scene(tile_e, 250, 80), words_e, r);
    wait_echo_drained();
    read_status(value);
    check(value[1:0] == 2'b01, $sformatf("STATUS %08h after a full tile", value));
  endtask

  // HISTOGRAM
  task automatic test_histogram();
    terrain_tile streak;
    terrain_tile alternating;
    tile_t words;
    tile_t alternating_words;
    ramp_record r;
    bit [31:0] stalls;

    streak = streak_tile();
    alternating = contention_tile(1'b0);
    words = streak.words();
    alternating_words = alternating.words();
    echo_mode = ECHO_EVERY_8;
    load_tables();
    set_cell_size(0);

    // runs of equal bins
    load_tile(words);
    start_ramp(pattern_descriptor(), words, r);
    wait_echo_drained();
    read_register(ADDRESS_STALL_COUNT, stalls);
    $display("STALL_COUNT for equal-bin runs: %0d", stalls);
    check(stalls == 0, $sformatf("equal-bin runs stalled the scan for %0d cycles", stalls));
    check(r.first_handshake - r.accept_cycle <= CONTENTION_FREE_BOUND,
          $sformatf("equal-bin ramp took %0d cycles, bound %0d", r.first_handshake - r.accept_cycle,
                    CONTENTION_FREE_BOUND));

    // pairs in one bank, alternating banks
    load_tile(alternating_words);
    start_ramp(pattern_descriptor(), alternating_words, r);
    wait_echo_drained();
    read_register(ADDRESS_STALL_COUNT, stalls);
    $display("STALL_COUNT for pairs in one bank, alternating banks: %0d", stalls);
    check(stalls == 0, $sformatf("alternating-bank pairs stalled the scan for %0d cycles", stalls));
    check(r.updates_even == 1024 && r.updates_odd == 1024, "alternating tile: unexpected bank split");
  endtask

  // LATE RAMP
  task automatic test_late_ramp();
    terrain_tile normal_tile;
    terrain_tile one_bank;
    terrain_tile after_tile;
    tile_t normal_words;
    tile_t one_bank_words;
    tile_t after_words;
    ramp_record ramps [4];
    tile_job job;
    bit [31:0] value;
    bit [31:0] stalls;
    ramp_record held;
    ramp_record overdue;
    ramp_record following;
    ramp_record extra;
    int skip_total;

    normal_tile = flat_tile(2);
    one_bank = contention_tile(1'b1);
    after_tile = oblique_tile(20, 20);
    normal_words = normal_tile.words();
    one_bank_words = one_bank.words();
    after_words = after_tile.words();
    echo_mode = ECHO_EVERY_8;
    load_tables();
    set_cell_size(80);

    load_tile(normal_words);
    start_ramp(scene(normal_tile, 300, 80), normal_words, ramps[0]);
    queue_tile(one_bank_words, job);
    set_cell_size(0);
    wait_until_core_cycle(ramps[0].accept_cycle + SLOT_CYCLES);
    start_ramp(pattern_descriptor(), one_bank_words, ramps[1]);
    check(!ramps[1].waited, "descriptor of the one-bank ramp waited");
    queue_tile(after_words, job);
    set_cell_size(80);

    // stalls of the one-bank scan
    // One bank takes 2,048 updates at one a cycle against 1,024 words, so the lanes stall for
    // about 1,024 cycles less what the update queue holds.
    wait_until_core_cycle(ramps[1].accept_cycle + 3000);
    read_register(ADDRESS_STALL_COUNT, stalls);
    $display("STALL_COUNT for the one-bank tile: %0d", stalls);
    check(stalls >= 900 && stalls <= 1100, $sformatf("one-bank tile stalled the scan for %0d cycles", stalls));

    wait_until_core_cycle(ramps[1].accept_cycle + SLOT_CYCLES);
    start_ramp(scene(after_tile, 300, 80), after_words, ramps[2]);
    check(!ramps[2].waited, "descriptor after the late ramp waited");
    queue_tile(normal_words, job);

    // LAST_SKIP while the late ramp plays out
    wait_ramp_started(ramps[1]);
    wait_core_cycles(40);
    read_register(ADDRESS_LAST_SKIP, value);
    $display("late ramp: %0d cycles from acceptance to first presented sample", ramps[1].first_present - ramps[1].accept_cycle);

    wait_until_core_cycle(ramps[2].accept_cycle + SLOT_CYCLES);
    start_ramp(scene(normal_tile, 450, 80, 530, 240), normal_words, ramps[3]);
    wait_echo_drained();

    check(ramps[1].skip > 0, "the one-bank ramp kept its slot; no skip to check");
    check(value[9:0] == 10'(ramps[1].skip), $sformatf("LAST_SKIP %0d during the late ramp, skip rule gives %0d",
                                                      value[9:0], ramps[1].skip));
    check(value[31:16] == 16'(ramps[1].skip), $sformatf("SKIP_COUNT %0d during the late ramp, expected %0d",
                                                        value[31:16], ramps[1].skip));
    check(ramps[0].skip == 0, "ramp before the late one skipped samples");
    // The late ramp's first sample may wait up to 7 cycles for the consumer, which can cost
    // the next ramp one sample under the slot rule. The ramp after that is back in its slot.
    check(ramps[2].skip <= 1, $sformatf("ramp after the late one skipped %0d samples", ramps[2].skip));
    check(ramps[3].skip == 0, $sformatf("second ramp after the late one skipped %0d samples", ramps[3].skip));
    read_register(ADDRESS_LAST_SKIP, value);
    check(value[9:0] == 10'(ramps[3].skip), "LAST_SKIP after the late ramps");
    check(value[31:16] == 16'(ramps[1].skip + ramps[2].skip), $sformatf("SKIP_COUNT %0d, expected %0d",
                                                                      value[31:16], ramps[1].skip + ramps[2].skip));
    read_status(value);
    check(value[3] == 1'b1, "STATUS.skip not set by the late ramp");
    write_register(ADDRESS_STATUS, 32'h8);
    read_status(value);
    check(value[3] == 1'b0, "STATUS.skip not cleared by a write of 1");

    // ramp older than the age count
    // The consumer stops during one ramp's playout until the ramp behind it is more than
    // 16,384 cycles old, far past its whole slot, so that ramp presents none of its samples.
    // The ramp after it is accepted once the consumer runs again and keeps its slot. Each
    // round ends with one more ramp, so the overdue ramp takes each of the three ramp slots.
    skip_total = ramps[1].skip + ramps[2].skip;
    for (int round = 0; round < 3; round++) begin
      start_ramp(scene(normal_tile, 350, 80, 515, 260), normal_words, held);
      wait_until_core_cycle(held.accept_cycle + SLOT_CYCLES);
      start_ramp(scene(normal_tile, 650, 80, 505, 250), normal_words, overdue);
      wait_ramp_started(held);
      echo_mode = ECHO_STOPPED;
      wait_until_core_cycle(overdue.accept_cycle + OVERDUE_CYCLES);
      check(!held.done, $sformatf("round %0d: the held ramp finished while the consumer was stopped", round));
      echo_mode = ECHO_ALWAYS;
      start_ramp(scene(normal_tile, 250, 80, 520, 255), normal_words, following);
      while (!held.done) begin
        @(negedge core_clk);
      end
      wait_core_cycles(20);
      skip_total += 512;
      read_register(ADDRESS_LAST_SKIP, value);
      check(value[9:0] == 10'd512, $sformatf("round %0d: LAST_SKIP %0d after a ramp %0d cycles old at playout, expected 512",
                                             round, value[9:0], core_cycle - overdue.accept_cycle));
      check(value[31:16] == 16'(skip_total),
            $sformatf("round %0d: SKIP_COUNT %0d after the overdue ramp, expected %0d", round, value[31:16], skip_total));
      read_status(value);
      check(value[3] == 1'b1, $sformatf("round %0d: STATUS.skip not set by the overdue ramp", round));
      wait_echo_drained();
      check(overdue.skip == 512, $sformatf("round %0d: overdue ramp skipped %0d samples, expected all 512", round,
                                           overdue.skip));
      check(following.skip == 0, $sformatf("round %0d: ramp after the overdue one skipped %0d samples", round,
                                           following.skip));
      read_register(ADDRESS_LAST_SKIP, value);
      check(value == {16'(skip_total), 16'd0},
            $sformatf("round %0d: LAST_SKIP %08h after the ramp behind the overdue one, expected %08h", round, value,
                      {16'(skip_total), 16'd0}));
      start_ramp(scene(normal_tile, 300, 80), normal_words, extra);
      wait_echo_drained();
      check(extra.skip == 0, $sformatf("round %0d: closing ramp skipped %0d samples", round, extra.skip));
    end
  endtask

  // ARITHMETIC
  localparam int LATE_CELLS = 6;
  localparam int HEAVY_EVEN_BIN = 122;
  localparam int HEAVY_ODD_BIN = 301;
  localparam int HEAVY_BINS [2] = '{HEAVY_EVEN_BIN, HEAVY_ODD_BIN};

  int saturated_bins;

  task automatic arithmetic_case(string name, terrain_tile tile, bit [63:0] value, int cell_size,
                                 int amp_shift);
    tile_t words;
    ramp_record r;
    bit [31:0] status;
    bit all_zero;
    words = tile.words();
    load_tile(words);
    if (cell_size != int'(model.cell_size)) begin
      set_cell_size(cell_size);
    end
    if (amp_shift != int'(model.amp_shift)) begin
      set_amp_shift(amp_shift);
    end
    start_ramp(value, words, r);
    saturated_bins = 0;
    for (int b = 0; b < 512; b++) begin
      if ((model.histogram[b] >> model.amp_shift) > 32767) begin
        saturated_bins++;
      end
    end
    if (r.step_error) begin
      all_zero = 1'b1;
      foreach (r.samples[n]) begin
        all_zero = all_zero && (r.samples[n] == 32'd0);
      end
      check(all_zero, $sformatf("%s: model gives a non-zero echo for step 0", name));
    end
    read_status(status);
    check(status[2] == r.step_error, $sformatf("%s: STATUS.step_error %0b, expected %0b", name, status[2],
                                              r.step_error));
    if (status[2]) begin
      write_register(ADDRESS_STATUS, 32'h4);
    end
    wait_echo_drained();
    wait_core_cycles(20);
    read_status(status);
    check(status[11:8] == 4'(r.exponent), $sformatf("%s: STATUS.last_exponent %0d, expected %0d", name,
                                                   status[11:8], r.exponent));
    $display("%s: %0d cells in range, %0d bins at full amplitude, exponent %0d", name,
             model.cells_in_range, saturated_bins, r.exponent);
  endtask

  task automatic test_arithmetic();
    terrain_tile tile;
    bit [15:0] reflectivity [16];
    bit [15:0] gain [64];
    int minimum;
    int maximum;
    int altitude;

    echo_mode = ECHO_ALWAYS;
    load_tables();

    // nadir on a cell centre, zero fraction
    tile = flat_tile(0);
    arithmetic_case("nadir on a cell centre", tile, scene(tile, 300, 80, 16 * 32, 16 * 16), 80, 8);

    // terrain at and above the aircraft
    altitude = 8 * (GROUND + 60);
    tile = oblique_tile(0, 0);
    for (int row = 8; row < 24; row++) begin
      for (int col = 20; col < 44; col++) begin
        tile.set_cell(col, row, (col < 32) ? GROUND + 60 : GROUND + 60 + col - 31, row % 16);
      end
    end
    arithmetic_case("dz <= 0", tile, tile.covering_descriptor(altitude, 500, 260, 80), 80, 8);

    // in range only at the end of the scan
    // Every cell but the last six lies above the aircraft, so the histogram has long been idle
    // when the last word is read and those six cells are still on their way through the lanes.
    tile = oblique_tile(0, 0);
    for (int c = 0; c < 2048; c++) begin
      tile.elevation[c] = 12'(GROUND + 200);
    end
    for (int c = 2048 - LATE_CELLS; c < 2048; c++) begin
      tile.elevation[c] = 12'(GROUND + c % 3);
    end
    arithmetic_case("in range only at the end of the scan", tile,
                    tile.covering_descriptor(altitude, 500, 260, 80), 80, 8);
    check(model.cells_in_range == LATE_CELLS,
          $sformatf("end-of-scan case: %0d cells in range, expected %0d", model.cells_in_range, LATE_CELLS));

    // ranges below the origin and beyond bin 511
    tile = oblique_tile(15, 15);
    tile.range_span(8 * (GROUND + 200), 300, 100, 80, minimum, maximum);
    arithmetic_case("ranges outside the bins", tile,
                    descriptor(8 * (GROUND + 200), 300, 100, (2 * minimum + maximum) / 3,
                               1 + (16 * (maximum - minimum)) / (3 * 512)), 80, 7);

    // step zero
    tile = flat_tile(4);
    arithmetic_case("step zero", tile, descriptor(8 * (GROUND + 200), 512, 256, 8 * 180, 0), 80, 8);

    // cell size 255, highest altitude, nadir at the far corner
    tile = new();
    tile.plane(0, 0, 0, 0);
    for (int c = 0; c < 2048; c++) begin
      tile.elevation[c] = 12'(random_range(0, 3000));
    end
    tile.random_classes();
    arithmetic_case("cell size 255", tile, tile.covering_descriptor(16'hFFFF, 1023, 511, 255), 255, 12);

    // largest and smallest step, speckle seed 0
    wait_echo_drained();
    set_seed(0);
    tile = oblique_tile(50, -20);
    tile.range_span(8 * (GROUND + 800), 400, 200, 240, minimum, maximum);
    arithmetic_case("step 4095", tile, descriptor(8 * (GROUND + 800), 400, 200, minimum, 4095), 240, 10);
    set_seed(16'h5A5A);
    arithmetic_case("step 1", tile, descriptor(8 * (GROUND + 800), 400, 200, minimum + 40, 1), 240, 4);

    // full-scale histogram
    wait_echo_drained();
    for (int c = 0; c < 16; c++) begin
      reflectivity[c] = 16'hFFFF;
    end
    for (int i = 0; i < 64; i++) begin
      gain[i] = 16'hFFFF;
    end
    write_tables(reflectivity, gain);
    tile = new();
    for (int c = 0; c < 2048; c++) begin
      pattern_bin(tile, c, 2 * (c % 9));
    end
    tile.random_classes();
    arithmetic_case("full scale", tile, pattern_descriptor(), 0, 0);
    check(saturated_bins > 0 && model.stage_scaled[0], "full-scale case: no amplitude at full scale or no scaled first stage");

    // bin sums above 2^29
    // One word in three puts a cell of the largest weight into each of two heavy bins, one per
    // bank, so each sum passes 2^29 while staying below 2^30. At shift 15 the amplitude is then
    // below its clamp and every bit of those sums down to bit 15 shows in the echo.
    tile = new();
    for (int w = 0; w < 1024; w++) begin
      pattern_bin(tile, 2 * w, (w % 3 == 0) ? HEAVY_EVEN_BIN : 2 * ((5 * w) % 256));
      pattern_bin(tile, 2 * w + 1, (w % 3 == 1) ? HEAVY_ODD_BIN : 2 * ((7 * w) % 256) + 1);
    end
    tile.random_classes();
    arithmetic_case("bin sums above 2^29", tile, pattern_descriptor(), 0, 15);
    check(saturated_bins == 0, $sformatf("2^29 case: %0d bins clamped", saturated_bins));
    foreach (HEAVY_BINS[n]) begin
      check(model.histogram[HEAVY_BINS[n]] >= 32'h2000_0000 && model.histogram[HEAVY_BINS[n]] < 32'h4000_0000,
            $sformatf("2^29 case: bin %0d sums to %08h, not between 2^29 and 2^30", HEAVY_BINS[n],
                      model.histogram[HEAVY_BINS[n]]));
    end

    tile = flat_tile(3);
    arithmetic_case("amplitude shift 31", tile, scene(tile, 200, 80), 80, 31);
  endtask

  // RESETS ALONE
  ahb_response_t sweep_response;
  ahb_response_t first_response;

  task automatic bridge_fabric_reset_case(int delay);
    bit [7:0] old_size;
    bit [7:0] written;
    bit [31:0] value;
    bit [31:0] allowed [$];

    old_size = model.cell_size;
    written = 8'(100 + delay);
    @(posedge fabric_clk);
    fork
      ahb_single(request(ADDRESS_CELL_SIZE, 1'b1, {24'd0, written}), sweep_response);
      begin
        @(posedge fabric_clk);
        repeat (delay) @(posedge fabric_clk);
        #(1ns);
        pulse_fabric_reset();
        ahb_single(request(ADDRESS_CELL_SIZE, 1'b0), first_response);
      end
    join
    check(!sweep_response.error, $sformatf("fabric reset at %0d: ERROR before the reset", delay));
    if (okay(sweep_response)) begin
      allowed.push_back({24'd0, written});
    end
    else begin
      // The core may have taken the write before it saw the fabric reset
      allowed.push_back({24'd0, old_size});
      allowed.push_back({24'd0, written});
    end
    if (okay(first_response)) begin
      check(first_response.rdata == allowed[0] || first_response.rdata == allowed[allowed.size() - 1],
            $sformatf("fabric reset at %0d: first read gives CELL_SIZE %0d", delay, first_response.rdata));
    end
    wait_core_ready();
    read_register(ADDRESS_CELL_SIZE, value);
    check(value == allowed[0] || value == allowed[allowed.size() - 1], $sformatf("fabric reset at %0d: CELL_SIZE %0d, written %0d over %0d",
                                            delay, value, written, old_size));
    if (okay(first_response)) begin
      check(value == first_response.rdata, $sformatf("fabric reset at %0d: CELL_SIZE changed after the first read",
                                                     delay));
    end
    model.write_cell_size(value[7:0]);
    $display("fabric reset %0d cycles into a write: response %s, first access %s, CELL_SIZE %0d", delay,
             sweep_response.aborted ? "cut" : "OKAY", first_response.error ? "ERROR" : "OKAY", value);
    expect_register(ADDRESS_AMP_SHIFT, {27'd0, model.amp_shift}, "AMP_SHIFT after a fabric reset");
    expect_register(ADDRESS_SPECKLE_SEED, {16'd0, model.speckle_seed}, "SPECKLE_SEED after a fabric reset");
    expect_register(ADDRESS_GAIN + 12'(4 * delay), {16'd0, model.gain[delay]}, "GAIN after a fabric reset");
  endtask

  task automatic bridge_core_reset_case(int delay);
    bit [7:0] written;
    bit [31:0] value;
    bit first_is_write;
    longint asserted_at;

    written = 8'(150 + delay);
    first_is_write = (delay % 2 == 0);
    @(posedge fabric_clk);
    fork
      ahb_single(request(ADDRESS_CELL_SIZE, 1'b1, {24'd0, written}), sweep_response);
      begin
        @(posedge fabric_clk);
        repeat (delay) @(posedge core_clk);
        #(1ns);
        asserted_at = fabric_cycle;
        pulse_core_reset();
        if (first_is_write) begin
          ahb_single(request(ADDRESS_AMP_SHIFT, 1'b1, 32'h15), first_response);
        end
        else begin
          ahb_single(request(ADDRESS_CELL_SIZE, 1'b0), first_response);
        end
      end
    join
    check(sweep_response.shape_ok && !sweep_response.aborted,
          $sformatf("core reset at %0d: write response malformed", delay));
    if (sweep_response.error) begin
      check(sweep_response.end_cycle <= asserted_at + 8,
            $sformatf("core reset at %0d: pending write ended %0d fabric cycles after the reset",
                      delay, sweep_response.end_cycle - asserted_at));
    end
    if (first_is_write && okay(first_response)) begin
      model.write_amp_shift(5'h15);
    end
    if (!first_is_write && okay(first_response)) begin
      check(first_response.rdata == 32'd80, $sformatf("core reset at %0d: first read gives CELL_SIZE %0d",
                                                      delay, first_response.rdata));
    end
    $display("core reset %0d core cycles into a write: response %s, first access %s", delay,
             sweep_response.error ? "ERROR" : "OKAY", first_response.error ? "ERROR" : "OKAY");
    wait_core_ready();
    expect_register(ADDRESS_CELL_SIZE, 32'd80, "CELL_SIZE after a core reset during a write");
    expect_register(ADDRESS_AMP_SHIFT, {27'd0, model.amp_shift}, "AMP_SHIFT after a core reset");
    expect_register(ADDRESS_SPECKLE_SEED, 32'h0000_ACE1, "SPECKLE_SEED after a core reset");
    expect_register(ADDRESS_GAIN + 12'(4 * delay), 32'd0, "GAIN after a core reset");
    expect_register(ADDRESS_RAMP_COUNT, 32'd0, "RAMP_COUNT after a core reset");
  endtask

  // Core-side registers refuse at once while the core is in reset. The fabric side answers.
  task automatic accesses_during_core_reset();
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    wait_fabric_cycles(4);
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b0));
    requests.push_back(request(ADDRESS_CELL_SIZE, 1'b1, 32'h77));
    requests.push_back(request(ADDRESS_ID, 1'b0));
    requests.push_back(request(ADDRESS_FABRIC_STATUS, 1'b0));
    ahb_run(requests, responses);
    check(core_rst_n === 1'b0, "accesses during the core reset outlasted it");
    check(responses[0].error && responses[0].shape_ok && responses[0].waits == 1,
          $sformatf("core-side read during a core reset: error %0b, %0d wait states", responses[0].error,
                    responses[0].waits));
    check(responses[1].error && responses[1].shape_ok && responses[1].waits == 1,
          $sformatf("core-side write during a core reset: error %0b, %0d wait states", responses[1].error,
                    responses[1].waits));
    check(okay(responses[2]) && responses[2].rdata == ID_VALUE, "ID read during a core reset");
    check(okay(responses[3]) && responses[3].rdata[0] == 1'b0,
          $sformatf("FABRIC_STATUS %08h during a core reset", responses[3].rdata));
  endtask

  task automatic test_resets();
    terrain_tile tiles [4];
    tile_t words [4];
    ramp_record r;
    ramp_record r_next;
    bit [31:0] value;
    longint accepted_at;
    bit waited;
    bit [63:0] value_descriptor;
    tile_job job;
    int stored;

    tiles[0] = flat_tile(3);
    tiles[1] = oblique_tile(20, 30);
    tiles[2] = flat_tile(7);
    tiles[3] = oblique_tile(-35, 5);
    foreach (tiles[n]) begin
      words[n] = tiles[n].words();
    end
    // A fast consumer keeps every ramp in its slot while ramps follow each other closely
    echo_mode = ECHO_ALWAYS;
    load_tables();
    set_amp_shift(7);
    set_seed(16'h2B1D);

    // fabric reset during a register access
    $display("[%0t] fabric reset alone in each cycle of a register access", $time);
    for (int delay = 0; delay <= fabric_sweep_last; delay++) begin
      bridge_fabric_reset_case(delay);
    end
    expect_tables();
    expect_core_registers("after the fabric-reset sweep");

    // core reset during a register access
    $display("[%0t] core reset alone in each cycle of a register access", $time);
    for (int delay = 0; delay <= core_sweep_last; delay++) begin
      bridge_core_reset_case(delay);
    end
    expect_tables();

    // fabric reset mid-tile
    $display("[%0t] fabric reset alone part-way through a tile", $time);
    load_tables();
    for (int delay = 0; delay < tile_sweep_count; delay++) begin
      queue_tile(words[delay % 2], job);
      wait_tile_words(job, 300 + 37 * delay);
      repeat (delay) @(posedge fabric_clk);
      #(1ns);
      pulse_fabric_reset();
      fork
        stream_tile(words[2]);
        ahb_single(request(ADDRESS_SPECKLE_SEED, 1'b0), first_response);
      join
      if (okay(first_response)) begin
        check(first_response.rdata == {16'd0, model.speckle_seed}, "first read after a fabric reset");
      end
      wait_tile_complete();
      read_status(value);
      check(value[1:0] == 2'b01, $sformatf("STATUS %08h after a fabric reset mid-tile and a full tile", value));

      // a complete tile that no ramp has used holds back the next one, so a ramp uses each
      start_ramp(scene(tiles[2], 250 + 60 * delay, 80), words[2], r);
    end
    wait_echo_drained();

    // core reset mid-tile
    // The DMA is not reset and goes on with the tile.
    $display("[%0t] core reset alone part-way through a tile", $time);
    stored = 2;
    for (int delay = 0; delay < tile_sweep_count; delay++) begin
      start_ramp(scene(tiles[stored], 300, 80), words[stored], r);
      queue_tile(words[3], job);
      wait_tile_words(job, 300 + 41 * delay);
      @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      #(1ns);
      fork
        pulse_core_reset();
        accesses_during_core_reset();
      join
      ahb_single(request(ADDRESS_AMP_SHIFT, 1'b0), first_response);
      if (okay(first_response)) begin
        check(first_response.rdata == 32'd8, "first read after a core reset");
      end
      wait_tile_job(job);
      wait_fabric_cycles(20);
      wait_core_ready();
      read_status(value);
      check(value[1:0] == 2'b10, $sformatf("STATUS %08h after the rest of a tile cut by a core reset", value));
      write_register(ADDRESS_STATUS, 32'h2);
      stored = delay % 2;
      load_tile(words[stored]);
      read_status(value);
      check(value[1:0] == 2'b01, $sformatf("STATUS %08h after a core reset mid-tile and a full tile", value));
    end
    load_tables();
    start_ramp(scene(tiles[1], 350, 80), words[1], r);
    wait_echo_drained();

    // fabric reset during a scan and playout
    $display("[%0t] fabric reset alone during a scan and during playout", $time);
    echo_mode = ECHO_EVERY_8;
    start_ramp(scene(tiles[1], 450, 80, 500, 270), words[1], r);
    wait_until_core_cycle(r.accept_cycle + 300);
    @(posedge fabric_clk);
    #(1ns);
    pulse_fabric_reset();
    fork
      stream_tile(words[0]);
      ahb_single(request(ADDRESS_CELL_SIZE, 1'b1, 32'd96), first_response);
    join
    if (okay(first_response)) begin
      model.write_cell_size(8'd96);
    end
    wait_tile_complete();
    wait_until_core_cycle(r.accept_cycle + SLOT_CYCLES);
    start_ramp(scene(tiles[0], 300, model.cell_size), words[0], r_next);
    wait_ramp_started(r_next);
    wait_core_cycles(800);
    @(posedge fabric_clk);
    #(1ns);
    pulse_fabric_reset();
    ahb_single(request(ADDRESS_RAMP_COUNT, 1'b0), first_response);
    wait_echo_drained();
    expect_tables();

    // core reset during a scan
    $display("[%0t] core reset alone during a scan", $time);
    start_ramp(scene(tiles[0], 400, model.cell_size), words[0], r);
    wait_until_core_cycle(r.accept_cycle + 500);
    @(posedge core_clk);
    #(1ns);
    pulse_core_reset();
    value_descriptor = scene(tiles[3], 300, 80);
    send_ramp(value_descriptor, accepted_at, waited);
    wait_core_ready();
    load_tables();
    set_seed(16'h0F0F);
    load_tile(words[3]);
    r = predict(value_descriptor, words[3], accepted_at);
    wait_echo_drained();

    // core reset during playout
    $display("[%0t] core reset alone during playout", $time);
    start_ramp(scene(tiles[3], 500, 80, 530, 250), words[3], r);
    wait_ramp_started(r);
    wait_core_cycles(1000);
    @(posedge core_clk);
    #(1ns);
    fork
      pulse_core_reset();
      accesses_during_core_reset();
    join
    ahb_single(request(ADDRESS_STATUS, 1'b0), first_response);
    wait_core_cycles(600);
    check(finished_ramps[finished_ramps.size() - 1] != r, "ramp cut by a core reset counted as finished");
    wait_core_ready();
    expect_reset_state("after a core reset during playout");
    load_tables();
    load_tile(words[2]);
    start_ramp(scene(tiles[2], 350, 80), words[2], r);
    wait_echo_drained();
  endtask

  // BOTH RESETS FROM A RANDOM START
  task automatic test_reset_both();
    terrain_tile tile;
    tile_t words;
    terrain_tile second;
    tile_t second_words;
    ramp_record r;
    tile_job job;
    longint accepted_at;
    bit waited;
    bit [63:0] value_descriptor;

    tile = oblique_tile(12, -18);
    words = tile.words();
    second = flat_tile(5);
    second_words = second.words();
    echo_mode = ECHO_EVERY_8;

    expect_reset_state("after both resets from a random start");
    load_tables();
    load_tile(words);
    start_ramp(scene(tile, 300, 80), words, r);
    wait_echo_drained();

    // both resets in mid-traffic
    start_ramp(scene(tile, 700, 80, 490, 260), words, r);
    wait_ramp_started(r);
    queue_tile(second_words, job);
    wait_core_cycles(200);
    @(posedge fabric_clk);
    #(1ns);
    assert_both_resets();
    value_descriptor = scene(second, 300, 80);
    fork
      send_ramp(value_descriptor, accepted_at, waited);
      ahb_single(request(ADDRESS_CELL_SIZE, 1'b0), first_response);
    join
    wait_core_ready();
    expect_core_registers("after both resets in mid-traffic");
    expect_tables();
    expect_register(ADDRESS_RAMP_COUNT, 32'd1, "RAMP_COUNT after both resets and one descriptor");
    load_tables();
    load_tile(second_words);
    r = predict(value_descriptor, second_words, accepted_at);
    wait_echo_drained();
  endtask

  // ECHO BACK-PRESSURE
  task automatic test_echo_backpressure();
    terrain_tile tiles [3];
    tile_t words [3];
    ramp_record ramps [7];
    tile_job job;
    bit [31:0] value;
    int total_skip;
    longint next_slot;

    tiles[0] = flat_tile(2);
    tiles[1] = oblique_tile(30, -10);
    tiles[2] = flat_tile(6);
    foreach (tiles[n]) begin
      words[n] = tiles[n].words();
    end
    echo_mode = ECHO_RANDOM;
    echo_ready_percent = 45;
    load_tables();
    load_tile(words[0]);
    next_slot = 0;
    for (int n = 0; n < backpressure_ramps; n++) begin
      if (n > 0) begin
        wait_until_core_cycle(next_slot);
      end
      start_ramp(scene(tiles[n % 3], 200 + 100 * n, 80, 500 + n, 250 + n), words[n % 3], ramps[n]);
      next_slot = ramps[n].accept_cycle + SLOT_CYCLES;
      if (n < backpressure_ramps - 1) begin
        queue_tile(words[(n + 1) % 3], job);
      end

      // consumer stalled in ramp 1
      if (n == 1) begin
        fork
          begin
            wait_ramp_started(ramps[1]);
            wait_core_cycles(300);
            echo_mode = ECHO_STOPPED;
            wait_core_cycles(9000);
            echo_mode = ECHO_RANDOM;
          end
        join_none
      end
    end
    wait_echo_drained(60000);
    total_skip = 0;
    foreach (ramps[n]) begin
      total_skip += ramps[n].skip;
    end
    check(ramps[0].skip == 0 && ramps[1].skip == 0, "samples skipped under random back-pressure");
    check(total_skip > 0, "the stopped consumer made no ramp late");
    read_register(ADDRESS_LAST_SKIP, value);
    check(value[9:0] == 10'(ramps[6].skip), $sformatf("LAST_SKIP %0d, expected %0d", value[9:0], ramps[6].skip));
    check(value[31:16] == 16'(total_skip), $sformatf("SKIP_COUNT %0d, expected %0d", value[31:16], total_skip));
    read_status(value);
    check(value[3] == (total_skip > 0), "STATUS.skip does not match the skipped samples");
    foreach (ramps[n]) begin
      $display("back-pressure ramp %0d: skip %0d", n, ramps[n].skip);
    end
  endtask

  // Each test runs in a process of its own, which keeps every compiled process small
  event run_started;
  event run_finished;

  initial begin
    @(run_started);
    if (test_name == "workload") begin
      test_workload();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "registers") begin
      test_registers();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "tiles") begin
      test_tiles();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "histogram") begin
      test_histogram();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "late_ramp") begin
      test_late_ramp();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "arithmetic") begin
      test_arithmetic();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "resets") begin
      test_resets();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      ->run_finished;
    end
  end

  initial begin
    @(run_started);
    if (test_name == "echo_backpressure") begin
      test_echo_backpressure();
      ->run_finished;
    end
  end

  // RUN SELECTION
  initial begin
    int unsigned seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    case (test_name)
      "workload":          watchdog_cycles = 70_000;
      "registers":         watchdog_cycles = 30_000;
      "tiles":             watchdog_cycles = 90_000;
      "histogram":         watchdog_cycles = 25_000;
      "late_ramp":         watchdog_cycles = 140_000;
      "arithmetic":        watchdog_cycles = 95_000;
      "resets":            watchdog_cycles = 90_000;
      "reset_both":        watchdog_cycles = 30_000;
      "echo_backpressure": watchdog_cycles = 70_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    if (test_name == "reset_both") begin
      // Both resets stay released from time 0 with the clocks still, so the design starts
      // from whatever state the simulator gave it. No output is judged until the resets have
      // acted.
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      drive_idle();
      #(100ns);
      checks_on = 1'b1;
      fork
        assert_both_resets();
        begin
          #(1ns);
          clocks_held = 1'b0;
        end
      join
      wait_core_ready();
      wait_until_ramp_ready();
    end
    else begin
      power_on_reset();
    end

    ->run_started;
    @(run_finished);
    wait_echo_drained();
    $display("%s: %0d ramps and %0d echo samples compared with the model in %0d core cycles", test_name,
             ramps_checked, samples_checked, core_cycle);
    check(ramps_checked > 0, "no ramp was checked");
    finish_run();
  end

endmodule
