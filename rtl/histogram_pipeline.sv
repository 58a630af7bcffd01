// Read-modify-write pipeline of one histogram bank with forwarding of unwritten sums.
module histogram_pipeline #(
  parameter int WEIGHT_WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    head_valid,      // queue head, taken in every cycle it is valid
  input  logic [7:0]              head_row,
  input  logic [WEIGHT_WIDTH-1:0] head_weight,
  input  logic                    clear_valid,
  input  logic [7:0]              clear_row,
  input  logic                    readout_valid,
  input  logic [7:0]              readout_row,
  output logic [31:0]             readout_sum,
  output logic                    update_busy,
  output logic                    busy,
  output logic                    csb0,
  output logic                    web0,
  output logic [7:0]              addr0,
  output logic [31:0]             din0,
  output logic                    csb1,
  output logic [7:0]              addr1,
  input  logic [31:0]             dout1
);

  // ISSUE STAGE (read address at the macro)
  logic                    issue_valid;
  logic [7:0]              issue_row;
  logic [WEIGHT_WIDTH-1:0] issue_weight;

  // CAPTURE STAGE
  logic                    stage1_valid;
  logic                    stage1_readout;
  logic                    stage1_read;
  logic [7:0]              stage1_row;
  logic [WEIGHT_WIDTH-1:0] stage1_weight;
  logic [3:1]              stage1_match;
  logic [31:0]             capture_data;     // beside the macro

  // ADD STAGE
  logic                    stage2_valid;
  logic [7:0]              stage2_row;
  logic [WEIGHT_WIDTH-1:0] stage2_weight;
  logic [3:0]              stage2_select;    // one-hot: memory, result, result_1, result_2
  logic                    stage2_read;

  // WRITE STAGE AND FORWARDING HISTORY
  logic                    result_valid;
  logic [7:0]              result_row;
  logic [31:0]             result_value;
  logic [31:0]             result_value_1;
  logic [31:0]             result_value_2;

  logic [3:1] issue_match;
  logic       read_enable;
  logic [31:0] base;
  logic [3:0]  select;

  // MATCHES AGAINST UPDATES IN FLIGHT
  // An update three ahead is being written in this very cycle, so its read is suppressed and its sum forwarded.
  assign issue_match[1] = stage1_valid && stage1_row == issue_row;
  assign issue_match[2] = stage2_valid && stage2_row == issue_row;
  assign issue_match[3] = result_valid && result_row == issue_row;

  assign read_enable = readout_valid || (issue_valid && !issue_match[3]);

  // PORT 1
  assign csb1 = !read_enable;
  assign addr1 = readout_valid ? readout_row : issue_row;

  // PORT 0
  assign csb0 = !(clear_valid || stage1_readout || result_valid);
  assign web0 = csb0;
  assign addr0 = clear_valid ? clear_row : (stage1_readout ? stage1_row : result_row);
  assign din0 = result_valid ? result_value : 32'd0;

  // ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      issue_row <= head_row;
      issue_weight <= head_weight;
    end
  end

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_readout <= 1'b0;
      stage1_read <= 1'b0;
    end else begin
      stage1_valid <= issue_valid && !readout_valid;
      stage1_readout <= readout_valid;
      stage1_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage1_row <= readout_valid ? readout_row : issue_row;
    stage1_weight <= issue_weight;
    stage1_match <= issue_match;
  end

  always_ff @(posedge clk) begin
    if (stage1_read) begin
      capture_data <= dout1;
    end
  end

  // FORWARDING PRIORITY
  always_comb begin
    if (stage1_match[1]) begin
      select = 4'b0010;
    end else if (stage1_match[2]) begin
      select = 4'b0100;
    end else if (stage1_match[3]) begin
      select = 4'b1000;
    end else begin
      select = 4'b0001;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    stage2_row <= stage1_row;
    stage2_weight <= stage1_weight;
    stage2_select <= select;
  end

  // ADD
  // The capture register feeds this adder directly: it sits in the outer strip beside the macro and needs the whole cycle to reach the channel.
  assign base = ({32{stage2_select[0]}} & capture_data)
              | ({32{stage2_select[1]}} & result_value)
              | ({32{stage2_select[2]}} & result_value_1)
              | ({32{stage2_select[3]}} & result_value_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_row <= stage2_row;
    result_value <= base + 32'(stage2_weight);
    result_value_1 <= result_value;
    result_value_2 <= result_value_1;
  end

  // Readout sums leave straight from the capture register, two cycles after the request.
  assign readout_sum = capture_data;

  // STATUS
  assign update_busy = issue_valid || stage1_valid || stage2_valid || result_valid;
  assign busy = update_busy || stage1_readout;

  capture_follows_read: assert property (@(posedge clk) disable iff (!rst_n)
    stage2_select[0] && stage2_valid |-> stage2_read);

endmodule
