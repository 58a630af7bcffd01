`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime FABRIC_PERIOD = 16.0;
  localparam realtime RESET_LENGTH  = 256.0;
  localparam int      RUN_CYCLES    = 512;     // core cycles, past the 256-cycle histogram clear
  localparam int      MAX_MESSAGES  = 20;
  localparam logic [11:0] FABRIC_STATUS = 12'h004;

  // CLOCKS
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  realtime core_period = 12.207;  // +period_ns for another speed grade

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // PORTS AT IDLE
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic        tile_valid = 1'b0;
  logic [31:0] tile_data  = '0;
  logic        tile_last  = 1'b0;
  logic        ramp_valid = 1'b0;
  logic [63:0] ramp_data  = '0;
  logic        echo_ready = 1'b1;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [9:0]  scan_in    = '0;
  logic        bus_active = 1'b0;

  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tile_ready;
  logic        ramp_ready;
  logic        echo_valid;
  logic [31:0] echo_data;
  logic [9:0]  scan_out;

  // Only one slave sits on the bus, so its own hreadyout is the bus ready during a transfer.
  assign hready = bus_active ? hreadyout : 1'b1;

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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERROR REPORTING
  string phase    = "start";
  bit    checking = 1'b0;
  int    errors   = 0;
  int    samples  = 0;
  int    reads    = 0;
  int    status_reads  = 0;
  int    spare_samples = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $error("reset_x: %s: %s", phase, message);
    end
  endfunction

  function automatic void check_controls(string edge_name);
    if ($isunknown(hreadyout))  fail($sformatf("hreadyout is %b at %s", hreadyout, edge_name));
    if ($isunknown(hresp))      fail($sformatf("hresp is %b at %s", hresp, edge_name));
    if ($isunknown(tile_ready)) fail($sformatf("tile_ready is %b at %s", tile_ready, edge_name));
    if ($isunknown(ramp_ready)) fail($sformatf("ramp_ready is %b at %s", ramp_ready, edge_name));
    if ($isunknown(echo_valid)) fail($sformatf("echo_valid is %b at %s", echo_valid, edge_name));
    if ($isunknown(scan_out))   fail($sformatf("scan_out is %b at %s", scan_out, edge_name));
    samples++;
  endfunction

  // SPARE FLOPS
  // The run script lists the netlist's spare flops in an include file of its work folder.
`ifdef RESET_X_SPARES
  `include "reset_x_spares.svh"
`else
  localparam int SPARE_FLOPS = 0;
`endif

  function automatic void check_spares(string edge_name);
`ifdef RESET_X_SPARES
    foreach (spare_q[i]) begin
      if ($isunknown(spare_q[i])) fail($sformatf("%s.Q is %b at %s", spare_names[i], spare_q[i], edge_name));
    end
    spare_samples++;
`endif
  endfunction

  function automatic void expect_value(string name, logic value, logic expected);
    if (value !== expected) begin
      fail($sformatf("%s is %b in reset, expected %b", name, value, expected));
    end
  endfunction

  // CONTROL OUTPUTS
  always @(posedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
      check_spares("core_clk");
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      check_controls("fabric_clk");
      check_spares("fabric_clk");
    end
  end

  // QUALIFIED DATA
  logic        read_data_phase = 1'b0;
  logic [11:0] read_address    = '0;

  always @(posedge fabric_clk) begin
    if (read_data_phase && hreadyout === 1'b1) begin
      if (hresp !== 1'b0) begin
        fail($sformatf("a read ended with hresp %b", hresp));
      end else if ($isunknown(hrdata)) begin
        fail($sformatf("hrdata is %h at the end of a read", hrdata));
      end
      if (read_address == FABRIC_STATUS) begin
        if (hrdata[2] !== 1'b0) fail($sformatf("FABRIC_STATUS[2] (transfer_cut) reads %b, expected 0", hrdata[2]));
        status_reads++;
      end
      reads++;
    end
    if (hready === 1'b1) begin
      read_data_phase <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
      read_address    <= haddr;
    end
  end

  always @(posedge core_clk) begin
    if (echo_valid === 1'b1 && $isunknown(echo_data)) begin
      fail($sformatf("echo_data is %h while echo_valid is high", echo_data));
    end
  end

  // STIMULUS
  task automatic ahb_read(logic [11:0] address);
    int waited;

    bus_active = 1'b1;
    @(negedge fabric_clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'b010;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 64);
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 64);
    if (hreadyout !== 1'b1) fail($sformatf("read of 0x%03h did not complete", address));
    @(negedge fabric_clk);
    bus_active = 1'b0;
  endtask

  task automatic read_registers();
    logic [11:0] addresses [] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h020,
                                  12'h024, 12'h028, 12'h02C, 12'h100, 12'h200};
    foreach (addresses[i]) ahb_read(addresses[i]);
  endtask

  task automatic run_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RESET SEQUENCES
  initial begin
    phase = "both resets";
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    checking = 1'b1;
    expect_value("hreadyout", hreadyout, 1'b1);
    expect_value("hresp", hresp, 1'b0);
    expect_value("tile_ready", tile_ready, 1'b0);
    expect_value("ramp_ready", ramp_ready, 1'b0);
    expect_value("echo_valid", echo_valid, 1'b0);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    run_core_cycles(RUN_CYCLES);
    read_registers();
    run_core_cycles(16);

    phase = "core reset alone";
    #(core_period / 3);
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    expect_value("hreadyout", hreadyout, 1'b1);
    expect_value("hresp", hresp, 1'b0);
    expect_value("tile_ready", tile_ready, 1'b0);
    expect_value("ramp_ready", ramp_ready, 1'b0);
    expect_value("echo_valid", echo_valid, 1'b0);
    core_rst_n = 1'b1;
    run_core_cycles(RUN_CYCLES);
    read_registers();
    run_core_cycles(16);

    phase = "fabric reset alone";
    #(FABRIC_PERIOD / 3);
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    expect_value("hreadyout", hreadyout, 1'b1);
    expect_value("hresp", hresp, 1'b0);
    expect_value("tile_ready", tile_ready, 1'b0);
    fabric_rst_n = 1'b1;
    run_core_cycles(RUN_CYCLES);
    read_registers();
    run_core_cycles(16);

    if (reads != 3 * 11) fail($sformatf("%0d reads ended, expected 33", reads));
    if (status_reads != 3) fail($sformatf("%0d reads of FABRIC_STATUS ended, expected 3", status_reads));
    if (SPARE_FLOPS > 0) begin
      $display("reset_x: %0d spare flops read at %0d edges", SPARE_FLOPS, spare_samples);
    end
    if (errors > 0) begin
      $error("reset_x: FAIL, %0d errors in %0d samples", errors, samples);
    end else begin
      $display("reset_x: PASS, %0d samples and %0d reads checked", samples, reads);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "reset_x: watchdog expired in phase %s", phase);
  end

endmodule
