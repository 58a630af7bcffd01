// Terrain tile store in four SRAM banks with read capture beside each bank.
module terrain_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_valid,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [3:0]  bank_access;
  logic [7:0]  bank_row;
  logic [31:0] bank_dout [4];
  logic [31:0] unused_dout1 [4];  // port 1 stays deselected
  logic [31:0] capture [4];
  logic [3:0]  capture_pending;    // read issued last cycle, per bank
  logic [1:0]  capture_bank;
  logic [1:0]  select_bank;        // bank of the word now in capture

  // PORT 0 DECODE
  // Reads and writes never share a cycle, so one address mux serves both.
  assign bank_row = wr_valid ? wr_addr[9:2] : rd_addr[9:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_access[b] = (wr_valid && wr_addr[1:0] == 2'(b)) || (rd_valid && rd_addr[1:0] == 2'(b));
    end
  end

  // BANKS T0 TO T3
  sram_256x32 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (!bank_access[0]),
    .web0      (!wr_valid),
    .wmask0    (4'hF),
    .addr0     (bank_row),
    .din0      (wr_data),
    .dout0     (bank_dout[0]),
    .csb1      (1'b1),
    .addr1     (8'h00),
    .dout1     (unused_dout1[0])
  );

  sram_256x32 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (!bank_access[1]),
    .web0      (!wr_valid),
    .wmask0    (4'hF),
    .addr0     (bank_row),
    .din0      (wr_data),
    .dout0     (bank_dout[1]),
    .csb1      (1'b1),
    .addr1     (8'h00),
    .dout1     (unused_dout1[1])
  );

  sram_256x32 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (!bank_access[2]),
    .web0      (!wr_valid),
    .wmask0    (4'hF),
    .addr0     (bank_row),
    .din0      (wr_data),
    .dout0     (bank_dout[2]),
    .csb1      (1'b1),
    .addr1     (8'h00),
    .dout1     (unused_dout1[2])
  );

  sram_256x32 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (!bank_access[3]),
    .web0      (!wr_valid),
    .wmask0    (4'hF),
    .addr0     (bank_row),
    .din0      (wr_data),
    .dout0     (bank_dout[3]),
    .csb1      (1'b1),
    .addr1     (8'h00),
    .dout1     (unused_dout1[3])
  );

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= '0;
      capture_bank    <= '0;
      select_bank     <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        capture_pending[b] <= rd_valid && rd_addr[1:0] == 2'(b);
      end
      capture_bank  <= rd_addr[1:0];
      select_bank   <= capture_bank;
    end
  end

  // CAPTURE BESIDE EACH BANK
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (capture_pending[b]) begin
        capture[b] <= bank_dout[b];
      end
    end
  end

  // BANK MUX
  // The mux is left open so that the reader's input register closes it at the
  // second edge, which keeps the read latency at two cycles.
  assign rd_data = capture[select_bank];

  // CHECKS
  // Checked only once the reset is known, because a four-state start leaves
  // the reset unknown until the first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n === 1'b1) begin
      assert (!(wr_valid && rd_valid))
        else $error("terrain buffer read and write in one cycle");
    end
  end

endmodule
