// Two 512-point transform buffers in four SRAM banks, shared by spectrum, transform and playout.
module transform_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // spectrum writes, port 0
  input  logic        spec_sel,
  input  logic        spec_wr_valid,
  input  logic [7:0]  spec_wr_row,
  input  logic [31:0] spec_wr_even,
  input  logic [31:0] spec_wr_odd,

  // transform reads, port 1
  input  logic        xf_sel,
  input  logic        xf_rd_valid,
  input  logic [8:0]  xf_rd_a,
  input  logic [8:0]  xf_rd_b,
  output logic [31:0] xf_rd_data_a,
  output logic [31:0] xf_rd_data_b,

  // transform writes, port 0
  input  logic        xf_wr_valid,
  input  logic [8:0]  xf_wr_a,
  input  logic [8:0]  xf_wr_b,
  input  logic [31:0] xf_wr_data_a,
  input  logic [31:0] xf_wr_data_b,

  // playout reads, port 1
  input  logic        play_sel,
  input  logic        pl_rd_valid,
  input  logic [8:0]  pl_rd_index,
  output logic [31:0] pl_rd_data
);

  logic        spec_even_bank;    // bank of point 2m within its pair
  logic        xf_rd_a_bank;
  logic        xf_wr_a_bank;
  logic        pl_bank;

  logic [3:0]  spec_write;
  logic [3:0]  xf_write;
  logic [3:0]  xf_read;
  logic [3:0]  pl_read;

  logic [3:0]  bank_csb0;
  logic [3:0]  bank_csb1;
  logic [7:0]  bank_addr0 [4];
  logic [31:0] bank_din0 [4];
  logic [7:0]  bank_addr1 [4];
  logic [31:0] bank_dout1 [4];
  logic [31:0] unused_dout0 [4];  // port 0 only writes

  logic [3:0]  capture_pending;
  logic [31:0] capture [4];

  logic [1:0]  xf_a_index_1;       // capture index of point a, one cycle after the read
  logic [1:0]  xf_a_index_2;
  logic [1:0]  pl_index_1;
  logic [1:0]  pl_index_2;

  // BANK OF EACH POINT
  assign spec_even_bank = ^spec_wr_row;
  assign xf_rd_a_bank   = ^xf_rd_a;
  assign xf_wr_a_bank   = ^xf_wr_a;
  assign pl_bank        = ^pl_rd_index;

  // CLIENT DECODE
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      spec_write[b] = spec_wr_valid && spec_sel == b[1];
      xf_write[b]   = xf_wr_valid && xf_sel == b[1];
      xf_read[b]    = xf_rd_valid && xf_sel == b[1];
      pl_read[b]    = pl_rd_valid && play_sel == b[1] && pl_bank == b[0];
    end
  end

  // PORT 0 STEERING
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_csb0[b] = !(spec_write[b] || xf_write[b]);
      if (spec_write[b]) begin
        bank_addr0[b] = spec_wr_row;
        bank_din0[b]  = (spec_even_bank == b[0]) ? spec_wr_even : spec_wr_odd;
      end else if (xf_wr_a_bank == b[0]) begin
        bank_addr0[b] = xf_wr_a[8:1];
        bank_din0[b]  = xf_wr_data_a;
      end else begin
        bank_addr0[b] = xf_wr_b[8:1];
        bank_din0[b]  = xf_wr_data_b;
      end
    end
  end

  // PORT 1 STEERING
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_csb1[b] = !(xf_read[b] || pl_read[b]);
      if (pl_read[b]) begin
        bank_addr1[b] = pl_rd_index[8:1];
      end else if (xf_rd_a_bank == b[0]) begin
        bank_addr1[b] = xf_rd_a[8:1];
      end else begin
        bank_addr1[b] = xf_rd_b[8:1];
      end
    end
  end

  // BANKS F0 TO F3
  sram_256x32 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (bank_csb0[0]),
    .web0      (bank_csb0[0]),
    .wmask0    (4'hF),
    .addr0     (bank_addr0[0]),
    .din0      (bank_din0[0]),
    .dout0     (unused_dout0[0]),
    .csb1      (bank_csb1[0]),
    .addr1     (bank_addr1[0]),
    .dout1     (bank_dout1[0])
  );

  sram_256x32 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (bank_csb0[1]),
    .web0      (bank_csb0[1]),
    .wmask0    (4'hF),
    .addr0     (bank_addr0[1]),
    .din0      (bank_din0[1]),
    .dout0     (unused_dout0[1]),
    .csb1      (bank_csb1[1]),
    .addr1     (bank_addr1[1]),
    .dout1     (bank_dout1[1])
  );

  sram_256x32 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (bank_csb0[2]),
    .web0      (bank_csb0[2]),
    .wmask0    (4'hF),
    .addr0     (bank_addr0[2]),
    .din0      (bank_din0[2]),
    .dout0     (unused_dout0[2]),
    .csb1      (bank_csb1[2]),
    .addr1     (bank_addr1[2]),
    .dout1     (bank_dout1[2])
  );

  sram_256x32 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (bank_csb0[3]),
    .web0      (bank_csb0[3]),
    .wmask0    (4'hF),
    .addr0     (bank_addr0[3]),
    .din0      (bank_din0[3]),
    .dout0     (unused_dout0[3]),
    .csb1      (bank_csb1[3]),
    .addr1     (bank_addr1[3]),
    .dout1     (bank_dout1[3])
  );

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= '0;
      xf_a_index_1    <= '0;
      xf_a_index_2    <= '0;
      pl_index_1      <= '0;
      pl_index_2      <= '0;
    end else begin
      capture_pending <= ~bank_csb1;
      xf_a_index_1    <= {xf_sel, xf_rd_a_bank};
      xf_a_index_2    <= xf_a_index_1;
      pl_index_1      <= {play_sel, pl_bank};
      pl_index_2      <= pl_index_1;
    end
  end

  // CAPTURE BESIDE EACH BANK
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (capture_pending[b]) begin
        capture[b] <= bank_dout1[b];
      end
    end
  end

  // BANK SELECT
  // Left open for the reader's input register, as in the terrain buffer.
  assign xf_rd_data_a = capture[xf_a_index_2];
  assign xf_rd_data_b = capture[xf_a_index_2 ^ 2'b01];
  assign pl_rd_data   = capture[pl_index_2];

  // CHECKS
  // Checked only once the reset is known, because a four-state start leaves
  // the reset unknown until the first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n === 1'b1) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(spec_write[b] && xf_write[b]))
          else $error("transform buffer bank %0d: two writers on port 0", b);
        assert (!(xf_read[b] && pl_read[b]))
          else $error("transform buffer bank %0d: two readers on port 1", b);
        assert (bank_csb0[b] || bank_csb1[b] || bank_addr0[b] != bank_addr1[b])
          else $error("transform buffer bank %0d: read and write of row %0d in one cycle", b, bank_addr0[b]);
      end
      assert (!(xf_rd_valid && xf_rd_a_bank == ^xf_rd_b))
        else $error("transform read of two points in one bank");
      assert (!(xf_wr_valid && xf_wr_a_bank == ^xf_wr_b))
        else $error("transform write of two points in one bank");
    end
  end

endmodule
