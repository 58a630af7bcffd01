// Class reflectivity and incidence gain tables, with the gains stored NR4SD-encoded.
module weight_tables #(
  localparam int GAIN_CODE_BITS = 17     // eight NR4SD- digits and the final carry
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         wr_en,
  input  logic                         wr_gain,       // 0 reflectivity, 1 gain
  input  logic [5:0]                   wr_index,
  input  logic [15:0]                  wr_data,
  input  logic                         rd_gain,
  input  logic [5:0]                   rd_index,
  output logic [15:0]                  rd_data,
  output logic [255:0]                 reflectivity,
  output logic [64*GAIN_CODE_BITS-1:0] gain_code
);

  localparam int DIGITS         = 8;

  // GAIN ENCODER
  // NR4SD- digits from the least significant pair up, through a half adder on
  // each even bit ("Implementation of Parallel MAC Unit in 8*8 Pre-Encoded NR4SD
  // Multipliers", section II.B). Digit j is code[2j] - 2 * code[2j+1], in
  // {-2, -1, 0, +1}. The gain is unsigned, so the last carry is kept as code[16]
  // instead of a modified Booth top digit.
  logic [GAIN_CODE_BITS-1:0] write_code;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int j = 0; j < DIGITS; j++) begin
      logic half_carry;
      half_carry = wr_data[2*j] & carry;
      write_code[2*j]   = wr_data[2*j] ^ carry;
      write_code[2*j+1] = wr_data[2*j+1] ^ half_carry;
      carry = wr_data[2*j+1] | half_carry;
    end
    write_code[2*DIGITS] = carry;
  end

  // REFLECTIVITY ROWS
  // Each row has its own clock gate, so a write clocks only the addressed row.
  for (genvar entry = 0; entry < 16; entry++) begin : g_reflectivity
    logic        row_clk;
    logic        row_write;
    logic [15:0] row_value;

    assign row_write = wr_en & ~wr_gain & (wr_index == 6'(entry));

    // The clock also runs during reset, so gated registers reset in a simulation
    // that starts with the reset already low and sees no falling edge.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_value <= '0;
      end else begin
        row_value <= wr_data;
      end
    end

    assign reflectivity[entry*16 +: 16] = row_value;
  end

  // GAIN ROWS
  for (genvar entry = 0; entry < 64; entry++) begin : g_gain
    logic                      row_clk;
    logic                      row_write;
    logic [GAIN_CODE_BITS-1:0] row_code;

    assign row_write = wr_en & wr_gain & (wr_index == 6'(entry));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_code <= '0;
      end else begin
        row_code <= write_code;
      end
    end

    assign gain_code[entry*GAIN_CODE_BITS +: GAIN_CODE_BITS] = row_code;
  end

  // READ BACK
  // A code reads back as its positive bits less its negative bits.
  logic [GAIN_CODE_BITS-1:0] read_code;
  logic [GAIN_CODE_BITS-1:0] read_positive;
  logic [GAIN_CODE_BITS-1:0] read_negative;
  logic [15:0]               read_gain;

  assign read_code     = gain_code[rd_index*GAIN_CODE_BITS +: GAIN_CODE_BITS];
  assign read_positive = read_code & 17'h1_5555;
  assign read_negative = read_code & 17'h0_AAAA;
  assign read_gain     = 16'(read_positive - read_negative);
  assign rd_data       = rd_gain ? read_gain : reflectivity[rd_index[3:0]*16 +: 16];

endmodule
