// AHB-Lite slave with the fabric-side registers and wait states for core-side accesses.
module ahb_slave (
  input  logic        clk,              // fabric_clk
  input  logic        rst_n,
  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // fabric status
  input  logic        fabric_xclear,
  input  logic        core_ready,
  input  logic        fifo_empty,
  // register bridge
  output logic        acc_start,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4543_4831;

  typedef enum logic [2:0] {
    IDLE,       // ready, OKAY
    START,      // first data cycle of a core-side access
    WAIT,       // waiting for the bridge
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  // ADDRESS PHASE DECODE
  logic take;
  logic word_access;
  logic fabric_hit;
  logic core_hit;

  assign take = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign fabric_hit = haddr[11:3] == 9'd0;

  always_comb begin
    core_hit = 1'b0;
    case (haddr[11:2])
      10'h004, 10'h005, 10'h006: core_hit = 1'b1;
      10'h008, 10'h009, 10'h00A, 10'h00B: core_hit = 1'b1;
      default: core_hit = (haddr[11:6] == 6'b0001_00) | (haddr[11:8] == 4'h2);
    endcase
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (acc_done) begin
            state <= acc_error ? ERROR_FIRST : IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (take & word_access & fabric_hit) begin
            state <= IDLE;
          end else if (take & word_access & core_hit & ~fabric_xclear) begin
            state <= START;
          end else if (take) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address of a core-side access, no reset
  always_ff @(posedge clk) begin
    if (take) begin
      acc_write <= hwrite;
      acc_addr <= haddr;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (take & fabric_hit) begin
      hrdata <= haddr[2] ? {30'd0, fifo_empty, core_ready} : ID_VALUE;
    end else if (state == WAIT && acc_done) begin
      hrdata <= acc_rdata;
    end
  end

  // TRANSFERS TAKEN DURING RESET RELEASE
  // The port is released up to two cycles before the synchronized reset, and an
  // address phase sampled then would otherwise complete as OKAY without being
  // performed. Such a transfer gets the ERROR response. The first cycle of a
  // reset is excluded, so hreadyout stays high while the reset is asserted.
  logic reset_seen;        // no reset, follows rst_n
  logic early_error;       // no reset
  logic early_error_last;  // no reset

  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
    early_error <= take & ~rst_n & reset_seen;
    early_error_last <= early_error;
  end

  // OUTPUTS
  assign hreadyout = ~early_error & ((state == IDLE) | (state == ERROR_LAST));
  assign hresp = early_error | early_error_last | (state == ERROR_FIRST) | (state == ERROR_LAST);
  assign acc_start = state == START;
  assign acc_wdata = hwdata;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (state == WAIT) & acc_done & ~acc_error
                   |=> hreadyout & ~hresp);
  assert property (@(posedge clk) disable iff (!rst_n) acc_start |=> !acc_start);

endmodule
