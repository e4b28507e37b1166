--- a/rtl/hsr_intake.sv
+++ b/rtl/hsr_intake.sv
@@ -131,9 +131,18 @@
   assign occupied[0] = |held[0];
   assign occupied[1] = |held[1];
 
+  // A quad that issues before the first bin start since reset is outside the
+  // bin. The flag qualifies the in-bin bit that the head holds, on the issue
+  // side: both slots' issue valid and the one-tile split test read in_bin.
+  // The bit stored at acceptance is as mapped, so the path from the
+  // rasterizer ports into the queue is unchanged.
+  logic origin_valid;
+  logic [1:0] in_bin_stored;
+
   always_comb begin
     for (int s = 0; s < 2; s++) begin
-      {in_bin[s], tile[s], index[s]} = head[s].place;
+      {in_bin_stored[s], tile[s], index[s]} = head[s].place;
+      in_bin[s] = in_bin_stored[s] && origin_valid;
     end
   end
 
@@ -202,6 +211,7 @@
       bound <= BOUND_NONE;
       newest_tag <= '0;
       bin_started <= 1'b0;
+      origin_valid <= 1'b0;
       clear_wait <= '0;
     end else begin
       for (int s = 0; s < 2; s++) begin
@@ -214,6 +224,9 @@
         end
       end
       bin_started <= bin_issue;
+      if (bin_issue) begin
+        origin_valid <= 1'b1;
+      end
       if (oldest_bin && !bin_issue) begin
         clear_wait <= clear_wait + 1'b1;
       end else begin
