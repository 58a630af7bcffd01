--- a/rtl/spectrum.sv
+++ b/rtl/spectrum.sv
@@ -98,15 +98,16 @@
   assign lfsr_even = lfsr_step(lfsr);
   assign lfsr_odd = lfsr_step(lfsr_even);
 
+  // The reload is acknowledged in its own cycle, so that a seed write performed at the same
+  // edge stays pending for the next pass.
+  assign seed_taken = start && !running && seed_pending;
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       lfsr <= 16'hACE1;
-      seed_taken <= 1'b0;
     end else begin
-      seed_taken <= 1'b0;
-      if (start && !running && seed_pending) begin
+      if (seed_taken) begin
         lfsr <= (seed == 16'd0) ? 16'h0001 : seed;
-        seed_taken <= 1'b1;
       end else if (sum_valid) begin
         lfsr <= lfsr_odd;
       end
