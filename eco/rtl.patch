--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -27,7 +27,7 @@
   input  logic [31:0] acc_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4543_4831;
+  localparam logic [31:0] ID_VALUE = 32'h4543_4832;
 
   typedef enum logic [2:0] {
     IDLE,       // ready, OKAY
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -106,13 +106,16 @@
   logic tile_error;
   logic step_error;
   logic skip;
+  logic table_write_busy;
   logic clear_tile_error;
   logic clear_step_error;
   logic clear_skip;
+  logic clear_table_write_busy;
 
   assign clear_tile_error = write & hit_status & req_wdata[1];
   assign clear_step_error = write & hit_status & req_wdata[2];
   assign clear_skip = write & hit_status & req_wdata[3];
+  assign clear_table_write_busy = write & hit_status & req_wdata[5];
 
   // An event in the cycle of a clearing write leaves the bit set.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -120,10 +123,12 @@
       tile_error <= 1'b0;
       step_error <= 1'b0;
       skip <= 1'b0;
+      table_write_busy <= 1'b0;
     end else begin
       tile_error <= tile_error_event | (tile_error & ~clear_tile_error);
       step_error <= step_error_event | (step_error & ~clear_step_error);
       skip <= skip_event | (skip & ~clear_skip);
+      table_write_busy <= (wr_en & busy) | (table_write_busy & ~clear_table_write_busy);
     end
   end
 
@@ -147,6 +152,7 @@
       read_value[2] = step_error;
       read_value[3] = skip;
       read_value[4] = busy;
+      read_value[5] = table_write_busy;
       read_value[11:8] = last_exponent;
     end
     if (hit_ramp_count) begin
