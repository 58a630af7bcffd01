// Radix-4 partial-product rows from signed digits, with the sign extension folded into constants.
module radix4_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 9,
  parameter int PRODUCT_WIDTH      = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]        multiplicand,
  input  logic [DIGITS-2:0]                    negative,      // top digit is never negative
  input  logic [DIGITS-1:0]                    one,
  input  logic [DIGITS-1:0]                    two,
  output logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows
);

  // Digit j selects 0, 1 or 2 times the multiplicand and inverts it when negative.
  // The +1 that completes the two's complement of row j rides in row j+1 at bit 2j,
  // which that row leaves free. The sign extensions of all rows are replaced by
  // the constant bits {~s, s, s} on row 0 and {1, ~s} on the others ("Chap. 8
  // Datapath Units: Multiplier Design", modified Booth recoding). The top digit
  // of an unsigned multiplier is never negative, so its +1 needs no place.
  // A product wider than the rows gets the rest of the constant as ones on top.

  localparam int MAGNITUDE_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int NATURAL_WIDTH   = MAGNITUDE_WIDTH + 2 * DIGITS;
  localparam int WIDE            = (PRODUCT_WIDTH > NATURAL_WIDTH) ? PRODUCT_WIDTH : NATURAL_WIDTH;

  logic [DIGITS-1:0] sign_bits;

  assign sign_bits = {1'b0, negative};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [MAGNITUDE_WIDTH-1:0] magnitude;
      logic [MAGNITUDE_WIDTH-1:0] selected;
      logic                       sign;
      logic [WIDE-1:0]            wide_row;

      sign = sign_bits[j];
      magnitude = ({1'b0, multiplicand} & {MAGNITUDE_WIDTH{one[j]}})
                | ({multiplicand, 1'b0} & {MAGNITUDE_WIDTH{two[j]}});
      selected = magnitude ^ {MAGNITUDE_WIDTH{sign}};

      wide_row = '0;
      if (j == 0) begin
        wide_row[MAGNITUDE_WIDTH+2:0] = {~sign, sign, sign, selected};
      end else begin
        wide_row[2*j +: MAGNITUDE_WIDTH+2] = {1'b1, ~sign, selected};
        wide_row[2*j-2] = sign_bits[j-1];
      end
      if (j == DIGITS - 1) begin
        for (int bit_index = NATURAL_WIDTH; bit_index < WIDE; bit_index++) begin
          wide_row[bit_index] = 1'b1;
        end
      end
      rows[j] = wide_row[PRODUCT_WIDTH-1:0];
    end
  end

endmodule
