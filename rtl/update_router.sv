// Merges equal bins among one cycle's lane updates and sorts them by bank.
module update_router #(
  parameter int LANES        = 2,
  parameter int MERGED_WIDTH = 22
) (
  input  logic [LANES-1:0]                   in_valid,
  input  logic [LANES*9-1:0]                 in_bin,
  input  logic [LANES*21-1:0]                in_weight,
  output logic [1:0]                         push_count_even,
  output logic [LANES-1:0][7:0]              push_row_even,
  output logic [LANES-1:0][MERGED_WIDTH-1:0] push_weight_even,
  output logic [1:0]                         push_count_odd,
  output logic [LANES-1:0][7:0]              push_row_odd,
  output logic [LANES-1:0][MERGED_WIDTH-1:0] push_weight_odd
);

  logic [LANES-1:0]                   leader;
  logic [LANES-1:0][MERGED_WIDTH-1:0] merged_weight;

  // MERGE EQUAL BINS
  // The lowest lane of a group of equal bins carries the group's sum, the others drop out.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      leader[i] = in_valid[i];
      merged_weight[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i && in_valid[j] && in_bin[j*9 +: 9] == in_bin[i*9 +: 9]) begin
          leader[i] = 1'b0;
        end
        if (j >= i && in_valid[j] && in_bin[j*9 +: 9] == in_bin[i*9 +: 9]) begin
          merged_weight[i] = merged_weight[i] + MERGED_WIDTH'(in_weight[j*21 +: 21]);
        end
      end
    end
  end

  // SORT BY BANK
  always_comb begin
    push_count_even = '0;
    push_count_odd = '0;
    push_row_even = '0;
    push_row_odd = '0;
    push_weight_even = '0;
    push_weight_odd = '0;
    for (int i = 0; i < LANES; i++) begin
      if (leader[i] && !in_bin[i*9]) begin
        push_row_even[push_count_even] = in_bin[i*9+1 +: 8];
        push_weight_even[push_count_even] = merged_weight[i];
        push_count_even = push_count_even + 2'd1;
      end
      if (leader[i] && in_bin[i*9]) begin
        push_row_odd[push_count_odd] = in_bin[i*9+1 +: 8];
        push_weight_odd[push_count_odd] = merged_weight[i];
        push_count_odd = push_count_odd + 2'd1;
      end
    end
  end

endmodule
