`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 10;
  localparam int PREFIX       = 16;    // cycles that carry the walking ones
  localparam int MAX_MESSAGES = 5;     // per chain

  // CHAINS FROM THE CHAIN REPORT
  int    expected_length [CHAINS];
  string chain_clock [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), expected_length[i])) begin
        $fatal(1, "scan_shift: no +length%0d given", i);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", i), chain_clock[i])) begin
        $fatal(1, "scan_shift: no +clock%0d given", i);
      end
      if (expected_length[i] < 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", i, expected_length[i]);
      end
      if (chain_clock[i] != "core_clk" && chain_clock[i] != "fabric_clk") begin
        $fatal(1, "scan_shift: chain %0d is on clock %s", i, chain_clock[i]);
      end
    end
  end

  // PORTS
  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        hready       = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tile_ready;
  logic        ramp_ready;
  logic        echo_valid;
  logic [31:0] echo_data;
  logic        scan_en      = 1'b1;
  logic        test_mode    = 1'b1;
  logic [9:0]  scan_in      = '0;
  logic [9:0]  scan_out;

  echo_synthesizer dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hsel         (1'b0),
    .haddr        (12'h000),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .hwdata       (32'h0000_0000),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .tile_valid   (1'b0),
    .tile_ready   (tile_ready),
    .tile_data    (32'h0000_0000),
    .tile_last    (1'b0),
    .ramp_valid   (1'b0),
    .ramp_ready   (ramp_ready),
    .ramp_data    (64'h0),
    .echo_valid   (echo_valid),
    .echo_ready   (1'b1),
    .echo_data    (echo_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // STIMULUS
  // Chain i sees its walking one in cycle i and the 0011 pattern rotated by i, so two chains
  // of one length that are crossed over still fail.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < PREFIX) return cycle == chain;
    return ((cycle + chain) % 4) >= 2;
  endfunction

  // SHIFT AND COMPARE
  // Each clock shifts alone, so a chain that holds a flop of the other clock fails.
  int first_one [CHAINS];
  int mismatches [CHAINS];
  int cycles [CHAINS];
  int failed_chains = 0;

  task automatic shift_chains(string clock_name);
    int longest = 0;
    int count;
    int source_cycle;

    foreach (expected_length[i]) begin
      if (chain_clock[i] == clock_name && expected_length[i] > longest) begin
        longest = expected_length[i];
      end
    end
    count = 2 * longest + PREFIX;

    for (int cycle = 0; cycle < count; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (chain_clock[i] == clock_name) scan_in[i] = stimulus(i, cycle);
      end

      #10;
      if (clock_name == "core_clk") core_clk = 1'b1; else fabric_clk = 1'b1;
      #25;
      if (clock_name == "core_clk") core_clk = 1'b0; else fabric_clk = 1'b0;
      #10;

      for (int i = 0; i < CHAINS; i++) begin
        if (chain_clock[i] != clock_name) continue;
        cycles[i]++;
        if (first_one[i] < 0 && scan_out[i] === 1'b1) first_one[i] = cycle;
        source_cycle = cycle - expected_length[i] + 1;
        if (source_cycle >= 0 && scan_out[i] !== stimulus(i, source_cycle)) begin
          mismatches[i]++;
          if (mismatches[i] <= MAX_MESSAGES) begin
            $error("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", i, cycle,
                   scan_out[i], stimulus(i, source_cycle));
          end
        end
      end
      #5;
    end
  endtask

  initial begin
    #1;
    foreach (first_one[i]) begin
      first_one[i]  = -1;
      mismatches[i] = 0;
      cycles[i]     = 0;
    end

    shift_chains("core_clk");
    shift_chains("fabric_clk");

    // LENGTHS
    for (int i = 0; i < CHAINS; i++) begin
      if (first_one[i] < 0) begin
        $error("scan_shift: chain %0d: the walking one never arrived in %0d cycles", i, cycles[i]);
        failed_chains++;
      end else if (first_one[i] - i + 1 != expected_length[i]) begin
        $error("scan_shift: chain %0d: length %0d, the chain report gives %0d", i,
               first_one[i] - i + 1, expected_length[i]);
        failed_chains++;
      end else if (mismatches[i] > 0) begin
        $error("scan_shift: chain %0d: length %0d, %0d mismatches", i, expected_length[i],
               mismatches[i]);
        failed_chains++;
      end else begin
        $display("scan_shift: chain %0d: %s, length %0d, %0d cycles compared", i, chain_clock[i],
                 expected_length[i], cycles[i] - expected_length[i] + 1);
      end
    end

    if (failed_chains > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
