// Radix-4 partial product rows of a signed multiplicand and a pre-encoded coefficient.
module partial_products #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int WIDTH              = 34
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [16:0]                          digits,     // pre-encoded coefficient
  input  logic                                 negate,     // multiply by minus the coefficient
  output logic [8:0][WIDTH-1:0]                rows
);

  // The coefficient arrives as stored digits, so there is no recoder here ("Implementation of
  // Parallel MAC Unit in 8*8 Pre-Encoded NR4SD Multipliers", section II.B). Each row is one digit
  // times the multiplicand with its sign bit inverted, and a single constant row pays the inverted
  // sign bits back, which removes the sign-extension cells ("Design and Implementation of the
  // Tree-like Multiplier", section 3).
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - (WIDTH'(1) << (2 * j + ROW_WIDTH - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // DIGIT DECODE
  // Digits 0 to 6 are stored as {negative, one}, where 10 stands for -2. Digit 7 is {negative, two, one}.
  logic [7:0] digit_negative;
  logic [7:0] digit_one;
  logic [7:0] digit_two;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      digit_negative[j] = digits[2*j+1] ^ negate;
      digit_one[j] = digits[2*j];
      digit_two[j] = digits[2*j+1] & ~digits[2*j];
    end
    digit_negative[7] = digits[16] ^ negate;
    digit_two[7] = digits[15];
    digit_one[7] = digits[14];
  end

  // ROWS
  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;
  logic [7:0][ROW_WIDTH-1:0] selected;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      selected[j] = ({ROW_WIDTH{digit_one[j]}} & single) | ({ROW_WIDTH{digit_two[j]}} & double);
      selected[j] = selected[j] ^ {ROW_WIDTH{digit_negative[j]}};
      selected[j][ROW_WIDTH-1] = ~selected[j][ROW_WIDTH-1];
    end
    for (int j = 0; j < 8; j++) begin
      rows[j] = WIDTH'(selected[j]) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = digit_negative[j-1];
      end
    end
    rows[8] = SIGN_CONSTANT;
    rows[8][14] = digit_negative[7];
  end

endmodule
