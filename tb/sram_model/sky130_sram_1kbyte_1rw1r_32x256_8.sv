// Behavioural model of the 256x32 dual-port SRAM macro for simulation.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  // INPUT REGISTERS
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  logic        write0;
  logic        read0;
  logic        read1;
  logic        collision;

  assign write0    = !csb0_q && !web0_q;
  assign read0     = !csb0_q && web0_q;
  assign read1     = !csb1_q;
  assign collision = write0 && read1 && (addr0_q == addr1_q);

  // PORT 0
  // Read data is valid only from the falling edge to the next rising edge, so
  // it goes unknown at every rising edge to expose a late capture.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_q   <= csb0;
      web0_q   <= web0;
      wmask0_q <= wmask0;
      addr0_q  <= addr0;
      din0_q   <= din0;
      dout0    <= 'x;
    end else begin
      if (write0) begin
        for (int b = 0; b < 4; b++) begin
          if (wmask0_q[b]) begin
            memory[addr0_q][b*8 +: 8] <= din0_q[b*8 +: 8];
          end
        end
      end
      if (read0) begin
        dout0 <= memory[addr0_q];
      end
    end
  end

  // PORT 1
  // A read that meets a write of its own row on port 0 returns unknown data.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_q  <= csb1;
      addr1_q <= addr1;
      dout1   <= 'x;
    end else if (read1) begin
      if (collision) begin
        dout1 <= 'x;
      end else begin
        dout1 <= memory[addr1_q];
      end
    end
  end

endmodule
