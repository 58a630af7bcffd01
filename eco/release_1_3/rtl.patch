--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -16,6 +16,7 @@
   // fabric status
   input  logic        fabric_xclear,
   input  logic        core_ready,
+  input  logic        core_run,         // core_rst_n seen on clk
   input  logic        fifo_empty,
   // register bridge
   output logic        acc_start,
@@ -27,7 +28,7 @@
   input  logic [31:0] acc_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4543_4832;
+  localparam logic [31:0] ID_VALUE = 32'h4543_4833;
 
   typedef enum logic [2:0] {
     IDLE,       // ready, OKAY
@@ -98,12 +99,45 @@
     end
   end
 
+  // TRANSFERS CUT BY THE RESET
+  // The reset clears the state at once and ends a data phase with OKAY. These flops carry no
+  // reset, so they follow the data phase as the master sees it at the ports across the reset.
+  // An open data phase stays open while the slave is in reset: hready then rises at any time,
+  // and data_open must not close at an edge that transfer_cut misses. The core reset closes it,
+  // so that a value from power-up cannot be held through a fabric reset released last.
+  logic data_open;     // no reset
+  logic data_first;    // no reset
+  logic okay_end;
+  logic cut_clear;
+  logic transfer_cut;  // no reset, cleared by the core reset
+
+  assign okay_end = data_open & hready & ~hresp;
+
+  // Only a fabric-side word write ends OKAY in its first data cycle, and bit 2 of its address
+  // tells FABRIC_STATUS from ID.
+  assign cut_clear = okay_end & data_first & rst_n & acc_write & acc_addr[2] & hwdata[2];
+
+  always_ff @(posedge clk) begin
+    data_open <= take | (data_open & ~(hready & rst_n) & core_run);
+    data_first <= take;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_run) begin
+      transfer_cut <= 1'b0;
+    end else if (okay_end & ~rst_n) begin
+      transfer_cut <= 1'b1;
+    end else if (cut_clear) begin
+      transfer_cut <= 1'b0;
+    end
+  end
+
   // READ DATA
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hrdata <= '0;
     end else if (take & fabric_hit) begin
-      hrdata <= haddr[2] ? {30'd0, fifo_empty, core_ready} : ID_VALUE;
+      hrdata <= haddr[2] ? {29'd0, transfer_cut, fifo_empty, core_ready} : ID_VALUE;
     end else if (state == WAIT && acc_done) begin
       hrdata <= acc_rdata;
     end
--- a/rtl/echo_synthesizer.sv
+++ b/rtl/echo_synthesizer.sv
@@ -52,6 +52,7 @@
   logic fabric_xclear;
   logic fabric_xclear_late;
   logic core_ready_fabric;
+  logic core_run_fabric;
 
   reset_control u_reset_control (
     .core_clk           (core_clk),
@@ -65,7 +66,8 @@
     .core_xclear_late   (core_xclear_late),
     .fabric_xclear      (fabric_xclear),
     .fabric_xclear_late (fabric_xclear_late),
-    .core_ready_fabric  (core_ready_fabric)
+    .core_ready_fabric  (core_ready_fabric),
+    .core_run_fabric    (core_run_fabric)
   );
 
   // REGISTER ACCESS
@@ -93,6 +95,7 @@
     .hrdata        (hrdata),
     .fabric_xclear (fabric_xclear),
     .core_ready    (core_ready_fabric),
+    .core_run      (core_run_fabric),
     .fifo_empty    (fifo_empty),
     .acc_start     (acc_start),
     .acc_write     (acc_write),
--- a/rtl/reset_control.sv
+++ b/rtl/reset_control.sv
@@ -11,7 +11,8 @@
   output logic core_xclear_late,
   output logic fabric_xclear,
   output logic fabric_xclear_late,
-  output logic core_ready_fabric    // fabric view, core side usable
+  output logic core_ready_fabric,   // fabric view, core side usable
+  output logic core_run_fabric      // fabric view of core_rst_n, no reset
 );
 
   // DOMAIN RESETS
@@ -87,6 +88,7 @@
   assign fabric_xclear_late = test_mode ? ~fabric_rst_n_raw : fabric_clear_late;
 
   assign core_ready_fabric = ~fabric_xclear;
+  assign core_run_fabric = fabric_run[1];
 
   // CHECKS
   // The late clear changes the toggles and Gray pointers, so it must never rise with the clear.
