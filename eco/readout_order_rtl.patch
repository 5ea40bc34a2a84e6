--- a/rtl/coherent_averager.sv
+++ b/rtl/coherent_averager.sv
@@ -131,15 +131,16 @@
   assign occupancy = 3'(spec_valid) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(read_pending) + 3'(data_waiting);
   assign issue     = reading & (occupancy <= 3'd3);
 
+  // Read bins 256 to 511, then 0 to 255
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reading      <= 1'b0;
-      read_bin     <= '0;
+      read_bin     <= 9'd256;
       read_pending <= 1'b0;
     end else begin
       if (last_write) begin
         reading <= 1'b1;
-      end else if (issue & (&read_bin)) begin
+      end else if (issue & (read_bin == 9'd255)) begin
         reading <= 1'b0;
       end
       if (issue) begin
@@ -193,7 +194,7 @@
   assign taken_load[0]   = data_waiting & ~queue_valid[1];
   assign taken_load[1]   = data_waiting & queue_valid[1] & ~queue_valid[2];
   assign taken_load[2]   = data_waiting & queue_valid[2];
-  assign last_offered    = spec_valid & (&spec_index);
+  assign last_offered    = spec_valid & (spec_index == 9'd255);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -238,8 +239,8 @@
   // synthesis cannot turn the select into a carry input.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      spec_index      <= '0;
-      spec_index_next <= 9'd1;
+      spec_index      <= 9'd256;
+      spec_index_next <= 9'd257;
       readout_done    <= 1'b0;
     end else begin
       if (pop) begin
